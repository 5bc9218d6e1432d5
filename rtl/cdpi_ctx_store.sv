// ============================================================================
// cdpi_ctx_store.sv -- flow context store, clear and write-back
// ============================================================================

module cdpi_ctx_store (
  input  logic             clk,
  input  logic             rst_n,

  // reads from the dispatcher
  input  logic             read,
  input  logic [10:0]      read_flow,
  output logic [77:0]      read_data,

  // write-backs from the slices
  input  logic [3:0]       wb_valid,
  input  logic [3:0][10:0] wb_flow,
  input  logic [3:0][77:0] wb_data,
  output logic [3:0]       wb_credit,
  output logic [3:0]       write_done,

  output logic             store_gap,
  output logic             clear_done
);

  localparam int WORDS = 2048;
  localparam int DEPTH = 2;

  // --------------------------------------------------------------------------
  // Clear after reset
  // --------------------------------------------------------------------------

  logic [10:0] clear_addr;
  logic        clearing;

  assign clearing = !clear_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 1'b1;
      clear_done <= (clear_addr == 11'(WORDS - 1));
    end
  end

  // --------------------------------------------------------------------------
  // Write-back queues
  // --------------------------------------------------------------------------

  logic [10:0] fifo_flow  [4][DEPTH];
  logic [77:0] fifo_data  [4][DEPTH];
  logic [3:0]  fifo_head;
  logic [3:0]  fifo_tail;
  logic [1:0]  fifo_count [4];
  logic [3:0]  fifo_ready;
  logic [3:0]  fifo_pop;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fifo_ready[k] = (fifo_count[k] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      for (int k = 0; k < 4; k++) begin
        fifo_count[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        fifo_tail[k]  <= fifo_tail[k] ^ wb_valid[k];
        fifo_head[k]  <= fifo_head[k] ^ fifo_pop[k];
        fifo_count[k] <= fifo_count[k] + 2'(wb_valid[k]) - 2'(fifo_pop[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (wb_valid[k]) begin
        fifo_flow[k][fifo_tail[k]] <= wb_flow[k];
        fifo_data[k][fifo_tail[k]] <= wb_data[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Next write
  // --------------------------------------------------------------------------

  logic        next_valid;
  logic [1:0]  next_slice;
  logic [10:0] next_flow;
  logic [77:0] next_data;
  logic [1:0]  turn;

  logic        write;
  logic        next_load;
  logic [1:0]  pick;
  logic        pick_valid;

  // round robin from turn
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

  assign write     = next_valid && !clearing && !read;
  assign next_load = pick_valid && (!next_valid || write);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fifo_pop[k] = next_load && (pick == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      turn       <= '0;
    end else begin
      if (next_load) begin
        next_valid <= 1'b1;
        turn       <= pick + 1'b1;
      end else if (write) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_slice <= pick;
      next_flow  <= fifo_flow[pick][fifo_head[pick]];
      next_data  <= fifo_data[pick][fifo_head[pick]];
    end
  end

  // --------------------------------------------------------------------------
  // Confirmations, credits and gap request
  // --------------------------------------------------------------------------

  // A write that has waited four cycles asks the dispatcher for one cycle
  // without a read. The gap reaches the store two cycles later, so the wait
  // counter wraps rather than asking again in between.
  logic [1:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_done <= '0;
      wb_credit  <= '0;
      wait_count <= '0;
      store_gap  <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        write_done[k] <= write && (next_slice == 2'(k));
      end
      wb_credit <= fifo_pop;
      if (!next_valid || write) begin
        wait_count <= '0;
      end else begin
        wait_count <= wait_count + 1'b1;
      end
      store_gap <= next_valid && !write && !clearing && (wait_count == 2'd3);
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic        ram_ce;
  logic        ram_we;
  logic [10:0] ram_addr;
  logic [77:0] ram_wdata;

  assign ram_ce    = clearing || read || next_valid;
  assign ram_we    = clearing || !read;
  assign ram_addr  = clearing ? clear_addr : (read ? read_flow : next_flow);
  assign ram_wdata = clearing ? '0 : next_data;

  cdpi_sram_ctx u_ram_low (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[38:0]),
    .rdata (read_data[38:0])
  );

  cdpi_sram_ctx u_ram_high (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[77:39]),
    .rdata (read_data[77:39])
  );

endmodule
