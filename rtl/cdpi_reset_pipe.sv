// ============================================================================
// cdpi_reset_pipe.sv -- port reset register, stretch and region copies
// ============================================================================

module cdpi_reset_pipe #(
  parameter int STAGES = 2,
  parameter int TAPS   = 1,
  parameter int HOLD   = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  output logic            rst_n_out,
  output logic [TAPS-1:0] rst_n_tap
);

  localparam int COUNT_W = $clog2(HOLD + 1);

  logic               port_n;
  logic [COUNT_W-1:0] count;
  logic [STAGES-1:0]  stage_n;

  // port register
  always_ff @(posedge clk) begin
    port_n <= rst_n;
  end

  // Stretch every reset to HOLD cycles after the port releases. The slices
  // enter reset some cycles after the top, and the register side must
  // outlast a request that is still crossing.
  always_ff @(posedge clk) begin
    if (!port_n) begin
      count <= '0;
    end else if (count != COUNT_W'(HOLD)) begin
      count <= count + 1'b1;
    end
  end

  // The release pipeline clears as a whole while the port is low. A reset
  // of one cycle would otherwise let the output rise again for one cycle in
  // the middle of the stretch.
  always_ff @(posedge clk) begin
    stage_n[0] <= port_n && (count == COUNT_W'(HOLD));
    for (int i = 1; i < STAGES; i++) begin
      stage_n[i] <= stage_n[i-1] && port_n;
    end
  end

  // The reset takes hold one cycle after the port, so that no port of the
  // block can take or acknowledge a transfer once the reset has been seen.
  // Only the release is pipelined. This output serves the logic near the pin.
  assign rst_n_out = stage_n[STAGES-1] && port_n;

  // --------------------------------------------------------------------------
  // Region copies
  // --------------------------------------------------------------------------

  // Tap i is one cycle behind tap i-1. A relay register carries the reset on
  // to the next region, so that each tap drives only its own region and no
  // reset net crosses more than one region in a cycle.
  logic [TAPS-1:0] feed_n;

  assign feed_n[0] = rst_n_out;

  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    always_ff @(posedge clk) begin
      rst_n_tap[i] <= feed_n[i];
    end

    if (i + 1 < TAPS) begin : g_relay
      logic relay_n;

      always_ff @(posedge clk) begin
        relay_n <= feed_n[i];
      end

      assign feed_n[i+1] = relay_n;
    end
  end

endmodule
