// Configuration bus master
//
// A register access from the APB slave is taken up once its request has passed the synchronizer. It is
// sent to one partition as a single cfg_req pulse, with address and data broadcast to all, and the
// partition's answer is held for the APB side until the request falls. Bus and answer are registered
// at both ends, and the held answer is never reset.
module mld_cfg
  import mld_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  // from the APB slave
  input  logic                         request,
  input  logic [14:2]                  address,
  input  logic [31:0]                  write_data,
  input  logic                         write,
  output logic                         acknowledge,
  output logic [31:0]                  read_data,
  output logic                         error,

  // configuration bus
  output logic [NUM_PORTS-1:0]         cfg_req,
  output logic                         cfg_write,
  output logic [CFG_ADDR_W-1:0]        cfg_addr,
  output logic [31:0]                  cfg_wdata,
  input  logic [NUM_PORTS-1:0]         cfg_ack,
  input  logic [NUM_PORTS-1:0]         cfg_err,
  input  logic [NUM_PORTS-1:0][31:0]   cfg_rdata
);

  localparam int PORT_W = $clog2(NUM_PORTS);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  logic request_seen;

  mld_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // control
  state_t               state_q;
  logic [NUM_PORTS-1:0] cfg_req_q;
  logic                 acknowledge_q;
  logic [PORT_W-1:0]    port_q;
  logic [PORT_W-1:0]    port;

  assign port = address[12 +: PORT_W];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_q <= IDLE;
      cfg_req_q <= '0;
      acknowledge_q <= 1'b0;
    end else begin
      cfg_req_q <= '0;
      case (state_q)
        IDLE: begin
          if (request_seen) begin
            cfg_req_q[port] <= 1'b1;
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (cfg_ack[port_q]) begin
            acknowledge_q <= 1'b1;
            state_q <= DONE;
          end
        end
        DONE: begin
          if (!request_seen) begin
            acknowledge_q <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // bus and held answer
  logic                  cfg_write_q;
  logic [CFG_ADDR_W-1:0] cfg_addr_q;
  logic [31:0]           cfg_wdata_q;
  logic [31:0]           read_data_q;
  logic                  error_q;

  always_ff @(posedge core_clk) begin
    if ((state_q == IDLE) && request_seen) begin
      port_q <= port;
      cfg_write_q <= write;
      cfg_addr_q <= {address[11:8], address[7:2]};
      cfg_wdata_q <= write_data;
    end
    if ((state_q == WAIT) && cfg_ack[port_q]) begin
      read_data_q <= cfg_rdata[port_q];
      error_q <= cfg_err[port_q];
    end
  end

  assign cfg_req = cfg_req_q;
  assign cfg_write = cfg_write_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;
  assign acknowledge = acknowledge_q;
  assign read_data = read_data_q;
  assign error = error_q;

endmodule
