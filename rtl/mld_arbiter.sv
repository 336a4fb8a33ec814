// Crossbar arbiter
//
// Every fabric port (output) picks one partition per issue cycle, round robin over the entries that the
// partitions offer, less the grants still in flight, and only with a fabric credit for the pick. Outputs 0
// and 1 pick three clocks ahead of their issue cycle and outputs 2 and 3 one clock ahead, leaving out the
// partitions of the first pair, so a clock holds only two picks in series. Because a write also holds its partition in the next issue cycle, outputs 2 and 3
// give no write to a partition that the first pair has already picked for that cycle. A slow rotating claim
// stops the fixed pick order from starving a pair, and fabric credits are counted here. The grants are
// also passed on, delayed, to open the crossbar's clock gates a cycle ahead of each transfer.
module mld_arbiter
  import mld_pkg::*;
(
  input  logic                                               core_clk,
  input  logic                                               core_rst_n,

  // offers from the partitions
  input  logic [NUM_PORTS-1:0][2*NUM_CHANNELS-1:0]           offer_count,
  input  logic [NUM_PORTS-1:0][OFFER_DEPTH*NUM_CHANNELS-1:0] offer_write,

  // grants to the partitions
  output logic [NUM_PORTS-1:0]                               grant,
  output logic [NUM_PORTS-1:0][1:0]                          grant_channel,

  // credits back from the fabric port registers
  input  logic [NUM_CHANNELS-1:0]                            credit_return,
  input  logic [NUM_CHANNELS-1:0]                            kill_return,

  // transfers ahead, for the crossbar's clock gates
  output logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0]             transfer_next,
  output logic [NUM_CHANNELS-1:0]                            port_next
);

  localparam int EARLY = 2;
  localparam int PORT_W = $clog2(NUM_PORTS);
  localparam int CHANNEL_W = $clog2(NUM_CHANNELS);
  localparam int PAIR_W = PORT_W + CHANNEL_W;
  localparam int CREDIT_W = $clog2(FAB_CREDITS + 1);
  localparam int INDEX_W = 3;
  localparam int CLAIM_WAIT = 63;
  localparam int CLAIM_AGE_W = $clog2(CLAIM_WAIT + 1);

  typedef logic [NUM_PORTS-1:0] port_set_t;

  function automatic port_set_t first_one(input port_set_t vector);
    port_set_t lower;
    lower[0] = 1'b0;
    for (int i = 1; i < NUM_PORTS; i++) begin
      lower[i] = lower[i-1] | vector[i-1];
    end
    return vector & ~lower;
  endfunction

  // first request at or after the start mask, else the first request
  function automatic port_set_t round_robin(input port_set_t request, input port_set_t start);
    port_set_t upper;
    upper = request & start;
    if (upper != '0) begin
      return first_one(upper);
    end
    return first_one(request);
  endfunction

  // partitions above the one-hot position
  function automatic port_set_t above(input port_set_t position);
    port_set_t mask;
    mask[0] = 1'b0;
    for (int i = 1; i < NUM_PORTS; i++) begin
      mask[i] = mask[i-1] | position[i-1];
    end
    return mask;
  endfunction

  // offered entries below a position
  function automatic logic [OFFER_DEPTH-1:0] below(input logic [INDEX_W-1:0] position);
    logic [OFFER_DEPTH-1:0] mask;
    for (int i = 0; i < OFFER_DEPTH; i++) begin
      mask[i] = INDEX_W'(i) < position;
    end
    return mask;
  endfunction

  // partitions at or above a number
  function automatic port_set_t from(input logic [PORT_W-1:0] number);
    port_set_t mask;
    for (int i = 0; i < NUM_PORTS; i++) begin
      mask[i] = PORT_W'(i) >= number;
    end
    return mask;
  endfunction

  // Pick and grant state. pick_q holds each output's last pick. For outputs 2 and 3 it is in the grant
  // register. For outputs 0 and 1 it is for the issue cycle two after the one in the grant register, and
  // it moves on to commit_q in the next clock.
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0]      pick_q;
  logic [NUM_CHANNELS-1:0]                     pick_write_q;
  logic [EARLY-1:0][NUM_PORTS-1:0]             commit_q;
  logic [EARLY-1:0]                            commit_write_q;
  logic [EARLY-1:0][NUM_PORTS-1:0]             early_issue_q;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0]      previous_q;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0][1:0] base_q;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0]      last_q;
  logic [NUM_PORTS-1:0]                        grant_q;
  logic [NUM_PORTS-1:0][1:0]                   channel_q;
  logic [NUM_PORTS-1:0]                        grant_write_q;
  logic [PAIR_W-1:0]                           claim_q;
  logic                                        claim_bind_q;
  logic [CLAIM_AGE_W-1:0]                      claim_age_q;
  logic [PAIR_W-1:0]                           claim_middle_q;
  logic                                        claim_middle_bind_q;
  logic [PAIR_W-1:0]                           claim_late_q;
  logic                                        claim_late_bind_q;
  logic [NUM_CHANNELS-1:0][CREDIT_W-1:0]       credit_q;
  logic [NUM_CHANNELS-1:0]                     credit_return_q;
  logic [NUM_CHANNELS-1:0]                     kill_return_q;
  logic [EARLY-1:0]                            ahead_zero_q;
  logic [EARLY-1:0]                            ahead_one_q;

  // claimed pair
  logic [PORT_W-1:0]    claim_port;
  logic [CHANNEL_W-1:0] claim_channel;
  logic [PORT_W-1:0]    claim_late_port;
  logic [CHANNEL_W-1:0] claim_late_channel;

  assign claim_port = claim_q[PAIR_W-1:CHANNEL_W];
  assign claim_channel = claim_q[CHANNEL_W-1:0];
  assign claim_late_port = claim_late_q[PAIR_W-1:CHANNEL_W];
  assign claim_late_channel = claim_late_q[CHANNEL_W-1:0];

  // Partitions held by the first pair. Outputs 2 and 3 pick for the issue cycle of commit_q, and a write
  // of theirs also holds its partition in the issue cycle of the first pair's pick_q. The first pair in
  // turn keeps away from its own writes in pick_q.
  logic [NUM_PORTS-1:0] early_taken;
  logic [NUM_PORTS-1:0] early_after;
  logic [NUM_PORTS-1:0] early_busy;
  logic [NUM_PORTS-1:0] late_block;

  always_comb begin
    early_taken = '0;
    early_after = '0;
    early_busy = '0;
    for (int c = 0; c < EARLY; c++) begin
      early_taken = early_taken | commit_q[c];
      early_after = early_after | pick_q[c];
      if (pick_write_q[c]) begin
        early_busy = early_busy | pick_q[c];
      end
    end
    late_block = grant_write_q | early_taken;
  end

  // Fabric credits. A pick of outputs 0 and 1 takes its credit a clock later, as it moves to commit_q.
  // They pick only when a credit will be left for that clock, counting the returns that arrive now
  // unregistered, so that the check adds no cycle to their credit loop and no pick is ever dropped.
  // ahead_zero_q and ahead_one_q decode the count that the next clock starts from.
  logic [NUM_CHANNELS-1:0]               take;
  logic [NUM_CHANNELS-1:0][CREDIT_W-1:0] credit_next;
  logic [NUM_CHANNELS-1:0]               credit_ok;
  logic [EARLY-1:0]                      credit_ahead;
  logic [EARLY-1:0][CREDIT_W-1:0]        ahead_next;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_credit
    if (c < EARLY) begin : g_early
      assign take[c] = commit_q[c] != '0;
    end else begin : g_late
      assign take[c] = pick_q[c] != '0;
    end
    assign credit_next[c] = credit_q[c] + CREDIT_W'(credit_return_q[c]) + CREDIT_W'(kill_return_q[c]) -
                            CREDIT_W'(take[c]);

    // Same as credit_next != 0, written out to keep the adder off the pick path.
    assign credit_ok[c] = take[c] ? ((credit_q[c] > CREDIT_W'(1)) || (credit_return_q[c] && kill_return_q[c]) ||
                                     ((credit_q[c] != '0) && (credit_return_q[c] || kill_return_q[c]))) :
                                    ((credit_q[c] != '0) || credit_return_q[c] || kill_return_q[c]);
  end

  // credit for the commit clock of this clock's pick
  logic [EARLY-1:0][NUM_PORTS-1:0] commit;

  for (genvar c = 0; c < EARLY; c++) begin : g_ahead_credit
    logic picked;
    logic returned;
    logic returned_both;

    assign commit[c] = pick_q[c];
    assign picked = pick_q[c] != '0;
    assign returned = credit_return[c] | kill_return[c];
    assign returned_both = credit_return[c] & kill_return[c];
    assign credit_ahead[c] = ahead_zero_q[c] ? (returned_both | (returned & ~picked)) :
                             ahead_one_q[c]  ? (returned | ~picked) : 1'b1;
    assign ahead_next[c] = credit_next[c] + CREDIT_W'(credit_return[c]) + CREDIT_W'(kill_return[c]) -
                           CREDIT_W'(picked);
  end

  // Per output and partition: offer registers, the next entry and the request. base_q counts the
  // older grants that the offer registers still show, and the output's last pick adds one more.
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0][1:0]             count_q;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0][OFFER_DEPTH-1:0] kind_q;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0]                  issue;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0][INDEX_W-1:0]     next_index;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0]                  avail;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0]                  next_write;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0][1:0]             base_next;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0]                  request;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_output
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
          count_q[c][p] <= '0;
          kind_q[c][p] <= '0;
        end else begin
          count_q[c][p] <= offer_count[p][2*c +: 2];
          kind_q[c][p] <= offer_write[p][OFFER_DEPTH*c +: OFFER_DEPTH];
        end
      end

      // next entry
      assign next_index[c][p] = INDEX_W'(base_q[c][p]) + INDEX_W'(pick_q[c][p]);
      assign avail[c][p] = INDEX_W'(count_q[c][p]) > next_index[c][p];
      assign next_write[c][p] = (kind_q[c][p] & below(next_index[c][p] + INDEX_W'(1)) & ~below(next_index[c][p])) != '0;

      if (c < EARLY) begin : g_early
        assign issue[c][p] = early_issue_q[c][p];
        assign base_next[c][p] = 2'(previous_q[c][p]) + 2'(early_issue_q[c][p]) + 2'(commit_q[c][p]) +
                                 2'(commit[c][p]);

        assign request[c][p] = avail[c][p] & ~early_busy[p] & ~pick_write_q[c] & credit_ahead[c] &
                               ~(claim_bind_q && (claim_port == PORT_W'(p)) && (claim_channel != CHANNEL_W'(c)));
      end else begin : g_late
        assign issue[c][p] = pick_q[c][p];
        assign base_next[c][p] = 2'(previous_q[c][p]) + 2'(pick_q[c][p]);

        assign request[c][p] = avail[c][p] & ~(next_write[c][p] & early_after[p]) & ~late_block[p] & ~pick_write_q[c] &
                               credit_ok[c] & ~(claim_late_bind_q && (claim_late_port == PORT_W'(p)) &&
                                                (claim_late_channel >= CHANNEL_W'(EARLY)) &&
                                                (claim_late_channel != CHANNEL_W'(c)));
      end
    end
  end

  // start positions: after the last pick, or at the claimed partition
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] start;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_start
    if (c < EARLY) begin : g_early
      assign start[c] = (claim_bind_q && (claim_channel == CHANNEL_W'(c))) ? from(claim_port) : above(last_q[c]);
    end else begin : g_late
      assign start[c] = (claim_late_bind_q && (claim_late_channel == CHANNEL_W'(c))) ? from(claim_late_port) :
                        above(last_q[c]);
    end
  end

  // picks, two in series per stage
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] pick;
  logic [NUM_CHANNELS-1:0]                pick_write;

  port_set_t pick_0;
  port_set_t pick_2;

  assign pick_0 = round_robin(request[0], start[0]);
  assign pick_2 = round_robin(request[2], start[2]);
  assign pick[0] = pick_0;
  assign pick[1] = round_robin(request[1] & ~pick_0, start[1]);
  assign pick[2] = pick_2;
  assign pick[3] = round_robin(request[3] & ~pick_2, start[3]);

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_pick
    assign pick_write[c] = (pick[c] & next_write[c]) != '0;
  end

  // grant register contents for the next issue cycle
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] issue_next;
  logic [NUM_CHANNELS-1:0]                issue_write_next;
  logic [NUM_PORTS-1:0]                   grant_next;
  logic [NUM_PORTS-1:0][1:0]              channel_next;
  logic [NUM_PORTS-1:0]                   grant_write_next;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_issue
    if (c < EARLY) begin : g_early
      assign issue_next[c] = commit_q[c];
      assign issue_write_next[c] = commit_write_q[c];
    end else begin : g_late
      assign issue_next[c] = pick[c];
      assign issue_write_next[c] = pick_write[c];
    end
  end

  port_set_t channel_low;
  port_set_t channel_high;

  always_comb begin
    grant_next = '0;
    grant_write_next = '0;
    channel_low = '0;
    channel_high = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      grant_next = grant_next | issue_next[c];
      if (issue_write_next[c]) begin
        grant_write_next = grant_write_next | issue_next[c];
      end
      if (c % 2 == 1) begin
        channel_low = channel_low | issue_next[c];
      end
      if (c >= 2) begin
        channel_high = channel_high | issue_next[c];
      end
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_grant
    assign channel_next[p] = {channel_high[p], channel_low[p]};
  end

  // Claim. The pointer walks the partition and output pairs and stays on a pair that holds an entry
  // and a credit until it is granted. Once it has waited CLAIM_WAIT clocks, the pair has first call on
  // its partition and its output. We wait because a binding claim takes its partition from the other
  // outputs, which at full load leaves an output idle now and then, and there round robin alone serves
  // every pair well within the wait. Outputs 2 and 3 see the claim two clocks late, when the first
  // pair's picks for their issue cycle have been made under it.
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] granted;
  port_set_t                              claim_avail;
  port_set_t                              claim_pick;
  logic                                   claim_has;
  logic                                   claim_done;
  logic [PAIR_W-1:0]                      claim_next;
  logic [CLAIM_AGE_W-1:0]                 claim_age_next;
  logic                                   claim_bind_next;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_granted
    if (c < EARLY) begin : g_early
      assign granted[c] = commit[c];
    end else begin : g_late
      assign granted[c] = pick_q[c];
    end
  end

  always_comb begin
    claim_avail = avail[claim_channel];
    claim_pick = granted[claim_channel];
    claim_has = claim_avail[claim_port] & credit_ok[claim_channel];
    claim_done = claim_pick[claim_port] | ~claim_has;
    if (claim_done) begin
      claim_next = claim_q + PAIR_W'(1);
      claim_age_next = '0;
      claim_bind_next = 1'b0;
    end else begin
      claim_next = claim_q;
      claim_age_next = claim_age_q;
      if (claim_age_q != CLAIM_AGE_W'(CLAIM_WAIT)) begin
        claim_age_next = claim_age_q + CLAIM_AGE_W'(1);
      end
      claim_bind_next = claim_age_next == CLAIM_AGE_W'(CLAIM_WAIT);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pick_q <= '0;
      pick_write_q <= '0;
      commit_q <= '0;
      commit_write_q <= '0;
      early_issue_q <= '0;
      previous_q <= '0;
      base_q <= '0;
      last_q <= '0;
      grant_q <= '0;
      channel_q <= '0;
      grant_write_q <= '0;
      claim_q <= '0;
      claim_bind_q <= 1'b0;
      claim_age_q <= '0;
      claim_middle_q <= '0;
      claim_middle_bind_q <= 1'b0;
      claim_late_q <= '0;
      claim_late_bind_q <= 1'b0;
      credit_return_q <= '0;
      kill_return_q <= '0;
      credit_q <= {NUM_CHANNELS{CREDIT_W'(FAB_CREDITS)}};
      ahead_zero_q <= '0;
      ahead_one_q <= '0;
    end else begin
      pick_q <= pick;
      pick_write_q <= pick_write;
      commit_q <= commit;
      commit_write_q <= pick_write_q[EARLY-1:0];
      early_issue_q <= commit_q;
      previous_q <= issue;
      base_q <= base_next;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (pick[c] != '0) begin
          last_q[c] <= pick[c];
        end
      end
      grant_q <= grant_next;
      channel_q <= channel_next;
      grant_write_q <= grant_write_next;
      claim_q <= claim_next;
      claim_bind_q <= claim_bind_next;
      claim_age_q <= claim_age_next;
      claim_middle_q <= claim_q;
      claim_middle_bind_q <= claim_bind_q;
      claim_late_q <= claim_middle_q;
      claim_late_bind_q <= claim_middle_bind_q;
      credit_return_q <= credit_return;
      kill_return_q <= kill_return;
      credit_q <= credit_next;
      for (int c = 0; c < EARLY; c++) begin
        ahead_zero_q[c] <= ahead_next[c] == '0;
        ahead_one_q[c] <= ahead_next[c] == CREDIT_W'(1);
      end
    end
  end

  assign grant = grant_q;
  assign grant_channel = channel_q;

  // Transfers ahead. A grant in the grant register puts its transfer on the partition's xb_ outputs
  // three cycles later, and a write's beat 1 one cycle after that. The crossbar's clock gates take
  // their enables from flops of their own, which need the news a cycle before their registers load,
  // so transfer_next runs two cycles behind the grant register and port_next one more.
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] write_granted;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] write_q;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] write_late_q;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] transfer_next_q;
  logic [NUM_CHANNELS-1:0]                port_next_q;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_ahead
    assign write_granted[c] = issue[c] & grant_write_q;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_q <= '0;
      write_late_q <= '0;
      transfer_next_q <= '0;
      port_next_q <= '0;
    end else begin
      write_q <= write_granted;
      write_late_q <= write_q;
      transfer_next_q <= previous_q | write_late_q;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        port_next_q[c] <= transfer_next_q[c] != '0;
      end
    end
  end

  assign transfer_next = transfer_next_q;
  assign port_next = port_next_q;

  // Assertion start
  // Registers start at random values in a gate-level run, the reset pipeline among them, so the
  // checks start once the reset has been low for 8 cycles, longer than that pipeline. Only the
  // assertions read these registers, so synthesis removes them.
  /* verilator lint_off PROCASSINIT */
  logic [7:0] reset_history = '0;
  logic       reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[6:0], !core_rst_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  // checks
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] older_q;
  logic [NUM_PORTS-1:0]                   previous_write_q;
  logic [NUM_CHANNELS-1:0]                previous_output_write_q;

  always_ff @(posedge core_clk) begin
    older_q <= previous_q;
    previous_write_q <= grant_write_q;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      previous_output_write_q[c] <= (issue[c] & grant_write_q) != '0;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_check
    // one grant per partition and issue cycle
    assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      (3'(issue[0][p]) + 3'(issue[1][p]) + 3'(issue[2][p]) + 3'(issue[3][p])) <= 3'd1);

    // nothing in the second cycle of a write
    assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      !(grant_q[p] && previous_write_q[p]));

    // every grant finds an offered entry
    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_offer_check
      if (c < EARLY) begin : g_early
        assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
          (3'(older_q[c][p]) + 3'(previous_q[c][p]) + 3'(issue[c][p]) + 3'(commit_q[c][p]) + 3'(pick_q[c][p])) <=
          3'(count_q[c][p]));
      end else begin : g_late
        assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
          (3'(older_q[c][p]) + 3'(previous_q[c][p]) + 3'(issue[c][p])) <= 3'(count_q[c][p]));
      end
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_output_check
    // an output is held through both cycles of a write
    assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      !((issue[c] != '0) && previous_output_write_q[c]));

    // credits never below zero nor above the fabric's
    assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      !(take[c] && (credit_q[c] == '0) && !credit_return_q[c] && !kill_return_q[c]));
    assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      credit_q[c] <= CREDIT_W'(FAB_CREDITS));
  end

  for (genvar c = 0; c < EARLY; c++) begin : g_ahead_check
    // every pick of the first pair finds its credit a clock later
    assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      !((pick_q[c] != '0) && !credit_ok[c]));

    // the decoded count is the one that the clock starts from
    assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      (ahead_zero_q[c] == (credit_next[c] == '0)) && (ahead_one_q[c] == (credit_next[c] == CREDIT_W'(1))));
  end

endmodule
