// ============================================================================
// cdpi_walk_loop.sv -- automaton step loop and its three tables
// ============================================================================

module cdpi_walk_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic        run,
  input  logic        load,
  input  logic [8:0]  load_state,
  input  logic [7:0]  byte_cur,
  input  logic [7:0]  byte_next,
  output logic [8:0]  state,
  output logic        consumed,
  output logic        state_out,
  output logic [11:0] state_rule,
  output logic [5:0]  state_depth,
  output logic        entered_chain,
  input  logic        chain_start,
  input  logic        chain_room,
  output logic        chain_more,
  output logic        chain_busy,
  output logic        chain_report,
  output logic        table_busy,
  input  logic        tv_valid,
  input  logic        tv_write,
  input  logic        tv_table,
  input  logic        tv_way,
  input  logic [7:0]  tv_row,
  input  logic [63:0] tv_wdata,
  output logic        tv_done,
  output logic [63:0] tv_rdata
);

  // --------------------------------------------------------------------------
  // Table requests
  // --------------------------------------------------------------------------

  logic        request_pending;
  logic        request_write;
  logic [1:0]  request_target;
  logic [7:0]  request_row;
  logic [63:0] request_wdata;
  logic        request_gclk;
  logic        request_take;

  assign request_take = tv_valid && !request_pending;
  assign table_busy   = request_pending;

  cdpi_clkgate u_request_gate (
    .clk     (clk),
    .en      (request_take),
    .test_en (scan_en),
    .gclk    (request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    request_write  <= tv_write;
    request_target <= tv_table ? 2'd2 : {1'b0, tv_way};
    request_row    <= tv_row;
    request_wdata  <= tv_wdata;
  end

  // the access goes out while the step is held; run is low whenever a request waits
  logic access;
  logic read_back;
  logic [1:0] readout_target;

  logic chain_active;
  logic chain_stalled;

  // An access may also go out while an output chain waits for room in the
  // record queue, which can last as long as rec_ready is low. The chain then
  // holds for one cycle while its rule row is read again.
  assign access = request_pending && !run && (!chain_active || chain_stalled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      read_back       <= 1'b0;
      readout_target  <= 2'd0;
      tv_done         <= 1'b0;
    end else begin
      if (request_take) begin
        request_pending <= 1'b1;
      end else if (access) begin
        request_pending <= 1'b0;
      end
      read_back      <= access;
      readout_target <= request_target;
      tv_done        <= read_back;
    end
  end

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  logic [63:0] way0_rdata;
  logic [63:0] way1_rdata;
  logic [63:0] rule_rdata;
  logic [7:0]  way0_addr;
  logic [7:0]  way1_addr;
  logic [7:0]  rule_addr;
  logic [2:0]  table_ce;
  logic        table_we;

  always_comb begin
    table_ce = {3{active}};
    if (access) begin
      table_ce = 3'b000;
      table_ce[request_target] = 1'b1;
    end
  end

  assign table_we = access && request_write;

  cdpi_sram_256x64 u_way0 (
    .clk   (clk),
    .ce    (table_ce[0]),
    .we    (table_we),
    .addr  (way0_addr),
    .wdata (request_wdata),
    .rdata (way0_rdata)
  );

  cdpi_sram_256x64 u_way1 (
    .clk   (clk),
    .ce    (table_ce[1]),
    .we    (table_we),
    .addr  (way1_addr),
    .wdata (request_wdata),
    .rdata (way1_rdata)
  );

  cdpi_sram_256x64 u_rule (
    .clk   (clk),
    .ce    (table_ce[2]),
    .we    (table_we),
    .addr  (rule_addr),
    .wdata (request_wdata),
    .rdata (rule_rdata)
  );

  // read-back register
  logic [63:0] readout_mux;
  logic        readout_gclk;

  always_comb begin
    case (readout_target)
      2'd0:    readout_mux = way0_rdata;
      2'd1:    readout_mux = way1_rdata;
      default: readout_mux = rule_rdata;
    endcase
  end

  cdpi_clkgate u_readout_gate (
    .clk     (clk),
    .en      (read_back),
    .test_en (scan_en),
    .gclk    (readout_gclk)
  );

  always_ff @(posedge readout_gclk) begin
    tv_rdata <= readout_mux;
  end

  // --------------------------------------------------------------------------
  // Hash parts
  // --------------------------------------------------------------------------

  function automatic logic [7:0] hash0_state(input logic [8:0] value);
    return value[7:0] ^ {value[8], 7'd0};
  endfunction

  function automatic logic [7:0] hash1_state(input logic [8:0] value);
    return value[8:1] ^ {7'd0, value[0]};
  endfunction

  function automatic logic [7:0] hash1_byte(input logic [7:0] value);
    return {value[4:0], value[7:5]};
  endfunction

  // --------------------------------------------------------------------------
  // Rule row of the current state
  // --------------------------------------------------------------------------

  logic [31:0] rule_entry;
  logic [8:0]  fail_link;
  logic        state_root;

  assign rule_entry  = state[0] ? rule_rdata[63:32] : rule_rdata[31:0];
  assign fail_link   = rule_entry[8:0];
  assign state_depth = rule_entry[27:22];
  assign state_root  = (state == 9'd0);

  // --------------------------------------------------------------------------
  // Key compare
  // --------------------------------------------------------------------------

  logic [31:0] entry [4];
  logic [3:0]  hit;
  logic        any_hit;
  logic        hit_chain;

  assign entry[0] = way0_rdata[31:0];
  assign entry[1] = way0_rdata[63:32];
  assign entry[2] = way1_rdata[31:0];
  assign entry[3] = way1_rdata[63:32];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      hit[e] = entry[e][31] && (entry[e][30:22] == state) && (entry[e][21:14] == byte_cur);
    end
  end

  assign any_hit  = |hit;
  assign consumed = any_hit || state_root;

  always_comb begin
    hit_chain = 1'b0;
    for (int e = 0; e < 4; e++) begin
      hit_chain |= hit[e] && entry[e][4];
    end
  end

  // --------------------------------------------------------------------------
  // Output chain
  // --------------------------------------------------------------------------

  // The chain of a state entered by a step is read row by row while the step
  // is held, and the last cycle reads the state's own row again, so the step
  // goes on with its rows ready. A visit waits without room for its record.
  logic        chain_wait;
  logic        chain_visit;
  logic        chain_reread;
  logic        chain_go;
  logic [8:0]  chain_ptr;
  logic [31:0] chain_entry;
  logic [31:0] link_entry;
  logic [8:0]  chain_next;
  logic        chain_issue;

  // In the cycle after an access the rule row is the access's, so the chain
  // keeps its state and takes its own row again.
  assign chain_entry   = chain_ptr[0] ? rule_rdata[63:32] : rule_rdata[31:0];
  assign link_entry    = chain_visit ? chain_entry : rule_entry;
  assign chain_next    = link_entry[9] ? link_entry[8:0] : link_entry[18:10];
  assign chain_more    = chain_start || chain_wait || (chain_visit && (chain_entry[28] || chain_reread));
  assign chain_go      = chain_room && !chain_reread;
  assign chain_issue   = chain_more && chain_go;
  assign chain_active  = chain_start || chain_wait || chain_visit;
  assign chain_busy    = chain_wait || chain_visit;
  assign chain_stalled = chain_busy && !chain_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entered_chain <= 1'b0;
      chain_wait    <= 1'b0;
      chain_visit   <= 1'b0;
      chain_reread  <= 1'b0;
      chain_report  <= 1'b0;
    end else begin
      entered_chain <= run && any_hit && hit_chain;
      chain_wait    <= (chain_start || chain_wait) && !chain_go;
      chain_visit   <= chain_more && (chain_go || chain_visit);
      chain_reread  <= access && chain_busy;
      chain_report  <= chain_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_issue) begin
      chain_ptr <= chain_next;
    end
  end

  assign state_out  = chain_report ? chain_entry[9] : rule_entry[9];
  assign state_rule = chain_report ? chain_entry[21:10] : rule_entry[21:10];

  // --------------------------------------------------------------------------
  // Next state and addresses
  // --------------------------------------------------------------------------

  // Every candidate address is formed before the compare settles, so only the
  // final select waits for it. A hit and a root step consume the byte and use
  // byte p+1; a failure link keeps byte p.
  logic [8:0] hit_state;
  logic [7:0] hit_addr0;
  logic [7:0] hit_addr1;
  logic [8:0] miss_state;
  logic [7:0] miss_addr0;
  logic [7:0] miss_addr1;
  logic [8:0] step_state;
  logic [7:0] step_addr0;
  logic [7:0] step_addr1;

  always_comb begin
    hit_state = 9'd0;
    hit_addr0 = 8'd0;
    hit_addr1 = 8'd0;
    for (int e = 0; e < 4; e++) begin
      hit_state |= {9{hit[e]}} & entry[e][13:5];
      hit_addr0 |= {8{hit[e]}} & (hash0_state(entry[e][13:5]) ^ byte_next);
      hit_addr1 |= {8{hit[e]}} & (hash1_state(entry[e][13:5]) ^ hash1_byte(byte_next));
    end
  end

  always_comb begin
    if (state_root) begin
      miss_state = 9'd0;
      miss_addr0 = byte_next;
      miss_addr1 = hash1_byte(byte_next);
    end else begin
      miss_state = fail_link;
      miss_addr0 = hash0_state(fail_link) ^ byte_cur;
      miss_addr1 = hash1_state(fail_link) ^ hash1_byte(byte_cur);
    end
  end

  assign step_state = any_hit ? hit_state : miss_state;
  assign step_addr0 = any_hit ? hit_addr0 : miss_addr0;
  assign step_addr1 = any_hit ? hit_addr1 : miss_addr1;

  // held steps re-read the rows of the current state
  always_comb begin
    if (run) begin
      way0_addr = step_addr0;
      way1_addr = step_addr1;
      rule_addr = step_state[8:1];
    end else if (access) begin
      way0_addr = request_row;
      way1_addr = request_row;
      rule_addr = request_row;
    end else if (chain_issue) begin
      way0_addr = hash0_state(state) ^ byte_cur;
      way1_addr = hash1_state(state) ^ hash1_byte(byte_cur);
      rule_addr = chain_next[8:1];
    end else if (chain_visit && chain_more) begin
      way0_addr = hash0_state(state) ^ byte_cur;
      way1_addr = hash1_state(state) ^ hash1_byte(byte_cur);
      rule_addr = chain_ptr[8:1];
    end else begin
      way0_addr = hash0_state(state) ^ byte_cur;
      way1_addr = hash1_state(state) ^ hash1_byte(byte_cur);
      rule_addr = state[8:1];
    end
  end

  // --------------------------------------------------------------------------
  // State register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= 9'd0;
    end else if (run) begin
      state <= step_state;
    end else if (load) begin
      state <= load_state;
    end
  end

endmodule
