// Crossbar datapath
//
// Each fabric port has its own multiplexer chain along the strip. Partitions 0 to 3 feed a chain that
// runs east to mid-row and partitions 7 to 4 one that runs west, each partition selecting itself onto
// the chain of its transfer's channel. The two chains meet in a register at mid-row, and a second
// register at the fabric port drives fab_req_*, so every partition reaches a port in two cycles.
module mld_xbar
  import mld_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   core_rst_n,
  input  logic                                   scan_en,

  // transfers from the partitions
  input  logic [NUM_PORTS-1:0]                   xb_valid,
  input  logic [NUM_PORTS-1:0]                   xb_kill,
  input  logic [NUM_PORTS-1:0][1:0]              xb_channel,
  input  logic [NUM_PORTS-1:0]                   xb_beat,
  input  logic [NUM_PORTS-1:0][FAB_HDR_W-1:0]    xb_hdr,
  input  logic [NUM_PORTS-1:0][BEAT_W-1:0]       xb_data,

  // fabric request ports
  output logic [NUM_CHANNELS-1:0]                fab_req_valid,
  output logic [NUM_CHANNELS-1:0]                fab_req_beat,
  output logic [NUM_CHANNELS-1:0][FAB_HDR_W-1:0] fab_req_hdr,
  output logic [NUM_CHANNELS-1:0][BEAT_W-1:0]    fab_req_data,
  output logic [NUM_CHANNELS-1:0][SRC_W-1:0]     fab_req_src,
  input  logic [NUM_CHANNELS-1:0]                fab_credit_return,

  // credits for the arbiter
  output logic [NUM_CHANNELS-1:0]                credit_return,
  output logic [NUM_CHANNELS-1:0]                kill_return
);

  localparam int HALF = NUM_PORTS / 2;

  typedef struct packed {
    logic [SRC_W-1:0]     src;
    logic                 beat;
    logic [FAB_HDR_W-1:0] hdr;
    logic [BEAT_W-1:0]    data;
  } payload_t;

  // A killed entry travels as a kill on its first beat only, so its credit is returned once.
  logic [NUM_PORTS-1:0]     transfer;
  logic [NUM_PORTS-1:0]     kill_first;
  payload_t [NUM_PORTS-1:0] payload;

  assign transfer = xb_valid & ~xb_kill;
  assign kill_first = xb_kill & ~xb_beat;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    assign payload[p] = {SRC_W'(p), xb_beat[p], xb_hdr[p], xb_data[p]};
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_output
    // Chains. The arbiter grants an output to one partition at a time, so each stage simply ORs its
    // own transfer into the chain.
    logic     west_valid;
    logic     west_kill;
    payload_t west;
    logic     east_valid;
    logic     east_kill;
    payload_t east;

    always_comb begin
      west_valid = 1'b0;
      west_kill = 1'b0;
      west = '0;
      for (int p = 0; p < HALF; p++) begin
        if ((transfer[p] | kill_first[p]) && (xb_channel[p] == 2'(c))) begin
          west_valid = west_valid | transfer[p];
          west_kill = west_kill | kill_first[p];
          west = west | payload[p];
        end
      end
      east_valid = 1'b0;
      east_kill = 1'b0;
      east = '0;
      for (int p = NUM_PORTS - 1; p >= HALF; p--) begin
        if ((transfer[p] | kill_first[p]) && (xb_channel[p] == 2'(c))) begin
          east_valid = east_valid | transfer[p];
          east_kill = east_kill | kill_first[p];
          east = east | payload[p];
        end
      end
    end

    // mid-row register
    logic     mid_valid_q;
    logic     mid_kill_q;
    payload_t mid_q;
    logic     mid_clk;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        mid_valid_q <= 1'b0;
        mid_kill_q <= 1'b0;
      end else begin
        mid_valid_q <= west_valid | east_valid;
        mid_kill_q <= west_kill | east_kill;
      end
    end

    mld_clock_gate u_mid_gate (
      .clk       (core_clk),
      .enable    (west_valid | east_valid),
      .scan_en   (scan_en),
      .gated_clk (mid_clk)
    );

    always_ff @(posedge mid_clk) begin
      mid_q <= west | east;
    end

    // fabric port register
    logic     port_valid_q;
    logic     port_kill_q;
    payload_t port_q;
    logic     port_clk;
    logic     credit_q;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        port_valid_q <= 1'b0;
        port_kill_q <= 1'b0;
        credit_q <= 1'b0;
      end else begin
        port_valid_q <= mid_valid_q;
        port_kill_q <= mid_kill_q;
        credit_q <= fab_credit_return[c];
      end
    end

    mld_clock_gate u_port_gate (
      .clk       (core_clk),
      .enable    (mid_valid_q),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_q <= mid_q;
    end

    assign fab_req_valid[c] = port_valid_q;
    assign fab_req_beat[c] = port_q.beat;
    assign fab_req_hdr[c] = port_q.hdr;
    assign fab_req_data[c] = port_q.data;
    assign fab_req_src[c] = port_q.src;
    assign credit_return[c] = credit_q;
    assign kill_return[c] = port_kill_q;
  end

endmodule
