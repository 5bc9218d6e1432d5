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
  output int          violations
);

  // --------------------------------------------------------------------------
  // Reset tracking
  // --------------------------------------------------------------------------

  // An acknowledge already on its way through the reg_clk synchronizer when
  // rst_n falls is allowed to land. Three reg_clk periods cover that path.
  localparam realtime ACK_GRACE_NS = 15.0;

  // rst_n is registered at the port and pipelined east, so the record
  // output registers clear some cycles after the pin falls.
  localparam int RESET_REACH = 8;

  int      core_reset_cycles;
  int      reg_reset_cycles;
  realtime core_reset_at;
  bit      clearing;

  initial begin
    violations        = 0;
    core_reset_cycles = 0;
    reg_reset_cycles  = 0;
    core_reset_at     = 0.0;
    clearing          = 1'b1;
  end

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

  always @(posedge clk) begin
    if (core_reset_cycles >= RESET_REACH && rec_valid) begin
      flag($sformatf("rec_valid high %0d cycles into a core reset", core_reset_cycles));
    end
    if (core_reset_cycles >= 3 && pl_ready != 4'b0) begin
      flag($sformatf("pl_ready %b during core reset", pl_ready));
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
        if ((!rst_n || clearing) && $realtime - core_reset_at > ACK_GRACE_NS) begin
          flag("reg_ack rose during core reset or the context clear");
        end
      end
    end

    if (reg_reset_cycles >= 2 && reg_ack) begin
      flag("reg_ack high during register reset");
    end

    last_ack <= reg_ack;
  end

  four_phase_hold: assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
                                    reg_ack && reg_req |=> reg_ack || !reg_req)
    else flag("reg_ack dropped before reg_req");

endmodule
