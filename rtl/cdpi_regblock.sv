// ============================================================================
// cdpi_regblock.sv -- register crossing, top registers, table bus
// ============================================================================

module cdpi_regblock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_reset_pin_n,

  // register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [63:0] reg_wdata,
  output logic [63:0] reg_rdata,

  // core events
  input  logic        clear_done,
  input  logic [3:0]  rule_broken,
  input  logic        beat_taken,
  input  logic        record_sent,

  // table bus to the slices
  output logic [3:0]  cfg_valid,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [63:0] cfg_wdata,
  input  logic [3:0]  cfg_done,
  input  logic [63:0] cfg_rdata
);

  localparam logic [63:0] ENGINE_ID = 64'h0000_0001_4344_5049;

  localparam logic [14:0] ADDR_ID      = 15'h0000;
  localparam logic [14:0] ADDR_STATUS  = 15'h0001;
  localparam logic [14:0] ADDR_BEATS   = 15'h0002;
  localparam logic [14:0] ADDR_RECORDS = 15'h0003;
  localparam logic [14:0] ADDR_SCRATCH = 15'h0004;

  // --------------------------------------------------------------------------
  // Register clock side
  // --------------------------------------------------------------------------

  logic        req_level;
  logic        held_write;
  logic [15:0] held_addr;
  logic [63:0] held_wdata;
  logic        ack_level;
  logic        idle_level;
  logic [63:0] read_data;

  cdpi_reg_port u_port (
    .reg_clk     (reg_clk),
    .rst_n       (reg_rst_n),
    .reset_pin_n (reg_reset_pin_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .req_level   (req_level),
    .held_write  (held_write),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .ack_level   (ack_level),
    .idle_level  (idle_level),
    .read_data   (read_data)
  );

  // --------------------------------------------------------------------------
  // Access control
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    ACC_IDLE,
    ACC_EXEC,
    ACC_SLICE,
    ACC_ACK
  } acc_state_t;

  acc_state_t  state;
  logic        req_sync;
  logic        acc_slice;
  logic [14:0] acc_addr;
  logic [3:0]  pending;
  logic [3:0]  pending_next;
  logic [3:0]  slice_mask;
  logic [63:0] top_rdata;

  cdpi_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  assign pending_next = pending & ~cfg_done;

  always_comb begin
    if (cfg_write && acc_addr[14]) begin
      slice_mask = 4'b1111;
    end else begin
      slice_mask = 4'b0001 << acc_addr[13:12];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= ACC_IDLE;
      ack_level  <= 1'b0;
      idle_level <= 1'b0;
      cfg_valid  <= '0;
      pending    <= '0;
    end else begin
      cfg_valid  <= '0;
      idle_level <= (state == ACC_IDLE) && clear_done;
      case (state)
        ACC_IDLE: begin
          if (req_sync && clear_done) begin
            state <= ACC_EXEC;
          end
        end
        ACC_EXEC: begin
          if (acc_slice) begin
            cfg_valid <= slice_mask;
            pending   <= slice_mask;
            state     <= ACC_SLICE;
          end else begin
            ack_level <= 1'b1;
            state     <= ACC_ACK;
          end
        end
        ACC_SLICE: begin
          pending <= pending_next;
          if (pending_next == '0) begin
            ack_level <= 1'b1;
            state     <= ACC_ACK;
          end
        end
        default: begin
          if (!req_sync) begin
            ack_level <= 1'b0;
            state     <= ACC_IDLE;
          end
        end
      endcase
    end
  end

  // Copy the held request once it is seen. The reg_clk flops are stable from
  // before the request level rose until the acknowledge has returned, and the
  // copy then drives the table bus for the whole access.
  always_ff @(posedge clk) begin
    if (state == ACC_IDLE && req_sync && clear_done) begin
      acc_slice <= held_addr[15];
      acc_addr  <= held_addr[14:0];
      cfg_write <= held_write;
      cfg_wdata <= held_wdata;
    end
  end

  assign cfg_addr = acc_addr[11:0];

  // read data
  always_ff @(posedge clk) begin
    if (state == ACC_EXEC && !acc_slice) begin
      read_data <= top_rdata;
    end else if (state == ACC_SLICE && pending_next == '0) begin
      read_data <= cfg_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Top registers
  // --------------------------------------------------------------------------

  logic [3:0]  rule_status;
  logic [63:0] beats;
  logic [63:0] records;
  logic [63:0] scratch;
  logic        top_write;

  assign top_write = (state == ACC_EXEC) && !acc_slice && cfg_write;

  always_comb begin
    case (acc_addr)
      ADDR_ID:      top_rdata = ENGINE_ID;
      ADDR_STATUS:  top_rdata = {55'd0, clear_done, 4'd0, rule_status};
      ADDR_BEATS:   top_rdata = beats;
      ADDR_RECORDS: top_rdata = records;
      ADDR_SCRATCH: top_rdata = scratch;
      default:      top_rdata = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_status <= '0;
      beats       <= '0;
      records     <= '0;
      scratch     <= '0;
    end else begin
      if (top_write && acc_addr == ADDR_STATUS) begin
        rule_status <= (rule_status & ~cfg_wdata[3:0]) | rule_broken;
      end else begin
        rule_status <= rule_status | rule_broken;
      end
      if (top_write && acc_addr == ADDR_SCRATCH) begin
        scratch <= cfg_wdata;
      end
      beats   <= beats + 64'(beat_taken);
      records <= records + 64'(record_sent);
    end
  end

endmodule
