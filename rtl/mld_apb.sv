// APB slave
//
// Accesses to partition registers cross to core_clk by a four-phase request and acknowledge, each
// through a two-flop synchronizer. Address and data are held in registers that are never reset, and so
// is the read data on the core side, so neither side's reset can tear an access. The ID register,
// address errors and any access while we see the core in reset are answered here without a crossing.
module mld_apb
  import mld_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        raw_core_rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // crossing to the configuration master
  output logic        request,
  output logic [14:2] address,
  output logic [31:0] write_data,
  output logic        write,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        error
);

  localparam logic [31:0] ID_VALUE = {8'h01, 8'(FAB_CREDITS), 4'(NUM_CHANNELS), 4'(NUM_PORTS), 8'(NUM_LDS)};
  localparam logic [15:0] ID_ADDRESS = 16'h8000;

  // The core reset is sampled raw, so the APB side sees it within three edges of either edge of
  // core_rst_n. After an APB reset no access starts until both synchronizers hold sampled values, and
  // the acknowledge one comes out of reset high, so a request never starts before an acknowledge left
  // over from a cut access has really fallen.
  logic core_up;
  logic acknowledge_seen;

  mld_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (raw_core_rst_n),
    .q     (core_up)
  );

  mld_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // address decode
  logic aligned;
  logic id_hit;
  logic ld_hit;
  logic address_ok;

  assign aligned = apb_paddr[1:0] == 2'b00;
  assign id_hit = (apb_paddr == ID_ADDRESS) && !apb_pwrite;
  assign ld_hit = !apb_paddr[15] && (apb_paddr[11:8] < 4'(NUM_LDS)) && (apb_paddr[7:2] <= REG_DEC1_CTRL) &&
                  !(apb_pwrite && (apb_paddr[7:2] == REG_LD_STATUS));
  assign address_ok = aligned && (id_hit || ld_hit);

  // An access starts on PSEL in whichever phase we first see it, and waits there while an earlier
  // acknowledge is still up, so PENABLE is not needed.
  logic unused_penable;

  assign unused_penable = apb_penable;

  // access control
  logic        busy_q;
  logic        request_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [1:0]  settle_q;
  logic        start;

  assign start = apb_psel && settle_q[1] && !busy_q && !pready_q;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      settle_q <= '0;
      busy_q <= 1'b0;
      request_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      pready_q <= 1'b0;
      if (start) begin
        if (!core_up || !address_ok) begin
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
        end else if (id_hit) begin
          pready_q <= 1'b1;
          pslverr_q <= 1'b0;
        end else if (!acknowledge_seen) begin
          busy_q <= 1'b1;
          request_q <= 1'b1;
        end
      end
      if (busy_q) begin
        if (!core_up) begin
          busy_q <= 1'b0;
          request_q <= 1'b0;
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
        end else if (acknowledge_seen) begin
          busy_q <= 1'b0;
          request_q <= 1'b0;
          pready_q <= 1'b1;
          pslverr_q <= error;
        end
      end
    end
  end

  // held address, data and read data
  logic [14:2] address_q;
  logic [31:0] write_data_q;
  logic        write_q;

  always_ff @(posedge apb_clk) begin
    if (start && core_up && address_ok && !id_hit && !acknowledge_seen) begin
      address_q <= apb_paddr[14:2];
      write_data_q <= apb_pwdata;
      write_q <= apb_pwrite;
    end
    if (start && id_hit) begin
      prdata_q <= ID_VALUE;
    end
    if (busy_q && core_up && acknowledge_seen) begin
      prdata_q <= read_data;
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign request = request_q;
  assign address = address_q;
  assign write_data = write_data_q;
  assign write = write_q;

endmodule
