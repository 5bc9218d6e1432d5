// ============================================================================
// cdpi_fprint.sv -- block fingerprints of one word
// ============================================================================

module cdpi_fprint (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [7:0]       served,

  input  logic             window_valid,
  input  logic [127:0]     window_bytes,
  input  logic [8:0][7:0]  window_select,
  input  logic [7:0]       window_emit,
  input  logic [12:0]      window_index,
  input  logic [3:0]       window_count,
  input  logic             window_eof,
  input  logic [1:0]       window_own,
  input  logic [1:0]       window_seq,

  output logic             block_valid,
  output logic [7:0]       block_left,
  output logic [7:0][26:0] block_print,
  output logic [7:0][3:0]  block_end,
  output logic [12:0]      block_index,
  output logic [3:0]       block_count,
  output logic             block_eof,
  output logic [1:0]       block_own,
  output logic [1:0]       block_seq
);

  localparam logic [26:0] LENGTH_SEED = 27'h13A5C7;

  function automatic logic [26:0] rotate(input logic [26:0] value, input int amount);
    int shift;
    shift = amount % 27;
    return 27'((value << shift) | (value >> (27 - shift)));
  endfunction

  // ==========================================================================
  // Rolling sums
  // ==========================================================================

  // rolling[p] is the XOR over y <= p of E(byte y) rotated by 7 * (p - y).
  // The fingerprint of block (s, q] is rolling[q] ^ rotate(rolling[s], 7 * n),
  // because every term at or before s cancels.
  logic [26:0] spread [16];
  logic [26:0] rolling [16];

  always_comb begin
    for (int y = 0; y < 16; y++) begin
      logic [7:0] value;
      value     = window_bytes[8*y +: 8];
      spread[y] = {value, 2'b00, value, 1'b0, value};
    end
  end

  // One XOR reduction a bit keeps each sum a balanced tree.
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      for (int bit_index = 0; bit_index < 27; bit_index++) begin
        logic [15:0] column;
        logic [26:0] term;
        column = '0;
        for (int y = 0; y <= p; y++) begin
          term      = rotate(spread[y], 7 * (p - y));
          column[y] = term[bit_index];
        end
        rolling[p][bit_index] = ^column;
      end
    end
  end

  // ==========================================================================
  // Fingerprint per window
  // ==========================================================================

  logic [26:0]     chosen [9];
  logic [7:0][8:1] length;
  logic [7:0][26:0] print;
  logic [7:0][3:0]  end_position;

  always_comb begin
    for (int w = 0; w < 9; w++) begin
      chosen[w] = '0;
      for (int d = 0; d < 8; d++) begin
        chosen[w] = chosen[w] | ({27{window_select[w][d]}} & rolling[w+d]);
      end
    end
  end

  // block length, n = 1 + d - d' for end d and previous end d'
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int n = 1; n <= 8; n++) begin
        length[k][n] = 1'b0;
        for (int d = 0; d < 8; d++) begin
          if (d + 1 - n >= 0) begin
            length[k][n] = length[k][n] | (window_select[k+1][d] & window_select[k][d+1-n]);
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [26:0] rotated;
      logic [3:0]  position;
      rotated  = '0;
      position = '0;
      // The length term is folded into each arm, where it costs inverters only.
      for (int n = 1; n <= 8; n++) begin
        rotated = rotated | ({27{length[k][n]}} & (rotate(chosen[k], 7 * n) ^ 27'(LENGTH_SEED * n)));
      end
      for (int d = 0; d < 8; d++) begin
        position = position | ({4{window_select[k+1][d]}} & 4'(k + 1 + d));
      end
      print[k]        = chosen[k+1] ^ rotated;
      end_position[k] = position;
    end
  end

  // ==========================================================================
  // Stage 4 registers
  // ==========================================================================

  logic block_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      block_left  <= '0;
    end else if (advance) begin
      block_valid <= window_valid;
      block_left  <= window_valid ? window_emit : 8'd0;
    end else begin
      block_left  <= block_left & ~served;
    end
  end

  cdpi_clkgate u_block_gate (
    .clk     (clk),
    .en      (advance & window_valid),
    .test_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_print <= print;
    block_end   <= end_position;
    block_index <= window_index;
    block_count <= window_count;
    block_eof   <= window_eof;
    block_own   <= window_own;
    block_seq   <= window_seq;
  end

endmodule
