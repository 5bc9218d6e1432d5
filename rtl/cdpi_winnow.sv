// ============================================================================
// cdpi_winnow.sv -- pair hashes, window minima and block ends
// ============================================================================

module cdpi_winnow (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            advance,

  input  logic            pf_valid,
  output logic            pf_ready,
  input  logic [63:0]     pf_data,
  input  logic [3:0]      pf_nbytes,
  input  logic            pf_sof,
  input  logic            pf_eof,
  input  logic [63:0]     pf_carry,
  input  logic [2:0]      pf_off,
  input  logic            pf_from_slot,
  input  logic [1:0]      pf_slot,
  input  logic [1:0]      pf_own_slot,

  output logic            window_valid,
  output logic [127:0]    window_bytes,
  output logic [8:0][7:0] window_select,
  output logic [7:0]      window_emit,
  output logic [12:0]     window_index,
  output logic [3:0]      window_count,
  output logic            window_eof,
  output logic [1:0]      window_own,
  output logic [1:0]      window_seq,

  output logic [1:0]      front_seq,
  output logic [12:0]     front_index,

  input  logic [1:0]      saved_slot,
  output logic [63:0]     saved_carry,
  output logic [2:0]      saved_off
);

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  count;
    logic        sof;
    logic        eof;
    logic [63:0] carry;
    logic [2:0]  off;
    logic        from_slot;
    logic [1:0]  slot;
    logic [1:0]  own;
  } word_t;

  // ==========================================================================
  // Input skid
  // ==========================================================================

  // The skid keeps pf_ready a plain register, so the arbitration result that
  // drives advance never reaches the input buffer in the same cycle.
  word_t skid;
  word_t source;
  word_t incoming;
  logic  skid_valid;
  logic  ready;
  logic  take;
  logic  source_valid;
  logic  skid_clk;

  assign incoming = '{data: pf_data, count: pf_nbytes, sof: pf_sof, eof: pf_eof,
                      carry: pf_carry, off: pf_off, from_slot: pf_from_slot,
                      slot: pf_slot, own: pf_own_slot};
  assign take     = pf_valid & ready;
  assign pf_ready = ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      ready      <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !advance;
      ready      <= advance;
    end else begin
      skid_valid <= take & !advance;
      ready      <= !(take & !advance);
    end
  end

  cdpi_clkgate u_skid_gate (
    .clk     (clk),
    .en      (take & !advance),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  assign source_valid = skid_valid | take;
  assign source       = skid_valid ? skid : incoming;

  // ==========================================================================
  // Stage 1: frame of sixteen bytes
  // ==========================================================================

  logic         frame_valid;
  logic [63:0]  frame_data;
  logic [63:0]  frame_tail;
  logic [3:0]   frame_count;
  logic         frame_sof;
  logic         frame_eof;
  logic [12:0]  frame_index;
  logic [1:0]   frame_own;
  logic [1:0]   frame_seq;
  logic         frame_seen;
  logic         frame_known;
  logic [1:0]   next_seq;
  logic [12:0]  next_index;
  logic         frame_from_slot;
  logic [1:0]   frame_slot;
  logic [2:0]   frame_off;
  logic [127:0] frame_bytes;
  logic [63:0]  closing_carry;
  logic [63:0]  restore_carry;
  logic         carry_bypass;
  logic         frame_load;
  logic         frame_clk;
  logic [63:0]  slot_carry [4];

  assign frame_bytes   = {frame_data, frame_tail};
  assign closing_carry = 64'(frame_bytes >> {frame_count, 3'b000});
  assign frame_load    = advance & source_valid;

  // A first word that continues the segment still in stage 1 takes its carry
  // from the frame, because the slot table is written at the same edge.
  assign carry_bypass = frame_valid & frame_eof & (frame_own == source.slot);

  always_comb begin
    if (!source.from_slot) begin
      restore_carry = source.carry;
    end else if (carry_bypass) begin
      restore_carry = closing_carry;
    end else begin
      restore_carry = slot_carry[source.slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else if (advance) begin
      frame_valid <= source_valid;
    end
  end

  // next word's segment and index
  // The frame registers hold the last word taken, so the next word follows
  // from them and no new register needs advance, which is the critical net.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_seen <= 1'b0;
    end else begin
      frame_seen <= frame_known;
    end
  end

  assign frame_known = frame_seen | frame_valid;
  assign next_seq    = frame_known ? frame_seq + 2'(frame_eof) : 2'd0;
  assign next_index  = (frame_known & !frame_eof) ? frame_index + 13'd1 : 13'd0;

  cdpi_clkgate u_frame_gate (
    .clk     (clk),
    .en      (frame_load),
    .test_en (scan_en),
    .gclk    (frame_clk)
  );

  // frame_data and frame_index hold across bubbles, so a new tail always
  // comes from the last word taken.
  always_ff @(posedge frame_clk) begin
    frame_data      <= source.data;
    frame_tail      <= source.sof ? restore_carry : frame_data;
    frame_count     <= source.count;
    frame_sof       <= source.sof;
    frame_eof       <= source.eof;
    frame_index     <= source.sof ? 13'd0 : frame_index + 13'd1;
    frame_own       <= source.own;
    frame_seq       <= next_seq;
    frame_from_slot <= source.from_slot;
    frame_slot      <= source.slot;
    frame_off       <= source.off;
  end

  // ==========================================================================
  // Slot table, carry half
  // ==========================================================================

  for (genvar slot = 0; slot < 4; slot++) begin : g_carry
    logic        carry_clk;
    logic [63:0] stored;

    cdpi_clkgate u_carry_gate (
      .clk     (clk),
      .en      (advance & frame_valid & frame_eof & (frame_own == 2'(slot))),
      .test_en (scan_en),
      .gclk    (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      stored <= closing_carry;
    end

    assign slot_carry[slot] = stored;
  end

  assign saved_carry = slot_carry[saved_slot];

  // ==========================================================================
  // Stage 2: hashes and pair order
  // ==========================================================================

  // later_wins[a][d] is set when h(a + d) <= h(a), which makes position
  // a + d the better choice for a rightmost minimum.
  logic [11:0]       hash [1:15];
  logic [15:1][7:1]  later_wins;
  logic [15:1][7:1]  pair_wins;
  logic              pair_valid;
  logic [127:0]      pair_bytes;
  logic [3:0]        pair_count;
  logic              pair_sof;
  logic              pair_eof;
  logic [12:0]       pair_index;
  logic [1:0]        pair_own;
  logic [1:0]        pair_seq;
  logic              pair_from_slot;
  logic [1:0]        pair_slot;
  logic [2:0]        pair_off;
  logic              pair_clk;

  always_comb begin
    for (int x = 1; x <= 15; x++) begin
      logic [11:0] first;
      logic [11:0] second;
      first  = 12'(frame_bytes[8*x-8 +: 8]);
      second = 12'(frame_bytes[8*x +: 8]);
      hash[x] = (first << 4) ^ second ^ (second << 8) ^ (first >> 2) ^ (second << 5);
    end
  end

  always_comb begin
    later_wins = '0;
    for (int a = 1; a <= 14; a++) begin
      for (int d = 1; d <= 7; d++) begin
        if (a + d <= 15) begin
          later_wins[a][d] = hash[a+d] <= hash[a];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (advance) begin
      pair_valid <= frame_valid;
    end
  end

  cdpi_clkgate u_pair_gate (
    .clk     (clk),
    .en      (advance & frame_valid),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_wins      <= later_wins;
    pair_bytes     <= frame_bytes;
    pair_count     <= frame_count;
    pair_sof       <= frame_sof;
    pair_eof       <= frame_eof;
    pair_index     <= frame_index;
    pair_own       <= frame_own;
    pair_seq       <= frame_seq;
    pair_from_slot <= frame_from_slot;
    pair_slot      <= frame_slot;
    pair_off       <= frame_off;
  end

  // ==========================================================================
  // Stage 3: selection and block ends
  // ==========================================================================

  // select[w - 7] is one-hot over the positions w - 7 to w of window w.
  // Window 7 is the last window of the previous word.
  logic [8:0][7:0] select;
  logic [7:0]      emit;
  logic [7:0]      previous_select;
  logic [2:0]      restore_off;
  logic [7:0]      closing_select;
  logic [2:0]      closing_off;
  logic [2:0]      slot_off [4];
  logic            window_clk;

  assign restore_off = pair_from_slot ? slot_off[pair_slot] : pair_off;

  always_comb begin
    select[0] = pair_sof ? (8'b1 << ~restore_off) : previous_select;
    for (int w = 8; w <= 15; w++) begin
      for (int d = 0; d <= 7; d++) begin
        logic chosen;
        int   p;
        p      = w - 7 + d;
        chosen = 1'b1;
        for (int a = w - 7; a < p; a++) begin
          chosen = chosen & pair_wins[a][p-a];
        end
        for (int b = p + 1; b <= w; b++) begin
          chosen = chosen & !pair_wins[p][b-p];
        end
        select[w-7][d] = chosen;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      emit[k] = (4'(k) < pair_count) & ~|(select[k+1][6:0] & select[k][7:1]);
    end
  end

  // closing offset
  // pf_nbytes never exceeds 8, so bit 3 alone selects window 15.
  assign closing_select = pair_count[3] ? select[8] : select[pair_count[2:0]];

  always_comb begin
    logic [2:0] position;
    position = '0;
    for (int d = 0; d < 8; d++) begin
      position = position | ({3{closing_select[d]}} & 3'(d));
    end
    closing_off = ~position;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (advance) begin
      window_valid <= pair_valid;
    end
  end

  cdpi_clkgate u_window_gate (
    .clk     (clk),
    .en      (advance & pair_valid),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    previous_select <= select[8];
    window_select   <= select;
    window_emit     <= emit;
    window_bytes    <= pair_bytes;
    window_index    <= pair_index;
    window_count    <= pair_count;
    window_eof      <= pair_eof;
    window_own      <= pair_own;
    window_seq      <= pair_seq;
  end

  // ==========================================================================
  // Oldest word in the front stages
  // ==========================================================================

  always_comb begin
    if (window_valid) begin
      front_seq   = window_seq;
      front_index = window_index;
    end else if (pair_valid) begin
      front_seq   = pair_seq;
      front_index = pair_index;
    end else if (frame_valid) begin
      front_seq   = frame_seq;
      front_index = frame_index;
    end else begin
      front_seq   = next_seq;
      front_index = next_index;
    end
  end

  // ==========================================================================
  // Slot table, offset half
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (advance & pair_valid & pair_eof) begin
      slot_off[pair_own] <= closing_off;
    end
  end

  assign saved_off = slot_off[saved_slot];

endmodule
