// Scan shift testbench for the scan-inserted netlist of either level
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 6;
`else
  localparam int CHAINS = 4;
`endif

  // 0011 for the first bits, then a pseudo-random sequence
  localparam int FIXED_BITS = 64;
  localparam int COMPARED_BITS = 256;
  localparam real HALF_PERIOD_NS = 5.0;

  logic              core_clk = 1'b0;
  logic              apb_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD_NS) core_clk = ~core_clk;
  always #(HALF_PERIOD_NS) apb_clk = ~apb_clk;

  // Shift mode: functional inputs idle, resets released
`ifdef SCAN_TOP
  mld_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (1'b1),
    .host_hdr_valid    ('0),
    .host_hdr_ready    (),
    .host_hdr          ('0),
    .host_beat_valid   ('0),
    .host_beat_ready   (),
    .host_beat_data    ('0),
    .fab_req_valid     (),
    .fab_req_beat      (),
    .fab_req_hdr       (),
    .fab_req_data      (),
    .fab_req_src       (),
    .fab_credit_return ('0),
    .apb_clk           (apb_clk),
    .apb_rst_n         (1'b1),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         ('0),
    .apb_pwdata        ('0),
    .apb_prdata        (),
    .apb_pready        (),
    .apb_pslverr       (),
    .ld_reset          ('0),
    .err_valid         (),
    .err_tag           (),
    .err_ld            (),
    .err_cause         (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`else
  mld_port dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b1),
    .host_hdr_valid   (1'b0),
    .host_hdr_ready   (),
    .host_hdr         ('0),
    .host_beat_valid  (1'b0),
    .host_beat_ready  (),
    .host_beat_data   ('0),
    .xb_offer_count   (),
    .xb_offer_write   (),
    .xb_grant         (1'b0),
    .xb_grant_channel ('0),
    .xb_valid         (),
    .xb_kill          (),
    .xb_channel       (),
    .xb_beat          (),
    .xb_hdr           (),
    .xb_data          (),
    .cfg_req          (1'b0),
    .cfg_write        (1'b0),
    .cfg_addr         ('0),
    .cfg_wdata        ('0),
    .cfg_ack          (),
    .cfg_err          (),
    .cfg_rdata        (),
    .ld_reset         ('0),
    .err_valid        (),
    .err_tag          (),
    .err_ld           (),
    .err_cause        (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // Pattern source
  function automatic logic [31:0] advance(input logic [31:0] state);
    logic [31:0] next_state;
    next_state = state ^ (state << 13);
    next_state = next_state ^ (next_state >> 17);
    next_state = next_state ^ (next_state << 5);
    return next_state;
  endfunction

  function automatic logic pattern_bit(input int position, input logic [31:0] state);
    if (position < FIXED_BITS) begin
      return position % 4 >= 2;
    end
    return state[31];
  endfunction

  int          length [CHAINS];
  int          invert [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          unknowns [CHAINS];
  int          first_error [CHAINS];
  logic [31:0] drive_state [CHAINS];
  logic [31:0] check_state [CHAINS];
  int          seed;
  int          value;
  int          cycles;
  int          failed_chains;
  logic        expected;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), value)) begin
        $display("scan-shift bench: no length given for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("chain%0d_invert=%%d", chain), value)) begin
        $display("scan-shift bench: no polarity given for chain %0d", chain);
        $fatal(1);
      end
      invert[chain] = value;
      drive_state[chain] = 32'h9e37_79b9 ^ (32'(seed) << 8) ^ 32'(chain);
      check_state[chain] = drive_state[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
      if (length[chain] + COMPARED_BITS > cycles) begin
        cycles = length[chain] + COMPARED_BITS;
      end
    end

    // Sample, then drive the next bit, between rising edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          if (cycle - length[chain] >= FIXED_BITS) begin
            check_state[chain] = advance(check_state[chain]);
          end
          expected = pattern_bit(cycle - length[chain], check_state[chain]) ^ invert[chain][0];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] != expected) begin
            mismatches[chain]++;
          end
          if ((scan_out[chain] !== expected) && first_error[chain] < 0) begin
            first_error[chain] = cycle;
          end
        end
        if (cycle >= FIXED_BITS) begin
          drive_state[chain] = advance(drive_state[chain]);
        end
        scan_in[chain] = pattern_bit(cycle, drive_state[chain]);
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && unknowns[chain] == 0) begin
        $display("chain %0d: delay %0d, %0d bits compared, pass", chain, length[chain], compared[chain]);
      end else begin
        failed_chains++;
        $display("chain %0d: delay %0d, %0d bits compared, %0d mismatches, %0d unknown, first at shift cycle %0d, FAIL",
                 chain, length[chain], compared[chain], mismatches[chain], unknowns[chain], first_error[chain]);
      end
    end
    if (failed_chains == 0) begin
      $display("scan-shift bench: %0d chains pass after %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("scan-shift bench: %0d of %0d chains FAIL", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
