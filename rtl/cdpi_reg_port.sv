// ============================================================================
// cdpi_reg_port.sv -- register port handshake on reg_clk
// ============================================================================

module cdpi_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reset_pin_n,

  // register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [63:0] reg_wdata,
  output logic [63:0] reg_rdata,

  // crossing to the core
  output logic        req_level,
  output logic        held_write,
  output logic [15:0] held_addr,
  output logic [63:0] held_wdata,
  input  logic        ack_level,
  input  logic        idle_level,
  input  logic [63:0] read_data
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  port_state_t state;
  logic        req_q;
  logic        ack_sync;
  logic        idle_sync;

  // synchronizers
  cdpi_sync2 u_ack_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  cdpi_sync2 u_idle_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (idle_level),
    .q     (idle_sync)
  );

  // handshake
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      state     <= PORT_IDLE;
      req_q     <= 1'b0;
      req_level <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      req_q <= reg_req;
      case (state)
        PORT_IDLE: begin
          if (req_q && idle_sync && !ack_sync) begin
            req_level <= 1'b1;
            state     <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (ack_sync) begin
            req_level <= 1'b0;
            reg_ack   <= 1'b1;
            reg_rdata <= read_data;
            state     <= PORT_DONE;
          end
        end
        default: begin
          if (!req_q) begin
            reg_ack <= 1'b0;
            state   <= PORT_IDLE;
          end
        end
      endcase
      // A reset seen at the pin ends the acknowledge at once, a cycle before
      // the registered reset takes hold.
      if (!reset_pin_n) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // The request fields have no reset. They change only while the core side
  // reports idle, so a reset of either side never alters an open access.
  always_ff @(posedge reg_clk) begin
    if (state == PORT_IDLE && req_q && idle_sync && !ack_sync) begin
      held_write <= reg_write;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

endmodule
