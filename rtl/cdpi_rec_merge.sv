// ============================================================================
// cdpi_rec_merge.sv -- record merge, queue and east record port
// ============================================================================

module cdpi_rec_merge (
  input  logic             clk,
  input  logic             rst_n,

  // records from the slices, bit 39 carries record bit 63
  input  logic [3:0]       slice_valid,
  input  logic [3:0][39:0] slice_record,
  output logic [3:0]       slice_credit,

  // record port
  output logic             rec_valid,
  input  logic             rec_ready,
  output logic [63:0]      rec_data,

  output logic             record_sent
);

  localparam int FIFO_DEPTH  = 8;
  localparam int QUEUE_DEPTH = 128;
  localparam int EAST_DEPTH  = 4;
  localparam int EAST_STAGES = 1;

  // --------------------------------------------------------------------------
  // Receive queues
  // --------------------------------------------------------------------------

  logic [39:0] fifo_data  [4][FIFO_DEPTH];
  logic [2:0]  fifo_head  [4];
  logic [2:0]  fifo_tail  [4];
  logic [3:0]  fifo_count [4];
  logic [3:0]  fifo_ready;
  logic [3:0]  fifo_pop;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fifo_ready[k] = (fifo_count[k] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        fifo_head[k]  <= '0;
        fifo_tail[k]  <= '0;
        fifo_count[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        fifo_tail[k]  <= fifo_tail[k] + 3'(slice_valid[k]);
        fifo_head[k]  <= fifo_head[k] + 3'(fifo_pop[k]);
        fifo_count[k] <= fifo_count[k] + 4'(slice_valid[k]) - 4'(fifo_pop[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (slice_valid[k]) begin
        fifo_data[k][fifo_tail[k]] <= slice_record[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round robin into the record queue
  // --------------------------------------------------------------------------

  logic [1:0]  turn;
  logic [1:0]  pick;
  logic        pick_valid;
  logic        push;
  logic [7:0]  queue_used;
  logic [7:0]  queue_filled;
  logic [6:0]  queue_tail;
  logic [6:0]  queue_head;
  logic        pull;

  always_comb begin
    pick       = turn;
    pick_valid = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (fifo_ready[2'(turn + 2'(i))]) begin
        pick       = 2'(turn + 2'(i));
        pick_valid = 1'b1;
      end
    end
  end

  assign push = pick_valid && (queue_used != 8'(QUEUE_DEPTH));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fifo_pop[k] = push && (pick == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn         <= '0;
      slice_credit <= '0;
    end else begin
      if (push) begin
        turn <= pick + 1'b1;
      end
      slice_credit <= fifo_pop;
    end
  end

  // --------------------------------------------------------------------------
  // Queue write register
  // --------------------------------------------------------------------------

  // The picked record is registered before the queue write, because the
  // pick and the receive queue read take most of a cycle. A place is taken
  // in queue_used at the pick, but the record counts in queue_filled only
  // once written, so that a read never meets the write of its own entry.
  logic        write_valid;
  logic [1:0]  write_slice;
  logic [39:0] write_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      queue_tail  <= '0;
    end else begin
      write_valid <= push;
      queue_tail  <= queue_tail + 7'(write_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      write_slice  <= pick;
      write_record <= fifo_data[pick][fifo_head[pick]];
    end
  end

  // --------------------------------------------------------------------------
  // Record queue
  // --------------------------------------------------------------------------

  logic [2:0]  east_credit;
  logic        east_return;
  logic        pulled;
  logic [63:0] queue_rdata;

  assign pull = (queue_filled != 8'd0) && (east_credit != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_used   <= '0;
      queue_filled <= '0;
      queue_head   <= '0;
      east_credit  <= 3'(EAST_DEPTH);
      pulled       <= 1'b0;
    end else begin
      queue_used   <= queue_used + 8'(push) - 8'(pull);
      queue_filled <= queue_filled + 8'(write_valid) - 8'(pull);
      queue_head   <= queue_head + 7'(pull);
      east_credit  <= east_credit - 3'(pull) + 3'(east_return);
      pulled       <= pull;
    end
  end

  cdpi_rf_128x64 u_queue (
    .clk   (clk),
    .we    (write_valid),
    .waddr (queue_tail),
    .wdata ({write_record[39], 22'd0, write_slice, write_record[38:0]}),
    .re    (pull),
    .raddr (queue_head),
    .rdata (queue_rdata)
  );

  // --------------------------------------------------------------------------
  // Record bus to the east edge
  // --------------------------------------------------------------------------

  logic        east_valid;
  logic [63:0] east_record;
  logic        east_pop;

  cdpi_pipe #(
    .WIDTH  (1),
    .STAGES (EAST_STAGES),
    .RESET  (1'b1)
  ) u_east_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pulled),
    .q     (east_valid)
  );

  cdpi_pipe #(
    .WIDTH  (64),
    .STAGES (EAST_STAGES),
    .RESET  (1'b0)
  ) u_east_record (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (queue_rdata),
    .q     (east_record)
  );

  cdpi_pipe #(
    .WIDTH  (1),
    .STAGES (EAST_STAGES),
    .RESET  (1'b1)
  ) u_east_return (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (east_pop),
    .q     (east_return)
  );

  // --------------------------------------------------------------------------
  // East edge buffer and output registers
  // --------------------------------------------------------------------------

  logic [63:0] edge_data  [EAST_DEPTH];
  logic [1:0]  edge_head;
  logic [1:0]  edge_tail;
  logic [2:0]  edge_count;
  logic        edge_ready;
  logic        advance;

  assign edge_ready = (edge_count != 3'd0);

  // rec_ready reaches the output registers through one gate. A sender must
  // know in the next cycle whether its record was taken, so this port input
  // cannot be registered first.
  assign advance  = !rec_valid || rec_ready;
  assign east_pop = advance && edge_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_head   <= '0;
      edge_tail   <= '0;
      edge_count  <= '0;
      rec_valid   <= 1'b0;
      record_sent <= 1'b0;
    end else begin
      edge_tail   <= edge_tail + 2'(east_valid);
      edge_head   <= edge_head + 2'(east_pop);
      edge_count  <= edge_count + 3'(east_valid) - 3'(east_pop);
      record_sent <= rec_valid && rec_ready;
      if (advance) begin
        rec_valid <= edge_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (east_valid) begin
      edge_data[edge_tail] <= east_record;
    end
    if (advance) begin
      rec_data <= edge_data[edge_head];
    end
  end

endmodule
