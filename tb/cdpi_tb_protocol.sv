// ============================================================================
// cdpi_tb_protocol.sv -- handshake and reset rules at the engine ports
// ============================================================================

`timescale 1ns/1ps

module cdpi_tb_protocol (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic [3:0]  pl_ready,
  input  logic        rec_valid,
  input  logic        rec_ready,
  input  logic [63:0] rec_data,
  input  logic        reg_req,
  input  logic        reg_ack,
  input  logic [63:0] reg_rdata,
  output int          violations
);

  // --------------------------------------------------------------------------
  // Reset tracking
  // --------------------------------------------------------------------------

  // Limits of the interface description, counted from the first clk edge
  // that samples rst_n low: reg_ack may still rise at the third reg_clk edge
  // after it, and rec_valid may stay high for six cycles.
  localparam int ACK_EDGES     = 3;
  localparam int RECORD_CYCLES = 6;

  int      core_reset_cycles;
  int      reg_reset_cycles;
  int      since_core_reset;
  int      ack_window_edges;
  int      late_ack_edge;
  int      record_reach;
  realtime ack_rose_at;
  realtime reg_edge_at;
  realtime core_reset_at;
  bit      clearing;

  initial begin
    violations        = 0;
    core_reset_cycles = 0;
    reg_reset_cycles  = 0;
    since_core_reset  = 0;
    ack_window_edges  = 0;
    late_ack_edge     = 0;
    record_reach      = 0;
    ack_rose_at       = 0.0;
    reg_edge_at       = 0.0;
    core_reset_at     = 0.0;
    clearing          = 1'b1;
  end

  // since_core_reset counts the cycles from the first edge that samples
  // rst_n low until the context clear ends, so that a short reset pulse is
  // held to the same limits as a long one.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_reset_cycles == 0) begin
        core_reset_at = $realtime;
      end
      core_reset_cycles <= core_reset_cycles + 1;
      clearing          <= 1'b1;
    end else begin
      core_reset_cycles <= 0;
      if (clearing && pl_ready != 4'b0) begin
        clearing <= 1'b0;
      end
    end

    if (!rst_n && core_reset_cycles == 0) begin
      since_core_reset <= 1;
    end else if (since_core_reset > 0 && !(rst_n && clearing && pl_ready != 4'b0)) begin
      since_core_reset <= since_core_reset + 1;
    end else begin
      since_core_reset <= 0;
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_cycles <= reg_reset_cycles + 1;
    end else begin
      reg_reset_cycles <= 0;
    end
  end

  function automatic void flag(string rule);
    violations++;
    $display("ERROR %0t ps: %s", $time, rule);
  endfunction

  // --------------------------------------------------------------------------
  // Record port
  // --------------------------------------------------------------------------

  rec_held: assert property (@(posedge clk) disable iff (!rst_n)
                             rec_valid && !rec_ready |=> rec_valid && $stable(rec_data))
    else flag("rec_valid or rec_data changed while rec_ready was low");

  // Each sample below is the value that the previous edge left, so a count
  // of k means k edges since the first low sample.
  always @(posedge clk) begin
    if (!rst_n && core_reset_cycles == 0) begin
      record_reach = 0;
    end else if (since_core_reset > 0 && rec_valid) begin
      record_reach = since_core_reset;
    end
    if (since_core_reset > RECORD_CYCLES && rec_valid) begin
      flag($sformatf("rec_valid high %0d cycles into a core reset", since_core_reset));
    end
    if (core_reset_cycles >= 1 && pl_ready != 4'b0) begin
      flag($sformatf("pl_ready %b %0d cycles into a core reset", pl_ready, core_reset_cycles));
    end
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  logic last_ack;
  int   acks_this_request;

  initial begin
    last_ack          = 1'b0;
    acks_this_request = 0;
  end

  // A rise seen here happened at the previous reg_clk edge, which is edge
  // ack_window_edges after the first clk edge that sampled rst_n low. An
  // edge at the same instant as that clk edge does not count.
  always @(posedge reg_clk) begin
    if (!reg_req) begin
      acks_this_request = 0;
    end

    if (reg_rst_n) begin
      if (reg_ack && !last_ack) begin
        if (!reg_req) begin
          flag("reg_ack rose without reg_req");
        end
        acks_this_request++;
        if (acks_this_request > 1) begin
          flag("second reg_ack within one request");
        end
        ack_rose_at = reg_edge_at;
        if (ack_window_edges > 0) begin
          late_ack_edge = ack_window_edges;
        end
        if (ack_window_edges > ACK_EDGES) begin
          flag($sformatf("reg_ack rose at reg_clk edge %0d after rst_n fell, during the reset or the context clear",
                         ack_window_edges));
        end
      end
    end

    if ((!rst_n || clearing) && $realtime > core_reset_at) begin
      ack_window_edges++;
    end else begin
      ack_window_edges = 0;
    end

    if (reg_reset_cycles >= 1 && reg_ack) begin
      flag("reg_ack high after the first reg_clk edge of a register reset");
    end
    if (reg_reset_cycles >= 2 && reg_rdata != 64'b0) begin
      flag("reg_rdata not zero from the second reg_clk edge of a register reset");
    end

    last_ack    <= reg_ack;
    reg_edge_at = $realtime;
  end

  four_phase_hold: assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
                                    reg_ack && reg_req |=> reg_ack || !reg_req)
    else flag("reg_ack dropped before reg_req");

endmodule
