// ============================================================================
// cdpi_record_queue.sv -- four-entry match record queue
// ============================================================================

module cdpi_record_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [38:0] push_record,
  output logic [2:0]  count,
  output logic        vr_valid,
  input  logic        vr_ready,
  output logic [63:0] vr_data
);

  logic [38:0] entry [4];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic        pop;

  assign pop      = vr_valid && vr_ready;
  assign vr_valid = (count != 3'd0);
  assign vr_data  = {25'd0, entry[read_index]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= 3'd0;
      write_index <= 2'd0;
      read_index  <= 2'd0;
    end else begin
      count <= count + {2'd0, push} - {2'd0, pop};
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_gclk;
    logic [38:0] data;

    cdpi_clkgate u_gate (
      .clk     (clk),
      .en      (push && (write_index == i)),
      .test_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      data <= push_record;
    end

    assign entry[i] = data;
  end

endmodule
