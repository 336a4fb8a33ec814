// Memory fabric model with credit accounting and returns
module mld_tb_fabric
  import mld_pkg::*;
  import mld_bench_pkg::*;
(
  output logic [NUM_CHANNELS-1:0] credit_return
);

  int     outstanding[NUM_CHANNELS];
  longint return_due[NUM_CHANNELS][$];
  bit     hold[NUM_CHANNELS];
  int     latency_min;
  int     latency_max;

  // Credits given back one at a time while a port is held, with the cycle of the last one
  // and the first request that started on the port after it (-1 until one does)
  int     single_returns[NUM_CHANNELS];
  longint single_cycle[NUM_CHANNELS];
  longint next_start[NUM_CHANNELS];

  // statistics
  longint requests[NUM_CHANNELS];
  longint transfers[NUM_CHANNELS];
  int     most_outstanding[NUM_CHANNELS];

  initial begin
    credit_return = '0;
    latency_min = 1;
    latency_max = 4;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      hold[c] = 1'b0;
      requests[c] = 0;
      transfers[c] = 0;
      most_outstanding[c] = 0;
    end
    restart();
  end

  // the fabric is reset with the core: queued requests dropped, credits restored
  function automatic void restart();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      outstanding[c] = 0;
      return_due[c].delete();
      single_returns[c] = 0;
      single_cycle[c] = -1;
      next_start[c] = 0;
    end
    credit_return = '0;
  endfunction

  function automatic void set_latency(int low, int high);
    latency_min = low;
    latency_max = high;
  endfunction

  function automatic void hold_all(bit value);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      hold[c] = value;
    end
  endfunction

  function automatic void return_one(int c);
    single_returns[c]++;
  endfunction

  function automatic int outstanding_total();
    int total;
    total = 0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      total += outstanding[c];
    end
    return total;
  endfunction

  // Called on each falling edge with the transfers of the cycle. A request takes its
  // credit with its first transfer. Returns are driven for the coming rising edge.
  function automatic void step(longint now, logic [NUM_CHANNELS-1:0] valid,
                               logic [NUM_CHANNELS-1:0] beat, bit run);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      credit_return[c] = 1'b0;
      if (!run) begin
        continue;
      end
      if (valid[c]) begin
        transfers[c]++;
      end
      if (valid[c] && !beat[c]) begin
        requests[c]++;
        outstanding[c]++;
        if (outstanding[c] > most_outstanding[c]) begin
          most_outstanding[c] = outstanding[c];
        end
        if (outstanding[c] > FAB_CREDITS) begin
          fail($sformatf("fabric port %0d: request sent with no credit left (%0d outstanding)",
                         c, outstanding[c]));
        end
        return_due[c].push_back(now + longint'(random_range(latency_min, latency_max)));
        if (next_start[c] < 0) begin
          next_start[c] = now;
        end
      end
      if (!hold[c] && return_due[c].size() != 0 && return_due[c][0] <= now + 1) begin
        void'(return_due[c].pop_front());
        credit_return[c] = 1'b1;
        outstanding[c]--;
      end else if (hold[c] && single_returns[c] != 0 && return_due[c].size() != 0) begin
        void'(return_due[c].pop_front());
        credit_return[c] = 1'b1;
        outstanding[c]--;
        single_returns[c]--;
        single_cycle[c] = now;
        next_start[c] = -1;
      end
    end
  endfunction

endmodule
