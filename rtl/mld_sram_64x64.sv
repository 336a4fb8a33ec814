// Header store, one word per slot
module mld_sram_64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data
);

  // Both ports are held idle in test mode so scan shift cannot disturb the array.
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable & ~test_mode),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable & ~test_mode),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
