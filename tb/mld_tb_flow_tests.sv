// Workload, order, starve and beats tests
module mld_tb_flow_tests
  import mld_pkg::*;
  import mld_bench_pkg::*;
  import mld_bench_tasks_pkg::*;
(
  input logic core_clk
);

  localparam logic [NUM_PORTS-1:0] ALL_PORTS = '1;
  localparam longint NEVER_WAITED = 64'h3FFF_FFFF_FFFF_FFFF;

  // Fair shares under contention: every host that loads a port gets a share of it
  // near the even one, and no host's oldest request to a port waits longer than the
  // bound of the round robin and its claim.
  localparam int SHARE_TOLERANCE = 30;
  localparam longint HEAD_WAIT_LIMIT = 2100;

  function automatic void check_shares(longint start_counts[NUM_PORTS][NUM_CHANNELS],
                                       logic [NUM_PORTS-1:0] ports, string name);
    longint total;
    longint count;
    longint even;
    string text;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      total = 0;
      text = "";
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (ports[p]) begin
          total += mld_tb.u_sb.pair_requests[p][c] - start_counts[p][c];
        end
      end
      even = total / longint'($countones(ports));
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!ports[p]) begin
          continue;
        end
        count = mld_tb.u_sb.pair_requests[p][c] - start_counts[p][c];
        text = {text, $sformatf(" %0d", count)};
        require(count * 100 >= even * (100 - SHARE_TOLERANCE)
                && count * 100 <= even * (100 + SHARE_TOLERANCE),
                $sformatf("%s: host %0d got %0d of %0d requests on fabric port %0d", name, p, count,
                          total, c));
      end
      note($sformatf("%s: fabric port %0d requests by host:%s", name, c, text));
    end
    note($sformatf("%s: longest wait at the head %0d cycles, %s", name,
                   mld_tb.u_sb.head_wait_max, mld_tb.u_sb.head_wait_text));
    require(mld_tb.u_sb.head_wait_max <= HEAD_WAIT_LIMIT,
            $sformatf("%s: %s waited %0d cycles at the head of its queue", name,
                      mld_tb.u_sb.head_wait_text, mld_tb.u_sb.head_wait_max));
  endfunction

  // Sustained traffic from every host to every port, about half writes. Each host
  // sends to the ports in turn, because a random choice can leave a port idle while
  // the partitions' slots hold only entries for the others.
  task automatic workload();
    localparam int WARM_UP = 500;
    localparam int WINDOW = 3000;
    longint per_kcycle;
    longint done_before;
    longint pairs_before[NUM_PORTS][NUM_CHANNELS];
    mld_tb.watchdog_limit = 80000;
    bench::program_standard(ALL_PORTS, NUM_LDS, 32);
    mld_tb.u_fabric.set_latency(1, 4);
    for (int p = 0; p < NUM_PORTS; p++) begin
      mld_tb.u_traffic.run_host(p, 16'((32'd1 << NUM_LDS) - 1), 50, BEATS_AT_ONCE);
      mld_tb.u_traffic.depth[p] = 8;
      mld_tb.u_traffic.channels_in_turn[p] = 1'b1;
    end
    bench::wait_cycles(WARM_UP);
    done_before = mld_tb.u_sb.fabric_reads + mld_tb.u_sb.fabric_writes;
    pairs_before = mld_tb.u_sb.pair_requests;
    mld_tb.u_sb.measure_waits(1'b1);
    mld_tb.measured_cycles = 0;
    mld_tb.measured_transfers = 0;
    mld_tb.measuring = 1'b1;
    bench::wait_cycles(WINDOW);
    mld_tb.measuring = 1'b0;
    mld_tb.u_sb.measure_waits(1'b0);
    per_kcycle = mld_tb.measured_transfers * 1000 / mld_tb.measured_cycles;
    $display("FIGURE fabric_per_kcycle %0d", per_kcycle);
    note($sformatf("workload: %0d transfers in %0d cycles, %0d requests finished in the window",
                   mld_tb.measured_transfers, mld_tb.measured_cycles,
                   mld_tb.u_sb.fabric_reads + mld_tb.u_sb.fabric_writes - done_before));
    check_shares(pairs_before, ALL_PORTS, "workload");
    bench::drain();
    require(mld_tb.u_sb.fabric_writes > 1000 && mld_tb.u_sb.fabric_reads > 1000,
            $sformatf("workload finished only %0d reads and %0d writes", mld_tb.u_sb.fabric_reads,
                      mld_tb.u_sb.fabric_writes));
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      require(mld_tb.u_sb.channel_requests[c] > 500,
              $sformatf("fabric port %0d carried only %0d requests", c,
                        mld_tb.u_sb.channel_requests[c]));
    end
  endtask

  // Requests with one header pushed on several hosts.
  task automatic same_header_on_hosts(logic [NUM_PORTS-1:0] ports, host_hdr_t hdr);
    logic [15:0] tag;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (ports[p]) begin
        bench::push_request(p, hdr, BEATS_AT_ONCE, -1, tag);
      end
    end
  endtask

  task automatic wait_queue_below(int port, int level);
    while (mld_tb.u_hosts.pending(port) >= level) begin
      bench::wait_cycles(1);
    end
  endtask

  // Order rules: equal tags from several hosts, metadata, writes and reads of one host on
  // two ports, lone requests, one line.
  task automatic order();
    ld_cfg_t shared;
    host_hdr_t hdr;
    logic [63:0] hpa;
    logic [15:0] tag;
    int port;
    int channel;
    mld_tb.watchdog_limit = 80000;
    bench::program_standard(ALL_PORTS, 2, 32);

    // LD 1 of every host maps the same addresses to the same DPA
    shared = reference::standard_ld(0, 1, 32);
    for (int p = 1; p < NUM_PORTS; p++) begin
      bench::program_ld(p, 1, shared);
    end

    // equal tags and headers from every host, one port
    for (int p = 0; p < NUM_PORTS; p++) begin
      mld_tb.u_sb.set_tag_count(p, 5);
    end
    for (int n = 0; n < 48; n++) begin
      require(reference::find_hpa(shared, CAUSE_NONE, 2, hpa), "order: no address for port 2");
      hdr = bench::random_header(1, hpa, n % 3 == 0);
      same_header_on_hosts(ALL_PORTS, hdr);
      wait_queue_below(0, 6);
    end
    bench::drain();
    require(mld_tb.u_sb.channel_requests[2] >= 48 * NUM_PORTS,
            $sformatf("order: port 2 carried %0d of %0d equal-tag requests",
                      mld_tb.u_sb.channel_requests[2], 48 * NUM_PORTS));

    // every opcode and metadata field and value
    for (int n = 0; n < 256; n++) begin
      port = n % NUM_PORTS;
      require(reference::find_hpa(mld_tb.u_sb.shadow[port][0], CAUSE_NONE, random_range(0, 3), hpa),
              "order: no address");
      hdr = bench::random_header(0, hpa, chance(50));
      hdr.opcode = 4'(n);
      hdr.meta_field = 2'(n >> 4);
      hdr.meta_value = 2'(n >> 6);
      bench::push_request(port, hdr, BEATS_AT_ONCE, -1, tag);
      if (port == NUM_PORTS - 1) begin
        bench::wait_cycles(2);
      end
    end
    bench::drain();

    // one host alternating writes to port 0 and reads to port 1, alone and then under load
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (p != 3) begin
            mld_tb.u_traffic.run_host(p, 16'h0003, 50, BEATS_AT_ONCE);
            mld_tb.u_traffic.channel_mask[p] = 4'b0011;
          end
        end
      end
      for (int n = 0; n < 160; n++) begin
        wait_queue_below(3, 8);
        require(bench::make_request(3, n % 2, CAUSE_NONE, n % 2, n % 2 == 0,
                                              BEATS_AT_ONCE, -1, tag),
                "order: no address");
      end
      bench::drain();
    end
    mld_tb.u_traffic.stop_all();

    // lone requests, some followed closely by a second one on the same port
    for (int n = 0; n < 96; n++) begin
      port = n % NUM_PORTS;
      channel = (n / NUM_PORTS) % NUM_CHANNELS;
      require(bench::make_request(port, 0, CAUSE_NONE, channel, chance(25),
                                            BEATS_AT_ONCE, -1, tag),
              "order: no address");
      if (chance(50)) begin
        bench::wait_cycles(random_range(1, 6));
        require(bench::make_request(port, 1, CAUSE_NONE, channel, 1'b0,
                                              BEATS_AT_ONCE, -1, tag),
                "order: no address");
      end
      bench::wait_cycles(random_range(1, 14));
    end
    bench::drain();

    // one line of one host: reads and writes in header order on one port
    for (int p = 0; p < NUM_PORTS; p += 3) begin
      require(reference::find_hpa(mld_tb.u_sb.shadow[p][0], CAUSE_NONE, -1, hpa),
              "order: no address");
      for (int n = 0; n < 24; n++) begin
        hdr = bench::random_header(0, hpa, chance(50));
        bench::push_request(p, hdr, BEATS_MIXED, -1, tag);
      end
    end
    bench::drain();
    bench::credit_probe(ALL_PORTS, 0);
    require(mld_tb.u_sb.error_count[0] == 0 && mld_tb.u_sb.errors_total() == 0,
            "order: requests were refused");
  endtask

  // One host alone: a read for one port must not wait behind a stream of alternating
  // reads and writes to the others. A stream of writes to port 0 keeps the host busy in
  // every cycle, so its reads for port 1 are served only by the claim, which binds once
  // the pair has waited 63 cycles. The claim ages the pair and not the read, and it still
  // binds in the clock after its pick, so a second read queued behind the claimed one
  // leaves with it. In that round the next read is therefore sent only once the one
  // before it is served.
  localparam longint CLAIM_WAIT = 63;

  function automatic bit served(int port, logic [15:0] tag);
    return mld_tb.u_sb.done_cycle(port, tag) >= 0;
  endfunction

  task automatic starve_round(int port, logic [NUM_CHANNELS-1:0] stream, int target, int count,
                              bit claimed = 1'b0);
    logic [15:0] tags[$];
    logic [15:0] tag;
    longint waited;
    longint worst;
    longint shortest;
    int channel;
    int sent;
    worst = 0;
    shortest = NEVER_WAITED;
    channel = 0;
    sent = 0;
    for (int n = 0; n <= count; n++) begin
      if (n > 0) begin
        require(bench::make_request(port, 0, CAUSE_NONE, target, 1'b0, BEATS_AT_ONCE, -1, tag),
                "starve: no address");
        tags.push_back(tag);
      end
      for (int s = random_range(40, 90);
           s > 0 || (claimed && n > 0 && n < count && !served(port, tags[$]));
           s--) begin
        while (!stream[channel]) begin
          channel = (channel + 1) % NUM_CHANNELS;
        end
        wait_queue_below(port, 8);
        require(bench::make_request(port, sent % 2, CAUSE_NONE, channel,
                                    claimed || sent % 2 == 1, BEATS_AT_ONCE, -1, tag),
                "starve: no address");
        sent++;
        channel = (channel + 1) % NUM_CHANNELS;
      end
    end
    bench::drain();
    foreach (tags[i]) begin
      waited = mld_tb.u_sb.done_cycle(port, tags[i]) - mld_tb.u_sb.accepted_cycle(port, tags[i]);
      require(mld_tb.u_sb.done_cycle(port, tags[i]) >= 0 && waited <= 200,
              $sformatf("starve: host %0d read for port %0d waited %0d cycles", port, target,
                        waited));
      if (waited > worst) begin
        worst = waited;
      end
      if (waited < shortest) begin
        shortest = waited;
      end
    end
    note($sformatf("starve: host %0d, %0d reads for port %0d among %0d others, waits %0d to %0d",
                   port, count, target, sent, shortest, worst));
    if (claimed) begin
      require(shortest >= CLAIM_WAIT,
              $sformatf("starve: host %0d read for port %0d served %0d cycles after its header",
                        port, target, shortest));
    end
  endtask

  task automatic starve();
    longint port3_start;
    mld_tb.watchdog_limit = 60000;
    bench::program_standard(ALL_PORTS, 2, 32);
    port3_start = mld_tb.u_sb.channel_requests[3];
    starve_round(3, 4'b0001, 1, 12, 1'b1);
    starve_round(0, 4'b0111, 3, 16);
    starve_round(6, 4'b0001, 3, 12);
    starve_round(5, 4'b1110, 0, 12);
    require(mld_tb.u_sb.channel_requests[3] - port3_start >= 28, "starve: too few port-3 requests");
    require(mld_tb.u_sb.fabric_writes > 500, "starve: the stream was too short");
    lone_rate();
  endtask

  // A lone host's rate on one port must not depend on another port's credits, because a
  // pick needs a credit on its output. Host 0 streams reads, then alternate reads and
  // writes, to one port with a header valid in every cycle, first with fabric port 0 idle
  // and then with reads for port 0 waiting on no credit. A lone partition gets at most
  // three grants per offer round trip, which is six issue cycles on outputs 0 and 1 and
  // four on outputs 2 and 3, so reads take half and three quarters of those ports.
  // Rates are compared within 5 percentage points. A stream at its expected share is
  // well inside that, and a port held to a few percent fails by far.
  localparam int RATE_WARM_UP = 150;
  localparam int RATE_WINDOW = 600;
  localparam int RATE_TOLERANCE = 5;
  localparam int RATE_READS[NUM_CHANNELS] = '{50, 50, 75, 75};
  localparam int RATE_HELD_READS = 22;

  function automatic int open_on(int port, int c);
    return mld_tb.u_sb.channel_queue[port][c].size();
  endfunction

  // percent of the window's cycles with a transfer on the port
  task automatic stream_rate(int target, bit writes, output int percent);
    logic [15:0] tag;
    longint start_count;
    int sent;
    sent = 0;
    start_count = 0;
    for (int s = 0; s < RATE_WARM_UP + RATE_WINDOW; s++) begin
      if (s == RATE_WARM_UP) begin
        start_count = mld_tb.u_fabric.transfers[target];
      end
      while (mld_tb.u_hosts.pending(0) < 2) begin
        require(bench::make_request(0, (sent / 2) % NUM_LDS, CAUSE_NONE, target,
                                    writes && sent % 2 == 1, BEATS_AT_ONCE, -1, tag),
                "rate: no address");
        sent++;
      end
      bench::wait_cycles(1);
    end
    percent = int'((mld_tb.u_fabric.transfers[target] - start_count) * 100 / RATE_WINDOW);
  endtask

  task automatic lone_rate();
    logic [15:0] tag;
    longint sent_before;
    int idle;
    int held;
    string mix;

    mld_tb.watchdog_limit = cycle + 40000;
    bench::drain();
    mld_tb.core_reset_pulse();

    // the APB side sees the core reset for up to 3 apb_clk edges after it ends
    bench::wait_cycles(40);
    bench::program_standard(8'h01, NUM_LDS, 64);

    for (int target = 1; target < NUM_CHANNELS; target++) begin
      for (int writes = 0; writes < 2; writes++) begin
        mix = (writes == 0) ? "reads" : "reads and writes";
        stream_rate(target, writes[0], idle);
        bench::drain();

        // port 0 spends its credits and keeps the rest of its reads
        mld_tb.u_fabric.hold[0] = 1'b1;
        sent_before = mld_tb.u_fabric.requests[0];
        for (int n = 0; n < RATE_HELD_READS; n++) begin
          require(bench::make_request(0, n % NUM_LDS, CAUSE_NONE, 0, 1'b0, BEATS_AT_ONCE, -1,
                                      tag), "rate: no address");
        end
        bench::wait_cycles(80);
        require(mld_tb.u_fabric.requests[0] - sent_before == FAB_CREDITS
                && open_on(0, 0) == RATE_HELD_READS - FAB_CREDITS,
                $sformatf("rate: fabric port 0 sent %0d reads and holds %0d",
                          mld_tb.u_fabric.requests[0] - sent_before, open_on(0, 0)));
        stream_rate(target, writes[0], held);
        mld_tb.u_fabric.hold[0] = 1'b0;
        bench::drain();

        note($sformatf("rate: fabric port %0d, %s, busy in %0d%% of cycles with port 0 idle, %s",
                       target, mix, idle, $sformatf("%0d%% with reads waiting for port 0", held)));
        require(held >= idle - RATE_TOLERANCE && held <= idle + RATE_TOLERANCE,
                $sformatf("rate: fabric port %0d, %s, busy in %0d%% of cycles with reads %s",
                          target, mix, held,
                          $sformatf("waiting for port 0 and %0d%% without", idle)));
        if (writes == 0) begin
          require(idle >= RATE_READS[target] - RATE_TOLERANCE
                  && idle <= RATE_READS[target] + RATE_TOLERANCE
                  && held >= RATE_READS[target] - RATE_TOLERANCE
                  && held <= RATE_READS[target] + RATE_TOLERANCE,
                  $sformatf("rate: fabric port %0d, reads, busy in %0d%% and %0d%% of cycles, %s",
                            target, idle, held, $sformatf("expected %0d%%", RATE_READS[target])));
        end
      end
    end
  endtask

  // Each output gathers its transfers on a chain along the row with one register stage.
  // Partitions that join a chain after its stage must take as long to the port as those
  // ahead of it, so the run pairs them in back-to-back grants of one output, in both
  // orders. Near: partitions that join after the stage. Far: those ahead of it on the same
  // chain. The rest are on the output's short chain.
  localparam logic [NUM_PORTS-1:0] CHAIN_NEAR[NUM_CHANNELS] = '{8'h0E, 8'h18, 8'h18, 8'h70};
  localparam logic [NUM_PORTS-1:0] CHAIN_FAR[NUM_CHANNELS] = '{8'hF0, 8'hE0, 8'h07, 8'h0F};

  // A small credit limit keeps the queues short, so a phase drains quickly and the next
  // one starts with only its own partitions on each output.
  localparam int XBAR_PASSES = 2;
  localparam int XBAR_PHASE_CYCLES = 200;
  localparam int XBAR_LIMIT = 6;
  localparam int XBAR_BLOCK_CYCLES = 30;

  // Least pairs per output and order for the run to count: far and near in all, with a read
  // first (grants in consecutive cycles), and for each near and far partition of the output.
  localparam longint XBAR_MIN_PAIRS = 500;
  localparam longint XBAR_MIN_READ_FIRST = 250;
  localparam longint XBAR_MIN_PARTITION = 80;
  localparam longint XBAR_MIN_KILLED = 50;

  // Far and near partition of each output in each phase, -1 for an idle output. Every near
  // and far partition of every output appears. Partitions 3 and 4 are near on both middle
  // outputs, so those stay idle while 3 and 4 serve an outer one. One phase pairs the near
  // partitions with the short chains instead.
  localparam int XBAR_PHASES = 8;
  localparam int XBAR_PLAN[XBAR_PHASES][NUM_CHANNELS][2] = '{
    '{'{6, 1}, '{7, 3}, '{0, 4}, '{2, 5}},
    '{'{7, 2}, '{5, 4}, '{1, 3}, '{0, 6}},
    '{'{5, 1}, '{7, 3}, '{2, 4}, '{0, 6}},
    '{'{6, 2}, '{7, 4}, '{0, 3}, '{1, 5}},
    '{'{4, 3}, '{-1, -1}, '{-1, -1}, '{1, 5}},
    '{'{7, 1}, '{-1, -1}, '{-1, -1}, '{3, 4}},
    '{'{0, 2}, '{1, 3}, '{5, 4}, '{7, 6}},
    '{'{7, 1}, '{6, 4}, '{2, 3}, '{0, 5}}
  };

  function automatic longint pairs(int c, logic [NUM_PORTS-1:0] first,
                                   logic [NUM_PORTS-1:0] second, bit read_first_only);
    longint total;
    total = 0;
    for (int a = 0; a < NUM_PORTS; a++) begin
      for (int b = 0; b < NUM_PORTS; b++) begin
        if (first[a] && second[b]) begin
          total += mld_tb.u_sb.follow_count[c][a][b][0];
          if (!read_first_only) begin
            total += mld_tb.u_sb.follow_count[c][a][b][1];
          end
        end
      end
    end
    return total;
  endfunction

  // LD 1 of the far partitions is reset for a while in one odd phase, and of the near ones
  // in the next, so killed entries take their turns between the other partition's transfers.
  function automatic void reset_phase_ld(int phase, bit value);
    int far;
    int near;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      far = XBAR_PLAN[phase % XBAR_PHASES][c][0];
      near = XBAR_PLAN[phase % XBAR_PHASES][c][1];
      if (near >= 0) begin
        bench::set_ld_reset((phase % 4 == 1) ? far : near, 1, value);
      end
    end
  endfunction

  // Each output shared by one far and one near partition at a time, each loading only that
  // output with reads and writes, so the round robin alternates between them. Every
  // transfer is checked by the scoreboard, and the credits are counted at the end.
  task automatic xbar();
    logic [NUM_PORTS-1:0] near;
    logic [NUM_PORTS-1:0] far;
    logic [NUM_PORTS-1:0] short_chain;
    logic [NUM_PORTS-1:0] one;
    longint far_near;
    longint near_far;
    int host;
    string text;
    mld_tb.watchdog_limit = 30000;
    bench::program_standard(ALL_PORTS, 2, XBAR_LIMIT);
    mld_tb.u_fabric.set_latency(1, 4);

    for (int phase = 0; phase < XBAR_PASSES * XBAR_PHASES; phase++) begin
      text = "";
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        for (int role = 0; role < 2; role++) begin
          host = XBAR_PLAN[phase % XBAR_PHASES][c][role];
          if (host >= 0) begin
            mld_tb.u_traffic.run_host(host, 16'h0003, 40, BEATS_AT_ONCE);
            mld_tb.u_traffic.channel_mask[host] = 4'(1 << c);
            mld_tb.u_traffic.depth[host] = 8;
          end
        end
        text = {text, $sformatf(" %0d/%0d", XBAR_PLAN[phase % XBAR_PHASES][c][0],
                                XBAR_PLAN[phase % XBAR_PHASES][c][1])};
      end
      note($sformatf("xbar: phase %0d, far/near partitions of each output:%s", phase, text));
      if (phase % 2 == 1) begin
        bench::wait_cycles(XBAR_PHASE_CYCLES / 2);
        reset_phase_ld(phase, 1'b1);
        bench::wait_cycles(XBAR_BLOCK_CYCLES);
        reset_phase_ld(phase, 1'b0);
        bench::wait_cycles(XBAR_PHASE_CYCLES / 2 - XBAR_BLOCK_CYCLES);
      end else begin
        bench::wait_cycles(XBAR_PHASE_CYCLES);
      end
      bench::drain();
    end

    // pairs per output and order
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      near = CHAIN_NEAR[c];
      far = CHAIN_FAR[c];
      short_chain = ~(near | far);
      far_near = pairs(c, far, near, 1'b0);
      near_far = pairs(c, near, far, 1'b0);
      note($sformatf("xbar: fabric port %0d, far-near %0d (%0d with a read first), %s", c,
                     far_near, pairs(c, far, near, 1'b1),
                     $sformatf("near-far %0d (%0d), short chain-near %0d, near-short chain %0d",
                               near_far, pairs(c, near, far, 1'b1),
                               pairs(c, short_chain, near, 1'b0),
                               pairs(c, near, short_chain, 1'b0))));
      require(far_near >= XBAR_MIN_PAIRS && near_far >= XBAR_MIN_PAIRS,
              $sformatf("xbar: fabric port %0d had %0d far-near and %0d near-far pairs", c,
                        far_near, near_far));
      require(pairs(c, far, near, 1'b1) >= XBAR_MIN_READ_FIRST
              && pairs(c, near, far, 1'b1) >= XBAR_MIN_READ_FIRST,
              $sformatf("xbar: fabric port %0d had too few pairs with a read first", c));

      // each near partition against the far ones, and each far one against the near ones
      text = "";
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!near[p] && !far[p]) begin
          continue;
        end
        one = NUM_PORTS'(1) << p;
        far_near = near[p] ? pairs(c, far, one, 1'b0) : pairs(c, one, near, 1'b0);
        near_far = near[p] ? pairs(c, one, far, 1'b0) : pairs(c, near, one, 1'b0);
        text = {text, $sformatf(" %0d%s %0d/%0d", p, near[p] ? "n" : "f", far_near, near_far)};
        require(far_near >= XBAR_MIN_PARTITION && near_far >= XBAR_MIN_PARTITION,
                $sformatf("xbar: fabric port %0d, partition %0d in %0d far-near and %0d %s", c, p,
                          far_near, near_far, "near-far pairs"));
      end
      note($sformatf("xbar: fabric port %0d, pairs by partition:%s", c, text));
    end

    note($sformatf("xbar: %0d requests killed, %0d refused while their LD was in reset",
                   mld_tb.u_sb.error_count[CAUSE_KILLED], mld_tb.u_sb.error_count[CAUSE_LD_RESET]));
    require(mld_tb.u_sb.error_count[CAUSE_KILLED] >= XBAR_MIN_KILLED,
            "xbar: too few killed requests between transfers");
    require(mld_tb.u_sb.errors_total() == mld_tb.u_sb.error_count[CAUSE_KILLED]
            + mld_tb.u_sb.error_count[CAUSE_LD_RESET], "xbar: requests were refused");
    bench::credit_probe(ALL_PORTS, 0);
    credit_loop();
  endtask

  // Credit loop after a drought. Every host queues requests for all four ports, about 40%
  // writes, while the fabric keeps every credit, so each port sends its FAB_CREDITS requests
  // and the rest wait. Credits then come back one at a time, and the request that takes
  // each one must be in the port register within the loop of its output. The long wait of
  // each round ages every partition and output pair well past the claim.
  localparam int LOOP_ROUNDS = 3;
  localparam int LOOP_REQUESTS = 12;
  localparam int LOOP_DROUGHT = 1500;
  localparam int LOOP_WAIT_LIMIT = 40;
  localparam int LOOP_MIN_RETURNS = 30;
  localparam longint LOOP_CYCLES[NUM_CHANNELS] = '{9, 9, 8, 8};

  function automatic int waiting(int c);
    int count;
    count = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      count += mld_tb.u_sb.channel_queue[p][c].size();
    end
    return count;
  endfunction

  task automatic credit_loop();
    logic [15:0] tag;
    longint sent_before[NUM_CHANNELS];
    int returns[NUM_CHANNELS];
    int late[NUM_CHANNELS];
    longint longest[NUM_CHANNELS];
    longint returned;
    longint started;
    int waited;
    bit more;

    mld_tb.watchdog_limit = cycle + 30000;
    mld_tb.core_reset_pulse();

    // the APB side sees the core reset for up to 3 apb_clk edges after it ends
    bench::wait_cycles(40);
    bench::program_standard(ALL_PORTS, 1, 64);
    mld_tb.u_fabric.hold_all(1'b1);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      returns[c] = 0;
      late[c] = 0;
      longest[c] = 0;
    end

    for (int round = 0; round < LOOP_ROUNDS; round++) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        sent_before[c] = mld_tb.u_fabric.requests[c];
      end
      for (int n = 0; n < LOOP_REQUESTS; n++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          require(bench::make_request(p, 0, CAUSE_NONE, (n + p) % NUM_CHANNELS, chance(40),
                                      BEATS_AT_ONCE, -1, tag), "credit loop: no address");
        end
      end
      bench::wait_cycles(LOOP_DROUGHT);

      // the first round spends the credits, later rounds find none
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        require(mld_tb.u_fabric.requests[c] - sent_before[c] == ((round == 0) ? FAB_CREDITS : 0)
                && waiting(c) > 0,
                $sformatf("credit loop: round %0d, fabric port %0d sent %0d requests, %0d wait",
                          round, c, mld_tb.u_fabric.requests[c] - sent_before[c], waiting(c)));
      end

      // one credit in the block at a time, the ports in turn
      do begin
        more = 1'b0;
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          if (waiting(c) == 0) begin
            continue;
          end
          more = 1'b1;
          mld_tb.u_fabric.return_one(c);
          waited = 0;
          do begin
            bench::wait_cycles(1);
            waited++;
          end while (mld_tb.u_fabric.next_start[c] < 0 && waited < LOOP_WAIT_LIMIT);
          returned = mld_tb.u_fabric.single_cycle[c];
          started = mld_tb.u_fabric.next_start[c];
          returns[c]++;
          checks++;
          if (started < 0) begin
            late[c]++;
            fail($sformatf("credit loop: fabric port %0d, credit returned in cycle %0d, %s %0d", c,
                           returned, "no request in the port register by cycle", cycle));
          end else if (started - returned > LOOP_CYCLES[c]) begin
            late[c]++;
            fail($sformatf("credit loop: fabric port %0d, credit returned in cycle %0d, %s", c,
                           returned, $sformatf("request in the port register in cycle %0d, %s",
                                               started, $sformatf("limit %0d",
                                                                  returned + LOOP_CYCLES[c]))));
          end
          if (started >= 0 && started - returned > longest[c]) begin
            longest[c] = started - returned;
          end
          bench::wait_cycles(random_range(2, 12));
        end
      end while (more);
    end

    for (int c = 0; c < NUM_CHANNELS; c++) begin
      note($sformatf("credit loop: fabric port %0d, %0d single returns, %0d late, %s", c,
                     returns[c], late[c], $sformatf("longest loop %0d cycles", longest[c])));
      require(returns[c] >= LOOP_MIN_RETURNS,
              $sformatf("credit loop: only %0d returns on fabric port %0d", returns[c], c));
    end
    mld_tb.u_fabric.hold_all(1'b0);
    bench::drain();
  endtask

  // LD address space of the standard LDs cut to 768 MB, so each LD has addresses that pass
  // and addresses that fail the bounds check.
  localparam logic [15:0] SHORT_PART = 16'd3;

  // Every slot of every port. A1 takes the lowest free slot, so with the slots below held by
  // reads that cannot leave, each step reaches the next slot with three requests in turn: a
  // write refused at the bounds check whose beat 1 comes after its refusal, a write to a
  // port with credits whose beat 1 comes after it is queued, and a read that stays. The
  // first write leaves both beat-present bits and its refused mark behind, and none of them
  // may let the second one go early or give its slot back twice.
  localparam int SWEEP_WRITE_LD = 0;
  localparam int SWEEP_READ_LD = 2;
  localparam int SWEEP_REFUSED_LD = 3;

  // Waits until every host has sent the given number of beats, or of headers.
  task automatic wait_sent(ref int target[NUM_PORTS], input bit beats);
    bit behind;
    int waited;
    waited = 0;
    do begin
      bench::wait_cycles(1);
      waited++;
      behind = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        behind |= (beats ? mld_tb.u_hosts.beats_sent[p] : mld_tb.u_hosts.headers_sent[p])
                  < target[p];
      end
    end while (behind && waited < 500);
    require(!behind, "beats: slot sweep step did not finish");
  endtask

  task automatic slot_sweep();
    ld_cfg_t c;
    logic [63:0] hpa;
    logic [15:0] tag;
    logic [15:0] write_tag[NUM_PORTS];
    int target[NUM_PORTS];
    int waited;
    bit open;

    for (int p = 0; p < NUM_PORTS; p++) begin
      bench::program_ld(p, SWEEP_WRITE_LD, reference::standard_ld(p, SWEEP_WRITE_LD, 8));
      bench::program_ld(p, SWEEP_READ_LD, reference::standard_ld(p, SWEEP_READ_LD, 64));
      c = reference::standard_ld(p, SWEEP_REFUSED_LD, 8);
      c.part_size = SHORT_PART;
      bench::program_ld(p, SWEEP_REFUSED_LD, c);
    end

    // ports 1 to 3 keep the credits of the first requests, so later reads for them stay
    for (int ch = 1; ch < NUM_CHANNELS; ch++) begin
      mld_tb.u_fabric.hold[ch] = 1'b1;
    end
    for (int n = 0; n < 2; n++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int ch = 1; ch < NUM_CHANNELS; ch++) begin
          require(bench::make_request(p, SWEEP_READ_LD, CAUSE_NONE, ch, 1'b0, BEATS_AT_ONCE, -1,
                                      tag), "beats: no address");
        end
      end
    end
    bench::wait_cycles(60);

    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        c = mld_tb.u_sb.shadow[p][SWEEP_REFUSED_LD];
        require(reference::find_hpa(c, CAUSE_BOUNDS, -1, hpa), "beats: no address");
        bench::push_timed(p, bench::random_header(SWEEP_REFUSED_LD, hpa, 1'b1), cycle, 0, 12,
                          tag);
        target[p] = mld_tb.u_hosts.beats_sent[p] + 2;
      end
      wait_sent(target, 1'b1);
      bench::wait_cycles(4);

      for (int p = 0; p < NUM_PORTS; p++) begin
        c = mld_tb.u_sb.shadow[p][SWEEP_WRITE_LD];
        require(reference::find_hpa(c, CAUSE_NONE, 0, hpa), "beats: no address");
        bench::push_timed(p, bench::random_header(SWEEP_WRITE_LD, hpa, 1'b1), cycle, 0, 14,
                          write_tag[p]);
      end
      waited = 0;
      do begin
        bench::wait_cycles(1);
        waited++;
        open = 1'b0;
        for (int p = 0; p < NUM_PORTS; p++) begin
          open |= mld_tb.u_sb.done_cycle(p, write_tag[p]) < 0;
        end
      end while (open && waited < 500);
      bench::wait_cycles(4);

      for (int p = 0; p < NUM_PORTS; p++) begin
        require(bench::make_request(p, SWEEP_READ_LD, CAUSE_NONE, 1 + slot % 3, 1'b0,
                                    BEATS_AT_ONCE, -1, tag), "beats: no address");
        target[p] = mld_tb.u_hosts.headers_sent[p] + 1;
      end
      wait_sent(target, 1'b0);
      bench::wait_cycles(4);
    end
    for (int ch = 1; ch < NUM_CHANNELS; ch++) begin
      mld_tb.u_fabric.hold[ch] = 1'b0;
    end
    bench::drain();
  endtask

  // A full write-order list: twenty writes of alternating LDs, every other one refused
  // at the bounds check, whose beats are held back until sixteen writes wait for them.
  // Each late beat of a refused write returns its slot to that write's own LD.
  task automatic order_list_full();
    ld_cfg_t c;
    logic [63:0] hpa;
    logic [15:0] tag;
    int ld;
    bit refused;
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int n = 0; n < 20; n++) begin
          refused = (n + round) % 2 == 1;
          ld = refused ? SWEEP_REFUSED_LD : (round + n / 2) % 3;
          c = mld_tb.u_sb.shadow[p][ld];
          require(reference::find_hpa(c, refused ? CAUSE_BOUNDS : CAUSE_NONE, -1, hpa),
                  "beats: no address");
          bench::push_timed(p, bench::random_header(ld, hpa, 1'b1), cycle, (n == 0) ? 60 : 0,
                            (n == 0) ? 62 : random_range(0, 8), tag);
        end
      end
      bench::drain();
    end
  endtask

  // Three slot returns of one LD in one cycle: the grant of a read, the refusal of a read
  // after the credit check, and the late beat 1 of a write refused after the credit check.
  // A header is at Q8 in its cycle 8, which starts 7 edges after its transfer, and a beat is
  // stored in the cycle that starts at its own transfer, so a beat sent 7 cycles after the
  // refused read's header meets its refusal. The spacing of the reads is swept to meet the
  // grant as well. The credit limit is 3, so a lost return would soon hang the LD.
  localparam int TRIPLE_LD = 1;
  localparam int TRIPLE_BEAT = 7;

  task automatic triple_returns();
    ld_cfg_t c;
    logic [63:0] hpa;
    logic [15:0] tag;
    longint base;
    int waited;
    int delay;
    bit busy;
    for (int p = 0; p < NUM_PORTS; p++) begin
      c = reference::standard_ld(p, TRIPLE_LD, 3);
      c.part_size = SHORT_PART;
      bench::program_ld(p, TRIPLE_LD, c);
    end
    for (int round = 0; round < 12; round++) begin
      for (int spacing = 2; spacing <= 11; spacing++) begin
        delay = 1 + spacing + TRIPLE_BEAT + ((round % 2 == 0) ? 0 : (round % 4) - 2);
        base = cycle + 2;
        for (int p = 0; p < NUM_PORTS; p++) begin
          c = mld_tb.u_sb.shadow[p][TRIPLE_LD];
          require(reference::find_hpa(c, CAUSE_BOUNDS, -1, hpa), "beats: no address");
          bench::push_timed(p, bench::random_header(TRIPLE_LD, hpa, 1'b1), base, 0, delay, tag);
          require(reference::find_hpa(c, CAUSE_NONE, p % NUM_CHANNELS, hpa), "beats: no address");
          bench::push_timed(p, bench::random_header(TRIPLE_LD, hpa, 1'b0), base + 1, -1, -1, tag);
          require(reference::find_hpa(c, CAUSE_BOUNDS, -1, hpa), "beats: no address");
          bench::push_timed(p, bench::random_header(TRIPLE_LD, hpa, 1'b0), base + 1 + spacing,
                            -1, -1, tag);
        end
        waited = 0;
        do begin
          bench::wait_cycles(1);
          waited++;
          busy = 1'b0;
          for (int p = 0; p < NUM_PORTS; p++) begin
            busy |= mld_tb.u_sb.live[p][TRIPLE_LD] != 0 || mld_tb.u_hosts.pending(p) != 0;
          end
        end while (busy && waited < 400);
      end
    end
    bench::drain();
  endtask

  // Beats 0 to 20 cycles after their headers, beats ahead of headers, and refused writes
  // (at the credit check and at the bounds check) whose beats come late.
  task automatic beats();
    ld_cfg_t c;
    mld_tb.watchdog_limit = 80000;

    // LD 1 refuses at the credit check, LD 2 partly at the bounds check, LD 3 has two slots
    for (int p = 0; p < NUM_PORTS; p++) begin
      bench::program_ld(p, 0, reference::standard_ld(p, 0, 8));
      c = reference::standard_ld(p, 1, 8);
      c.enable = 1'b0;
      bench::program_ld(p, 1, c);
      c = reference::standard_ld(p, 2, 8);
      c.part_size = 16'd2;
      bench::program_ld(p, 2, c);
      bench::program_ld(p, 3, reference::standard_ld(p, 3, 2));
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      mld_tb.u_traffic.run_host(p, 16'h000F, 80, BEATS_MIXED);
      mld_tb.u_traffic.refuse_percent[p] = 25;
      mld_tb.u_traffic.depth[p] = 6;
    end
    bench::wait_cycles(1500);
    for (int p = 0; p < NUM_PORTS; p++) begin
      mld_tb.u_traffic.beat_mode[p] = BEATS_LATE;
    end
    bench::wait_cycles(1500);
    for (int p = 0; p < NUM_PORTS; p++) begin
      mld_tb.u_traffic.beat_mode[p] = BEATS_VERY_LATE;
      mld_tb.u_traffic.gap_percent[p] = 50;
    end
    bench::wait_cycles(1000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      mld_tb.u_traffic.beat_mode[p] = BEATS_EARLY;
      mld_tb.u_traffic.gap_percent[p] = 0;
    end
    bench::wait_cycles(800);
    bench::drain();
    require(mld_tb.u_sb.fabric_writes > 2000,
            $sformatf("beats: only %0d writes reached the fabric", mld_tb.u_sb.fabric_writes));
    require(mld_tb.u_sb.refused_writes[CAUSE_LD_DISABLED] > 100,
            $sformatf("beats: only %0d writes refused at the credit check",
                      mld_tb.u_sb.refused_writes[CAUSE_LD_DISABLED]));
    require(mld_tb.u_sb.refused_writes[CAUSE_BOUNDS] > 50,
            $sformatf("beats: only %0d writes refused at the bounds check",
                      mld_tb.u_sb.refused_writes[CAUSE_BOUNDS]));
    slot_sweep();
    order_list_full();
    triple_returns();
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int l = 0; l < NUM_LDS; l++) begin
        bench::status_check(p, l, 1'b0);
      end
    end
  endtask

endmodule
