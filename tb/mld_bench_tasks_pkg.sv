// Register access, request and drain sequences shared by the tests
package mld_bench_tasks_pkg;

  import mld_pkg::*;
  import mld_bench_pkg::*;

  // Static methods of a class are compiled once. Plain tasks would be expanded at
  // every call, which makes the generated model grow past any useful build time.
  class bench;

    static realtime quarter = 0.25ns;

    // time base of the sequences: a quarter period after the rising edge
    static task automatic wait_cycles(int count);
      repeat (count) @(posedge mld_tb.core_clk);
      /* verilator lint_off ZERODLY */
      #(quarter);
      /* verilator lint_on ZERODLY */
    endtask

    // registers
    static task automatic reg_access(bit write, logic [15:0] address, logic [31:0] value,
                                     output logic [31:0] read_data, output bit error);
      bit completed;
      mld_tb.u_apb.access(write, address, value, read_data, error, completed);
      if (!completed) begin
        fail($sformatf("APB %s of 0x%04h did not complete", write ? "write" : "read", address));
      end
    endtask

    static task automatic reg_write(int port, int ld, int word, logic [31:0] value,
                                    bit expect_error = 1'b0);
      logic [31:0] unused;
      bit error;
      bit completed;
      if (!expect_error) begin
        mld_tb.u_sb.reg_write_begin(port, ld, word, value);
      end
      mld_tb.u_apb.access(1'b1, reg_addr(port, ld, word), value, unused, error, completed);
      if (!completed) begin
        fail($sformatf("APB write of port %0d LD %0d word %0d did not complete", port, ld, word));
        return;
      end
      checks++;
      if (error != expect_error) begin
        fail($sformatf("APB write of port %0d LD %0d word %0d: pslverr %0d, expected %0d", port,
                       ld, word, error, expect_error));
      end
      if (!error && ld < NUM_LDS && word < REG_WORDS && word != WORD_LD_STATUS) begin
        mld_tb.u_sb.reg_written(port, ld, word, value, cycle);
      end
    endtask

    static task automatic reg_read(int port, int ld, int word, output logic [31:0] value,
                                   input bit expect_error = 1'b0);
      bit error;
      bit completed;
      mld_tb.u_apb.access(1'b0, reg_addr(port, ld, word), '0, value, error, completed);
      if (!completed) begin
        fail($sformatf("APB read of port %0d LD %0d word %0d did not complete", port, ld, word));
        return;
      end
      checks++;
      if (error != expect_error) begin
        fail($sformatf("APB read of port %0d LD %0d word %0d: pslverr %0d, expected %0d", port,
                       ld, word, error, expect_error));
      end
    endtask

    // A read that must give the value of a configuration word. LD_STATUS must show an
    // LD that holds no slot.
    static task automatic reg_check(int port, int ld, int word);
      logic [31:0] value;
      logic [31:0] expected;
      if (word == WORD_LD_STATUS) begin
        status_check(port, ld, mld_tb.u_sb.ld_reset_pin[port][ld]);
        return;
      end
      reg_read(port, ld, word, value);
      expected = reference::cfg_word(mld_tb.u_sb.shadow[port][ld], word);
      if (value != expected) begin
        fail($sformatf("port %0d LD %0d word %0d reads 0x%08h, expected 0x%08h", port, ld, word,
                       value, expected));
      end
    endtask

    // LD_STATUS of an LD that should hold no slot
    static task automatic status_check(int port, int ld, bit in_reset);
      logic [31:0] value;
      reg_read(port, ld, WORD_LD_STATUS, value);
      if (value != {30'd0, 1'b1, in_reset}) begin
        fail($sformatf("port %0d LD %0d: LD_STATUS 0x%08h, expected DRAINED, HELD 0, IN_RESET %0d",
                       port, ld, value, in_reset));
      end
    endtask

    // Writes the words that differ from what the LD holds, LD_CTRL last.
    static task automatic program_ld(int port, int ld, ld_cfg_t config_value);
      ld_cfg_t held;
      held = mld_tb.u_sb.shadow[port][ld];
      for (int word = 2; word < REG_WORDS; word++) begin
        if (reference::cfg_word(config_value, word) != reference::cfg_word(held, word)) begin
          reg_write(port, ld, word, reference::cfg_word(config_value, word));
        end
      end
      if (reference::cfg_word(config_value, WORD_LD_CTRL)
          != reference::cfg_word(held, WORD_LD_CTRL)) begin
        reg_write(port, ld, WORD_LD_CTRL, reference::cfg_word(config_value, WORD_LD_CTRL));
      end
    endtask

    static task automatic program_standard(logic [NUM_PORTS-1:0] ports, int lds, int limit);
      for (int l = 0; l < lds && l < NUM_LDS; l++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (ports[p]) begin
            program_ld(p, l, reference::standard_ld(p, l, limit));
          end
        end
      end
    endtask

    // an ld_reset bit, changed a quarter period after a rising edge
    static function automatic void set_ld_reset(int port, int ld, bit value);
      mld_tb.ld_reset[port*NUM_LDS + ld] = value;
      mld_tb.u_sb.set_ld_reset(port, ld, value, cycle + 1);
    endfunction

    // requests
    static function automatic host_hdr_t random_header(int ld, logic [63:0] hpa, bit write);
      host_hdr_t hdr;
      hdr.addr = hpa[51:6];
      hdr.tag = '0;
      hdr.ld = 4'(ld);
      hdr.opcode = 4'(random32());
      hdr.write = write;
      hdr.meta_field = 2'(random32());
      hdr.meta_value = 2'(random32());
      return hdr;
    endfunction

    // Queue one request with a given header; the tag is taken here.
    static function automatic void push_request(int port, host_hdr_t hdr, int mode, int label,
                                                output logic [15:0] tag);
      request_t request;
      int delay0;
      int delay1;
      request.hdr = hdr;
      request.hdr.tag = mld_tb.u_sb.reserve_tag(port);
      request.beat0 = random_beat();
      request.beat1 = random_beat();
      request.label = label;
      request.not_before = cycle;
      tag = request.hdr.tag;

      // beat timing
      if (mode == BEATS_MIXED) begin
        mode = random_range(BEATS_AT_ONCE, BEATS_EARLY);
      end
      delay0 = -1;
      delay1 = -1;
      case (mode)
        BEATS_LATE: begin
          delay0 = random_range(0, 20);
          delay1 = random_range(delay0, 20);
        end
        BEATS_EARLY: begin
          request.not_before = cycle + longint'(random_range(1, 20));
        end
        BEATS_VERY_LATE: begin
          delay0 = random_range(10, 40);
          delay1 = random_range(delay0, 120);
        end
        default: ;
      endcase
      mld_tb.u_hosts.push(port, request, delay0, delay1);
    endfunction

    // Queue one request that the host sends no earlier than a given edge, with its beats a
    // given number of cycles after the header.
    static function automatic void push_timed(int port, host_hdr_t hdr, longint not_before,
                                              int delay0, int delay1, output logic [15:0] tag);
      request_t request;
      request.hdr = hdr;
      request.hdr.tag = mld_tb.u_sb.reserve_tag(port);
      request.beat0 = random_beat();
      request.beat1 = random_beat();
      request.label = -1;
      request.not_before = not_before;
      tag = request.hdr.tag;
      mld_tb.u_hosts.push(port, request, delay0, delay1);
    endfunction

    // Queue one request on a host. ld may be NUM_LDS or more. want is the decode cause
    // (0 passes) and channel the fabric port, or -1 for any.
    static function automatic bit make_request(int port, int ld, logic [3:0] want, int channel,
                                               bit write, int mode, int label,
                                               output logic [15:0] tag);
      logic [63:0] hpa;
      tag = '0;
      if (ld < NUM_LDS) begin
        if (!reference::find_hpa(mld_tb.u_sb.shadow[port][ld], want, channel, hpa)) begin
          // an LD refused at the credit check takes any address
          if (mld_tb.u_sb.block_cause[port][ld] == CAUSE_NONE
              && mld_tb.u_sb.shadow[port][ld].credit_limit != 0) begin
            return 1'b0;
          end
          hpa = random64() & 64'h000F_FFFF_FFFF_FFC0;
        end
      end else begin
        hpa = random64() & 64'h000F_FFFF_FFFF_FFC0;
      end
      push_request(port, random_header(ld, hpa, write), mode, label, tag);
      return 1'b1;
    endfunction

    static function automatic bit quiet();
      return mld_tb.u_sb.idle() && mld_tb.u_hosts.idle()
             && mld_tb.u_fabric.outstanding_total() == 0;
    endfunction

    // Stops generating and waits for every request to finish and every credit to return.
    static task automatic drain(int limit = 4000);
      int waited;
      mld_tb.u_traffic.stop_all();
      waited = 0;
      while (!quiet() && waited < limit) begin
        wait_cycles(1);
        waited++;
      end
      if (!quiet()) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d requests open, %0d credits out",
                       limit, mld_tb.u_sb.live_all, mld_tb.u_fabric.outstanding_total()));
        mld_tb.u_sb.final_check();
      end
    endtask

    // Credits are conserved when every port again sends exactly FAB_CREDITS requests with
    // no return, and the rest once returns resume. The LD must allow a host 10 slots.
    static task automatic credit_probe(logic [NUM_PORTS-1:0] ports, int ld);
      localparam int EXTRA = 4;
      longint sent_before[NUM_CHANNELS];
      logic [15:0] tag;
      int port;
      drain();
      mld_tb.u_fabric.hold_all(1'b1);
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        sent_before[c] = mld_tb.u_fabric.requests[c];
      end
      port = 0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        for (int n = 0; n < FAB_CREDITS + EXTRA; n++) begin
          while (!ports[port]) begin
            port = (port + 1) % NUM_PORTS;
          end
          if (!make_request(port, ld, CAUSE_NONE, c, chance(30), BEATS_AT_ONCE, -1, tag)) begin
            fail($sformatf("credit probe: no address for port %0d LD %0d", port, ld));
          end
          port = (port + 1) % NUM_PORTS;
        end
      end
      wait_cycles(300);
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        checks++;
        if (mld_tb.u_fabric.requests[c] - sent_before[c] != longint'(FAB_CREDITS)) begin
          fail($sformatf("credit probe: fabric port %0d sent %0d requests on %0d credits", c,
                         mld_tb.u_fabric.requests[c] - sent_before[c], FAB_CREDITS));
        end
      end
      mld_tb.u_fabric.hold_all(1'b0);
      drain();
    endtask

  endclass

endpackage
