module hub_up_arb_tb;
  bit [1:0] finished;
  int       errors [2];

  hub_up_arb_run #(.PREEMPT(1'b0)) u_plain (.finished(finished[0]), .errors(errors[0]));
  hub_up_arb_run #(.PREEMPT(1'b1)) u_preempt (.finished(finished[1]), .errors(errors[1]));

  initial begin
    wait (finished == 2'b11);
    if (errors[0] == 0 && errors[1] == 0) begin
      $display("PASS hub_up_arb_tb");
    end else begin
      $display("FAIL hub_up_arb_tb: %0d errors without PREEMPT, %0d with it", errors[0], errors[1]);
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL hub_up_arb_tb: timeout");
    $finish;
  end

endmodule

module hub_up_arb_run
  import hub_pkg::*;
#(
  parameter bit PREEMPT = 1'b0
) (
  output bit finished = 1'b0,
  output int errors = 0
);

  localparam string SETTING = PREEMPT ? "PREEMPT on" : "PREEMPT off";

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;

  // partition side as driven, and as registered at the top
  logic [3:0]       part_valid;
  logic [3:0][31:0] part_data;
  logic [3:0][1:0]  part_kind;
  logic [3:0]       up_valid;
  logic [3:0]       up_ready;
  logic [3:0][31:0] up_data;
  logic [3:0][1:0]  up_kind;
  logic [3:0]       up_credit;
  logic [3:0]       up_rewind;

  logic             nrdy_valid;
  logic             nrdy_ready;
  logic [95:0]      nrdy_header;
  logic [3:0]       erdy_valid;
  logic [3:0]       erdy_ready;
  logic [3:0][95:0] erdy_header;

  logic             us_hdr_valid;
  logic             us_hdr_ready;
  logic [95:0]      us_hdr;
  logic [2:0]       us_hdr_src;
  logic             us_hdr_payload;
  logic             us_pay_valid;
  logic             us_pay_ready;
  logic [31:0]      us_pay_data;
  logic             us_pay_last;
  logic             us_done_valid;
  logic [2:0]       us_done_src;
  logic [3:0]       us_rewind;
  logic [3:0]       us_restart;
  logic             us_refill = 1'b0;
  logic             us_refill_full = 1'b0;
  logic             us_refill_open = 1'b0;
  logic [1:0]       us_refill_source = 2'd0;
  logic             pending;

  always #4 clk = ~clk;

  hub_up_arb #(.PREEMPT(PREEMPT)) dut (.*);

  always @(posedge clk) begin
    up_valid <= part_valid;
    up_data <= part_data;
    up_kind <= part_kind;
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // packets
  typedef struct {
    logic [95:0] header;
    logic [31:0] words [$];
    int          short_by;
  } packet_t;

  packet_t made [4][$];
  int      to_make [4];
  int      released [4];
  int      expect_next [4];
  int      length_max = 64;
  int      short_percent = 0;
  bit      full_size = 1'b0;

  // one full payload among data packets of 64 to 600 bytes from the other partitions
  int      long_port = -1;
  localparam int LONG_BOUND = 18;

  // dropped payloads, by the source that must offer them again
  int      restart_packet [4];
  int      drops_open [4];
  int      restarts = 0;

  function automatic packet_t make_packet(input int port);
    packet_t packet;
    int      length;
    packet.header = {$urandom, $urandom, $urandom};
    packet.short_by = 0;
    if ($urandom % 3 == 0 && !full_size && long_port < 0) begin
      packet.header[4:0] = TYPE_TP;
      packet.header[63:48] = 16'($urandom);
    end else begin
      packet.header[4:0] = TYPE_DP;
      length = full_size ? 1024 : ($urandom % 8 == 0) ? 0 : 1 + int'($urandom % length_max);
      if (long_port >= 0) begin
        length = port == long_port ? 1024 : 64 + int'($urandom % 537);
      end
      // a length past 1,024 bytes comes with one full payload at most
      if (!full_size && long_port < 0 && $urandom % 50 == 0) begin
        length = 1025 + int'($urandom % 60000);
      end
      packet.header[63:48] = 16'(length);
      for (int w = 0; w < (length + 3) / 4 && w < 256; w++) begin
        packet.words.push_back($urandom);
      end
      if (packet.words.size() > 1 && int'($urandom % 100) < short_percent) begin
        packet.short_by = 1;
      end
    end
    packet.header[31:0] = {packet.header[31:8], 3'(port), packet.header[4:0]};
    return packet;
  endfunction

  // partitions
  // up to four unreleased packets, offered from the output register as the partition does
  int offer_packet [4];
  int offer_word [4];
  int offered [4];

  function automatic int stream_length(input packet_t packet);
    if (packet.header[4:0] != TYPE_DP) begin
      return 3;
    end
    return 3 + packet.words.size() - packet.short_by + 1;
  endfunction

  function automatic logic [33:0] stream_word(input packet_t packet, input int index);
    if (index < 3) begin
      return {KIND_HEADER, packet.header[32 * index +: 32]};
    end else if (index < 3 + packet.words.size() - packet.short_by) begin
      return {KIND_PAYLOAD, packet.words[index - 3]};
    end
    return {KIND_END_GOOD, 32'd0};
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_partition
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        part_valid[p] <= 1'b0;
        offer_packet[p] = 0;
        offer_word[p] = 0;
        offered[p] = 0;
      end else begin
        if (up_credit[p] && !up_rewind[p]) begin
          released[p]++;
          if (released[p] > offered[p]) begin
            $display("ERROR (%s): partition %0d released a packet it had not offered", SETTING, p);
            errors++;
          end
        end
        while (made[p].size() - released[p] < 4 && to_make[p] > 0) begin
          made[p].push_back(make_packet(p));
          to_make[p]--;
        end
        if (part_valid[p] && up_ready[p]) begin
          offer_word[p]++;
          if (offer_word[p] == stream_length(made[p][offer_packet[p]])) begin
            offer_word[p] = 0;
            offer_packet[p]++;
            offered[p] = offer_packet[p] > offered[p] ? offer_packet[p] : offered[p];
          end
        end
        // restart: the dropped packet again, whose payload the partition must still be offering
        if (up_credit[p] && up_rewind[p]) begin
          if (drops_open[p] == 0) begin
            $display("ERROR (%s): restart of partition %0d without a dropped payload", SETTING, p);
            errors++;
          end else begin
            drops_open[p]--;
          end
          if (offer_packet[p] != restart_packet[p] || offer_word[p] < 3) begin
            $display("ERROR (%s): restart of partition %0d at word %0d of packet %0d, want the payload of packet %0d",
                     SETTING, p, offer_word[p], offer_packet[p], restart_packet[p]);
            errors++;
          end
          offer_packet[p] = restart_packet[p];
          offer_word[p] = 0;
          restarts++;
        end else if (up_rewind[p]) begin
          offer_packet[p] = released[p];
          offer_word[p] = 0;
        end
        if ((!part_valid[p] || up_ready[p] || up_rewind[p]) && offer_packet[p] < made[p].size()) begin
          logic [33:0] word;
          word = stream_word(made[p][offer_packet[p]], offer_word[p]);
          part_valid[p] <= 1'b1;
          part_data[p] <= word[31:0];
          part_kind[p] <= word[33:32];
        end else if (up_ready[p] || up_rewind[p]) begin
          part_valid[p] <= 1'b0;
        end
      end
    end
  end

  // the hub's own packets
  logic [95:0] nrdy_made [$];
  logic [95:0] erdy_made [4][$];
  int          nrdy_seen = 0;
  int          erdy_seen [4];
  int          own_percent = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nrdy_valid <= 1'b0;
      erdy_valid <= 4'd0;
    end else begin
      if (nrdy_valid && nrdy_ready) begin
        nrdy_valid <= 1'b0;
      end else if (!nrdy_valid && int'($urandom % 1000) < own_percent) begin
        logic [95:0] header;
        header = {$urandom, $urandom, $urandom};
        header[3:0] = 4'hA;
        nrdy_made.push_back(header);
        nrdy_valid <= 1'b1;
        nrdy_header <= header;
      end
      for (int p = 0; p < 4; p++) begin
        if (erdy_valid[p] && erdy_ready[p]) begin
          erdy_valid[p] <= 1'b0;
        end else if (!erdy_valid[p] && int'($urandom % 1000) < own_percent) begin
          logic [95:0] header;
          header = {$urandom, $urandom, $urandom};
          header[3:0] = 4'hE;
          erdy_made[p].push_back(header);
          erdy_valid[p] <= 1'b1;
          erdy_header[p] <= header;
        end
      end
    end
  end

  // link
  int          hdr_ready_percent = 100;
  int          pay_ready_percent = 100;
  int          done_delay_max = 20;
  int          rewind_per_mille = 0;
  int          dones_issued [4];
  bit          pay_open = 1'b0;
  int          pay_source;
  int          pay_number;
  packet_t     pay_packet;
  int          pay_index;
  longint      done_due [4][$];
  int          taken [4];
  int          payload_headers = 0;
  longint      payload_header_cycle [$];
  int          rewinds = 0;
  int          preemptions = 0;
  int          offered_again = 0;
  int          done_percent = 0;
  int          rewind_percent = 0;
  bit          again_open [4];
  bit          rewind_next [4];

  // payloads of the other partitions streamed whole after the full one's header reached the top
  bit          long_waiting = 1'b0;
  int          long_passed = 0;
  int          long_passed_most = 0;
  int          long_streamed = 0;

  always @(negedge clk) begin
    if (long_port >= 0 && !long_waiting && pay_source != long_port && dut.header_valid[long_port]
        && dut.header_payload[long_port]) begin
      long_waiting = 1'b1;
      long_passed = 0;
    end
  end
  bit          credit_met = 1'b0;
  bit          dropped_now;
  int          dropped_source;
  packet_t     dropped_packet;
  int          dropped_word;

  // a payload with 16 words or fewer left to write is kept
  localparam int DROP_FLOOR = 16;

  always @(negedge clk) begin
    us_hdr_ready = int'($urandom % 100) < hdr_ready_percent;
    us_pay_ready = int'($urandom % 100) < pay_ready_percent;
    if (pay_open && us_hdr_valid && us_hdr_payload && pay_packet.words.size() - pay_index <= DROP_FLOOR) begin
      us_hdr_ready = 1'b0;
    end
  end

  // a data header in place of the open payload
  task automatic drop_payload(input int source, input packet_t packet);
    int left;
    left = pay_packet.words.size() - pay_index;
    if (source == pay_source) begin
      $display("ERROR (%s): source %0d data header in place of its own payload", SETTING, source);
      errors++;
    end
    if (packet.words.size() >= left) begin
      $display("ERROR (%s): source %0d header with %0d payload words in place of source %0d with %0d left", SETTING,
               source, packet.words.size(), pay_source, left);
      errors++;
    end
    if (left <= DROP_FLOOR) begin
      $display("ERROR (%s): source %0d payload dropped with %0d words left", SETTING, pay_source, left);
      errors++;
    end
    dropped_now = 1'b1;
    dropped_source = pay_source;
    dropped_packet = pay_packet;
    dropped_word = pay_index;

    // the dropped packet comes next from its source, and the packets before it do not come again
    us_restart[pay_source] <= 1'b1;
    restart_packet[pay_source] = pay_number;
    drops_open[pay_source]++;
    again_open[pay_source] = 1'b1;
    expect_next[pay_source] = pay_number;
    preemptions++;
  endtask

  task automatic packet_sent(input int source);
    done_due[source].push_back(cycle + 1 + longint'($urandom % done_delay_max));
    taken[source]++;
  endtask

  // a full rewind of the source: every packet not yet acknowledged is offered again
  task automatic rewind_source(input int source);
    us_rewind[source] <= 1'b1;
    rewinds++;
    done_due[source].delete();
    again_open[source] = 1'b0;
    rewind_next[source] = 1'b0;
    expect_next[source] = dones_issued[source];
    if (pay_open && pay_source == source) begin
      pay_open = 1'b0;
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      us_done_valid <= 1'b0;
      us_done_src <= 3'd0;
      us_rewind <= 4'd0;
      us_restart <= 4'd0;
    end else begin
      us_rewind <= 4'd0;
      us_restart <= 4'd0;
      dropped_now = 1'b0;

      // headers: partition packets in order, payload flag from type and length
      if (us_hdr_valid && us_hdr_ready) begin
        if (us_hdr_src < 4) begin
          int source;
          packet_t packet;
          source = int'(us_hdr_src);
          packet = made[source][expect_next[source]];
          if (expect_next[source] >= made[source].size() || us_hdr != packet.header) begin
            $display("ERROR (%s): source %0d header %h, want packet %0d %h", SETTING, source, us_hdr,
                     expect_next[source], packet.header);
            errors++;
          end
          if (us_hdr_payload != (packet.header[4:0] == TYPE_DP && packet.header[63:48] != 0)) begin
            $display("ERROR (%s): source %0d payload flag %0d", SETTING, source, us_hdr_payload);
            errors++;
          end
          if (again_open[source] && expect_next[source] == restart_packet[source]) begin
            again_open[source] = 1'b0;
            offered_again++;
          end
          if (us_hdr_payload) begin
            if (pay_open && PREEMPT) begin
              drop_payload(source, packet);
            end else if (pay_open) begin
              $display("ERROR (%s): payload header while a payload is open", SETTING);
              errors++;
            end
            pay_open = 1'b1;
            pay_source = source;
            pay_number = expect_next[source];
            pay_packet = packet;
            pay_index = 0;
            payload_headers++;
            payload_header_cycle.push_back(cycle);
          end else begin
            packet_sent(source);
          end
          expect_next[source]++;
        end else if (us_hdr_src == 3'd4) begin
          if (nrdy_ready) begin
            if (!nrdy_valid || us_hdr != nrdy_made[nrdy_seen]) begin
              $display("ERROR (%s): NRDY %h out of order", SETTING, us_hdr);
              errors++;
            end
            nrdy_seen++;
          end else begin
            int port;
            port = -1;
            for (int p = 0; p < 4; p++) begin
              if (erdy_ready[p]) begin
                port = p;
              end
            end
            if (nrdy_valid) begin
              $display("ERROR (%s): ERDY taken while an NRDY waits", SETTING);
              errors++;
            end
            if (port < 0 || $countones(erdy_ready) != 1 || us_hdr != erdy_made[port][erdy_seen[port]]) begin
              $display("ERROR (%s): ERDY %h not matched", SETTING, us_hdr);
              errors++;
            end else begin
              erdy_seen[port]++;
            end
          end
        end else begin
          $display("ERROR (%s): source %0d", SETTING, us_hdr_src);
          errors++;
        end
      end

      // payload words of the open payload, the last one marked; a word taken with the header
      // that replaced its payload is the dropped payload's
      if (us_pay_valid && us_pay_ready && dropped_now) begin
        logic [31:0] want;
        want = (dropped_word < dropped_packet.words.size() - dropped_packet.short_by)
               ? dropped_packet.words[dropped_word] : 32'd0;
        if (us_pay_data != want || us_pay_last) begin
          $display("ERROR (%s): dropped payload word %0d %h last %0d, want %h", SETTING, dropped_word, us_pay_data,
                   us_pay_last, want);
          errors++;
        end
      end else if (us_pay_valid && us_pay_ready) begin
        logic [31:0] want;
        if (!pay_open) begin
          $display("ERROR (%s): payload word without a payload header", SETTING);
          errors++;
        end else begin
          want = (pay_index < pay_packet.words.size() - pay_packet.short_by) ? pay_packet.words[pay_index] : 32'd0;
          if (us_pay_data != want || us_pay_last != (pay_index == pay_packet.words.size() - 1)) begin
            $display("ERROR (%s): source %0d payload word %0d %h last %0d, want %h", SETTING, pay_source, pay_index,
                     us_pay_data, us_pay_last, want);
            errors++;
          end
          pay_index++;
          if (us_pay_last) begin
            pay_open = 1'b0;
            packet_sent(pay_source);
            if (long_waiting && pay_source != long_port) begin
              long_passed++;
            end
            if (long_waiting && pay_source == long_port) begin
              long_waiting = 1'b0;
              long_streamed++;
              long_passed_most = long_passed > long_passed_most ? long_passed : long_passed_most;
              if (long_passed > LONG_BOUND) begin
                $display("ERROR (%s): full payload of partition %0d streamed after %0d payloads of the others, bound %0d",
                         SETTING, long_port, long_passed, LONG_BOUND);
                errors++;
              end
            end
          end
        end
      end

      // Acknowledgements in order per source, one a cycle. With done_percent, a drop takes the
      // cycle's done for its own source even before it is due, so that a credit meets the restart.
      us_done_valid <= 1'b0;
      begin
        bit issued;
        bit early;
        int first;
        issued = 1'b0;
        first = int'(cycle % 4);
        early = dropped_now && done_due[dropped_source].size() != 0 && int'($urandom % 100) < done_percent;
        if (early) begin
          first = dropped_source;
        end
        for (int k = 0; k < 4; k++) begin
          int source;
          source = (first + k) % 4;
          if (!issued && done_due[source].size() != 0 && (done_due[source][0] <= cycle || early && k == 0)) begin
            void'(done_due[source].pop_front());
            us_done_valid <= 1'b1;
            us_done_src <= 3'(source);
            dones_issued[source]++;
            issued = 1'b1;
            credit_met = dropped_now && source == dropped_source;
          end
        end
      end

      // full rewinds at random, and with rewind_percent one for a dropped payload's source, in the
      // cycle of its restart or in the next while a credit holds the restart back
      for (int k = 0; k < 4; k++) begin
        if (rewind_next[k]) begin
          rewind_source(k);
        end
      end
      if (int'($urandom % 1000) < rewind_per_mille) begin
        rewind_source(int'($urandom % 4));
      end
      if (dropped_now && credit_met && rewind_percent != 0 && $urandom % 2 == 0) begin
        rewind_next[dropped_source] = 1'b1;
      end else if (dropped_now && int'($urandom % 100) < rewind_percent) begin
        rewind_source(dropped_source);
      end
      credit_met = 1'b0;
    end
  end

  // The codes that each partition must see on up_credit and up_rewind, from the link's outputs
  // as the arbiter samples them. A done goes first and holds back a rewind or restart of its
  // source by a cycle, and a full rewind takes the place of a restart that meets it.
  bit [3:0] want_credit;
  bit [3:0] want_rewind;
  bit [3:0] rewind_owed;
  bit [3:0] restart_owed;
  int       restarts_after_credit = 0;
  int       restarts_replaced = 0;
  int       waiting_replaced = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      want_credit = 4'd0;
      want_rewind = 4'd0;
      rewind_owed = 4'd0;
      restart_owed = 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        bit done;
        bit rewind;
        bit restart;
        if (up_credit[k] != want_credit[k] || up_rewind[k] != want_rewind[k]) begin
          $display("ERROR (%s): partition %0d sees credit %0d rewind %0d, want %0d %0d", SETTING, k, up_credit[k],
                   up_rewind[k], want_credit[k], want_rewind[k]);
          errors++;
        end
        done = us_done_valid && us_done_src == 3'(k);
        rewind = us_rewind[k] || rewind_owed[k];
        restart = us_restart[k] || restart_owed[k];
        if (restart && rewind) begin
          if (restart_owed[k]) begin
            waiting_replaced++;
          end else begin
            restarts_replaced++;
          end
          drops_open[k]--;
        end
        restart = restart && !rewind;
        if (restart && done && !restart_owed[k]) begin
          restarts_after_credit++;
        end
        want_credit[k] = done || restart;
        want_rewind[k] = (rewind || restart) && !done;
        rewind_owed[k] = rewind && done;
        restart_owed[k] = restart && done;
      end
    end
  end


  // ERDY in one cycle
  int erdy_latency_checks = 0;

  task automatic check_erdy_latency(input int port);
    logic [95:0] header;
    @(posedge clk);
    #1;
    header = {$urandom, $urandom, $urandom};
    erdy_made[port].push_back(header);
    erdy_valid[port] = 1'b1;
    erdy_header[port] = header;
    #1;
    if (!(us_hdr_valid && us_hdr_src == 3'd4 && erdy_ready[port] && us_hdr == header)) begin
      $display("ERROR (%s): ERDY of port %0d not offered in the cycle it became valid", SETTING, port);
      errors++;
    end
    @(posedge clk);
    #1;
    if (erdy_valid[port]) begin
      $display("ERROR (%s): ERDY of port %0d still offered after it was taken", SETTING, port);
      errors++;
    end
    erdy_latency_checks++;
  endtask

  // tasks
  task automatic run_until_done(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit busy;
      @(negedge clk);
      busy = nrdy_valid || erdy_valid != 0 || pending || pay_open;
      for (int p = 0; p < 4; p++) begin
        busy = busy || to_make[p] != 0 || released[p] != made[p].size() || done_due[p].size() != 0;
      end
      if (!busy) begin
        break;
      end
      waited++;
    end
    if (waited == limit) begin
      $display("ERROR (%s): traffic did not finish", SETTING);
      for (int p = 0; p < 4; p++) begin
        $display("  partition %0d made %0d released %0d next %0d", p, made[p].size(), released[p], expect_next[p]);
      end
      errors++;
    end
  endtask

  // the same number of packets from every partition, run to the end
  task automatic run_packets(input int count, input int limit);
    for (int p = 0; p < 4; p++) begin
      to_make[p] = count;
    end
    run_until_done(limit);
  endtask

  // tests
  initial begin
    for (int p = 0; p < 4; p++) begin
      to_make[p] = 0;
      released[p] = 0;
      expect_next[p] = 0;
      dones_issued[p] = 0;
      erdy_seen[p] = 0;
      taken[p] = 0;
      restart_packet[p] = 0;
      drops_open[p] = 0;
      again_open[p] = 1'b0;
      rewind_next[p] = 1'b0;
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // ERDY goes out in the cycle it is offered when nothing else is held
    $display("%0t: %s, ERDY in one cycle", $time, SETTING);
    for (int p = 0; p < 4; p++) begin
      check_erdy_latency(p);
      repeat (3) @(negedge clk);
    end

    // one partition streams 1,024-byte packets at one word a cycle
    $display("%0t: %s, throughput", $time, SETTING);
    full_size = 1'b1;
    done_delay_max = 4;
    payload_header_cycle.delete();
    to_make[1] = 12;
    run_until_done(20000);
    for (int i = 2; i < payload_header_cycle.size(); i++) begin
      // 260 words of the partition stream and the cycle that hands the header over, well
      // inside the 268 that the upstream wire needs a packet
      if (payload_header_cycle[i] - payload_header_cycle[i - 1] > 261) begin
        $display("ERROR (%s): %0d cycles between 1,024-byte packets, limit 261", SETTING,
                 payload_header_cycle[i] - payload_header_cycle[i - 1]);
        errors++;
      end
    end
    $display("  %0d cycles between the last two 1,024-byte packets",
             payload_header_cycle[payload_header_cycle.size() - 1] - payload_header_cycle[payload_header_cycle.size() - 2]);
    full_size = 1'b0;

    // every source, random stalls, hub packets, short payloads
    $display("%0t: %s, random traffic", $time, SETTING);
    short_percent = 10;
    own_percent = 20;
    hdr_ready_percent = 70;
    pay_ready_percent = 80;
    done_delay_max = 60;
    run_packets(400, 200000);
    own_percent = 0;

    // rewinds at random while everything runs
    $display("%0t: %s, rewinds", $time, SETTING);
    rewind_per_mille = 5;
    run_packets(300, 200000);
    rewind_per_mille = 0;
    run_until_done(2000);

    // drops that meet a done of their own source, a full rewind, or both
    $display("%0t: %s, restarts against credits and rewinds", $time, SETTING);
    done_percent = 100;
    rewind_percent = 30;
    done_delay_max = 600;
    run_packets(300, 200000);
    done_percent = 0;
    rewind_percent = 0;
    done_delay_max = 60;
    run_until_done(2000);

    // one full payload of each partition in turn among short data packets of the other three,
    // which keep coming while it waits
    $display("%0t: %s, a full payload among shorter ones", $time, SETTING);
    hdr_ready_percent = 100;
    pay_ready_percent = 100;
    done_delay_max = 4;
    for (int k = 0; k < 4; k++) begin
      long_port = k;
      for (int p = 0; p < 4; p++) begin
        to_make[p] = p == k ? 1 : 60;
      end
      run_until_done(200000);
    end
    long_port = -1;
    if (long_streamed != 4) begin
      $display("ERROR (%s): %0d of 4 full payloads streamed", SETTING, long_streamed);
      errors++;
    end
    $display("  at most %0d payloads of the other partitions ahead of a full payload", long_passed_most);

    if (nrdy_seen != nrdy_made.size() || rewinds == 0) begin
      $display("ERROR (%s): %0d of %0d NRDYs, %0d rewinds", SETTING, nrdy_seen, nrdy_made.size(), rewinds);
      errors++;
    end
    for (int p = 0; p < 4; p++) begin
      if (drops_open[p] != 0) begin
        $display("ERROR (%s): %0d dropped payloads of partition %0d never restarted", SETTING, drops_open[p], p);
        errors++;
      end
    end
    if (PREEMPT && (preemptions == 0 || restarts == 0 || offered_again == 0 || restarts_after_credit == 0
                    || restarts_replaced == 0 || waiting_replaced == 0)) begin
      $display("ERROR (%s): %0d payloads dropped, %0d restarts, %0d dropped packets offered again, %0d restarts after a credit, %0d replaced by a rewind",
               SETTING, preemptions, restarts, offered_again, restarts_after_credit, restarts_replaced + waiting_replaced);
      errors++;
    end
    if (!PREEMPT && preemptions + restarts != 0) begin
      $display("ERROR (%s): %0d payloads dropped, %0d restarts", SETTING, preemptions, restarts);
      errors++;
    end
    $display("hub_up_arb_tb, %s: packets %0d %0d %0d %0d, %0d NRDY, %0d rewinds, %0d ERDY latency checks", SETTING,
             released[0], released[1], released[2], released[3], nrdy_seen, rewinds, erdy_latency_checks);
    if (PREEMPT) begin
      $display("hub_up_arb_tb, %s: %0d payloads dropped, %0d restarts, %0d dropped packets offered again, %0d restarts after a credit",
               SETTING, preemptions, restarts, offered_again, restarts_after_credit);
      $display("hub_up_arb_tb, %s: %0d restarts replaced by a rewind in their own cycle and %0d while held by a credit",
               SETTING, restarts_replaced, waiting_replaced);
    end
    finished = 1'b1;
  end

endmodule
