// ============================================================================
// cdpi_verifier.sv -- slice verifier, Aho-Corasick walk over the ring
// ============================================================================

module cdpi_verifier (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sd_valid,
  output logic         sd_ready,
  input  logic [10:0]  sd_flow,
  input  logic [7:0]   sd_base,
  input  logic [8:0]   sd_state,
  input  logic         sd_walk,
  input  logic         sd_from_slot,
  input  logic [1:0]   sd_slot,
  input  logic [1:0]   sd_own_slot,

  input  logic         cq_valid,
  output logic         cq_ready,
  input  logic         cq_end,
  input  logic [15:0]  cq_pos,
  input  logic [5:0]   cq_ahead,
  input  logic [63:0]  cq_carry,
  input  logic [2:0]   cq_off,

  input  logic [1:0]   pf_seq,
  input  logic [15:0]  pf_bound,

  output logic [1:0]   rr_en,
  output logic [6:0]   rr_addr0,
  output logic [6:0]   rr_addr1,
  input  logic [63:0]  rr_data0,
  input  logic [63:0]  rr_data1,
  output logic         vf_prot_valid,
  output logic [7:0]   vf_prot_word,

  output logic         vr_valid,
  input  logic         vr_ready,
  output logic [63:0]  vr_data,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [10:0]  wb_flow,
  output logic [77:0]  wb_data,

  input  logic         tv_valid,
  input  logic         tv_write,
  input  logic         tv_table,
  input  logic         tv_way,
  input  logic [7:0]   tv_row,
  input  logic [63:0]  tv_wdata,
  output logic         tv_done,
  output logic [63:0]  tv_rdata
);

  // loop
  logic        active;
  logic        run;
  logic        load;
  logic        step;
  logic [8:0]  load_state;
  logic [8:0]  state;
  logic        consumed;
  logic        state_out;
  logic [11:0] state_rule;
  logic [5:0]  state_depth;
  logic        table_busy;

  // prefetch
  logic        flush;
  logic [7:0]  base;
  logic [15:0] position;
  logic        known_valid;
  logic [12:0] known_word;
  logic [7:0]  byte_cur;
  logic [7:0]  byte_next;
  logic        ready_cur;
  logic        ready_next;

  // records
  logic        push;
  logic [38:0] push_record;
  logic [2:0]  queue_count;

  logic        entered_chain;
  logic        chain_start;
  logic        chain_room;
  logic        chain_more;
  logic        chain_busy;
  logic        chain_report;

  cdpi_walk_ctrl u_ctrl (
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
    .active        (active),
    .run           (run),
    .step          (step),
    .load          (load),
    .load_state    (load_state),
    .state         (state),
    .consumed      (consumed),
    .state_out     (state_out),
    .state_rule    (state_rule),
    .state_depth   (state_depth),
    .entered_chain (entered_chain),
    .chain_start   (chain_start),
    .chain_room    (chain_room),
    .chain_more    (chain_more),
    .chain_busy    (chain_busy),
    .chain_report  (chain_report),
    .table_busy    (table_busy),
    .flush         (flush),
    .base          (base),
    .position      (position),
    .known_valid   (known_valid),
    .known_word    (known_word),
    .ready_cur     (ready_cur),
    .ready_next    (ready_next),
    .push          (push),
    .push_record   (push_record),
    .queue_count   (queue_count),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_flow       (wb_flow),
    .wb_data       (wb_data),
    .vf_prot_valid (vf_prot_valid),
    .vf_prot_word  (vf_prot_word)
  );

  cdpi_walk_loop u_loop (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .active      (active),
    .run         (run),
    .load        (load),
    .load_state  (load_state),
    .byte_cur    (byte_cur),
    .byte_next   (byte_next),
    .state       (state),
    .consumed    (consumed),
    .state_out   (state_out),
    .state_rule  (state_rule),
    .state_depth   (state_depth),
    .entered_chain (entered_chain),
    .chain_start   (chain_start),
    .chain_room    (chain_room),
    .chain_more    (chain_more),
    .chain_busy    (chain_busy),
    .chain_report  (chain_report),
    .table_busy  (table_busy),
    .tv_valid    (tv_valid),
    .tv_write    (tv_write),
    .tv_table    (tv_table),
    .tv_way      (tv_way),
    .tv_row      (tv_row),
    .tv_wdata    (tv_wdata),
    .tv_done     (tv_done),
    .tv_rdata    (tv_rdata)
  );

  cdpi_prefetch u_prefetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .flush       (flush),
    .load        (load),
    .step        (step),
    .base        (base),
    .position    (position),
    .known_valid (known_valid),
    .known_word  (known_word),
    .rr_en       (rr_en),
    .rr_addr0    (rr_addr0),
    .rr_addr1    (rr_addr1),
    .rr_data0    (rr_data0),
    .rr_data1    (rr_data1),
    .byte_cur    (byte_cur),
    .byte_next   (byte_next),
    .ready_cur   (ready_cur),
    .ready_next  (ready_next)
  );

  cdpi_record_queue u_records (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_record (push_record),
    .count       (queue_count),
    .vr_valid    (vr_valid),
    .vr_ready    (vr_ready),
    .vr_data     (vr_data)
  );

endmodule
