// APB master on apb_clk
module mld_tb_apb
  import mld_bench_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [15:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam realtime HALF_PERIOD = 5ns;
  localparam int WAIT_LIMIT = 200;

  realtime last_setup_time;
  realtime last_done_time;
  int      last_wait_cycles;
  int      accesses;
  bit      end_pending;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    accesses = 0;
    end_pending = 1'b0;
  end

  // the bus goes idle on the falling edge after a completion unless another access starts
  always @(negedge apb_clk) begin
    if (end_pending) begin
      end_pending = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
    end
  end

  // Signals change on the falling edge. pready, prdata and pslverr are sampled a
  // nanosecond before the rising edge at which the slave completes the access. The
  // task returns at that edge, so the caller can note the completion in core cycles.
  // completed is 0 when an APB reset cut the access short.
  // With immediate set, the setup phase starts at once (the caller is away from an edge).
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output bit completed,
                        input bit immediate = 1'b0);
    int waits;
    read_data = '0;
    error = 1'b0;
    completed = 1'b0;
    if (!immediate) begin
      @(negedge apb_clk);
    end
    end_pending = 1'b0;
    if (!apb_rst_n) begin
      psel = 1'b0;
      penable = 1'b0;
      return;
    end

    // setup phase
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : random32();
    last_setup_time = $realtime;
    @(negedge apb_clk);

    // access phase
    penable = 1'b1;
    waits = 0;
    forever begin
      #(HALF_PERIOD - 1ns);
      if (!apb_rst_n) begin
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("APB %s of 0x%04h: no pready in %0d cycles", write ? "write" : "read",
                       address, WAIT_LIMIT));
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
      @(negedge apb_clk);
    end
    @(posedge apb_clk);
    last_done_time = $realtime;
    last_wait_cycles = waits;
    completed = 1'b1;
    accesses++;
    end_pending = 1'b1;
  endtask

  // A read set up while apb_rst_n is low. edges counts the rising edges from the end of
  // the reset to the one that completes the read. pready must stay 0 until then.
  task automatic read_through_reset(input logic [15:0] address, output logic [31:0] read_data,
                                    output bit error, output int edges);
    read_data = '0;
    error = 1'b0;
    edges = 0;
    @(negedge apb_clk);
    end_pending = 1'b0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    pwdata = random32();
    @(negedge apb_clk);
    penable = 1'b1;
    forever begin
      #(HALF_PERIOD - 1ns);
      if (apb_rst_n) begin
        edges++;
      end
      if (pready) begin
        if (edges == 0) begin
          fail($sformatf("APB read of 0x%04h completed during the APB reset", address));
        end
        read_data = prdata;
        error = pslverr;
        break;
      end
      if (edges > WAIT_LIMIT) begin
        fail($sformatf("APB read of 0x%04h: no pready in %0d cycles after the APB reset",
                       address, WAIT_LIMIT));
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
      @(negedge apb_clk);
    end
    @(posedge apb_clk);
    accesses++;
    end_pending = 1'b1;
  endtask

endmodule
