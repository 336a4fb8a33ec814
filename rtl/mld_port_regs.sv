// Per-LD configuration registers, LD_STATUS and the configuration bus slave.
// A request is captured in one cycle and answered from flops in the next. Each
// LD's register bank has its own clock gate, opened by a write to that LD and
// by core reset, so that its synchronous reset still reaches the bank.
module mld_port_regs
  import mld_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  // configuration bus
  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic [CFG_ADDR_W-1:0]         cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_ack,
  output logic                          cfg_err,
  output logic [31:0]                   cfg_rdata,

  // LD state
  input  logic [NUM_LDS-1:0]            ld_reset,
  input  logic [NUM_LDS-1:0][6:0]       held,
  output logic [NUM_LDS-1:0]            ld_enable,
  output logic [NUM_LDS-1:0]            ld_in_reset,
  output logic [NUM_LDS-1:0][6:0]       credit_limit,

  // decode configuration
  output logic [NUM_LDS-1:0][14:0]      part_base,
  output logic [NUM_LDS-1:0][15:0]      part_size,
  output logic [NUM_LDS-1:0][1:0]       dec_enable,
  output logic [NUM_LDS-1:0][1:0][23:0] dec_base,
  output logic [NUM_LDS-1:0][1:0][23:0] dec_size,
  output logic [NUM_LDS-1:0][1:0][14:0] dec_skip,
  output logic [NUM_LDS-1:0][1:0][3:0]  dec_ways,
  output logic [NUM_LDS-1:0][1:0][2:0]  dec_gran,
  output logic [NUM_LDS-1:0][1:0][3:0]  dec_position
);

  localparam logic [5:0] WORDS = 6'd12;

  // request capture
  logic                  request;
  logic                  request_write;
  logic [CFG_ADDR_W-1:0] request_address;
  // Bits 31 to 24 are reserved in every register.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]           request_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge core_clk) begin
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_data <= cfg_wdata;
  end

  // LD reset inputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ld_in_reset <= '0;
    end else begin
      ld_in_reset <= ld_reset;
    end
  end

  // address check
  logic [LD_W-1:0] request_ld;
  logic [5:0]      request_word;
  logic            request_bad;
  logic            register_write;

  assign request_ld = request_address[CFG_ADDR_W-1:6];
  assign request_word = request_address[5:0];
  assign request_bad = (request_word >= WORDS)
                     | (request_ld >= LD_W'(NUM_LDS))
                     | (request_write & (request_word == REG_LD_STATUS));
  assign register_write = request & request_write & ~request_bad;

  // Core reset loads zeros through the write path of every word, which spares
  // each register bit its own reset gate.
  logic [15:0] word_load;
  logic [23:0] load_value;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      word_load[w] = ~core_rst_n | (request_word == 6'(w));
    end
  end

  assign load_value = core_rst_n ? request_data[23:0] : 24'd0;


  // register banks
  for (genvar l = 0; l < NUM_LDS; l++) begin : g_ld
    logic       bank_clk;
    logic       bank_enable;
    logic       enable;
    logic [6:0] limit;
    logic [14:0] base;
    logic [15:0] size;
    logic [1:0]       decoder_enable;
    logic [1:0][23:0] decoder_base;
    logic [1:0][23:0] decoder_size;
    logic [1:0][14:0] decoder_skip;
    logic [1:0][3:0]  decoder_ways;
    logic [1:0][2:0]  decoder_gran;
    logic [1:0][3:0]  decoder_position;

    assign bank_enable = (register_write & (request_ld == LD_W'(l))) | ~core_rst_n;

    mld_clock_gate u_bank_gate (
      .clk       (core_clk),
      .enable    (bank_enable),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (word_load[REG_LD_CTRL[3:0]]) begin
        enable <= load_value[0];
        limit <= load_value[14:8];
      end
      if (word_load[REG_PART_BASE[3:0]]) begin
        base <= load_value[14:0];
      end
      if (word_load[REG_PART_SIZE[3:0]]) begin
        size <= load_value[15:0];
      end
      for (int n = 0; n < 2; n++) begin
        if (word_load[REG_DEC0_BASE[3:0] + 4'(4*n)]) begin
          decoder_base[n] <= load_value[23:0];
        end
        if (word_load[REG_DEC0_SIZE[3:0] + 4'(4*n)]) begin
          decoder_size[n] <= load_value[23:0];
        end
        if (word_load[REG_DEC0_SKIP[3:0] + 4'(4*n)]) begin
          decoder_skip[n] <= load_value[14:0];
        end
        if (word_load[REG_DEC0_CTRL[3:0] + 4'(4*n)]) begin
          decoder_ways[n] <= load_value[3:0];
          decoder_gran[n] <= load_value[6:4];
          decoder_position[n] <= load_value[11:8];
          decoder_enable[n] <= load_value[16];
        end
      end
    end

    assign ld_enable[l] = enable;
    assign credit_limit[l] = limit;
    assign part_base[l] = base;
    assign part_size[l] = size;
    assign dec_enable[l] = decoder_enable;
    assign dec_base[l] = decoder_base;
    assign dec_size[l] = decoder_size;
    assign dec_skip[l] = decoder_skip;
    assign dec_ways[l] = decoder_ways;
    assign dec_gran[l] = decoder_gran;
    assign dec_position[l] = decoder_position;
  end

  // read data
  logic [NUM_LDS-1:0][31:0] ld_value;
  logic [31:0]              read_value;

  for (genvar l = 0; l < NUM_LDS; l++) begin : g_read
    always_comb begin
      case (request_word)
        REG_LD_CTRL: ld_value[l] = {17'd0, credit_limit[l], 7'd0, ld_enable[l]};
        REG_LD_STATUS: ld_value[l] = {17'd0, held[l], 6'd0, held[l] == 7'd0, ld_in_reset[l]};
        REG_PART_BASE: ld_value[l] = {17'd0, part_base[l]};
        REG_PART_SIZE: ld_value[l] = {16'd0, part_size[l]};
        REG_DEC0_BASE: ld_value[l] = {8'd0, dec_base[l][0]};
        REG_DEC0_SIZE: ld_value[l] = {8'd0, dec_size[l][0]};
        REG_DEC0_SKIP: ld_value[l] = {17'd0, dec_skip[l][0]};
        REG_DEC0_CTRL: ld_value[l] = {15'd0, dec_enable[l][0], 4'd0, dec_position[l][0], 1'b0, dec_gran[l][0], dec_ways[l][0]};
        REG_DEC1_BASE: ld_value[l] = {8'd0, dec_base[l][1]};
        REG_DEC1_SIZE: ld_value[l] = {8'd0, dec_size[l][1]};
        REG_DEC1_SKIP: ld_value[l] = {17'd0, dec_skip[l][1]};
        REG_DEC1_CTRL: ld_value[l] = {15'd0, dec_enable[l][1], 4'd0, dec_position[l][1], 1'b0, dec_gran[l][1], dec_ways[l][1]};
        default: ld_value[l] = 32'd0;
      endcase
    end
  end

  always_comb begin
    read_value = 32'd0;
    for (int l = 0; l < NUM_LDS; l++) begin
      if (request_ld == LD_W'(l)) begin
        read_value = ld_value[l];
      end
    end
  end

  // completion
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
    end else begin
      cfg_ack <= request;
      cfg_err <= request & request_bad;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_write || request_bad) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

endmodule
