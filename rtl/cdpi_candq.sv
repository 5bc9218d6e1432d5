// ============================================================================
// cdpi_candq.sv -- in-order candidate queue with segment end markers
// ============================================================================

module cdpi_candq #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  output logic                   hold,

  input  logic [LANES-1:0]       compare_hit,
  input  logic [LANES-1:0][15:0] compare_pos,
  input  logic [LANES-1:0][5:0]  compare_ahead,
  input  logic                   compare_mark,
  input  logic [15:0]            compare_last,
  input  logic [1:0]             compare_own,
  input  logic [1:0]             compare_seq,
  input  logic [12:0]            compare_index,
  input  logic [1:0]             oldest_seq,
  input  logic [12:0]            oldest_index,

  output logic                   cq_valid,
  input  logic                   cq_ready,
  output logic                   cq_end,
  output logic [15:0]            cq_pos,
  output logic [5:0]             cq_ahead,
  output logic [1:0]             head_own,
  output logic                   cand_pulse,
  output logic [1:0]             pf_seq,
  output logic [15:0]            pf_bound
);

  localparam int SOURCES = LANES + 1;

  typedef struct packed {
    logic        mark;
    logic [15:0] pos;
    logic [5:0]  ahead;
    logic [1:0]  own;
  } entry_t;

  // ==========================================================================
  // Stage 8: results and their places
  // ==========================================================================

  // The rank of each result among those present, and their number, are
  // registered here because the compare stage has time to spare and the
  // queue write does not.
  logic [SOURCES-1:0]      arriving;
  logic [SOURCES-1:0][2:0] arriving_rank;
  logic [SOURCES-1:0]      present;
  logic [SOURCES-1:0][2:0] rank;
  logic [3:0]              need;
  logic [3:0]              hits;
  entry_t                  source [SOURCES];
  logic [LANES-1:0][15:0]  result_pos;
  logic [LANES-1:0][5:0]   result_ahead;
  logic [15:0]             result_last;
  logic [1:0]              result_own;
  logic [1:0]              result_seq;
  logic [12:0]             result_index;
  logic                    result_clk;

  assign arriving = {compare_mark, compare_hit};

  always_comb begin
    for (int index = 0; index < SOURCES; index++) begin
      arriving_rank[index] = 3'($countones(arriving & SOURCES'((1 << index) - 1)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= '0;
      need    <= '0;
      hits    <= '0;
    end else if (!hold) begin
      present <= arriving;
      need    <= 4'($countones(arriving));
      hits    <= 4'($countones(compare_hit));
    end
  end

  cdpi_clkgate u_result_gate (
    .clk     (clk),
    .en      (!hold),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    rank         <= arriving_rank;
    result_pos   <= compare_pos;
    result_ahead <= compare_ahead;
    result_last  <= compare_last;
    result_own   <= compare_own;
    result_seq   <= compare_seq;
    result_index <= compare_index;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      source[lane] = '{mark: 1'b0, pos: result_pos[lane], ahead: result_ahead[lane], own: 2'b00};
    end
    source[LANES] = '{mark: 1'b1, pos: result_last, ahead: 6'd0, own: result_own};
  end

  // ==========================================================================
  // Space check
  // ==========================================================================

  // The room ignores a read in the same cycle, which costs a cycle when the
  // queue is full but keeps cq_ready off the stall path.
  logic [3:0] count;
  logic [3:0] room;
  logic       pop;

  assign hold = need > room;
  assign pop  = cq_valid & cq_ready;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Entry 0 is the head, so the outputs come straight from flops. A read
  // moves every entry down by one.
  entry_t entry [9];

  assign entry[8] = '0;

  for (genvar slot = 0; slot < 8; slot++) begin : g_entry
    logic [SOURCES-1:0] take;
    logic               entry_clk;
    entry_t             written;
    entry_t             stored;

    always_comb begin
      written = pop ? entry[slot+1] : stored;
      for (int index = 0; index < SOURCES; index++) begin
        logic [3:0] target_kept;
        logic [3:0] target_moved;
        target_kept  = count + 4'(rank[index]);
        target_moved = count + 4'(rank[index]) - 4'd1;
        take[index]  = !hold & present[index] & ((pop ? target_moved : target_kept) == 4'(slot));
        if (take[index]) begin
          written = source[index];
        end
      end
    end

    cdpi_clkgate u_entry_gate (
      .clk     (clk),
      .en      (pop | (|take)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= written;
    end

    assign entry[slot] = stored;
  end

  // ==========================================================================
  // Count
  // ==========================================================================

  logic [3:0] count_kept;
  logic [3:0] count_grown;

  assign count_kept  = count - 4'(pop);
  assign count_grown = count + need - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      room  <= 4'd8;
    end else begin
      count <= hold ? count_kept : count_grown;
      room  <= 4'd8 - (hold ? count_kept : count_grown);
    end
  end

  assign cq_valid = count != 4'd0;
  assign cq_end   = entry[0].mark;
  assign cq_pos   = entry[0].pos;
  assign cq_ahead = entry[0].ahead;
  assign head_own = entry[0].own;

  // ==========================================================================
  // Candidate pulses
  // ==========================================================================

  // Several hits can enter in one cycle, so they are counted and paid out as
  // one pulse a cycle. The count stays below 8 + LANES.
  logic [4:0] owed;
  logic [4:0] owed_kept;
  logic [4:0] owed_grown;

  assign owed_kept  = owed - 5'(owed != 5'd0);
  assign owed_grown = owed + 5'(hits) - 5'(owed != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      owed <= hold ? owed_kept : owed_grown;
    end
  end

  assign cand_pulse = owed != 5'd0;

  // ==========================================================================
  // Progress bound
  // ==========================================================================

  // Every block end of word n lies at 8n - 7 or later, so the oldest word
  // still ahead of the queue gives the bound 8n - 8. It is registered from
  // the stages of the cycle before, which can only make it older.
  logic [1:0]  track_seq;
  logic [12:0] track_index;

  assign track_seq   = |present ? result_seq : oldest_seq;
  assign track_index = |present ? result_index : oldest_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_seq   <= 2'd0;
      pf_bound <= -16'sd8;
    end else begin
      pf_seq   <= track_seq;
      pf_bound <= {track_index - 13'd1, 3'b000};
    end
  end

endmodule
