// ============================================================================
// cdpi_prefilter.sv -- slice prefilter, winnowing to candidate queue
// ============================================================================

module cdpi_prefilter #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pf_valid,
  output logic        pf_ready,
  input  logic [63:0] pf_data,
  input  logic [3:0]  pf_nbytes,
  input  logic        pf_sof,
  input  logic        pf_eof,
  input  logic [63:0] pf_carry,
  input  logic [2:0]  pf_off,
  input  logic        pf_from_slot,
  input  logic [1:0]  pf_slot,
  input  logic [1:0]  pf_own_slot,

  output logic        cq_valid,
  input  logic        cq_ready,
  output logic        cq_end,
  output logic [15:0] cq_pos,
  output logic [5:0]  cq_ahead,
  output logic [63:0] cq_carry,
  output logic [2:0]  cq_off,

  input  logic        tb_valid,
  input  logic        tb_write,
  input  logic [2:0]  tb_bank,
  input  logic [6:0]  tb_row,
  input  logic [63:0] tb_wdata,
  output logic        tb_done,
  output logic [63:0] tb_rdata,

  output logic        cand_pulse,
  output logic [1:0]  pf_seq,
  output logic [15:0] pf_bound
);

  if (LANES < 3 || LANES > 6) begin : g_lanes_check
    $error("cdpi_prefilter: LANES must lie between 3 and 6");
  end

  logic                   advance;
  logic                   hold;
  logic [7:0]             served;

  logic                   window_valid;
  logic [127:0]           window_bytes;
  logic [8:0][7:0]        window_select;
  logic [7:0]             window_emit;
  logic [12:0]            window_index;
  logic [3:0]             window_count;
  logic                   window_eof;
  logic [1:0]             window_own;
  logic [1:0]             window_seq;
  logic [1:0]             front_seq;
  logic [12:0]            front_index;

  logic                   block_valid;
  logic [7:0]             block_left;
  logic [7:0][26:0]       block_print;
  logic [7:0][3:0]        block_end;
  logic [12:0]            block_index;
  logic [3:0]             block_count;
  logic                   block_eof;
  logic [1:0]             block_own;
  logic [1:0]             block_seq;
  logic [1:0]             oldest_seq;
  logic [12:0]            oldest_index;

  logic [LANES-1:0]       compare_hit;
  logic [LANES-1:0][15:0] compare_pos;
  logic [LANES-1:0][5:0]  compare_ahead;
  logic                   compare_mark;
  logic [15:0]            compare_last;
  logic [1:0]             compare_own;
  logic [1:0]             compare_seq;
  logic [12:0]            compare_index;

  logic [1:0]             head_own;

  cdpi_winnow u_winnow (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .pf_valid      (pf_valid),
    .pf_ready      (pf_ready),
    .pf_data       (pf_data),
    .pf_nbytes     (pf_nbytes),
    .pf_sof        (pf_sof),
    .pf_eof        (pf_eof),
    .pf_carry      (pf_carry),
    .pf_off        (pf_off),
    .pf_from_slot  (pf_from_slot),
    .pf_slot       (pf_slot),
    .pf_own_slot   (pf_own_slot),
    .window_valid  (window_valid),
    .window_bytes  (window_bytes),
    .window_select (window_select),
    .window_emit   (window_emit),
    .window_index  (window_index),
    .window_count  (window_count),
    .window_eof    (window_eof),
    .window_own    (window_own),
    .window_seq    (window_seq),
    .front_seq     (front_seq),
    .front_index   (front_index),
    .saved_slot    (head_own),
    .saved_carry   (cq_carry),
    .saved_off     (cq_off)
  );

  cdpi_fprint u_fprint (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .served        (served),
    .window_valid  (window_valid),
    .window_bytes  (window_bytes),
    .window_select (window_select),
    .window_emit   (window_emit),
    .window_index  (window_index),
    .window_count  (window_count),
    .window_eof    (window_eof),
    .window_own    (window_own),
    .window_seq    (window_seq),
    .block_valid   (block_valid),
    .block_left    (block_left),
    .block_print   (block_print),
    .block_end     (block_end),
    .block_index   (block_index),
    .block_count   (block_count),
    .block_eof     (block_eof),
    .block_own     (block_own),
    .block_seq     (block_seq)
  );

  cdpi_lookup #(
    .LANES (LANES)
  ) u_lookup (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hold          (hold),
    .advance       (advance),
    .served        (served),
    .block_valid   (block_valid),
    .block_left    (block_left),
    .block_print   (block_print),
    .block_end     (block_end),
    .block_index   (block_index),
    .block_count   (block_count),
    .block_eof     (block_eof),
    .block_own     (block_own),
    .block_seq     (block_seq),
    .front_seq     (front_seq),
    .front_index   (front_index),
    .oldest_seq    (oldest_seq),
    .oldest_index  (oldest_index),
    .tb_valid      (tb_valid),
    .tb_write      (tb_write),
    .tb_bank       (tb_bank),
    .tb_row        (tb_row),
    .tb_wdata      (tb_wdata),
    .tb_done       (tb_done),
    .tb_rdata      (tb_rdata),
    .compare_hit   (compare_hit),
    .compare_pos   (compare_pos),
    .compare_ahead (compare_ahead),
    .compare_mark  (compare_mark),
    .compare_last  (compare_last),
    .compare_own   (compare_own),
    .compare_seq   (compare_seq),
    .compare_index (compare_index)
  );

  cdpi_candq #(
    .LANES (LANES)
  ) u_candq (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hold          (hold),
    .compare_hit   (compare_hit),
    .compare_pos   (compare_pos),
    .compare_ahead (compare_ahead),
    .compare_mark  (compare_mark),
    .compare_last  (compare_last),
    .compare_own   (compare_own),
    .compare_seq   (compare_seq),
    .compare_index (compare_index),
    .oldest_seq    (oldest_seq),
    .oldest_index  (oldest_index),
    .cq_valid      (cq_valid),
    .cq_ready      (cq_ready),
    .cq_end        (cq_end),
    .cq_pos        (cq_pos),
    .cq_ahead      (cq_ahead),
    .head_own      (head_own),
    .cand_pulse    (cand_pulse),
    .pf_seq        (pf_seq),
    .pf_bound      (pf_bound)
  );

endmodule
