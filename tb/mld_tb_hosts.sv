// Host link layers, with independent header and beat channels
module mld_tb_hosts
  import mld_pkg::*;
  import mld_bench_pkg::*;
(
  output logic [NUM_PORTS-1:0]        hdr_valid,
  output logic [NUM_PORTS*HDR_W-1:0]  hdr,
  output logic [NUM_PORTS-1:0]        beat_valid,
  output logic [NUM_PORTS*BEAT_W-1:0] beat_data
);

  // A beat waits for its write header to transfer and then for its own delay.
  // A negative delay lets it go at once, so it may lead its header.
  typedef struct {
    logic [BEAT_W-1:0] data;
    int                write_number;
    int                delay;
  } beat_item_t;

  localparam int WRITE_WINDOW = 1024;

  request_t   header_queue[NUM_PORTS][$];
  beat_item_t beat_queue[NUM_PORTS][$];

  int     writes_pushed[NUM_PORTS];
  int     writes_sent[NUM_PORTS];
  longint write_sent_cycle[NUM_PORTS][WRITE_WINDOW];
  int     headers_sent[NUM_PORTS];
  int     beats_sent[NUM_PORTS];

  // headers that transfer at the coming rising edge, read by the bench after step()
  bit       sent[NUM_PORTS];
  request_t sent_request[NUM_PORTS];

  initial begin
    hdr_valid = '0;
    beat_valid = '0;
    hdr = '0;
    beat_data = '0;
    flush();
  end

  // queue a request; a write brings its two beats
  function automatic void push(int port, request_t request, int beat0_delay, int beat1_delay);
    beat_item_t beat;
    header_queue[port].push_back(request);
    if (request.hdr.write) begin
      beat.write_number = writes_pushed[port];
      beat.data = request.beat0;
      beat.delay = beat0_delay;
      beat_queue[port].push_back(beat);
      beat.data = request.beat1;
      beat.delay = beat1_delay;
      beat_queue[port].push_back(beat);
      writes_pushed[port]++;
    end
  endfunction

  // link layers reset with the core: everything not yet transferred is dropped
  function automatic void flush();
    hdr_valid = '0;
    beat_valid = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      header_queue[p].delete();
      beat_queue[p].delete();
      writes_pushed[p] = 0;
      writes_sent[p] = 0;
      headers_sent[p] = 0;
      beats_sent[p] = 0;
      sent[p] = 1'b0;
    end
  endfunction

  function automatic int pending(int port);
    return header_queue[port].size();
  endfunction

  function automatic int pending_for(int port, int ld);
    int count;
    count = 0;
    for (int i = 0; i < header_queue[port].size(); i++) begin
      if (int'(header_queue[port][i].hdr.ld) == ld) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int pending_beats(int port);
    return beat_queue[port].size();
  endfunction

  function automatic bit idle();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (header_queue[p].size() != 0 || beat_queue[p].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit beat_eligible(int port, longint edge_cycle);
    beat_item_t beat;
    beat = beat_queue[port][0];
    if (beat.delay < 0) begin
      return 1'b1;
    end
    if (writes_sent[port] <= beat.write_number) begin
      return 1'b0;
    end
    return edge_cycle >= write_sent_cycle[port][beat.write_number % WRITE_WINDOW]
                         + longint'(beat.delay);
  endfunction

  // Called on each falling edge with the readies that the next rising edge samples.
  // Ready comes from a flop, so valid && ready here is a transfer at that edge.
  function automatic void step(longint now, logic [NUM_PORTS-1:0] hdr_ready,
                               logic [NUM_PORTS-1:0] beat_ready, bit run);
    longint edge_cycle;
    request_t head;
    edge_cycle = now + 1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      sent[p] = 1'b0;

      // header channel
      if (run && header_queue[p].size() != 0 && header_queue[p][0].not_before <= edge_cycle) begin
        head = header_queue[p][0];
        hdr_valid[p] = 1'b1;
        hdr[p*HDR_W +: HDR_W] = head.hdr;
        if (hdr_ready[p]) begin
          void'(header_queue[p].pop_front());
          sent[p] = 1'b1;
          sent_request[p] = head;
          headers_sent[p]++;
          if (head.hdr.write) begin
            write_sent_cycle[p][writes_sent[p] % WRITE_WINDOW] = edge_cycle;
            writes_sent[p]++;
          end
        end
      end else begin
        hdr_valid[p] = 1'b0;
        hdr[p*HDR_W +: HDR_W] = HDR_W'({random32(), random32(), random32()});
      end

      // beat channel
      if (run && beat_queue[p].size() != 0 && beat_eligible(p, edge_cycle)) begin
        beat_valid[p] = 1'b1;
        beat_data[p*BEAT_W +: BEAT_W] = beat_queue[p][0].data;
        if (beat_ready[p]) begin
          void'(beat_queue[p].pop_front());
          beats_sent[p]++;
        end
      end else begin
        beat_valid[p] = 1'b0;
        beat_data[p*BEAT_W +: 32] = random32();
      end
    end
  endfunction

endmodule
