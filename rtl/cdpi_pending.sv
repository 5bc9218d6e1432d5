// ============================================================================
// cdpi_pending.sv -- pending context slots and segment descriptors
// ============================================================================

module cdpi_pending (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // allocation at the first word of a segment
  input  logic        pd_take,
  input  logic [10:0] pd_flow,
  input  logic        pd_new,
  input  logic [8:0]  pd_state,
  input  logic        pd_walk,
  input  logic [7:0]  pd_base,
  output logic        pd_grant,
  output logic        pd_from_slot,
  output logic [1:0]  pd_slot,
  output logic [1:0]  pd_own_slot,

  // write-backs and their confirmations
  input  logic        in_done,
  input  logic        wb_fire,
  input  logic [77:0] wb_data,
  output logic        patch_valid,
  output logic [10:0] patch_flow,
  output logic [77:0] patch_ctx,

  // segment descriptors to the verifier
  output logic        sd_valid,
  input  logic        sd_ready,
  output logic [10:0] sd_flow,
  output logic [7:0]  sd_base,
  output logic [8:0]  sd_state,
  output logic        sd_walk,
  output logic        sd_from_slot,
  output logic [1:0]  sd_slot,
  output logic [1:0]  sd_own_slot
);

  localparam int SLOTS = 4;

  logic [1:0]             alloc_slot;
  logic [1:0]             confirm_slot;
  logic [1:0]             copy_slot;
  logic [1:0]             desc_slot;
  logic                   done_pending;
  logic [SLOTS-1:0]       held;
  logic [SLOTS-1:0]       confirmed;
  logic [SLOTS-1:0]       referenced;
  logic [SLOTS-1:0]       queued;

  logic [SLOTS-1:0][10:0] slot_flow;
  logic [SLOTS-1:0][7:0]  desc_base;
  logic [SLOTS-1:0][8:0]  desc_state;
  logic [SLOTS-1:0]       desc_walk;
  logic [SLOTS-1:0]       desc_from;
  logic [SLOTS-1:0][1:0]  desc_source;
  logic [SLOTS-1:0][77:0] copy_ctx;

  logic                   desc_take;

  // ==========================================================================
  // Source lookup
  // ==========================================================================

  // Only unconfirmed slots are searched. A confirmed write is already in the
  // store copy, or was patched into it while the beat waited.
  logic [1:0] newer1;
  logic [1:0] newer2;
  logic [1:0] newer3;
  logic       match1;
  logic       match2;
  logic       match3;

  assign newer1 = alloc_slot - 2'd1;
  assign newer2 = alloc_slot - 2'd2;
  assign newer3 = alloc_slot - 2'd3;
  assign match1 = held[newer1] && !confirmed[newer1] && (slot_flow[newer1] == pd_flow);
  assign match2 = held[newer2] && !confirmed[newer2] && (slot_flow[newer2] == pd_flow);
  assign match3 = held[newer3] && !confirmed[newer3] && (slot_flow[newer3] == pd_flow);

  assign pd_from_slot = !pd_new && (match1 || match2 || match3);
  assign pd_slot      = match1 ? newer1 : (match2 ? newer2 : newer3);
  assign pd_own_slot  = alloc_slot;

  // A lookup in the cycle of a confirmation still sees that slot as
  // unconfirmed and takes it as the source, so it needs no stall.
  assign pd_grant = !held[alloc_slot];

  // ==========================================================================
  // Confirmations
  // ==========================================================================

  assign patch_valid = done_pending;
  assign patch_flow  = slot_flow[confirm_slot];
  assign patch_ctx   = copy_ctx[confirm_slot];

  // ==========================================================================
  // Slot state
  // ==========================================================================

  assign desc_take = sd_valid && sd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_slot   <= '0;
      confirm_slot <= '0;
      copy_slot    <= '0;
      desc_slot    <= '0;
      done_pending <= 1'b0;
      held         <= '0;
      confirmed    <= '0;
      referenced   <= '0;
      queued       <= '0;
    end else begin
      done_pending <= in_done;

      // release
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (held[slot] && confirmed[slot] && !referenced[slot]) begin
          held[slot] <= 1'b0;
        end
      end

      // confirmation in write order
      if (done_pending) begin
        confirmed[confirm_slot] <= 1'b1;
        confirm_slot            <= confirm_slot + 1'b1;
      end

      if (wb_fire) begin
        copy_slot <= copy_slot + 1'b1;
      end

      // descriptor taken by the verifier
      if (desc_take) begin
        queued[desc_slot] <= 1'b0;
        desc_slot         <= desc_slot + 1'b1;
        if (desc_from[desc_slot]) begin
          referenced[desc_source[desc_slot]] <= 1'b0;
        end
      end

      // allocation, after the clears so that a new reference wins
      if (pd_take) begin
        held[alloc_slot]       <= 1'b1;
        confirmed[alloc_slot]  <= 1'b0;
        referenced[alloc_slot] <= 1'b0;
        queued[alloc_slot]     <= 1'b1;
        alloc_slot             <= alloc_slot + 1'b1;
        if (pd_from_slot) begin
          referenced[pd_slot] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Slot contents
  // ==========================================================================

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic desc_clk;
    logic copy_clk;

    cdpi_clkgate u_desc_gate (
      .clk     (clk),
      .en      (pd_take && (alloc_slot == slot)),
      .test_en (test_en),
      .gclk    (desc_clk)
    );

    cdpi_clkgate u_copy_gate (
      .clk     (clk),
      .en      (wb_fire && (copy_slot == slot)),
      .test_en (test_en),
      .gclk    (copy_clk)
    );

    logic [10:0] flow_q;
    logic [7:0]  base_q;
    logic [8:0]  state_q;
    logic        walk_q;
    logic        from_q;
    logic [1:0]  source_q;
    logic [77:0] copy_q;

    always_ff @(posedge desc_clk) begin
      flow_q   <= pd_flow;
      base_q   <= pd_base;
      state_q  <= pd_state;
      walk_q   <= pd_walk;
      from_q   <= pd_from_slot;
      source_q <= pd_slot;
    end

    always_ff @(posedge copy_clk) begin
      copy_q <= wb_data;
    end

    assign slot_flow[slot]   = flow_q;
    assign desc_base[slot]   = base_q;
    assign desc_state[slot]  = state_q;
    assign desc_walk[slot]   = walk_q;
    assign desc_from[slot]   = from_q;
    assign desc_source[slot] = source_q;
    assign copy_ctx[slot]    = copy_q;
  end

  // ==========================================================================
  // Descriptor stream
  // ==========================================================================

  assign sd_valid     = queued[desc_slot];
  assign sd_flow      = slot_flow[desc_slot];
  assign sd_base      = desc_base[desc_slot];
  assign sd_state     = desc_state[desc_slot];
  assign sd_walk      = desc_walk[desc_slot];
  assign sd_from_slot = desc_from[desc_slot];
  assign sd_slot      = desc_source[desc_slot];
  assign sd_own_slot  = desc_slot;

endmodule
