// ============================================================================
// cdpi_slice.sv -- slice partition, shell and table access
// ============================================================================

module cdpi_slice #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // payload
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic         in_sof,
  input  logic         in_eof,
  input  logic         in_new,
  input  logic [4:0]   in_bytes,
  input  logic [10:0]  in_flow,
  input  logic [77:0]  in_ctx,
  input  logic         in_done,
  output logic         in_credit,

  // context write-back
  output logic         ctx_valid,
  output logic [10:0]  ctx_flow,
  output logic [77:0]  ctx_data,
  input  logic         ctx_credit,

  // match records
  output logic         rec_valid,
  output logic [63:0]  rec_data,
  input  logic         rec_credit,

  // table access
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [63:0]  cfg_rdata
);

  // chains are stitched in layout
  assign scan_out = '0;

  // ==========================================================================
  // Input buffer and pending slots
  // ==========================================================================

  logic        pd_take;
  logic [10:0] pd_flow;
  logic        pd_new;
  logic [8:0]  pd_state;
  logic        pd_walk;
  logic [7:0]  pd_base;
  logic        pd_grant;
  logic        pd_from_slot;
  logic [1:0]  pd_slot;
  logic [1:0]  pd_own_slot;
  logic        patch_valid;
  logic [10:0] patch_flow;
  logic [77:0] patch_ctx;

  logic        pf_valid;
  logic        pf_ready;
  logic [63:0] pf_data;
  logic [3:0]  pf_nbytes;
  logic        pf_sof;
  logic        pf_eof;
  logic [63:0] pf_carry;
  logic [2:0]  pf_off;
  logic        pf_from_slot;
  logic [1:0]  pf_slot;
  logic [1:0]  pf_own_slot;
  logic [1:0]  pf_seq;
  logic [15:0] pf_bound;

  logic        vf_prot_valid;
  logic [7:0]  vf_prot_word;
  logic [1:0]  rr_en;
  logic [6:0]  rr_addr0;
  logic [6:0]  rr_addr1;
  logic [63:0] rr_data0;
  logic [63:0] rr_data1;

  logic        sd_valid;
  logic        sd_ready;
  logic [10:0] sd_flow;
  logic [7:0]  sd_base;
  logic [8:0]  sd_state;
  logic        sd_walk;
  logic        sd_from_slot;
  logic [1:0]  sd_slot;
  logic [1:0]  sd_own_slot;

  logic        wb_valid;
  logic        wb_ready;
  logic [10:0] wb_flow;
  logic [77:0] wb_data;

  cdpi_inbuf u_inbuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (scan_en),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_sof        (in_sof),
    .in_eof        (in_eof),
    .in_new        (in_new),
    .in_bytes      (in_bytes),
    .in_flow       (in_flow),
    .in_ctx        (in_ctx),
    .in_credit     (in_credit),
    .pd_take       (pd_take),
    .pd_flow       (pd_flow),
    .pd_new        (pd_new),
    .pd_state      (pd_state),
    .pd_walk       (pd_walk),
    .pd_base       (pd_base),
    .pd_grant      (pd_grant),
    .pd_from_slot  (pd_from_slot),
    .pd_slot       (pd_slot),
    .pd_own_slot   (pd_own_slot),
    .patch_valid   (patch_valid),
    .patch_flow    (patch_flow),
    .patch_ctx     (patch_ctx),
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
    .vf_prot_valid (vf_prot_valid),
    .vf_prot_word  (vf_prot_word),
    .rr_en         (rr_en),
    .rr_addr0      (rr_addr0),
    .rr_addr1      (rr_addr1),
    .rr_data0      (rr_data0),
    .rr_data1      (rr_data1)
  );

  cdpi_pending u_pending (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (scan_en),
    .pd_take      (pd_take),
    .pd_flow      (pd_flow),
    .pd_new       (pd_new),
    .pd_state     (pd_state),
    .pd_walk      (pd_walk),
    .pd_base      (pd_base),
    .pd_grant     (pd_grant),
    .pd_from_slot (pd_from_slot),
    .pd_slot      (pd_slot),
    .pd_own_slot  (pd_own_slot),
    .in_done      (in_done),
    .wb_fire      (wb_valid && wb_ready),
    .wb_data      (wb_data),
    .patch_valid  (patch_valid),
    .patch_flow   (patch_flow),
    .patch_ctx    (patch_ctx),
    .sd_valid     (sd_valid),
    .sd_ready     (sd_ready),
    .sd_flow      (sd_flow),
    .sd_base      (sd_base),
    .sd_state     (sd_state),
    .sd_walk      (sd_walk),
    .sd_from_slot (sd_from_slot),
    .sd_slot      (sd_slot),
    .sd_own_slot  (sd_own_slot)
  );

  // ==========================================================================
  // Prefilter and verifier
  // ==========================================================================

  logic        cq_valid;
  logic        cq_ready;
  logic        cq_end;
  logic [15:0] cq_pos;
  logic [5:0]  cq_ahead;
  logic [63:0] cq_carry;
  logic [2:0]  cq_off;

  logic        tb_valid;
  logic        tb_done;
  logic [63:0] tb_rdata;
  logic        tv_valid;
  logic        tv_done;
  logic [63:0] tv_rdata;
  logic        cand_pulse;

  logic        vr_valid;
  logic        vr_ready;
  logic [63:0] vr_data;

  logic        request_write;
  logic [11:0] request_addr;
  logic [63:0] request_wdata;

  cdpi_prefilter #(
    .LANES (LANES)
  ) u_prefilter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pf_valid     (pf_valid),
    .pf_ready     (pf_ready),
    .pf_data      (pf_data),
    .pf_nbytes    (pf_nbytes),
    .pf_sof       (pf_sof),
    .pf_eof       (pf_eof),
    .pf_carry     (pf_carry),
    .pf_off       (pf_off),
    .pf_from_slot (pf_from_slot),
    .pf_slot      (pf_slot),
    .pf_own_slot  (pf_own_slot),
    .cq_valid     (cq_valid),
    .cq_ready     (cq_ready),
    .cq_end       (cq_end),
    .cq_pos       (cq_pos),
    .cq_ahead     (cq_ahead),
    .cq_carry     (cq_carry),
    .cq_off       (cq_off),
    .tb_valid     (tb_valid),
    .tb_write     (request_write),
    .tb_bank      (request_addr[9:7]),
    .tb_row       (request_addr[6:0]),
    .tb_wdata     (request_wdata),
    .tb_done      (tb_done),
    .tb_rdata     (tb_rdata),
    .cand_pulse   (cand_pulse),
    .pf_seq       (pf_seq),
    .pf_bound     (pf_bound)
  );

  cdpi_verifier u_verifier (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sd_valid      (sd_valid),
    .sd_ready      (sd_ready),
    .sd_flow       (sd_flow),
    .sd_base       (sd_base),
    .sd_state      (sd_state),
    .sd_walk       (sd_walk),
    .sd_from_slot  (sd_from_slot),
    .sd_slot       (sd_slot),
    .sd_own_slot   (sd_own_slot),
    .cq_valid      (cq_valid),
    .cq_ready      (cq_ready),
    .cq_end        (cq_end),
    .cq_pos        (cq_pos),
    .cq_ahead      (cq_ahead),
    .cq_carry      (cq_carry),
    .cq_off        (cq_off),
    .pf_seq        (pf_seq),
    .pf_bound      (pf_bound),
    .rr_en         (rr_en),
    .rr_addr0      (rr_addr0),
    .rr_addr1      (rr_addr1),
    .rr_data0      (rr_data0),
    .rr_data1      (rr_data1),
    .vf_prot_valid (vf_prot_valid),
    .vf_prot_word  (vf_prot_word),
    .vr_valid      (vr_valid),
    .vr_ready      (vr_ready),
    .vr_data       (vr_data),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_flow       (wb_flow),
    .wb_data       (wb_data),
    .tv_valid      (tv_valid),
    .tv_write      (request_write),
    .tv_table      (request_addr[11]),
    .tv_way        (request_addr[8]),
    .tv_row        (request_addr[7:0]),
    .tv_wdata      (request_wdata),
    .tv_done       (tv_done),
    .tv_rdata      (tv_rdata)
  );

  // ==========================================================================
  // Records and context write-back
  // ==========================================================================

  cdpi_credit_tx #(
    .WIDTH   (64),
    .CREDITS (8)
  ) u_record_tx (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (vr_valid),
    .in_ready  (vr_ready),
    .in_data   (vr_data),
    .out_valid (rec_valid),
    .out_data  (rec_data),
    .credit    (rec_credit)
  );

  cdpi_credit_tx #(
    .WIDTH   (89),
    .CREDITS (2)
  ) u_context_tx (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (wb_valid),
    .in_ready  (wb_ready),
    .in_data   ({wb_flow, wb_data}),
    .out_valid (ctx_valid),
    .out_data  ({ctx_flow, ctx_data}),
    .credit    (ctx_credit)
  );

  // ==========================================================================
  // Table access and slice registers
  // ==========================================================================

  localparam logic [11:0] ADDR_CONTROL    = 12'hC00;
  localparam logic [11:0] ADDR_CANDIDATES = 12'hC01;

  logic        to_signature;
  logic        to_verifier;
  logic        local_access;
  logic        drop_mode;
  logic [31:0] candidates;
  logic [63:0] local_rdata;

  assign to_signature = (cfg_addr[11:10] == 2'b00);
  assign to_verifier  = (cfg_addr[11:9] == 3'b010) || (cfg_addr[11:8] == 4'b1000);

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_addr  <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  // request pulses, the table units capture the held fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tb_valid     <= 1'b0;
      tv_valid     <= 1'b0;
      local_access <= 1'b0;
      cfg_done     <= 1'b0;
    end else begin
      tb_valid     <= cfg_valid && to_signature;
      tv_valid     <= cfg_valid && to_verifier;
      local_access <= cfg_valid && !to_signature && !to_verifier;
      cfg_done     <= local_access || tb_done || tv_done;
    end
  end

  // control register, bit 0 is the drop mode of the B0 stepping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_mode <= 1'b0;
    end else if (local_access && request_write && (request_addr == ADDR_CONTROL)) begin
      drop_mode <= request_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidates <= '0;
    end else if (cand_pulse) begin
      candidates <= candidates + 32'd1;
    end
  end

  always_comb begin
    case (request_addr)
      ADDR_CONTROL:    local_rdata = {63'd0, drop_mode};
      ADDR_CANDIDATES: local_rdata = {32'd0, candidates};
      default:         local_rdata = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (local_access) begin
      cfg_rdata <= local_rdata;
    end else if (tb_done) begin
      cfg_rdata <= tb_rdata;
    end else if (tv_done) begin
      cfg_rdata <= tv_rdata;
    end
  end

endmodule
