// Register port on reg_clk.
// A request is captured from the pin registers and offered to the core as a level with its fields
// held, and the core's acknowledge comes back through a synchronizer. reg_ack follows the host's
// four-phase handshake, and no request is taken while the core still shows an acknowledge.
// The request to the core is also cleared at once by clear, the register reset synchronizer's
// output, which rises as soon as reg_rst_n falls: the core's synchronizer then sees no request
// when a core reset that overlaps the register reset ends, whatever state the port powered up in.
// The synchronous reset, two register clock edges later, clears the rest of the port.
module reg_port (
  input  logic        clock,
  input  logic        reset,
  input  logic        clear,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        core_request,
  output logic        core_write,
  output logic [15:0] core_address,
  output logic [31:0] core_wdata,
  input  logic        core_acknowledge,
  input  logic [31:0] core_rdata
);

  localparam logic [1:0] PORT_SETTLE = 2'd0;
  localparam logic [1:0] PORT_IDLE = 2'd1;
  localparam logic [1:0] PORT_REQUEST = 2'd2;
  localparam logic [1:0] PORT_ACKNOWLEDGE = 2'd3;

  logic [1:0] state;
  logic [1:0] settle_count;
  logic       pin_request;
  logic       acknowledge_seen;

  // pin registers
  always_ff @(posedge clock) begin
    if (reset)
      pin_request <= 1'b0;
    else
      pin_request <= reg_req;
  end

  // The fields follow the pins until a request is taken and then hold for the core.
  always_ff @(posedge clock) begin
    if (state != PORT_REQUEST) begin
      core_write <= reg_write;
      core_address <= reg_addr;
      core_wdata <= reg_wdata;
    end
  end

  sync_bit u_acknowledge_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_seen)
  );

  // request to the core, cleared at once by clear
  always_ff @(posedge clock or posedge clear) begin
    if (clear) begin
      core_request <= 1'b0;
    end else if (reset) begin
      core_request <= 1'b0;
    end else if ((state == PORT_IDLE) & pin_request & ~acknowledge_seen) begin
      core_request <= 1'b1;
    end else if ((state == PORT_REQUEST) & acknowledge_seen) begin
      core_request <= 1'b0;
    end
  end

  // handshake
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= PORT_SETTLE;
      settle_count <= 2'd0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        PORT_SETTLE: begin
          // the synchronizer shows the core's acknowledge only after three cycles out of reset
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd3)
            state <= PORT_IDLE;
        end
        PORT_IDLE: begin
          if (pin_request & ~acknowledge_seen)
            state <= PORT_REQUEST;
        end
        PORT_REQUEST: begin
          if (acknowledge_seen) begin
            reg_ack <= 1'b1;
            state <= PORT_ACKNOWLEDGE;
          end
        end
        default: begin
          if (~pin_request) begin
            reg_ack <= 1'b0;
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // core read data is steady while its acknowledge is high
  always_ff @(posedge clock) begin
    if ((state == PORT_REQUEST) & acknowledge_seen)
      reg_rdata <= core_rdata;
  end

endmodule
