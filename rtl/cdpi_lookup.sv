// ============================================================================
// cdpi_lookup.sv -- lane arbiter, bank crossbar and tag compare
// ============================================================================

module cdpi_lookup #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        hold,
  output logic                        advance,
  output logic [7:0]                  served,

  input  logic                        block_valid,
  input  logic [7:0]                  block_left,
  input  logic [7:0][26:0]            block_print,
  input  logic [7:0][3:0]             block_end,
  input  logic [12:0]                 block_index,
  input  logic [3:0]                  block_count,
  input  logic                        block_eof,
  input  logic [1:0]                  block_own,
  input  logic [1:0]                  block_seq,

  input  logic [1:0]                  front_seq,
  input  logic [12:0]                 front_index,
  output logic [1:0]                  oldest_seq,
  output logic [12:0]                 oldest_index,

  input  logic                        tb_valid,
  input  logic                        tb_write,
  input  logic [2:0]                  tb_bank,
  input  logic [6:0]                  tb_row,
  input  logic [63:0]                 tb_wdata,
  output logic                        tb_done,
  output logic [63:0]                 tb_rdata,

  output logic [LANES-1:0]            compare_hit,
  output logic [LANES-1:0][15:0]      compare_pos,
  output logic [LANES-1:0][5:0]       compare_ahead,
  output logic                        compare_mark,
  output logic [15:0]                 compare_last,
  output logic [1:0]                  compare_own,
  output logic [1:0]                  compare_seq,
  output logic [12:0]                 compare_index
);

  // ==========================================================================
  // Table port request
  // ==========================================================================

  logic        table_pending;
  logic        table_take;
  logic        table_write;
  logic [2:0]  table_bank;
  logic [6:0]  table_row;
  logic [63:0] table_wdata;
  logic        table_clk;

  assign table_take = table_pending & !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
    end else if (tb_valid) begin
      table_pending <= 1'b1;
    end else if (table_take) begin
      table_pending <= 1'b0;
    end
  end

  cdpi_clkgate u_table_gate (
    .clk     (clk),
    .en      (tb_valid),
    .test_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_write <= tb_write;
    table_bank  <= tb_bank;
    table_row   <= tb_row;
    table_wdata <= tb_wdata;
  end

  // ==========================================================================
  // Stage 5: lane arbitration
  // ==========================================================================

  // Block ends are served in window order. The first one that meets a bank
  // already taken in this cycle waits, and so do all later ones.
  logic             issue;
  logic [3:0]       rank [8];
  logic [7:0][7:0]  same_bank;
  logic [7:0]       conflict;
  logic [7:0]       clear;
  logic [7:0]       grant;
  logic             done;

  assign issue = block_valid & !hold & !table_pending;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rank[k] = 4'($countones(block_left & 8'((1 << k) - 1)));
    end
  end

  always_comb begin
    same_bank = '0;
    for (int j = 0; j < 8; j++) begin
      for (int k = j + 1; k < 8; k++) begin
        same_bank[j][k] = block_print[j][2:0] == block_print[k][2:0];
      end
    end
  end

  always_comb begin
    logic open;
    open = 1'b1;
    for (int k = 0; k < 8; k++) begin
      conflict[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        conflict[k] = conflict[k] | (block_left[j] & same_bank[j][k]);
      end
      open     = open & !(block_left[k] & conflict[k]);
      clear[k] = open;
      grant[k] = block_left[k] & (rank[k] < 4'(LANES)) & clear[k];
    end
  end

  // The word is finished when its remaining ends fit the lanes and no two
  // of them share a bank. This form is far shorter than the grant chain and
  // feeds every front-end clock gate.
  logic any_shared;
  logic fits;

  always_comb begin
    any_shared = 1'b0;
    for (int j = 0; j < 8; j++) begin
      for (int k = j + 1; k < 8; k++) begin
        any_shared = any_shared | (block_left[j] & block_left[k] & same_bank[j][k]);
      end
    end
  end

  assign fits    = $countones(block_left) <= LANES;
  assign served  = issue ? grant : 8'd0;
  assign done    = issue & fits & !any_shared;
  assign advance = !block_valid | done;

  // ==========================================================================
  // Lane registers
  // ==========================================================================

  logic [LANES-1:0][7:0]  pick;
  logic [LANES-1:0][7:0]  lane_bank;
  logic [LANES-1:0][6:0]  lane_row;
  logic [LANES-1:0]       lane_entry;
  logic [LANES-1:0][15:0] lane_tag;
  logic [LANES-1:0][3:0]  lane_end;
  logic [LANES-1:0][7:0]  bank_next;
  logic [LANES-1:0][26:0] print_next;
  logic [LANES-1:0][3:0]  end_next;
  logic [12:0]            lane_index;
  logic [15:0]            lane_last;
  logic [1:0]             lane_own;
  logic [1:0]             lane_seq;
  logic                   lane_busy;
  logic                   lane_mark;
  logic                   lane_table;
  logic [7:0]             lane_write;
  logic                   lane_clk;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic granted;
      granted          = 1'b0;
      print_next[lane] = '0;
      end_next[lane]   = '0;
      for (int k = 0; k < 8; k++) begin
        pick[lane][k]    = block_left[k] & (rank[k] == 4'(lane));
        granted          = granted | (pick[lane][k] & grant[k]);
        print_next[lane] = print_next[lane] | ({27{pick[lane][k]}} & block_print[k]);
        end_next[lane]   = end_next[lane] | ({4{pick[lane][k]}} & block_end[k]);
      end
      bank_next[lane] = {8{issue & granted}} & (8'd1 << print_next[lane][2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_bank  <= '0;
      lane_busy  <= 1'b0;
      lane_mark  <= 1'b0;
      lane_table <= 1'b0;
      lane_write <= '0;
    end else if (!hold) begin
      lane_bank  <= bank_next;
      lane_busy  <= issue;
      lane_mark  <= done & block_eof;
      lane_table <= table_take;
      lane_write <= {8{table_take & table_write}} & (8'd1 << table_bank);
    end
  end

  cdpi_clkgate u_lane_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_row[lane]   <= print_next[lane][9:3];
      lane_entry[lane] <= print_next[lane][10];
      lane_tag[lane]   <= print_next[lane][26:11];
      lane_end[lane]   <= end_next[lane];
    end
    lane_index <= block_index;
    lane_last  <= {block_index, 3'b000} + 16'(block_count) - 16'd1;
    lane_own   <= block_own;
    lane_seq   <= block_seq;
  end

  // ==========================================================================
  // Stage 6: crossbar and signature banks
  // ==========================================================================

  logic [7:0]       bank_ce;
  logic [7:0][6:0]  bank_addr;
  logic [7:0][63:0] bank_rdata;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic       requested;
      logic [6:0] row;
      requested = lane_table & (table_bank == 3'(bank));
      row       = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        requested = requested | lane_bank[lane][bank];
        row       = row | ({7{lane_bank[lane][bank]}} & lane_row[lane]);
      end
      bank_ce[bank]   = !hold & requested;
      bank_addr[bank] = lane_table ? table_row : row;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    cdpi_sram_sig u_bank (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (lane_write[bank]),
      .addr  (bank_addr[bank]),
      .wdata (table_wdata),
      .rdata (bank_rdata[bank])
    );
  end

  // read_pick is one-hot over bank and entry
  logic [LANES-1:0][15:0] read_pick;
  logic [LANES-1:0][15:0] read_tag;
  logic [LANES-1:0][3:0]  read_end;
  logic [12:0]            read_index;
  logic [15:0]            read_last;
  logic [1:0]             read_own;
  logic [1:0]             read_seq;
  logic                   read_busy;
  logic                   read_mark;
  logic                   read_table;
  logic                   read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pick  <= '0;
      read_busy  <= 1'b0;
      read_mark  <= 1'b0;
      read_table <= 1'b0;
    end else if (!hold) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < 8; bank++) begin
          read_pick[lane][2*bank]   <= lane_bank[lane][bank] & !lane_entry[lane];
          read_pick[lane][2*bank+1] <= lane_bank[lane][bank] & lane_entry[lane];
        end
      end
      read_busy  <= lane_busy;
      read_mark  <= lane_mark;
      read_table <= lane_table;
    end
  end

  cdpi_clkgate u_read_gate (
    .clk     (clk),
    .en      (!hold),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_tag   <= lane_tag;
    read_end   <= lane_end;
    read_index <= lane_index;
    read_last  <= lane_last;
    read_own   <= lane_own;
    read_seq   <= lane_seq;
  end

  // ==========================================================================
  // Stage 7: tag compare
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] entry;
      logic [12:0] word;
      entry = '0;
      for (int half = 0; half < 16; half++) begin
        entry = entry | ({32{read_pick[lane][half]}} & bank_rdata[half/2][32*(half%2) +: 32]);
      end
      word                = read_index - 13'd1 + 13'(read_end[lane][3]);
      compare_hit[lane]   = entry[31] & (entry[30:15] == read_tag[lane]);
      compare_ahead[lane] = entry[14:9];
      compare_pos[lane]   = {word, read_end[lane][2:0]};
    end
  end

  assign compare_mark  = read_mark;
  assign compare_last  = read_last;
  assign compare_own   = read_own;
  assign compare_seq   = read_seq;
  assign compare_index = read_index;

  // ==========================================================================
  // Oldest word in the lookup stages
  // ==========================================================================

  // A stage counts as busy from any issue, granted or not, which can only
  // make the bound older.
  always_comb begin
    if (read_busy) begin
      oldest_seq   = read_seq;
      oldest_index = read_index;
    end else if (lane_busy) begin
      oldest_seq   = lane_seq;
      oldest_index = lane_index;
    end else if (block_valid) begin
      oldest_seq   = block_seq;
      oldest_index = block_index;
    end else begin
      oldest_seq   = front_seq;
      oldest_index = front_index;
    end
  end

  // ==========================================================================
  // Table read data
  // ==========================================================================

  logic table_read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tb_done <= 1'b0;
    end else begin
      tb_done <= read_table & !hold;
    end
  end

  cdpi_clkgate u_table_read_gate (
    .clk     (clk),
    .en      (read_table & !hold),
    .test_en (scan_en),
    .gclk    (table_read_clk)
  );

  always_ff @(posedge table_read_clk) begin
    tb_rdata <= bank_rdata[table_bank];
  end

endmodule
