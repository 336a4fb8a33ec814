// Background traffic generator, one request per host and cycle
module mld_tb_traffic
  import mld_pkg::*;
  import mld_bench_pkg::*;
  import mld_bench_tasks_pkg::*;
(
  input logic core_clk
);

  // per-host generator settings
  bit                      active[NUM_PORTS];
  int                      depth[NUM_PORTS];
  int                      write_percent[NUM_PORTS];
  int                      gap_percent[NUM_PORTS];
  int                      refuse_percent[NUM_PORTS];
  int                      range_percent[NUM_PORTS];
  logic [15:0]             ld_mask[NUM_PORTS];
  logic [NUM_CHANNELS-1:0] channel_mask[NUM_PORTS];
  bit                      channels_in_turn[NUM_PORTS];
  int                      beat_mode[NUM_PORTS];
  int                      made[NUM_PORTS];

  initial begin
    stop_all();
  end

  function automatic void stop_all();
    for (int p = 0; p < NUM_PORTS; p++) begin
      active[p] = 1'b0;
      depth[p] = 4;
      write_percent[p] = 50;
      gap_percent[p] = 0;
      refuse_percent[p] = 0;
      range_percent[p] = 0;
      ld_mask[p] = 16'h0001;
      channel_mask[p] = '1;
      channels_in_turn[p] = 1'b0;
      beat_mode[p] = BEATS_AT_ONCE;
      made[p] = 0;
    end
  endfunction

  function automatic void run_host(int port, logic [15:0] lds, int writes, int mode);
    active[port] = 1'b1;
    ld_mask[port] = lds;
    write_percent[port] = writes;
    beat_mode[port] = mode;
  endfunction

  function automatic int pick_bit(logic [15:0] mask);
    int choice;
    if (mask == '0) begin
      return 0;
    end
    forever begin
      choice = random_range(0, 15);
      if (mask[choice]) begin
        return choice;
      end
    end
  endfunction

  // One request per active host and cycle, while its queue is short.
  function automatic void step();
    int ld;
    int channel;
    bit placed;
    logic [3:0] want;
    logic [15:0] tag;
    logic [NUM_CHANNELS-1:0] channels;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!active[p] || mld_tb.u_hosts.pending(p) >= depth[p] || chance(gap_percent[p])) begin
        continue;
      end
      if (chance(range_percent[p])) begin
        ld = random_range(NUM_LDS, 15);
      end else begin
        ld = pick_bit(ld_mask[p]);
      end
      want = CAUSE_NONE;
      if (chance(refuse_percent[p])) begin
        want = 4'(random_range(int'(CAUSE_DECODE_MISS), int'(CAUSE_BOUNDS)));
      end

      // fabric port
      if (channels_in_turn[p]) begin
        channel = (p + made[p]) % NUM_CHANNELS;
      end else begin
        channels = channel_mask[p];
        channel = pick_bit(16'(channels));
      end

      placed = bench::make_request(p, ld, want, channel, chance(write_percent[p]), beat_mode[p],
                                   -1, tag);
      if (!placed) begin
        placed = bench::make_request(p, ld, CAUSE_NONE, channel, chance(write_percent[p]),
                                     beat_mode[p], -1, tag);
      end
      if (placed) begin
        made[p]++;
      end
    end
  endfunction

endmodule
