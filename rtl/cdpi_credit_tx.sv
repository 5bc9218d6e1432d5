// ============================================================================
// cdpi_credit_tx.sv -- registered sender under credit flow control
// ============================================================================

module cdpi_credit_tx #(
  parameter int WIDTH   = 64,
  parameter int CREDITS = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             credit
);

  localparam int COUNT_W = $clog2(CREDITS + 1);

  logic [COUNT_W-1:0] credits;
  logic               send;

  assign in_ready = (credits != '0);
  assign send     = in_valid && in_ready;

  // credit count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits   <= COUNT_W'(CREDITS);
      out_valid <= 1'b0;
    end else begin
      credits   <= credits - COUNT_W'(send) + COUNT_W'(credit);
      out_valid <= send;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= in_data;
    end
  end

endmodule
