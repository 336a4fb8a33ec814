module mld_top
  import mld_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,

  // host ports, north
  input  logic [NUM_PORTS-1:0]           host_hdr_valid,
  output logic [NUM_PORTS-1:0]           host_hdr_ready,
  input  logic [NUM_PORTS*HDR_W-1:0]     host_hdr,
  input  logic [NUM_PORTS-1:0]           host_beat_valid,
  output logic [NUM_PORTS-1:0]           host_beat_ready,
  input  logic [NUM_PORTS*BEAT_W-1:0]    host_beat_data,

  // memory-fabric request ports, south
  output logic [NUM_CHANNELS-1:0]           fab_req_valid,
  output logic [NUM_CHANNELS-1:0]           fab_req_beat,
  output logic [NUM_CHANNELS*FAB_HDR_W-1:0] fab_req_hdr,
  output logic [NUM_CHANNELS*BEAT_W-1:0]    fab_req_data,
  output logic [NUM_CHANNELS*SRC_W-1:0]     fab_req_src,
  input  logic [NUM_CHANNELS-1:0]           fab_credit_return,

  // APB configuration slave, west
  input  logic                           apb_clk,
  input  logic                           apb_rst_n,
  input  logic                           apb_psel,
  input  logic                           apb_penable,
  input  logic                           apb_pwrite,
  input  logic [15:0]                    apb_paddr,
  input  logic [31:0]                    apb_pwdata,
  output logic [31:0]                    apb_prdata,
  output logic                           apb_pready,
  output logic                           apb_pslverr,

  // LD resets and error records, east
  input  logic [NUM_PORTS*NUM_LDS-1:0]   ld_reset,
  output logic [NUM_PORTS-1:0]           err_valid,
  output logic [NUM_PORTS*TAG_W-1:0]     err_tag,
  output logic [NUM_PORTS*LD_W-1:0]      err_ld,
  output logic [NUM_PORTS*4-1:0]         err_cause,

  // scan, west
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [5:0]                     scan_in,
  output logic [5:0]                     scan_out
);

endmodule
