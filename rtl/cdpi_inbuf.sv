// ============================================================================
// cdpi_inbuf.sv -- slice input buffer and history ring writer
// ============================================================================

module cdpi_inbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // beats from the top
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic         in_sof,
  input  logic         in_eof,
  input  logic         in_new,
  input  logic [4:0]   in_bytes,
  input  logic [10:0]  in_flow,
  input  logic [77:0]  in_ctx,
  output logic         in_credit,

  // pending slots
  output logic         pd_take,
  output logic [10:0]  pd_flow,
  output logic         pd_new,
  output logic [8:0]   pd_state,
  output logic         pd_walk,
  output logic [7:0]   pd_base,
  input  logic         pd_grant,
  input  logic         pd_from_slot,
  input  logic [1:0]   pd_slot,
  input  logic [1:0]   pd_own_slot,
  input  logic         patch_valid,
  input  logic [10:0]  patch_flow,
  input  logic [77:0]  patch_ctx,

  // slice beats to the prefilter
  output logic         pf_valid,
  input  logic         pf_ready,
  output logic [63:0]  pf_data,
  output logic [3:0]   pf_nbytes,
  output logic         pf_sof,
  output logic         pf_eof,
  output logic [63:0]  pf_carry,
  output logic [2:0]   pf_off,
  output logic         pf_from_slot,
  output logic [1:0]   pf_slot,
  output logic [1:0]   pf_own_slot,

  // history ring
  input  logic         vf_prot_valid,
  input  logic [7:0]   vf_prot_word,
  input  logic [1:0]   rr_en,
  input  logic [6:0]   rr_addr0,
  input  logic [6:0]   rr_addr1,
  output logic [63:0]  rr_data0,
  output logic [63:0]  rr_data1
);

  localparam int ENTRIES = 5;
  localparam int ENTRY_W = $clog2(ENTRIES);

  function automatic logic [ENTRY_W-1:0] next_entry(input logic [ENTRY_W-1:0] entry);
    return (entry == ENTRY_W'(ENTRIES - 1)) ? '0 : entry + 1'b1;
  endfunction

  // ==========================================================================
  // Beat storage
  // ==========================================================================

  logic [ENTRIES-1:0][255:0] beat_data;
  logic [ENTRIES-1:0]        beat_sof;
  logic [ENTRIES-1:0]        beat_eof;
  logic [ENTRIES-1:0]        beat_new;
  logic [ENTRIES-1:0][4:0]   beat_bytes;
  logic [ENTRIES-1:0][10:0]  beat_flow;
  logic [ENTRIES-1:0][76:0]  beat_ctx;

  logic [ENTRY_W-1:0] write_entry;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] ringed_low;
  logic [ENTRIES-1:0] ringed_all;
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] ring_done_low;
  logic [ENTRIES-1:0] ring_done_all;
  logic [76:0]        arrival_ctx;

  // the store copy means nothing for a new connection
  assign arrival_ctx = in_new ? '0 : in_ctx[76:0];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic beat_write;
    logic patch_hit;
    logic beat_clk;
    logic ctx_clk;

    assign beat_write = in_valid && (write_entry == entry);

    // A confirmed write-back refreshes the store copy of every waiting first
    // beat of that flow, because the copy may have been read before the write.
    assign patch_hit = patch_valid && entry_valid[entry] && beat_sof[entry] &&
                       !beat_new[entry] && (beat_flow[entry] == patch_flow);

    cdpi_clkgate u_beat_gate (
      .clk     (clk),
      .en      (beat_write),
      .test_en (test_en),
      .gclk    (beat_clk)
    );

    cdpi_clkgate u_ctx_gate (
      .clk     (clk),
      .en      (beat_write || patch_hit),
      .test_en (test_en),
      .gclk    (ctx_clk)
    );

    logic [255:0] data_q;
    logic         sof_q;
    logic         eof_q;
    logic         new_q;
    logic [4:0]   bytes_q;
    logic [10:0]  flow_q;
    logic [76:0]  ctx_q;

    always_ff @(posedge beat_clk) begin
      data_q  <= in_data;
      sof_q   <= in_sof;
      eof_q   <= in_eof;
      new_q   <= in_new;
      bytes_q <= in_bytes;
      flow_q  <= in_flow;
    end

    always_ff @(posedge ctx_clk) begin
      ctx_q <= patch_hit ? patch_ctx[76:0] : arrival_ctx;
    end

    assign beat_data[entry]  = data_q;
    assign beat_sof[entry]   = sof_q;
    assign beat_eof[entry]   = eof_q;
    assign beat_new[entry]   = new_q;
    assign beat_bytes[entry] = bytes_q;
    assign beat_flow[entry]  = flow_q;
    assign beat_ctx[entry]   = ctx_q;

    // entry state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
        ringed_low[entry]  <= 1'b0;
        ringed_all[entry]  <= 1'b0;
      end else if (beat_write) begin
        entry_valid[entry] <= 1'b1;
        ringed_low[entry]  <= 1'b0;
        ringed_all[entry]  <= 1'b0;
      end else begin
        if (entry_free[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
        if (ring_done_low[entry]) begin
          ringed_low[entry] <= 1'b1;
        end
        if (ring_done_all[entry]) begin
          ringed_all[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= '0;
    end else if (in_valid) begin
      write_entry <= next_entry(write_entry);
    end
  end

  // ==========================================================================
  // History ring writer
  // ==========================================================================

  logic [ENTRY_W-1:0] ring_entry;
  logic         ring_half;
  logic [7:0]   ring_word;
  logic         prot_valid;
  logic [7:0]   prot_word;
  logic [1:0]   ring_last_index;
  logic         ring_pending;
  logic         ring_pair;
  logic         ring_last;
  logic         ring_room;
  logic         ring_go;
  logic [255:0] ring_beat;
  logic [63:0]  ring_low_data;
  logic [63:0]  ring_high_data;
  logic [7:0]   ring_word_plus1;
  logic [7:0]   ring_word_plus2;

  // protection word, registered at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prot_valid <= 1'b0;
      prot_word  <= '0;
    end else begin
      prot_valid <= vf_prot_valid;
      prot_word  <= vf_prot_word;
    end
  end

  assign ring_last_index = beat_eof[ring_entry] ? beat_bytes[ring_entry][4:3] : 2'd3;
  assign ring_pending    = entry_valid[ring_entry] && !ringed_all[ring_entry];
  assign ring_pair       = ring_half ? (ring_last_index == 2'd3) : (ring_last_index != 2'd0);
  assign ring_last       = ring_half || !ring_last_index[1];
  assign ring_beat       = beat_data[ring_entry];
  assign ring_low_data   = ring_half ? ring_beat[191:128] : ring_beat[63:0];
  assign ring_high_data  = ring_half ? ring_beat[255:192] : ring_beat[127:64];

  // Keep one word free below the protected word, so that equal pointers
  // always mean an empty ring.
  assign ring_word_plus1 = ring_word + 8'd1;
  assign ring_word_plus2 = ring_word + 8'd2;
  assign ring_room       = !prot_valid ||
                           ((ring_word_plus1 != prot_word) && (!ring_pair || (ring_word_plus2 != prot_word)));
  assign ring_go         = ring_pending && ring_room;

  always_comb begin
    ring_done_low = '0;
    ring_done_all = '0;
    if (ring_go) begin
      ring_done_low[ring_entry] = 1'b1;
      ring_done_all[ring_entry] = ring_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_entry <= '0;
      ring_half  <= 1'b0;
      ring_word  <= '0;
    end else if (ring_go) begin
      ring_word <= ring_pair ? ring_word_plus2 : ring_word_plus1;
      if (ring_last) begin
        ring_entry <= next_entry(ring_entry);
        ring_half  <= 1'b0;
      end else begin
        ring_half  <= 1'b1;
      end
    end
  end

  // write stage, even ring words in one macro and odd words in the other
  logic        even_we;
  logic [6:0]  even_addr;
  logic [63:0] even_data;
  logic        odd_we;
  logic [6:0]  odd_addr;
  logic [63:0] odd_data;
  logic        stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_we <= 1'b0;
      odd_we  <= 1'b0;
    end else begin
      even_we <= ring_go && (!ring_word[0] || ring_pair);
      odd_we  <= ring_go && (ring_word[0] || ring_pair);
    end
  end

  // The stage may load while the writer is stopped, because even_we and
  // odd_we alone decide the write. This keeps the room compare off the gate.
  cdpi_clkgate u_stage_gate (
    .clk     (clk),
    .en      (ring_pending),
    .test_en (test_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    even_addr <= ring_word_plus1[7:1];
    even_data <= ring_word[0] ? ring_high_data : ring_low_data;
    odd_addr  <= ring_word[7:1];
    odd_data  <= ring_word[0] ? ring_low_data : ring_high_data;
  end

  cdpi_rf_128x64 u_ring_even (
    .clk   (clk),
    .we    (even_we),
    .waddr (even_addr),
    .wdata (even_data),
    .re    (rr_en[0]),
    .raddr (rr_addr0),
    .rdata (rr_data0)
  );

  cdpi_rf_128x64 u_ring_odd (
    .clk   (clk),
    .we    (odd_we),
    .waddr (odd_addr),
    .wdata (odd_data),
    .re    (rr_en[1]),
    .raddr (rr_addr1),
    .rdata (rr_data1)
  );

  // ==========================================================================
  // Slice beats to the prefilter
  // ==========================================================================

  logic [ENTRY_W-1:0] read_entry;
  logic [ENTRY_W-1:0] read_entry_next;
  logic [1:0]   read_word;
  logic [10:0]  head_flow;
  logic         head_new;
  logic         segment_open;
  logic [7:0]   segment_word;
  logic [1:0]   head_last_index;
  logic         head_valid;
  logic         head_first;
  logic         head_last;
  logic         head_end;
  logic [255:0] head_beat;
  logic [76:0]  head_ctx;
  logic         advance;
  logic         send_close;
  logic         send_word;

  assign head_beat       = beat_data[read_entry];
  assign head_ctx        = beat_ctx[read_entry];
  assign head_last_index = beat_eof[read_entry] ? beat_bytes[read_entry][4:3] : 2'd3;
  assign head_valid      = entry_valid[read_entry] &&
                           (read_word[1] ? ringed_all[read_entry] : ringed_low[read_entry]);
  assign head_first      = beat_sof[read_entry] && (read_word == 2'd0);
  assign head_last       = (read_word == head_last_index);
  assign head_end        = head_last && beat_eof[read_entry];

  // A first beat while a segment is open closes it with an empty end word.
  assign advance    = !pf_valid || pf_ready;
  assign send_close = head_valid && head_first && segment_open;
  assign send_word  = head_valid && (!head_first || (!segment_open && pd_grant));
  assign pd_take    = advance && head_valid && head_first && !segment_open && pd_grant;

  assign pd_flow  = head_flow;
  assign pd_new   = head_new;
  assign pd_state = head_ctx[72:64];
  assign pd_walk  = head_ctx[73];
  assign pd_base  = segment_word;

  always_comb begin
    entry_free = '0;
    if (advance && send_word && head_last) begin
      entry_free[read_entry] = 1'b1;
    end
  end

  // Flow of the head entry, registered for the slot compare. It follows the
  // read pointer a cycle ahead, and it is current whenever the head can be
  // sent, because a beat is ringed no earlier than one edge after its write.
  assign read_entry_next = (advance && send_word && head_last) ? next_entry(read_entry) : read_entry;

  always_ff @(posedge clk) begin
    head_flow <= beat_flow[read_entry_next];
    head_new  <= beat_new[read_entry_next];
  end

  // read pointers and segment state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_entry   <= '0;
      read_word    <= '0;
      segment_open <= 1'b0;
      segment_word <= '0;
      in_credit    <= 1'b0;
    end else begin
      in_credit <= advance && send_word && head_last;
      if (advance && send_close) begin
        segment_open <= 1'b0;
      end
      if (advance && send_word) begin
        segment_open <= !head_end;
        segment_word <= segment_word + 8'd1;
        if (head_last) begin
          read_entry <= next_entry(read_entry);
          read_word  <= '0;
        end else begin
          read_word  <= read_word + 1'b1;
        end
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_valid <= 1'b0;
      pf_sof   <= 1'b0;
      pf_eof   <= 1'b0;
    end else if (advance) begin
      pf_valid <= send_close || send_word;
      pf_sof   <= send_word && head_first;
      pf_eof   <= send_close || (send_word && head_end);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && send_close) begin
      pf_nbytes <= 4'd0;
    end else if (advance && send_word) begin
      pf_nbytes <= head_end ? ({1'b0, beat_bytes[read_entry][2:0]} + 4'd1) : 4'd8;
      pf_data   <= head_beat[read_word*64 +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (pd_take) begin
      pf_carry     <= head_ctx[63:0];
      pf_off       <= head_ctx[76:74];
      pf_from_slot <= pd_from_slot;
      pf_slot      <= pd_slot;
      pf_own_slot  <= pd_own_slot;
    end
  end

endmodule
