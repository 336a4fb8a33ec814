module mld_port
  import mld_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // host link layer, north
  input  logic                  host_hdr_valid,
  output logic                  host_hdr_ready,
  input  logic [HDR_W-1:0]      host_hdr,
  input  logic                  host_beat_valid,
  output logic                  host_beat_ready,
  input  logic [BEAT_W-1:0]     host_beat_data,

  // crossbar offers, grants and transfers, south
  output logic [2*NUM_CHANNELS-1:0]           xb_offer_count,
  output logic [OFFER_DEPTH*NUM_CHANNELS-1:0] xb_offer_write,
  input  logic                  xb_grant,
  input  logic [1:0]            xb_grant_channel,
  output logic                  xb_valid,
  output logic                  xb_kill,
  output logic [1:0]            xb_channel,
  output logic                  xb_beat,
  output logic [FAB_HDR_W-1:0]  xb_hdr,
  output logic [BEAT_W-1:0]     xb_data,

  // configuration bus
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic                  cfg_err,
  output logic [31:0]           cfg_rdata,

  // LD resets and error records
  input  logic [NUM_LDS-1:0]    ld_reset,
  output logic                  err_valid,
  output logic [TAG_W-1:0]      err_tag,
  output logic [LD_W-1:0]       err_ld,
  output logic [3:0]            err_cause,

  // scan
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

endmodule
