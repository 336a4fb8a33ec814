// LD reset inputs and error records, registered next to the east edge
module mld_ld_ctrl
  import mld_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,

  // east edge
  input  logic [NUM_PORTS*NUM_LDS-1:0]        ld_reset,
  output logic [NUM_PORTS-1:0]                err_valid,
  output logic [NUM_PORTS*TAG_W-1:0]          err_tag,
  output logic [NUM_PORTS*LD_W-1:0]           err_ld,
  output logic [NUM_PORTS*4-1:0]              err_cause,

  // partitions
  output logic [NUM_PORTS-1:0][NUM_LDS-1:0]   port_ld_reset,
  input  logic [NUM_PORTS-1:0]                port_err_valid,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]     port_err_tag,
  input  logic [NUM_PORTS-1:0][LD_W-1:0]      port_err_ld,
  input  logic [NUM_PORTS-1:0][3:0]           port_err_cause
);

  logic [NUM_PORTS*NUM_LDS-1:0] ld_reset_q;
  logic [NUM_PORTS-1:0]         err_valid_mid;
  logic [NUM_PORTS*TAG_W-1:0]   err_tag_mid;
  logic [NUM_PORTS*LD_W-1:0]    err_ld_mid;
  logic [NUM_PORTS*4-1:0]       err_cause_mid;
  logic [NUM_PORTS-1:0]         err_valid_q;
  logic [NUM_PORTS*TAG_W-1:0]   err_tag_q;
  logic [NUM_PORTS*LD_W-1:0]    err_ld_q;
  logic [NUM_PORTS*4-1:0]       err_cause_q;

  // Error records take two stages on their way east, because the record of
  // partition 0 crosses about 600 um of the row and does not fit one cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      err_valid_mid <= '0;
      err_valid_q <= '0;
    end else begin
      err_valid_mid <= port_err_valid;
      err_valid_q <= err_valid_mid;
    end
  end

  always_ff @(posedge core_clk) begin
    ld_reset_q <= ld_reset;
    err_tag_mid <= port_err_tag;
    err_ld_mid <= port_err_ld;
    err_cause_mid <= port_err_cause;
    err_tag_q <= err_tag_mid;
    err_ld_q <= err_ld_mid;
    err_cause_q <= err_cause_mid;
  end

  assign port_ld_reset = ld_reset_q;
  assign err_valid = err_valid_q;
  assign err_tag = err_tag_q;
  assign err_ld = err_ld_q;
  assign err_cause = err_cause_q;

endmodule
