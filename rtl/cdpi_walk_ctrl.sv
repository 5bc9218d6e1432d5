// ============================================================================
// cdpi_walk_ctrl.sv -- segment walk rules and context write-back
// ============================================================================

module cdpi_walk_ctrl (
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
  output logic         active,
  output logic         run,
  output logic         step,
  output logic         load,
  output logic [8:0]   load_state,
  input  logic [8:0]   state,
  input  logic         consumed,
  input  logic         state_out,
  input  logic [11:0]  state_rule,
  input  logic [5:0]   state_depth,
  input  logic         entered_chain,
  output logic         chain_start,
  output logic         chain_room,
  input  logic         chain_more,
  input  logic         chain_busy,
  input  logic         chain_report,
  input  logic         table_busy,
  output logic         flush,
  output logic [7:0]   base,
  output logic [15:0]  position,
  output logic         known_valid,
  output logic [12:0]  known_word,
  input  logic         ready_cur,
  input  logic         ready_next,
  output logic         push,
  output logic [38:0]  push_record,
  input  logic [2:0]   queue_count,
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [10:0]  wb_flow,
  output logic [77:0]  wb_data,
  output logic         vf_prot_valid,
  output logic [7:0]   vf_prot_word
);

  typedef logic signed [16:0] pos_t;

  typedef enum logic [2:0] {
    IDLE,
    START,
    RESUME_CHECK,
    RESUME_RUN,
    CANDIDATES,
    TAIL,
    FINISH
  } phase_t;

  localparam pos_t GOAL_NONE = -17'sd65536;

  phase_t      phase;
  logic [10:0] flow;
  logic [1:0]  own_slot;
  logic [8:0]  start_state;
  pos_t        walk_pos;
  pos_t        goal;
  pos_t        known;
  logic        restarted;
  pos_t        restart_pos;
  logic [31:0] history;
  logic        tail_suppress;
  logic signed [5:0] tail_index;
  logic        primed;
  logic        entered;
  logic [15:0] entered_pos;
  logic        entered_suppress;
  logic [15:0] protect_pos;

  // --------------------------------------------------------------------------
  // Stream input
  // --------------------------------------------------------------------------

  // The stream is registered into a two-entry queue before the head, so
  // cq_ready comes straight from a flop. The restart point, goal and tail
  // start are summed in each entry, ahead of the select into the head.
  logic        input_ready;
  logic        input_push;
  logic        input_pop;
  logic [1:0]  input_count;
  logic [1:0]  input_count_next;
  logic        input_write;
  logic        input_read;
  logic        input_end [2];
  logic [15:0] input_pos [2];
  logic [5:0]  input_ahead [2];
  logic [63:0] input_carry [2];
  logic [2:0]  input_off [2];
  pos_t        input_back [2];
  pos_t        input_reach [2];
  pos_t        input_tail [2];
  logic        input_short [2];

  assign cq_ready         = input_ready;
  assign input_push       = cq_valid && input_ready;
  assign input_count_next = input_count + {1'b0, input_push} - {1'b0, input_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_ready <= 1'b0;
      input_count <= 2'd0;
      input_write <= 1'b0;
      input_read  <= 1'b0;
    end else begin
      input_ready <= (input_count_next != 2'd2);
      input_count <= input_count_next;
      if (input_push) begin
        input_write <= !input_write;
      end
      if (input_pop) begin
        input_read <= !input_read;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_input
    logic        input_gclk;
    logic        entry_end;
    logic [15:0] entry_pos;
    logic [5:0]  entry_ahead;
    logic [63:0] entry_carry;
    logic [2:0]  entry_off;
    pos_t        entry_back;
    pos_t        entry_reach;
    pos_t        entry_tail;
    logic        entry_short;

    cdpi_clkgate u_gate (
      .clk     (clk),
      .en      (input_push && (input_write == i)),
      .test_en (scan_en),
      .gclk    (input_gclk)
    );

    always_ff @(posedge input_gclk) begin
      entry_end   <= cq_end;
      entry_pos   <= cq_pos;
      entry_ahead <= cq_ahead;
      entry_carry <= cq_carry;
      entry_off   <= cq_off;
    end

    assign entry_back  = pos_t'($signed(entry_pos)) - pos_t'(16);
    assign entry_reach = pos_t'($signed(entry_pos)) + pos_t'({11'd0, entry_ahead});
    assign entry_tail  = pos_t'($signed(entry_pos)) - pos_t'(23);
    assign entry_short = $signed(entry_pos) < 16'sd23;

    assign input_end[i]   = entry_end;
    assign input_pos[i]   = entry_pos;
    assign input_ahead[i] = entry_ahead;
    assign input_carry[i] = entry_carry;
    assign input_off[i]   = entry_off;
    assign input_back[i]  = entry_back;
    assign input_reach[i] = entry_reach;
    assign input_tail[i]  = entry_tail;
    assign input_short[i] = entry_short;
  end

  // --------------------------------------------------------------------------
  // Stream head
  // --------------------------------------------------------------------------

  logic        head_valid;
  logic        head_end;
  pos_t        head_pos;
  logic [63:0] head_carry;
  logic [2:0]  head_off;
  logic        head_take;
  logic        head_load;
  logic        head_gclk;
  pos_t        head_back;
  pos_t        head_reach;
  pos_t        head_tail;
  logic        head_short;
  pos_t        front_pos;

  assign input_pop = (input_count != 2'd0) && (!head_valid || head_take);
  assign head_load = input_pop;
  assign front_pos = pos_t'($signed(input_pos[input_read]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (head_take) begin
      head_valid <= 1'b0;
    end
  end

  cdpi_clkgate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head_end   <= input_end[input_read];
    head_pos   <= front_pos;
    head_back  <= input_back[input_read];
    head_reach <= input_reach[input_read];
    head_tail  <= input_tail[input_read];
    head_short <= input_short[input_read];
    head_carry <= input_carry[input_read];
    head_off   <= input_off[input_read];
  end

  // --------------------------------------------------------------------------
  // Step enable
  // --------------------------------------------------------------------------

  logic busy;
  logic walking;
  logic in_bound;
  logic room;

  assign busy     = (phase != IDLE);
  assign walking  = (phase == RESUME_RUN) || (phase == CANDIDATES) || (phase == TAIL);
  assign room     = ({1'b0, queue_count} + {3'd0, entered}) <= 4'd3;
  assign run      = primed && walking && in_bound && room && !table_busy && !chain_start;
  assign step     = run && consumed;
  assign active   = busy;

  // --------------------------------------------------------------------------
  // Walk rules
  // --------------------------------------------------------------------------

  logic candidate_here;
  logic end_here;
  logic resuming;
  logic absorb;
  logic restart;
  logic past_end;
  logic tail_start;
  logic tail_keep;
  logic tail_reload;
  logic tail_done;
  logic finish;
  logic take;
  pos_t end_pos;
  pos_t tail_pos;
  logic [8:0] tail_state;
  logic [8:0] desc_state;
  logic       desc_walk;
  logic [8:0] slot_state [4];
  logic [3:0] slot_walk;
  logic       desc_from_slot;
  logic [1:0] desc_slot;
  logic [8:0] desc_saved_state;
  logic       desc_saved_walk;
  logic [8:0] entry_state;

  assign end_pos        = head_pos;
  // no walk decision is taken while an output chain is read
  logic chain_hold;

  assign chain_hold     = chain_start || chain_busy;
  assign candidate_here = busy && head_valid && !head_end && !chain_hold;
  assign end_here       = busy && head_valid && head_end && !chain_hold;
  assign resuming       = (phase == RESUME_CHECK) || (phase == RESUME_RUN);
  assign past_end       = end_here && (walk_pos > end_pos);

  // A candidate that cannot restart is merged at once, even while the walk
  // before it is still running. Its position also proves its bytes written.
  always_comb begin
    absorb = 1'b0;
    if (candidate_here) begin
      if (resuming) begin
        absorb = (head_back <= walk_pos);
      end else if (phase == CANDIDATES) begin
        absorb = (head_pos <= goal) || (head_back <= walk_pos);
      end
    end
  end

  assign restart     = candidate_here && (phase == CANDIDATES) && !absorb && (walk_pos > goal);
  assign tail_start  = end_here && (phase == CANDIDATES) && ((walk_pos > goal) || (walk_pos > end_pos));
  assign tail_keep   = (!restarted || (restart_pos <= head_tail)) && (head_short || (walk_pos > head_tail));
  assign tail_reload = tail_start && !tail_keep;
  assign tail_done   = end_here && (phase == TAIL) && (walk_pos > end_pos);
  assign finish      = (phase == FINISH) && (!wb_valid || wb_ready);
  assign take        = (phase == IDLE) && sd_valid;
  assign head_take   = absorb || restart || finish;

  // short segments walk again from their own start state
  always_comb begin
    if (!head_short) begin
      tail_pos   = head_tail;
      tail_state = 9'd0;
    end else begin
      tail_pos   = '0;
      tail_state = start_state;
    end
  end

  assign desc_state = desc_from_slot ? slot_state[desc_slot] : desc_saved_state;
  assign desc_walk  = desc_from_slot ? slot_walk[desc_slot] : desc_saved_walk;
  assign entry_state = desc_walk ? desc_state : 9'd0;

  // the descriptor is registered first and loaded into the loop one cycle later
  assign load  = (phase == START) || restart || tail_reload;
  assign flush = take;

  always_comb begin
    if (phase == START) begin
      load_state = entry_state;
    end else if (restart) begin
      load_state = 9'd0;
    end else begin
      load_state = tail_state;
    end
  end

  // --------------------------------------------------------------------------
  // Phase
  // --------------------------------------------------------------------------

  phase_t phase_next;

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (take) begin
          phase_next = START;
        end
      end
      START: begin
        phase_next = RESUME_CHECK;
      end
      RESUME_CHECK: begin
        if (past_end || (state == 9'd0)) begin
          phase_next = CANDIDATES;
        end else if (primed) begin
          phase_next = (pos_t'({11'd0, state_depth}) > walk_pos) ? RESUME_RUN : CANDIDATES;
        end
      end
      RESUME_RUN: begin
        if (past_end) begin
          phase_next = CANDIDATES;
        end else if (run && !consumed) begin
          phase_next = RESUME_CHECK;
        end
      end
      CANDIDATES: begin
        if (tail_start) begin
          phase_next = TAIL;
        end
      end
      TAIL: begin
        if (tail_done) begin
          phase_next = FINISH;
        end
      end
      FINISH: begin
        if (finish) begin
          phase_next = IDLE;
        end
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Position, goal and known bytes
  // --------------------------------------------------------------------------

  pos_t goal_next;
  pos_t known_next;
  pos_t jump;

  always_comb begin
    goal_next = goal;
    if (take) begin
      goal_next = GOAL_NONE;
    end else if (absorb) begin
      goal_next = (head_reach > goal) ? head_reach : goal;
    end else if (restart) begin
      goal_next = head_reach;
    end else if (tail_start) begin
      goal_next = end_pos;
    end
  end

  always_comb begin
    known_next = known;
    if (take) begin
      known_next = -17'sd1;
    end else if (busy && head_valid && (head_pos > known)) begin
      known_next = head_pos;
    end else if (bound_own && (bound_known > known)) begin
      known_next = bound_known;
    end
  end

  assign jump = head_back - walk_pos;

  // in_bound is kept as a flop for the step enable. Each bound is compared
  // with p in parallel, and only the last select waits for the step result.
  // After a load or the end of the resume walk it is cleared for one cycle
  // and then found again from the new registers.
  pos_t held_pos;
  logic leave_resume;
  logic [1:0] below_goal;
  logic [1:0] below_reach;
  logic [1:0] below_end;
  logic [1:0] below_known;
  logic [1:0] within_goal;
  logic [1:0] within_known;

  assign leave_resume = resuming && (phase_next == CANDIDATES);

  // index 0 compares p, index 1 compares p+1
  assign below_goal  = {walk_pos < goal, walk_pos <= goal};
  assign below_reach = {walk_pos < head_reach, walk_pos <= head_reach};
  assign below_end   = {walk_pos < end_pos, walk_pos <= end_pos};
  assign below_known = {walk_pos < known, walk_pos <= known};

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (resuming) begin
        within_goal[i] = 1'b1;
      end else if (absorb) begin
        within_goal[i] = below_goal[i] || below_reach[i];
      end else if (tail_start) begin
        within_goal[i] = below_end[i];
      end else begin
        within_goal[i] = below_goal[i];
      end
      within_known[i] = below_known[i] || (busy && head_valid && below_end[i]);
    end
  end

  always_comb begin
    if (take) begin
      held_pos = '0;
    end else if (restart) begin
      held_pos = head_back;
    end else if (tail_reload) begin
      held_pos = tail_pos;
    end else begin
      held_pos = walk_pos;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= IDLE;
      walk_pos    <= '0;
      goal        <= GOAL_NONE;
      known       <= -17'sd1;
      in_bound    <= 1'b0;
      restarted   <= 1'b0;
      restart_pos <= '0;
    end else begin
      phase <= phase_next;
      goal  <= goal_next;
      known <= known_next;
      if (load || leave_resume) begin
        in_bound <= 1'b0;
      end else if (step) begin
        in_bound <= within_goal[1] && within_known[1];
      end else begin
        in_bound <= within_goal[0] && within_known[0];
      end
      walk_pos <= step ? (walk_pos + pos_t'(1)) : held_pos;

      if (take) begin
        restarted <= 1'b0;
      end else if (restart) begin
        restarted   <= 1'b1;
        restart_pos <= head_back;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Walked positions
  // --------------------------------------------------------------------------

  logic [31:0] history_held;
  logic        history_shift;

  always_comb begin
    if (take) begin
      history_held = '0;
    end else if (restart) begin
      history_held = (jump >= pos_t'(32)) ? 32'd0 : (history << jump[4:0]);
    end else begin
      history_held = history;
    end
  end

  // only the last select waits for the step result
  assign history_shift = run && !tail_suppress && !take && !restart;

  // history[k] tells whether position p-1-k was walked in this segment. It
  // freezes when the tail walk goes back, and tail_index then points at the
  // entry of the position being walked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history       <= '0;
      tail_suppress <= 1'b0;
      tail_index    <= '0;
    end else begin
      history <= (history_shift && consumed) ? {history[30:0], 1'b1} : history_held;

      if (take) begin
        tail_suppress <= 1'b0;
      end else if (tail_reload) begin
        tail_suppress <= 1'b1;
        tail_index    <= (walk_pos > tail_pos) ? 6'(walk_pos - tail_pos - pos_t'(1)) : -6'sd1;
      end else if (step && tail_suppress) begin
        tail_index <= tail_index - 6'sd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rows ready and reports
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed           <= 1'b0;
      entered          <= 1'b0;
      entered_pos      <= '0;
      entered_suppress <= 1'b0;
    end else begin
      if (load || table_busy || chain_more) begin
        primed <= 1'b0;
      end else if (run) begin
        primed <= consumed ? ready_next : ready_cur;
      end else begin
        primed <= busy && ready_cur;
      end

      entered          <= step;
      if (step) begin
        entered_pos <= walk_pos[15:0];
      end
      entered_suppress <= tail_suppress && !tail_index[5] && history[tail_index[4:0]];
    end
  end

  assign chain_start = entered && entered_chain && !entered_suppress;
  assign chain_room  = ({1'b0, queue_count} + {3'd0, entered} + {3'd0, chain_report}) <= 4'd3;
  assign push        = (entered && state_out && !entered_suppress) || (chain_report && state_out);
  assign push_record = {entered_pos, state_rule, flow};

  // --------------------------------------------------------------------------
  // Segment registers and slot table
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow        <= '0;
      base        <= '0;
      own_slot    <= '0;
      start_state <= '0;
      desc_from_slot   <= 1'b0;
      desc_slot        <= '0;
      desc_saved_state <= '0;
      desc_saved_walk  <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        slot_state[i] <= '0;
      end
      slot_walk <= '0;
    end else begin
      if (take) begin
        flow             <= sd_flow;
        base             <= sd_base;
        own_slot         <= sd_own_slot;
        desc_from_slot   <= sd_from_slot;
        desc_slot        <= sd_slot;
        desc_saved_state <= sd_state;
        desc_saved_walk  <= sd_walk;
      end
      if (phase == START) begin
        start_state <= entry_state;
      end
      if (finish) begin
        slot_state[own_slot] <= state;
        slot_walk[own_slot]  <= 1'b1;
      end
    end
  end

  assign sd_ready = (phase == IDLE);

  // --------------------------------------------------------------------------
  // Context write-back
  // --------------------------------------------------------------------------

  logic wb_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else if (finish) begin
      wb_valid <= 1'b1;
    end else if (wb_ready) begin
      wb_valid <= 1'b0;
    end
  end

  cdpi_clkgate u_wb_gate (
    .clk     (clk),
    .en      (finish),
    .test_en (scan_en),
    .gclk    (wb_gclk)
  );

  always_ff @(posedge wb_gclk) begin
    wb_flow <= flow;
    wb_data <= {1'b0, head_off, 1'b1, state, head_carry};
  end

  // --------------------------------------------------------------------------
  // Prefilter bound
  // --------------------------------------------------------------------------

  // The bound holds only while the prefilter works on this segment and no
  // candidate is on its way. The bound, its segment and cq_valid pass the
  // same two registers, so an older bound is always used with the stream
  // state of its own cycle. Bytes before the bound are in the ring, because
  // the prefilter sees a word only after it has been written.
  logic [1:0] seq_count;
  logic [1:0] segment_seq;
  logic [1:0] bound_seq;
  pos_t       bound_pos;
  logic       bound_stream;
  logic       bound_own;
  logic       bound_quiet;
  logic [1:0] bound_seq_late;
  logic       bound_stream_late;
  pos_t       bound_back;
  pos_t       bound_known;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_count    <= '0;
      segment_seq  <= '0;
      bound_seq    <= '0;
      bound_pos    <= '0;
      bound_stream <= 1'b0;
    end else begin
      if (take) begin
        segment_seq <= seq_count;
        seq_count   <= seq_count + 2'd1;
      end
      bound_seq    <= pf_seq;
      bound_pos    <= pos_t'($signed(pf_bound));
      bound_stream <= cq_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_seq_late    <= '0;
      bound_stream_late <= 1'b0;
      bound_back        <= '0;
      bound_known       <= '0;
    end else begin
      bound_seq_late    <= bound_seq;
      bound_stream_late <= bound_stream;
      bound_back        <= bound_pos - pos_t'(40);
      bound_known       <= bound_pos - pos_t'(1);
    end
  end

  assign bound_own   = (resuming || (phase == CANDIDATES)) && (bound_seq_late == segment_seq);
  assign bound_quiet = bound_own && (phase == CANDIDATES) && !bound_stream_late && (input_count == 2'd0) && !head_valid
                       && (walk_pos > goal);

  // --------------------------------------------------------------------------
  // Ring protection
  // --------------------------------------------------------------------------

  // The protected word never moves back within a segment, because the tail
  // walk stays at or after p-24 and after bound-40, and the writer compares
  // for equality only.
  // p-24 is taken a cycle late, which only holds the writer back longer.
  // It is ignored in START, where it still belongs to the last segment.
  pos_t behind;
  pos_t protect_now;
  pos_t protect_next;
  logic behind_ahead;
  logic bound_ahead;
  logic bound_over;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind <= '0;
    end else begin
      behind <= walk_pos - pos_t'(24);
    end
  end

  assign protect_now  = pos_t'({1'b0, protect_pos});
  assign behind_ahead = busy && (phase != START) && (behind > protect_now);
  assign bound_ahead  = bound_quiet && (bound_back > protect_now);
  assign bound_over   = bound_back > behind;

  always_comb begin
    if (bound_ahead && (bound_over || !behind_ahead)) begin
      protect_next = bound_back;
    end else if (behind_ahead) begin
      protect_next = behind;
    end else begin
      protect_next = protect_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protect_pos   <= '0;
      vf_prot_valid <= 1'b0;
      vf_prot_word  <= '0;
    end else begin
      if (take) begin
        protect_pos <= '0;
      end else begin
        protect_pos <= protect_next[15:0];
      end
      vf_prot_valid <= busy || sd_valid;
      vf_prot_word  <= busy ? (base + protect_pos[10:3]) : sd_base;
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch window
  // --------------------------------------------------------------------------

  assign position    = walk_pos[15:0];
  assign known_valid = !known[16];
  assign known_word  = known[15:3];

endmodule
