// ============================================================================
// reset_x.sv -- unknown control outputs after both resets
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES  = 40;
  localparam int CLEAR_TIMEOUT = 4000;
  localparam int ACK_TIMEOUT   = 200;
  localparam int IDLE_CYCLES   = 200;
  localparam logic [15:0] SCRATCH = 16'h0004;
  localparam logic [15:0] ID      = 16'h0000;
  localparam logic [63:0] ID_VALUE = 64'h0000_0001_4344_5049;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [8:0]   scan_out;
  logic [3:0]   pl_ready;
  logic         rec_valid;
  logic [63:0]  rec_data;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [63:0]  reg_wdata = '0;
  logic [63:0]  reg_rdata;

  // clk at 1.1 GHz, reg_clk at 200 MHz
  always begin
    #0.455 clk = 1'b1;
    #0.454 clk = 1'b0;
  end
  always #2.5 reg_clk = ~reg_clk;

  cdpi_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .scan_en   (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out),
    .pl_valid  (1'b0),
    .pl_ready  (pl_ready),
    .pl_data   (256'd0),
    .pl_flow   (11'd0),
    .pl_sof    (1'b0),
    .pl_eof    (1'b0),
    .pl_new    (1'b0),
    .pl_bytes  (5'd0),
    .rec_valid (rec_valid),
    .rec_ready (1'b1),
    .rec_data  (rec_data),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // --------------------------------------------------------------------------
  // Unknown outputs
  // --------------------------------------------------------------------------

  bit armed = 1'b0;
  int core_unknown = 0;
  int register_unknown = 0;
  int failures = 0;

  always @(negedge clk) begin
    if (armed && $isunknown({pl_ready, rec_valid})) begin
      if (core_unknown < 5)
        $display("%t: pl_ready %b rec_valid %b", $realtime, pl_ready, rec_valid);
      core_unknown++;
    end
  end

  always @(negedge reg_clk) begin
    if (armed && $isunknown(reg_ack)) begin
      if (register_unknown < 5)
        $display("%t: reg_ack %b", $realtime, reg_ack);
      register_unknown++;
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic access(input logic write, input logic [15:0] address, input logic [63:0] data,
                        output logic [63:0] read_data);
    int waited;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      $display("no acknowledge for address %h within %0d reg_clk cycles", address, ACK_TIMEOUT);
      failures++;
    end
    read_data = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Both resets start low, so the check begins once each has been sampled
  // for more cycles than the reset pipelines are deep.
  initial begin
    logic [63:0] read_data;
    int waited;

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    armed = 1'b1;

    waited = 0;
    while (pl_ready !== 4'hf && waited < CLEAR_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (pl_ready !== 4'hf) begin
      $display("pl_ready is %b after %0d cycles", pl_ready, waited);
      failures++;
    end else begin
      $display("context clear done after %0d cycles", waited);
    end

    access(1'b1, SCRATCH, 64'h0123_4567_89ab_cdef, read_data);
    access(1'b0, SCRATCH, '0, read_data);
    if (read_data !== 64'h0123_4567_89ab_cdef) begin
      $display("SCRATCH reads %h", read_data);
      failures++;
    end
    access(1'b0, ID, '0, read_data);
    if (read_data !== ID_VALUE) begin
      $display("ID reads %h", read_data);
      failures++;
    end

    repeat (IDLE_CYCLES) @(posedge clk);
    $display("unknown cycles: pl_ready or rec_valid %0d, reg_ack %0d", core_unknown, register_unknown);
    if (core_unknown == 0 && register_unknown == 0 && failures == 0)
      $display("RESET X PASS");
    else
      $error("RESET X FAIL");
    $finish;
  end

endmodule
