// Four-state reset testbench: control outputs of the netlist are known once reset ends
`timescale 1ns/1ps

module reset_x_tb
  import mld_pkg::*;
;

  localparam real CORE_HALF_PERIOD_NS = 0.5;
  localparam real APB_HALF_PERIOD_NS = 5.0;
  // An offset that no multiple of the core period meets, so the clocks behave as asynchronous
  localparam real APB_OFFSET_NS = 0.37;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 5;
  localparam int CHECK_CYCLES = 100;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #(CORE_HALF_PERIOD_NS) core_clk = ~core_clk;

  initial begin
    #(APB_OFFSET_NS);
    forever #(APB_HALF_PERIOD_NS) apb_clk = ~apb_clk;
  end

  // Functional mode with idle inputs
`ifdef RESET_TOP
  logic [NUM_PORTS-1:0]    host_hdr_ready;
  logic [NUM_PORTS-1:0]    host_beat_ready;
  logic [NUM_CHANNELS-1:0] fab_req_valid;
  logic [NUM_PORTS-1:0]    err_valid;
  logic                    apb_pready;
  logic                    apb_pslverr;

  mld_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .host_hdr_valid    ('0),
    .host_hdr_ready    (host_hdr_ready),
    .host_hdr          ('0),
    .host_beat_valid   ('0),
    .host_beat_ready   (host_beat_ready),
    .host_beat_data    ('0),
    .fab_req_valid     (fab_req_valid),
    .fab_req_beat      (),
    .fab_req_hdr       (),
    .fab_req_data      (),
    .fab_req_src       (),
    .fab_credit_return ('0),
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         ('0),
    .apb_pwdata        ('0),
    .apb_prdata        (),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .ld_reset          ('0),
    .err_valid         (err_valid),
    .err_tag           (),
    .err_ld            (),
    .err_cause         (),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          ()
  );

  localparam int OUTPUTS = 6;
  function automatic string output_name(input int index);
    case (index)
      0: return "host_hdr_ready";
      1: return "host_beat_ready";
      2: return "fab_req_valid";
      3: return "err_valid";
      4: return "apb_pready";
      default: return "apb_pslverr";
    endcase
  endfunction

  function automatic string output_value(input int index);
    case (index)
      0: return $sformatf("%b", host_hdr_ready);
      1: return $sformatf("%b", host_beat_ready);
      2: return $sformatf("%b", fab_req_valid);
      3: return $sformatf("%b", err_valid);
      4: return $sformatf("%b", apb_pready);
      default: return $sformatf("%b", apb_pslverr);
    endcase
  endfunction
`else
  logic                      host_hdr_ready;
  logic                      host_beat_ready;
  logic                      xb_valid;
  logic                      xb_kill;
  logic [2*NUM_CHANNELS-1:0] xb_offer_count;
  logic                      cfg_ack;
  logic                      err_valid;

  mld_port dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .host_hdr_valid   (1'b0),
    .host_hdr_ready   (host_hdr_ready),
    .host_hdr         ('0),
    .host_beat_valid  (1'b0),
    .host_beat_ready  (host_beat_ready),
    .host_beat_data   ('0),
    .xb_offer_count   (xb_offer_count),
    .xb_offer_write   (),
    .xb_grant         (1'b0),
    .xb_grant_channel ('0),
    .xb_valid         (xb_valid),
    .xb_kill          (xb_kill),
    .xb_channel       (),
    .xb_beat          (),
    .xb_hdr           (),
    .xb_data          (),
    .cfg_req          (1'b0),
    .cfg_write        (1'b0),
    .cfg_addr         ('0),
    .cfg_wdata        ('0),
    .cfg_ack          (cfg_ack),
    .cfg_err          (),
    .cfg_rdata        (),
    .ld_reset         ('0),
    .err_valid        (err_valid),
    .err_tag          (),
    .err_ld           (),
    .err_cause        (),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         ()
  );

  localparam int OUTPUTS = 7;
  function automatic string output_name(input int index);
    case (index)
      0: return "host_hdr_ready";
      1: return "host_beat_ready";
      2: return "xb_valid";
      3: return "xb_kill";
      4: return "xb_offer_count";
      5: return "cfg_ack";
      default: return "err_valid";
    endcase
  endfunction

  function automatic string output_value(input int index);
    case (index)
      0: return $sformatf("%b", host_hdr_ready);
      1: return $sformatf("%b", host_beat_ready);
      2: return $sformatf("%b", xb_valid);
      3: return $sformatf("%b", xb_kill);
      4: return $sformatf("%b", xb_offer_count);
      5: return $sformatf("%b", cfg_ack);
      default: return $sformatf("%b", err_valid);
    endcase
  endfunction
`endif

  // Reset sequence
  // Each reset is let go at a falling edge of its own clock, clear of the edge that samples it.
  // With +no_reset both stay high throughout and the check runs over the same window.
  bit no_reset;
  bit core_reset_done;
  bit apb_reset_done;

  initial begin
    no_reset = $test$plusargs("no_reset");
    if (no_reset) begin
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
      $display("reset-x bench: resets held high throughout");
    end
    fork
      begin
        fork
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
`ifdef RESET_TOP
          repeat (APB_RESET_CYCLES) @(posedge apb_clk);
`endif
        join
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_reset_done = 1'b1;
        if (!no_reset) begin
          $display("reset-x bench: core_rst_n released at %0.2f ns", $realtime);
        end
      end
      begin
`ifdef RESET_TOP
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        @(negedge apb_clk);
        if (!no_reset) begin
          $display("reset-x bench: apb_rst_n released at %0.2f ns", $realtime);
        end
`endif
        apb_rst_n = 1'b1;
        apb_reset_done = 1'b1;
      end
    join
  end

  function automatic bit unknown(input string value);
    for (int position = 0; position < value.len(); position++) begin
      if (value[position] == "x" || value[position] == "X" || value[position] == "z" || value[position] == "Z") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Output check
  // Every control output is sampled at each falling core_clk edge until both clocks have run
  // CHECK_CYCLES cycles after the last reset ends.
  int  core_cycles;
  int  apb_cycles;
  int  samples;
  int  unknown_samples [OUTPUTS];
  real first_unknown_ns [OUTPUTS];
  string first_unknown_value [OUTPUTS];
  int  failed_outputs;

  always @(posedge apb_clk) begin
    if (core_reset_done && apb_reset_done) begin
      apb_cycles++;
    end
  end

  initial begin
    wait (core_reset_done && apb_reset_done);
`ifndef RESET_TOP
    apb_cycles = CHECK_CYCLES;
`endif
    while (core_cycles < CHECK_CYCLES || apb_cycles < CHECK_CYCLES) begin
      @(negedge core_clk);
      core_cycles++;
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown(output_value(index))) begin
          if (unknown_samples[index] == 0) begin
            first_unknown_ns[index] = $realtime;
            first_unknown_value[index] = output_value(index);
          end
          unknown_samples[index]++;
        end
      end
    end

    failed_outputs = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] != 0) begin
        failed_outputs++;
        $display("%s: unknown in %0d of %0d samples, first at %0.2f ns (%s), FAIL", output_name(index),
                 unknown_samples[index], samples, first_unknown_ns[index], first_unknown_value[index]);
      end else begin
        $display("%s: known in all %0d samples (%s at the end)", output_name(index), samples, output_value(index));
      end
    end
    if (failed_outputs == 0) begin
`ifdef RESET_TOP
      $display("reset-x bench: %0d control outputs known for %0d core_clk and %0d apb_clk cycles after reset, pass",
               OUTPUTS, core_cycles, apb_cycles);
`else
      $display("reset-x bench: %0d control outputs known for %0d core_clk cycles after reset, pass", OUTPUTS, core_cycles);
`endif
    end else begin
      $display("reset-x bench: %0d of %0d control outputs unknown after reset, FAIL", failed_outputs, OUTPUTS);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20us;
    $display("reset-x bench: watchdog expired, FAIL");
    $fatal(1);
  end

endmodule
