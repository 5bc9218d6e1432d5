// ============================================================================
// cdpi_top.sv -- engine top level with four slices
// ============================================================================

module cdpi_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,
  input  logic         pl_valid,
  output logic [3:0]   pl_ready,
  input  logic [255:0] pl_data,
  input  logic [10:0]  pl_flow,
  input  logic         pl_sof,
  input  logic         pl_eof,
  input  logic         pl_new,
  input  logic [4:0]   pl_bytes,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [63:0]  reg_wdata,
  output logic [63:0]  reg_rdata
);

  // --------------------------------------------------------------------------
  // Corridor buses
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0] in_valid;
    logic [3:0] in_done;
    logic [3:0] cfg_valid;
    logic [3:0] ctx_credit;
  } east_control_t;

  typedef struct packed {
    logic [255:0] data;
    logic [10:0]  flow;
    logic         sof;
    logic         eof;
    logic         first_new;
    logic [4:0]   bytes;
    logic [77:0]  ctx;
    logic         cfg_write;
    logic [11:0]  cfg_addr;
    logic [63:0]  cfg_wdata;
  } east_data_t;

  typedef struct packed {
    logic [3:0] rec_credit;
    logic       record_sent;
  } west_control_t;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The west end takes the core reset straight from the port register. The
  // corridor stage at each slice, with the slice itself, and then the merge
  // take it one register later each, so every reset net stays within one
  // region of the strip.
  logic       core_rst_n;
  logic [4:0] region_rst_n;
  logic       reg_rst_core_n;

  cdpi_reset_pipe #(
    .STAGES (2),
    .TAPS   (5),
    .HOLD   (8)
  ) u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_out (core_rst_n),
    .rst_n_tap (region_rst_n)
  );

  cdpi_reset_pipe #(
    .STAGES (2),
    .TAPS   (1),
    .HOLD   (8)
  ) u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .rst_n_out (reg_rst_core_n),
    .rst_n_tap ()
  );

  // --------------------------------------------------------------------------
  // Dispatcher and context store
  // --------------------------------------------------------------------------

  logic             clear_done;
  logic             store_gap;
  logic             ctx_read;
  logic [10:0]      ctx_read_flow;
  logic [77:0]      ctx_read_data;
  logic [3:0]       write_done;
  logic [3:0]       in_credit_back;
  logic [3:0]       rule_broken;
  logic             beat_taken;
  logic [3:0]       ctx_back_valid;
  logic [3:0][10:0] ctx_back_flow;
  logic [3:0][77:0] ctx_back_data;
  logic [3:0]       ctx_credit;
  east_control_t    east_control [5];
  east_data_t       east_data    [5];

  cdpi_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reset_pin_n   (rst_n),
    .pl_valid      (pl_valid),
    .pl_ready      (pl_ready),
    .pl_data       (pl_data),
    .pl_flow       (pl_flow),
    .pl_sof        (pl_sof),
    .pl_eof        (pl_eof),
    .pl_new        (pl_new),
    .pl_bytes      (pl_bytes),
    .clear_done    (clear_done),
    .store_gap     (store_gap),
    .ctx_read      (ctx_read),
    .ctx_read_flow (ctx_read_flow),
    .ctx_read_data (ctx_read_data),
    .write_done    (write_done),
    .slice_credit  (in_credit_back),
    .east_valid    (east_control[0].in_valid),
    .east_done     (east_control[0].in_done),
    .east_data     (east_data[0].data),
    .east_flow     (east_data[0].flow),
    .east_sof      (east_data[0].sof),
    .east_eof      (east_data[0].eof),
    .east_new      (east_data[0].first_new),
    .east_bytes    (east_data[0].bytes),
    .east_ctx      (east_data[0].ctx),
    .rule_broken   (rule_broken),
    .beat_taken    (beat_taken)
  );

  cdpi_ctx_store u_ctx_store (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .read       (ctx_read),
    .read_flow  (ctx_read_flow),
    .read_data  (ctx_read_data),
    .wb_valid   (ctx_back_valid),
    .wb_flow    (ctx_back_flow),
    .wb_data    (ctx_back_data),
    .wb_credit  (ctx_credit),
    .write_done (write_done),
    .store_gap  (store_gap),
    .clear_done (clear_done)
  );

  assign east_control[0].ctx_credit = ctx_credit;

  // --------------------------------------------------------------------------
  // Register block
  // --------------------------------------------------------------------------

  logic [3:0]  cfg_done_back;
  logic [63:0] cfg_rdata_back;
  logic        record_sent_west;

  cdpi_regblock u_regblock (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_core_n),
    .reg_reset_pin_n (reg_rst_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .clear_done      (clear_done),
    .rule_broken     (rule_broken),
    .beat_taken      (beat_taken),
    .record_sent     (record_sent_west),
    .cfg_valid       (east_control[0].cfg_valid),
    .cfg_write       (east_data[0].cfg_write),
    .cfg_addr        (east_data[0].cfg_addr),
    .cfg_wdata       (east_data[0].cfg_wdata),
    .cfg_done        (cfg_done_back),
    .cfg_rdata       (cfg_rdata_back)
  );

  // --------------------------------------------------------------------------
  // Record merge
  // --------------------------------------------------------------------------

  logic [3:0]       rec_back_valid;
  logic [3:0][39:0] rec_back_record;
  west_control_t    west_control [5];

  cdpi_rec_merge u_rec_merge (
    .clk          (clk),
    .rst_n        (region_rst_n[4]),
    .slice_valid  (rec_back_valid),
    .slice_record (rec_back_record),
    .slice_credit (west_control[4].rec_credit),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .record_sent  (west_control[4].record_sent)
  );

  assign record_sent_west = west_control[0].record_sent;

  // --------------------------------------------------------------------------
  // Slices and corridor
  // --------------------------------------------------------------------------

  // The payload and table buses pass every slice and gain a stage at each, so
  // slice k sees them k + 1 stages after the dispatcher. Returns to the west
  // end take k + 1 stages. Records go to the merge east of slice 3 and take
  // 4 - k stages, as do their credits on the way back. Stage k of every bus
  // lies at slice k and takes that region's reset.
  logic [3:0]        slice_in_credit;
  logic [3:0]        slice_ctx_valid;
  logic [3:0][10:0]  slice_ctx_flow;
  logic [3:0][77:0]  slice_ctx_data;
  logic [3:0]        slice_rec_valid;
  logic [3:0][63:0]  slice_rec_data;
  logic [3:0]        slice_cfg_done;
  logic [3:0][63:0]  slice_cfg_rdata;
  logic [7:0]        scan_chain      [5];
  logic [63:0]       cfg_rdata_chain [5];
  logic [2:0]        pulse_path      [4][5];
  logic [88:0]       ctx_path        [4][5];
  logic              rec_valid_path  [4][5];
  logic [39:0]       rec_data_path   [4][5];

  assign scan_chain[0]      = scan_in[7:0];
  assign cfg_rdata_chain[4] = '0;

  // path ends at the slices, the west end and the merge
  for (genvar k = 0; k < 4; k++) begin : g_ends
    assign pulse_path[k][k+1]   = {slice_in_credit[k], slice_ctx_valid[k], slice_cfg_done[k]};
    assign ctx_path[k][k+1]     = {slice_ctx_flow[k], slice_ctx_data[k]};
    assign rec_valid_path[k][k] = slice_rec_valid[k];
    assign rec_data_path[k][k]  = {slice_rec_data[k][63], slice_rec_data[k][38:0]};

    assign {in_credit_back[k], ctx_back_valid[k], cfg_done_back[k]} = pulse_path[k][0];
    assign {ctx_back_flow[k], ctx_back_data[k]}                     = ctx_path[k][0];
    assign rec_back_valid[k]                                        = rec_valid_path[k][4];
    assign rec_back_record[k]                                       = rec_data_path[k][4];
  end

  for (genvar j = 0; j < 4; j++) begin : g_corridor

    // east bus stage
    cdpi_pipe #(
      .WIDTH  ($bits(east_control_t)),
      .STAGES (1),
      .RESET  (1'b1)
    ) u_east_control (
      .clk   (clk),
      .rst_n (region_rst_n[j]),
      .d     (east_control[j]),
      .q     (east_control[j+1])
    );

    cdpi_pipe #(
      .WIDTH  ($bits(east_data_t)),
      .STAGES (1),
      .RESET  (1'b0)
    ) u_east_data (
      .clk   (clk),
      .rst_n (region_rst_n[j]),
      .d     (east_data[j]),
      .q     (east_data[j+1])
    );

    // west bus stage, filled from the merge end
    cdpi_pipe #(
      .WIDTH  ($bits(west_control_t)),
      .STAGES (1),
      .RESET  (1'b1)
    ) u_west_control (
      .clk   (clk),
      .rst_n (region_rst_n[j]),
      .d     (west_control[j+1]),
      .q     (west_control[j])
    );

    // Only the addressed slice answers a read, so the read data of all four
    // share one bus, each slice gated by its own done.
    cdpi_pipe #(
      .WIDTH  (64),
      .STAGES (1),
      .RESET  (1'b0)
    ) u_west_rdata (
      .clk   (clk),
      .rst_n (region_rst_n[j]),
      .d     (cfg_rdata_chain[j+1] | (slice_cfg_rdata[j] & {64{slice_cfg_done[j]}})),
      .q     (cfg_rdata_chain[j])
    );

    // returns of slice j and every slice east of it
    for (genvar k = j; k < 4; k++) begin : g_return
      cdpi_pipe #(
        .WIDTH  (3),
        .STAGES (1),
        .RESET  (1'b1)
      ) u_west_pulse (
        .clk   (clk),
        .rst_n (region_rst_n[j]),
        .d     (pulse_path[k][j+1]),
        .q     (pulse_path[k][j])
      );

      cdpi_pipe #(
        .WIDTH  (89),
        .STAGES (1),
        .RESET  (1'b0)
      ) u_west_ctx (
        .clk   (clk),
        .rst_n (region_rst_n[j]),
        .d     (ctx_path[k][j+1]),
        .q     (ctx_path[k][j])
      );
    end

    // records of slice j and every slice west of it
    for (genvar k = 0; k <= j; k++) begin : g_record
      cdpi_pipe #(
        .WIDTH  (1),
        .STAGES (1),
        .RESET  (1'b1)
      ) u_rec_valid (
        .clk   (clk),
        .rst_n (region_rst_n[j]),
        .d     (rec_valid_path[k][j]),
        .q     (rec_valid_path[k][j+1])
      );

      cdpi_pipe #(
        .WIDTH  (40),
        .STAGES (1),
        .RESET  (1'b0)
      ) u_rec_data (
        .clk   (clk),
        .rst_n (region_rst_n[j]),
        .d     (rec_data_path[k][j]),
        .q     (rec_data_path[k][j+1])
      );
    end

  end

  assign cfg_rdata_back = cfg_rdata_chain[0];

  // slices
  cdpi_slice u_slice0 (
    .clk        (clk),
    .rst_n      (region_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[0]),
    .scan_out   (scan_chain[1]),
    .in_valid   (east_control[1].in_valid[0]),
    .in_data    (east_data[1].data),
    .in_sof     (east_data[1].sof),
    .in_eof     (east_data[1].eof),
    .in_new     (east_data[1].first_new),
    .in_bytes   (east_data[1].bytes),
    .in_flow    (east_data[1].flow),
    .in_ctx     (east_data[1].ctx),
    .in_done    (east_control[1].in_done[0]),
    .in_credit  (slice_in_credit[0]),
    .ctx_valid  (slice_ctx_valid[0]),
    .ctx_flow   (slice_ctx_flow[0]),
    .ctx_data   (slice_ctx_data[0]),
    .ctx_credit (east_control[1].ctx_credit[0]),
    .rec_valid  (slice_rec_valid[0]),
    .rec_data   (slice_rec_data[0]),
    .rec_credit (west_control[0].rec_credit[0]),
    .cfg_valid  (east_control[1].cfg_valid[0]),
    .cfg_write  (east_data[1].cfg_write),
    .cfg_addr   (east_data[1].cfg_addr),
    .cfg_wdata  (east_data[1].cfg_wdata),
    .cfg_done   (slice_cfg_done[0]),
    .cfg_rdata  (slice_cfg_rdata[0])
  );

  cdpi_slice u_slice1 (
    .clk        (clk),
    .rst_n      (region_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[1]),
    .scan_out   (scan_chain[2]),
    .in_valid   (east_control[2].in_valid[1]),
    .in_data    (east_data[2].data),
    .in_sof     (east_data[2].sof),
    .in_eof     (east_data[2].eof),
    .in_new     (east_data[2].first_new),
    .in_bytes   (east_data[2].bytes),
    .in_flow    (east_data[2].flow),
    .in_ctx     (east_data[2].ctx),
    .in_done    (east_control[2].in_done[1]),
    .in_credit  (slice_in_credit[1]),
    .ctx_valid  (slice_ctx_valid[1]),
    .ctx_flow   (slice_ctx_flow[1]),
    .ctx_data   (slice_ctx_data[1]),
    .ctx_credit (east_control[2].ctx_credit[1]),
    .rec_valid  (slice_rec_valid[1]),
    .rec_data   (slice_rec_data[1]),
    .rec_credit (west_control[1].rec_credit[1]),
    .cfg_valid  (east_control[2].cfg_valid[1]),
    .cfg_write  (east_data[2].cfg_write),
    .cfg_addr   (east_data[2].cfg_addr),
    .cfg_wdata  (east_data[2].cfg_wdata),
    .cfg_done   (slice_cfg_done[1]),
    .cfg_rdata  (slice_cfg_rdata[1])
  );

  cdpi_slice u_slice2 (
    .clk        (clk),
    .rst_n      (region_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[2]),
    .scan_out   (scan_chain[3]),
    .in_valid   (east_control[3].in_valid[2]),
    .in_data    (east_data[3].data),
    .in_sof     (east_data[3].sof),
    .in_eof     (east_data[3].eof),
    .in_new     (east_data[3].first_new),
    .in_bytes   (east_data[3].bytes),
    .in_flow    (east_data[3].flow),
    .in_ctx     (east_data[3].ctx),
    .in_done    (east_control[3].in_done[2]),
    .in_credit  (slice_in_credit[2]),
    .ctx_valid  (slice_ctx_valid[2]),
    .ctx_flow   (slice_ctx_flow[2]),
    .ctx_data   (slice_ctx_data[2]),
    .ctx_credit (east_control[3].ctx_credit[2]),
    .rec_valid  (slice_rec_valid[2]),
    .rec_data   (slice_rec_data[2]),
    .rec_credit (west_control[2].rec_credit[2]),
    .cfg_valid  (east_control[3].cfg_valid[2]),
    .cfg_write  (east_data[3].cfg_write),
    .cfg_addr   (east_data[3].cfg_addr),
    .cfg_wdata  (east_data[3].cfg_wdata),
    .cfg_done   (slice_cfg_done[2]),
    .cfg_rdata  (slice_cfg_rdata[2])
  );

  cdpi_slice u_slice3 (
    .clk        (clk),
    .rst_n      (region_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[3]),
    .scan_out   (scan_chain[4]),
    .in_valid   (east_control[4].in_valid[3]),
    .in_data    (east_data[4].data),
    .in_sof     (east_data[4].sof),
    .in_eof     (east_data[4].eof),
    .in_new     (east_data[4].first_new),
    .in_bytes   (east_data[4].bytes),
    .in_flow    (east_data[4].flow),
    .in_ctx     (east_data[4].ctx),
    .in_done    (east_control[4].in_done[3]),
    .in_credit  (slice_in_credit[3]),
    .ctx_valid  (slice_ctx_valid[3]),
    .ctx_flow   (slice_ctx_flow[3]),
    .ctx_data   (slice_ctx_data[3]),
    .ctx_credit (east_control[4].ctx_credit[3]),
    .rec_valid  (slice_rec_valid[3]),
    .rec_data   (slice_rec_data[3]),
    .rec_credit (west_control[3].rec_credit[3]),
    .cfg_valid  (east_control[4].cfg_valid[3]),
    .cfg_write  (east_data[4].cfg_write),
    .cfg_addr   (east_data[4].cfg_addr),
    .cfg_wdata  (east_data[4].cfg_wdata),
    .cfg_done   (slice_cfg_done[3]),
    .cfg_rdata  (slice_cfg_rdata[3])
  );

  // The reg_clk chain is stitched in the layout.
  assign scan_out = {1'b0, scan_chain[4]};

endmodule
