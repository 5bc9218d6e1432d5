// ============================================================================
// cdpi_prefetch.sv -- two-word byte buffer in front of the ring
// ============================================================================

module cdpi_prefetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        load,
  input  logic        step,
  input  logic [7:0]  base,
  input  logic [15:0] position,
  input  logic        known_valid,
  input  logic [12:0] known_word,
  output logic [1:0]  rr_en,
  output logic [6:0]  rr_addr0,
  output logic [6:0]  rr_addr1,
  input  logic [63:0] rr_data0,
  input  logic [63:0] rr_data1,
  output logic [7:0]  byte_cur,
  output logic [7:0]  byte_next,
  output logic        ready_cur,
  output logic        ready_next
);

  // Slot s holds the ring word of parity s among words p/8 and p/8+1, so each
  // regfile fills its own slot and the two words can be fetched together.

  // --------------------------------------------------------------------------
  // Wanted words
  // --------------------------------------------------------------------------

  logic [12:0] word;
  logic [2:0]  offset;
  logic        parity;
  logic [12:0] wanted [2];

  assign word   = position[15:3];
  assign offset = position[2:0];
  assign parity = base[0] ^ word[0];

  assign wanted[0] = parity ? word + 13'd1 : word;
  assign wanted[1] = parity ? word : word + 13'd1;

  // --------------------------------------------------------------------------
  // Slots and fetches
  // --------------------------------------------------------------------------

  logic [63:0] slot_data [2];
  logic [12:0] slot_tag [2];
  logic [1:0]  slot_valid;
  logic [12:0] fetch_tag [2];
  logic [1:0]  fetch_pending;
  logic [1:0]  have;
  logic [1:0]  fetch;
  logic [7:0]  ring_index [2];
  logic [63:0] ring_data [2];

  assign ring_data[0] = rr_data0;
  assign ring_data[1] = rr_data1;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      have[s]       = slot_valid[s] && (slot_tag[s] == wanted[s]);
      fetch[s]      = !flush && !have[s] && known_valid && (wanted[s] <= known_word)
                      && !(fetch_pending[s] && (fetch_tag[s] == wanted[s]));
      ring_index[s] = base + wanted[s][7:0];
    end
  end

  assign rr_en    = fetch;
  assign rr_addr0 = ring_index[0][7:1];
  assign rr_addr1 = ring_index[1][7:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid    <= 2'b00;
      fetch_pending <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        fetch_pending[s] <= fetch[s];
        if (flush) begin
          slot_valid[s] <= 1'b0;
        end else if (fetch_pending[s]) begin
          slot_valid[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (fetch[s]) begin
        fetch_tag[s] <= wanted[s];
      end
      if (fetch_pending[s]) begin
        slot_tag[s] <= fetch_tag[s];
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        slot_gclk;
    logic [63:0] data;

    cdpi_clkgate u_gate (
      .clk     (clk),
      .en      (fetch_pending[s]),
      .test_en (scan_en),
      .gclk    (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      data <= ring_data[s];
    end
  end

  assign slot_data[0] = g_slot[0].data;
  assign slot_data[1] = g_slot[1].data;

  // --------------------------------------------------------------------------
  // Bytes p and p+1
  // --------------------------------------------------------------------------

  // The bytes for the next cycle are chosen from the slots as they will be
  // after this edge, so a word that arrives now is usable at once. Only the
  // last select waits for the step result.
  logic [63:0]  next_data [2];
  logic [12:0]  next_tag [2];
  logic [1:0]   next_valid;
  logic [127:0] window;
  logic [3:0]   reach [3];
  logic [7:0]   window_byte [3];
  logic [2:0]   window_ready;
  logic         have_cur;
  logic         have_after;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      next_data[s]  = fetch_pending[s] ? ring_data[s] : slot_data[s];
      next_tag[s]   = fetch_pending[s] ? fetch_tag[s] : slot_tag[s];
      next_valid[s] = slot_valid[s] || fetch_pending[s];
    end
  end

  assign window     = {next_data[!parity], next_data[parity]};
  assign have_cur   = next_valid[parity] && (next_tag[parity] == word);
  assign have_after = next_valid[!parity] && (next_tag[!parity] == word + 13'd1);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      reach[i]        = {1'b0, offset} + 4'(i);
      window_byte[i]  = window[8*reach[i] +: 8];
      window_ready[i] = reach[i][3] ? have_after : have_cur;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_cur  <= 1'b0;
      ready_next <= 1'b0;
    end else if (load) begin
      ready_cur  <= 1'b0;
      ready_next <= 1'b0;
    end else if (step) begin
      ready_cur  <= window_ready[1];
      ready_next <= window_ready[2];
    end else begin
      ready_cur  <= window_ready[0];
      ready_next <= window_ready[1];
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      byte_cur  <= window_byte[1];
      byte_next <= window_byte[2];
    end else begin
      byte_cur  <= window_byte[0];
      byte_next <= window_byte[1];
    end
  end

endmodule
