module mld_decode
  import mld_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  // request leaving the credit check (A1 registers)
  input  logic                          in_valid,
  input  logic                          in_refused,
  input  logic [3:0]                    in_cause,
  input  host_hdr_t                     in_hdr,
  input  logic [SLOT_W-1:0]             in_slot,

  // LD state, read live at the bounds check
  input  logic [NUM_LDS-1:0]            ld_enable,
  input  logic [NUM_LDS-1:0]            ld_in_reset,

  // per-LD configuration, copied into the pipeline at D2
  input  logic [NUM_LDS-1:0][14:0]      part_base,
  input  logic [NUM_LDS-1:0][15:0]      part_size,
  input  logic [NUM_LDS-1:0][1:0]       dec_enable,
  input  logic [NUM_LDS-1:0][1:0][23:0] dec_base,
  input  logic [NUM_LDS-1:0][1:0][23:0] dec_size,
  input  logic [NUM_LDS-1:0][1:0][14:0] dec_skip,
  input  logic [NUM_LDS-1:0][1:0][3:0]  dec_ways,
  input  logic [NUM_LDS-1:0][1:0][2:0]  dec_gran,
  input  logic [NUM_LDS-1:0][1:0][3:0]  dec_position,

  // result of the bounds check (D7 registers), read by Q8
  output logic                          out_valid,
  output logic                          out_refused,
  output logic [3:0]                    out_cause,
  output logic [SLOT_W-1:0]             out_slot,
  output logic [1:0]                    out_channel,
  output fab_hdr_t                      out_hdr
);

endmodule
