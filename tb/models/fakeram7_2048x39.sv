// ============================================================================
// fakeram7_2048x39.sv -- behavioural model of the fakeram7_2048x39 macro
// ============================================================================

module fakeram7_2048x39 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [10:0]  addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] mem [2048];

  // a read updates rd_out, which then holds; a write leaves it alone
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
