// ============================================================================
// cdpi_dispatch.sv -- payload port, slice choice, credits, context join
// ============================================================================

module cdpi_dispatch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reset_pin_n,

  // payload port
  input  logic              pl_valid,
  output logic [3:0]        pl_ready,
  input  logic [255:0]      pl_data,
  input  logic [10:0]       pl_flow,
  input  logic              pl_sof,
  input  logic              pl_eof,
  input  logic              pl_new,
  input  logic [4:0]        pl_bytes,

  // context store
  input  logic              clear_done,
  input  logic              store_gap,
  output logic              ctx_read,
  output logic [10:0]       ctx_read_flow,
  input  logic [77:0]       ctx_read_data,
  input  logic [3:0]        write_done,

  // input buffer credits from the slices
  input  logic [3:0]        slice_credit,

  // east bus
  output logic [3:0]        east_valid,
  output logic [3:0]        east_done,
  output logic [255:0]      east_data,
  output logic [10:0]       east_flow,
  output logic              east_sof,
  output logic              east_eof,
  output logic              east_new,
  output logic [4:0]        east_bytes,
  output logic [77:0]       east_ctx,

  // status events
  output logic [3:0]        rule_broken,
  output logic              beat_taken
);

  localparam int CREDITS   = 5;
  localparam int MAX_BEATS = 512;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic         a_valid;
  logic [3:0]   a_ready;
  logic [255:0] a_data;
  logic [10:0]  a_flow;
  logic         a_sof;
  logic         a_eof;
  logic         a_new;
  logic [4:0]   a_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_ready <= '0;
    end else begin
      a_valid <= pl_valid;
      a_ready <= pl_ready;
    end
  end

  always_ff @(posedge clk) begin
    a_data  <= pl_data;
    a_flow  <= pl_flow;
    a_sof   <= pl_sof;
    a_eof   <= pl_eof;
    a_new   <= pl_new;
    a_bytes <= pl_bytes;
  end

  // --------------------------------------------------------------------------
  // Slice and sender rules
  // --------------------------------------------------------------------------

  logic [1:0]  a_slice;
  logic        a_take;
  logic        a_continue;
  logic        a_forward;
  logic        a_drop;
  logic        a_interleave;
  logic        a_too_long;

  logic [3:0]  seg_open;
  logic [10:0] seg_flow  [4];
  logic [9:0]  seg_beats [4];

  assign a_slice = a_flow[1:0] ^ a_flow[3:2] ^ a_flow[5:4] ^ a_flow[7:6] ^ a_flow[9:8] ^ {1'b0, a_flow[10]};
  assign a_take  = a_valid && a_ready[a_slice];

  assign a_continue   = seg_open[a_slice] && (seg_flow[a_slice] == a_flow);
  assign a_forward    = a_take && (a_sof || a_continue);
  assign a_drop       = a_take && !a_sof && !a_continue;
  assign a_interleave = a_take && a_sof && seg_open[a_slice];
  assign a_too_long   = a_take && !a_sof && a_continue && (seg_beats[a_slice] == 10'(MAX_BEATS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_open <= '0;
    end else if (a_forward) begin
      if (a_sof) begin
        seg_open[a_slice] <= !a_eof;
      end else if (a_eof) begin
        seg_open[a_slice] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_forward) begin
      if (a_sof) begin
        seg_flow[a_slice]  <= a_flow;
        seg_beats[a_slice] <= 10'd1;
      end else if (seg_beats[a_slice] != 10'(MAX_BEATS)) begin
        seg_beats[a_slice] <= seg_beats[a_slice] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_broken <= '0;
      beat_taken  <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        rule_broken[k] <= (a_drop || a_interleave || a_too_long) && (a_slice == 2'(k));
      end
      beat_taken <= a_take;
    end
  end

  // --------------------------------------------------------------------------
  // Credits and ready
  // --------------------------------------------------------------------------

  // A beat offered while pl_ready[k] is high is only seen a cycle later, so
  // every high cycle holds one credit in reserve until the beat is decided.
  logic [2:0] credit      [4];
  logic [2:0] credit_next [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      credit_next[k] = credit[k] - 3'(a_forward && (a_slice == 2'(k))) + 3'(slice_credit[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        credit[k] <= 3'(CREDITS);
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        credit[k] <= credit_next[k];
      end
    end
  end

  // The reset pin also clears pl_ready directly. The core reset arrives a
  // cycle later, and a beat offered in between would be lost.
  always_ff @(posedge clk) begin
    if (!rst_n || !reset_pin_n) begin
      pl_ready <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        pl_ready[k] <= clear_done && !store_gap && (credit_next[k] > 3'(pl_ready[k]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Context read
  // --------------------------------------------------------------------------

  assign ctx_read      = a_take && a_sof && !a_new;
  assign ctx_read_flow = a_flow;

  // --------------------------------------------------------------------------
  // Store stage
  // --------------------------------------------------------------------------

  localparam int ZERO_COPIES = 6;
  localparam int ZERO_BITS   = 13;

  logic [3:0]             b_valid;
  logic [255:0]           b_data;
  logic [10:0]            b_flow;
  logic                   b_sof;
  logic                   b_eof;
  logic                   b_new;
  logic [4:0]             b_bytes;
  logic [ZERO_COPIES-1:0] b_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        b_valid[k] <= a_forward && (a_slice == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_data  <= a_data;
      b_flow  <= a_flow;
      b_sof   <= a_sof;
      b_eof   <= a_eof;
      b_new   <= a_new;
      b_bytes <= a_bytes;
      b_zero  <= {ZERO_COPIES{a_new}};
    end
  end

  // --------------------------------------------------------------------------
  // Join and east register
  // --------------------------------------------------------------------------

  // Write confirmations enter here, one stage behind the store, so that they
  // keep the store's order against the reads of the beats around them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= '0;
      east_done  <= '0;
    end else begin
      east_valid <= b_valid;
      east_done  <= write_done;
    end
  end

  always_ff @(posedge clk) begin
    east_data  <= b_data;
    east_flow  <= b_flow;
    east_sof   <= b_sof;
    east_eof   <= b_eof;
    east_new   <= b_new;
    east_bytes <= b_bytes;
  end

  // The zero context of a new flow is selected by six copies of b_new, each
  // for 13 bits. One register alone would drive all 78 bits along the store
  // macros, whose read data pins are spread over their full height.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ZERO_COPIES; i++) begin
      east_ctx[i*ZERO_BITS +: ZERO_BITS] <= b_zero[i] ? '0 : ctx_read_data[i*ZERO_BITS +: ZERO_BITS];
    end
  end

endmodule
