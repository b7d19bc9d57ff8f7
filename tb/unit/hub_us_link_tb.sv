`timescale 1ns/1ps

// upstream link against a host partner: packets of four partitions and the hub's own,
// receive ring cut-through, replay from the ring, rewind, stops and throughput
module hub_us_link_tb;
  import hub_pkg::*;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic pclk_run = 1'b1;
  logic rst_n = 1'b0;
  logic phy_status = 1'b0;
  real  pclk_half = 4.01;
  logic [1:0] link_state = LINK_U0;

  always #4.0 clk_core = !clk_core;

  always begin
    #(pclk_half);
    if (pclk_run) begin
      pclk = !pclk;
    end
  end

  logic core_rst_n;

  hub_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_n),
    .test_mode(1'b0),
    .rst_out_n(core_rst_n)
  );

  logic [31:0] pipe_tx_data;
  logic [3:0]  pipe_tx_datak;
  logic [31:0] pipe_rx_data;
  logic [3:0]  pipe_rx_datak;
  logic        pipe_rx_valid;
  logic [2:0]  pipe_rx_status;
  logic        link_exit_req;
  logic        dn_hdr_valid;
  logic        dn_hdr_ready = 1'b0;
  logic [95:0] dn_hdr;
  logic        dn_pay_valid;
  logic        dn_pay_ready = 1'b0;
  logic [31:0] dn_pay_data;
  logic [1:0]  dn_pay_kind;
  logic        us_hdr_valid = 1'b0;
  logic        us_hdr_ready;
  logic [95:0] us_hdr = '0;
  logic [2:0]  us_hdr_src = '0;
  logic        us_hdr_payload = 1'b0;
  logic        us_pay_valid = 1'b0;
  logic        us_pay_ready;
  logic [31:0] us_pay_data = '0;
  logic        us_pay_last = 1'b0;
  logic        us_done_valid;
  logic [2:0]  us_done_src;
  logic [3:0]  us_rewind;
  logic        us_refill;
  logic        us_refill_full;
  logic        us_refill_open;
  logic [1:0]  us_refill_source;
  logic        us_port_up;
  logic [1:0]  us_link_state;
  logic        us_hdr_error;
  logic        us_payload_error;
  logic        us_retry;

  hub_us_link u_dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .engine_rst_n(core_rst_n),
    .pclk_us(pclk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .pipe_tx_data(pipe_tx_data),
    .pipe_tx_datak(pipe_tx_datak),
    .pipe_rx_data(pipe_rx_data),
    .pipe_rx_datak(pipe_rx_datak),
    .pipe_rx_valid(pipe_rx_valid),
    .pipe_rx_status(pipe_rx_status),
    .pipe_phy_status(phy_status),
    .link_state(link_state),
    .link_exit_req(link_exit_req),
    .dn_hdr_valid(dn_hdr_valid),
    .dn_hdr_ready(dn_hdr_ready),
    .dn_hdr(dn_hdr),
    .dn_pay_valid(dn_pay_valid),
    .dn_pay_ready(dn_pay_ready),
    .dn_pay_data(dn_pay_data),
    .dn_pay_kind(dn_pay_kind),
    .us_hdr_valid(us_hdr_valid),
    .us_hdr_ready(us_hdr_ready),
    .us_hdr(us_hdr),
    .us_hdr_src(us_hdr_src),
    .us_hdr_payload(us_hdr_payload),
    .us_pay_valid(us_pay_valid),
    .us_pay_ready(us_pay_ready),
    .us_pay_data(us_pay_data),
    .us_pay_last(us_pay_last),
    .us_done_valid(us_done_valid),
    .us_done_src(us_done_src),
    .us_rewind(us_rewind),
    .us_refill(us_refill),
    .us_refill_full(us_refill_full),
    .us_refill_open(us_refill_open),
    .us_refill_source(us_refill_source),
    .us_port_up(us_port_up),
    .us_link_state(us_link_state),
    .us_hdr_error(us_hdr_error),
    .us_payload_error(us_payload_error),
    .us_retry(us_retry)
  );

  hub_link_partner #(
    .CREDIT_LIMIT(4),
    .ENTRIES(4)
  ) u_host (
    .pclk(pclk),
    .port_rst_n(u_dut.port_rst_n[1]),
    .in_data(pipe_tx_data),
    .in_k(pipe_tx_datak),
    .out_data(pipe_rx_data),
    .out_k(pipe_rx_datak),
    .out_valid(pipe_rx_valid),
    .out_status(pipe_rx_status)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("%0t ERROR: %s", $realtime, message);
  endfunction

  // From a random start, a flop with an asynchronous reset is cleared only by the first edge
  // that finds its reset low, because the reset never falls. The bench reads the outputs of a
  // domain, checks included, from the edge after the one at which it sees that reset low.
  bit core_reset_done = 0;
  bit pclk_reset_done = 0;

  always @(posedge clk_core) begin
    if (core_rst_n === 1'b0) begin
      core_reset_done <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (u_dut.port_rst_n === 2'b00) begin
      pclk_reset_done <= 1'b1;
    end
  end

  // packets towards the host

  // queues hold source * 65536 + packet number
  int  pend_q [$];
  int  unreleased_q [$];
  int  done_q [$];
  int  source_of [1024];
  int  rewinds = 0;
  int  done_count = 0;
  bit  rewound [5];
  bit  pay_gaps = 1;
  bit  paused [5];
  int  offered = 0;
  realtime done_time [1024];

  function automatic int first_of(ref int queue [$], input int src);
    foreach (queue[i]) begin
      if (queue[i] / 65536 == src) begin
        return i;
      end
    end
    return -1;
  endfunction

  always @(posedge clk_core) begin
    int slot;
    int moved [$];
    if (core_reset_done && us_done_valid) begin
      slot = first_of(unreleased_q, int'(us_done_src));
      if (slot < 0) begin
        fail($sformatf("done for source %0d with nothing held", us_done_src));
      end else begin
        done_time[unreleased_q[slot] % 65536] = $realtime;
        done_q.push_back(unreleased_q[slot]);
        unreleased_q.delete(slot);
      end
      done_count++;
    end
    for (int p = 0; p < 4; p++) begin
      if (core_reset_done && us_rewind[p]) begin
        rewinds++;
        rewound[p] = 1;
        moved.delete();
        slot = first_of(unreleased_q, p);
        while (slot >= 0) begin
          moved.push_back(unreleased_q[slot]);
          unreleased_q.delete(slot);
          slot = first_of(unreleased_q, p);
        end
        for (int i = moved.size() - 1; i >= 0; i--) begin
          pend_q.push_front(moved[i]);
        end
      end
    end
  end

  // while entries wait for their packets, only the source of the oldest may offer, and only
  // while open, and the hub's own packets while the header buffer has a free slot
  function automatic bit refill_closed(input int src);
    if (src == 4) begin
      return us_refill_full;
    end
    return us_refill && !(us_refill_open && int'(us_refill_source) == src);
  endfunction

  // inputs change half a cycle before the edge that samples them
  initial begin : arbiter
    int src;
    int id;
    int slot;
    int length;
    bit data;
    src = 0;
    forever begin
      @(negedge clk_core);
      slot = -1;
      for (int i = 0; i < 5 && slot < 0; i++) begin
        slot = paused[(src + i) % 5] || refill_closed((src + i) % 5) ? -1 : first_of(pend_q, (src + i) % 5);
        if (slot >= 0) begin
          src = (src + i) % 5;
        end
      end
      if (slot >= 0) begin
        id = pend_q[slot] % 65536;
        data = u_host.is_data(u_host.pkt_dw0[id]);
        length = u_host.length_of(id);
        rewound[src] = 0;
        us_hdr_valid = 1'b1;
        us_hdr = u_host.header_of(id);
        us_hdr_src = 3'(src);
        us_hdr_payload = data && length > 0;
        // ready follows the offer combinationally, so it is sampled once it has settled
        #1;
        while (!us_hdr_ready && !rewound[src] && !refill_closed(src)) begin
          @(negedge clk_core);
        end
        if (rewound[src] || refill_closed(src)) begin
          us_hdr_valid = 1'b0;
        end else begin
          @(negedge clk_core);
          us_hdr_valid = 1'b0;
          pend_q.delete(first_of(pend_q, src));
          unreleased_q.push_back(src * 65536 + id);
          offered++;
          if (data && length > 0) begin
            // a rewind of the source ends the payload at once, without a last word
            for (int w = 0; w < u_host.words_of(length) && !rewound[src]; w++) begin
              if (pay_gaps && $urandom_range(7) == 0) begin
                us_pay_valid = 1'b0;
                @(negedge clk_core);
              end
              us_pay_valid = !rewound[src];
              us_pay_data = u_host.payload_word(id, w, length);
              us_pay_last = w == u_host.words_of(length) - 1;
              while (!us_pay_ready && !rewound[src]) begin
                @(negedge clk_core);
              end
              if (!rewound[src]) begin
                @(negedge clk_core);
              end
            end
            us_pay_valid = 1'b0;
            us_pay_last = 1'b0;
          end
        end
        src = (src + 1) % 5;
      end
    end
  end

  // packets from the host

  int  dn_expect [$];
  int  dn_got [$];
  int  dn_aborts = 0;
  int  dn_cut_ok [$];

  // the discard scene holds a payload's end word until end_release, and takes every header
  bit  end_hold = 0;
  bit  end_release = 0;

  initial begin : downstream
    int id;
    int length;
    int index;
    logic [95:0] header;
    wait (core_reset_done);
    forever begin
      @(negedge clk_core);
      dn_hdr_ready = end_hold || $urandom_range(3) != 0;
      if (dn_hdr_valid && dn_hdr_ready) begin
        header = dn_hdr;
        id = int'(header[79:64]);
        if (header !== u_host.header_of(id)) begin
          fail($sformatf("downstream header %h does not match packet %0d", header, id));
        end
        dn_got.push_back(id);
        if (u_host.is_data(header[31:0])) begin
          length = u_host.length_of(id);
          index = 0;
          @(negedge clk_core);
          dn_hdr_ready = 1'b0;
          forever begin
            dn_pay_ready = $urandom_range(3) != 0;
            if (end_hold) begin
              dn_pay_ready = dn_pay_kind == KIND_PAYLOAD || end_release;
            end
            if (dn_pay_valid && dn_pay_ready) begin
              if (dn_pay_kind == KIND_PAYLOAD) begin
                if (dn_pay_data !== u_host.payload_word(id, index, length)) begin
                  fail($sformatf("downstream packet %0d word %0d is %h", id, index, dn_pay_data));
                end
                index++;
              end else begin
                if (dn_pay_kind == KIND_END_GOOD && index != u_host.words_of(length)) begin
                  fail($sformatf("downstream packet %0d ended good after %0d words", id, index));
                end
                if (dn_pay_kind == KIND_END_ABORT) begin
                  dn_aborts++;
                  void'(dn_got.pop_back());
                end
                @(negedge clk_core);
                dn_pay_ready = 1'b0;
                break;
              end
            end
            @(negedge clk_core);
          end
        end
      end
    end
  end

  // pclk side measurements

  // a header is never offered while the previous data header's end word is outstanding
  bit payload_open = 0;

  always @(negedge clk_core) begin
    if (core_reset_done && dn_hdr_valid && payload_open) begin
      fail("header offered before the end word of the previous data packet was taken");
    end
    if (core_reset_done && dn_hdr_valid && dn_hdr_ready && u_host.is_data(dn_hdr[31:0])) begin
      payload_open = 1;
    end else if (dn_pay_valid && dn_pay_ready && dn_pay_kind != KIND_PAYLOAD) begin
      payload_open = 0;
    end
  end

  // the transmitter never loads idle while it holds a visible packet and a credit for it
  int idle_faults = 0;

  always @(negedge pclk) begin
    if (pclk_reset_done && u_dut.u_pipe_tx.phase == 4'd0 && !u_dut.tx_lc_valid && u_dut.u_link.u_pclk.tx_on
        && u_dut.u_link.u_pclk.tx_state == 3'd1 && u_dut.u_link.u_pclk.rd != u_dut.u_link.u_pclk.push_count
        && !u_dut.u_link.u_pclk.rd_void
        && (u_dut.u_link.u_pclk.rd_replay || u_dut.u_link.u_pclk.credit != 3'd0)
        && !u_dut.tx_hp_taken) begin
      idle_faults++;
      if (idle_faults < 4) begin
        fail("idle loaded while a packet and a credit are held");
      end
    end
  end

  // The host's credits as the hub has received them. A header under a number never sent since
  // the restart takes one, and a header under a number of the replay window takes none.
  int         host_credits = 0;
  bit         advert_taken = 0;
  logic [2:0] number_new = '0;

  always @(posedge pclk) begin
    if (pclk_reset_done) begin
      if (u_dut.port_rst_n[1] !== 1'b1) begin
        host_credits = 0;
        advert_taken = 0;
      end else begin
        if (u_dut.tx_hp_taken && u_dut.tx_hp_seq == number_new) begin
          number_new++;
          if (host_credits == 0) begin
            fail($sformatf("header %0d sent beyond the host's credits", u_dut.tx_hp_seq));
          end else begin
            host_credits--;
          end
        end
        if (u_dut.rx_lc_valid && u_dut.rx_lc_type == LC_LGOOD && !advert_taken) begin
          advert_taken = 1;
          number_new = u_dut.rx_lc_arg + 3'd1;
        end
        if (u_dut.rx_lc_valid && u_dut.rx_lc_type == LC_LCRD) begin
          host_credits++;
        end
      end
    end
  end

  int discard_takes = 0;

  always @(negedge clk_core) begin
    if (core_reset_done && dn_hdr_valid && dn_hdr_ready && u_dut.discard_start) begin
      discard_takes++;
    end
  end

  int ring_replays = 0;
  int void_replays = 0;

  always @(negedge clk_core) begin
    if (core_reset_done && u_dut.replay_go) begin
      if (u_dut.replay_void) begin
        void_replays++;
      end else begin
        ring_replays++;
      end
    end
  end

  int hpstart_count = 0;
  realtime hpstart_time [$];

  always @(negedge pclk) begin
    if (pclk_reset_done && pipe_tx_datak == 4'hF && pipe_tx_data == W_HPSTART) begin
      hpstart_count++;
      hpstart_time.push_back($realtime);
    end
  end

  // A packet is acknowledged and fully sent only after the last word of its latest copy, so
  // us_done must not fall between the edge that loads a copy's HPSTART and the edge that
  // loads its last word (the word with the EPF of DPPEND, or the link control word of a
  // header without payload). A copy cut by a stop ends at the port reset. Words are taken
  // 1 ns after the edge that loads them, because a word loaded just before a stop sees no
  // falling edge.
  int         wire_pos = -1;
  int         wire_id = 0;
  bit         wire_data = 0;
  int         wire_end = 0;
  logic [2:0] wire_seq = '0;
  realtime    wire_start = 0;
  int         copies [1024];
  int         copies_checked = 0;
  int         replay_acks = 0;
  int         lbad_inside = 0;

  function automatic void close_copy();
    if (wire_id != 0) begin
      copies_checked++;
      if (done_time[wire_id] >= wire_start) begin
        fail($sformatf("us_done for packet %0d at %0t while its copy %0d was on the wire from %0t", wire_id,
                       done_time[wire_id], copies[wire_id], wire_start));
      end
    end
    wire_pos = -1;
    wire_id = 0;
  endfunction

  always @(posedge pclk) begin
    #1;
    if (pclk_reset_done) begin
      if (u_dut.port_rst_n[1] !== 1'b1) begin
        if (wire_pos >= 0) begin
          close_copy();
        end
      end else if (pipe_tx_datak == 4'hF && pipe_tx_data == W_HPSTART) begin
        wire_pos = 0;
        wire_id = 0;
        wire_start = $realtime - 1.0;
      end else if (wire_pos >= 0) begin
        wire_pos++;
        if (wire_pos == 1) begin
          wire_data = u_host.is_data(pipe_tx_data);
        end else if (wire_pos == 2) begin
          wire_end = 7 + u_host.words_of(int'(pipe_tx_data[31:16]));
        end else if (wire_pos == 3) begin
          wire_id = int'(pipe_tx_data[15:0]);
          copies[wire_id]++;
        end else if (wire_pos == 4) begin
          wire_seq = pipe_tx_data[18:16];
          if (!wire_data) begin
            close_copy();
          end
        end else if (wire_pos == wire_end || (pipe_tx_datak == 4'hF && pipe_tx_data == W_DPPABORT)) begin
          close_copy();
        end
      end

      // the traces of counterexamples 3 and 4: the LGOOD for a copy sent again, and LBAD, arriving inside it
      if (wire_pos >= 0 && u_dut.rx_lc_valid) begin
        if (u_dut.rx_lc_type == LC_LGOOD && wire_pos >= 4 && u_dut.rx_lc_arg == wire_seq && copies[wire_id] > 1) begin
          replay_acks++;
        end
        if (u_dut.rx_lc_type == LC_LBAD && wire_data) begin
          lbad_inside++;
        end
      end
    end
  end

  // tasks

  int next_id = 1;

  function automatic int new_packet(input bit data, input int length);
    int id;
    id = next_id;
    next_id++;
    u_host.define(id, data, length);
    return id;
  endfunction

  function automatic void to_host(input int src, input bit data, input int length);
    int id;
    id = new_packet(data, length);
    source_of[id] = src;
    pend_q.push_back(src * 65536 + id);
  endfunction

  function automatic void from_host(input bit data, input int length, input bit expected);
    int id;
    id = new_packet(data, length);
    u_host.new_q.push_back(id);
    if (expected) begin
      dn_expect.push_back(id);
    end
  endfunction

  function automatic bit busy();
    bit any;
    any = u_host.new_q.size() > 0 || u_host.held_id.size() > 0 || us_hdr_valid || dn_got.size() < dn_expect.size();
    return any || pend_q.size() > 0 || unreleased_q.size() > 0;
  endfunction

  // idle must hold for a hundred cycles in a row
  task automatic wait_idle(input int limit);
    int count;
    int quiet;
    count = 0;
    quiet = 0;
    while (quiet < 100 && count < limit) begin
      @(negedge clk_core);
      count++;
      quiet = busy() ? 0 : quiet + 1;
    end
    if (count >= limit) begin
      fail("traffic did not finish");
    end
  endtask

  task automatic phy_start();
    repeat (20) @(posedge pclk);
    phy_status <= 1'b1;
    @(posedge pclk);
    phy_status <= 1'b0;
  endtask

  task automatic stop_clock(input int core_cycles);
    pclk_run = 1'b0;
    repeat (core_cycles) @(posedge clk_core);
    if (us_port_up) begin
      fail("port still up with its clock stopped");
    end
    pclk_run = 1'b1;
    phy_start();
  endtask

  // every packet reaches the host once, in order for each source
  task automatic check_host(input string name);
    int seen [1024];
    int last [5];
    int id;
    int total;
    total = done_q.size();
    for (int p = 0; p < 5; p++) begin
      last[p] = 0;
    end
    foreach (u_host.got_q[i]) begin
      id = u_host.got_q[i];
      seen[id]++;
      if (seen[id] > 1) begin
        fail($sformatf("%s: packet %0d reached the host twice", name, id));
      end
      if (id < last[source_of[id]]) begin
        fail($sformatf("%s: packet %0d of source %0d out of order", name, id, source_of[id]));
      end
      last[source_of[id]] = id;
    end
    if (u_host.got_q.size() != offered_unique()) begin
      fail($sformatf("%s: %0d packets at the host, %0d sent", name, u_host.got_q.size(), offered_unique()));
    end
    if (total != u_host.got_q.size()) begin
      fail($sformatf("%s: %0d done reports for %0d packets", name, total, u_host.got_q.size()));
    end
    if (dn_got.size() != dn_expect.size()) begin
      fail($sformatf("%s: %0d packets downstream, %0d expected", name, dn_got.size(), dn_expect.size()));
    end else begin
      foreach (dn_got[i]) begin
        if (dn_got[i] != dn_expect[i]) begin
          fail($sformatf("%s: downstream packet %0d is %0d, %0d expected", name, i, dn_got[i], dn_expect[i]));
        end
      end
    end
    $display("%0t %s: %0d at the host, %0d downstream, %0d rewinds, errors so far %0d", $realtime, name,
             u_host.got_q.size(), dn_got.size(), rewinds, errors + u_host.errors);
  endtask

  int made_up = 0;

  function automatic int offered_unique();
    return next_id - 1 - made_up;
  endfunction

  // scenes

  initial begin
    int id;
    int start;
    realtime take_time;
    realtime total;
    int count;
    int aborts_before;
    int acks_before;
    int lbad_before;

    void'($value$plusargs("pclk_half=%f", pclk_half));
    repeat (5) @(posedge clk_core);
    rst_n = 1'b1;
    phy_start();
    repeat (100) @(posedge clk_core);
    if (!us_port_up) begin
      fail("port not up after reset");
    end

    // both ways, all sources
    for (int i = 0; i < 20; i++) begin
      to_host(i % 5, (i % 5) != 4 && (i % 3) != 0, (i % 5) == 4 ? 0 : $urandom_range(1024));
    end
    for (int i = 0; i < 12; i++) begin
      from_host(i % 3 != 0, $urandom_range(1024), 1);
      made_up++;
    end
    wait_idle(50000);
    check_host("basic");

    // ERDY path: a header taken while the link is idle reaches the PIPE within five PCLK cycles
    repeat (200) @(posedge clk_core);
    start = hpstart_count;
    @(negedge clk_core);
    id = new_packet(0, 0);
    source_of[id] = 4;
    us_hdr_valid = 1'b1;
    us_hdr = u_host.header_of(id);
    us_hdr_src = 3'd4;
    us_hdr_payload = 1'b0;
    while (!us_hdr_ready) @(negedge clk_core);
    @(posedge clk_core);
    take_time = $realtime;
    @(negedge clk_core);
    us_hdr_valid = 1'b0;
    unreleased_q.push_back(4 * 65536 + id);
    while (hpstart_count == start) @(negedge pclk);
    $display("header taken to HPSTART loaded: %0.1f ns", hpstart_time[hpstart_time.size() - 1] - 4.0 - take_time);
    if (hpstart_time[hpstart_time.size() - 1] - 4.0 - take_time > 5 * 8.1) begin
      fail("header to HPSTART longer than five PCLK cycles");
    end
    wait_idle(5000);
    check_host("erdy path");

    // LBAD with the payloads whole in the ring: replay from the ring
    acks_before = replay_acks;
    lbad_before = lbad_inside;
    u_host.corrupt_next = 1;
    to_host(0, 1, 400);
    to_host(1, 0, 0);
    to_host(2, 1, 100);
    wait_idle(20000);
    if (u_host.lbad_sent != 1 || rewinds != 0) begin
      fail($sformatf("replay from the ring: %0d LBAD, %0d rewinds", u_host.lbad_sent, rewinds));
    end
    if (lbad_inside == lbad_before || replay_acks == acks_before) begin
      fail($sformatf("replay from the ring: %0d LBAD inside a data packet, %0d copies sent again acknowledged on the wire",
                     lbad_inside - lbad_before, replay_acks - acks_before));
    end
    check_host("lbad, whole");

    // LBAD after the ring has moved on: rewind of the partitions, the hub's own packets replayed
    u_host.lgood_delay = 700;
    pay_gaps = 0;
    to_host(0, 1, 1024);
    to_host(1, 1, 1024);
    to_host(4, 0, 0);
    to_host(2, 1, 1024);
    repeat (350) @(posedge clk_core);
    u_host.corrupt_next = 1;
    to_host(3, 0, 0);
    repeat (200) @(posedge clk_core);
    u_host.lgood_delay = 0;
    wait_idle(50000);
    if (rewinds == 0) begin
      fail("no rewind after LBAD with the ring overwritten");
    end
    check_host("lbad, rewind");

    // cut-through: a stop in a payload from the host ends it with an abort
    aborts_before = dn_aborts;
    start = u_host.cycle;
    from_host(1, 1024, 1);
    made_up++;
    from_host(1, 64, 1);
    made_up++;
    repeat (150) @(posedge pclk);
    stop_clock(60);
    wait_idle(30000);
    if (dn_aborts != aborts_before + 1) begin
      fail($sformatf("stop in a payload from the host: %0d aborts", dn_aborts - aborts_before));
    end
    check_host("stop in receive");

    // Recovery with the PCLK running cuts a 1,024-byte payload from the host, with a header-only
    // packet behind it, at each word from the first payload word to two words past DPPEND. The
    // host sends both again clean after the restart, and each must arrive once and give back its
    // credit.
    for (int cut = 6; cut <= 265; cut++) begin
      int lbad_seen_before;
      lbad_seen_before = u_host.lbad_seen;
      id = next_id;
      from_host(1, 1024, 1);
      from_host(0, 0, 1);
      made_up += 2;
      u_host.cut_hit = 0;
      u_host.cut_tx_id = id;
      u_host.cut_tx_pos = cut < 263 ? cut : 263;
      count = 0;
      while (!u_host.cut_hit && count < 5000) begin
        @(posedge pclk);
        count++;
      end
      if (!u_host.cut_hit) begin
        fail($sformatf("recovery at word %0d: the word was never sent", cut));
      end
      u_host.cut_hit = 0;
      repeat (cut - u_host.cut_tx_pos) @(posedge pclk);
      @(negedge pclk);
      link_state = LINK_U1;
      repeat (120) @(posedge pclk);
      @(negedge pclk);
      link_state = LINK_U0;
      wait_idle(20000);
      if (u_host.credits != 4) begin
        fail($sformatf("recovery at word %0d: the host holds %0d of the hub's 4 credits", cut, u_host.credits));
      end
      if (u_host.lbad_seen != lbad_seen_before) begin
        fail($sformatf("recovery at word %0d: the copy sent again was answered with LBAD", cut));
      end
      if (dn_got.size() != dn_expect.size()) begin
        fail($sformatf("recovery at word %0d: %0d packets downstream, %0d expected", cut, dn_got.size(),
                       dn_expect.size()));
        break;
      end
    end
    check_host("recovery in receive");

    // A header-only packet and a 1,024-byte data packet from the host wait in the header store
    // behind the end word of the data packet before them, and a stop 46 words into the second
    // payload drops its copy from the store. The end word is taken from 10 to 26 cycles after the
    // last PCLK edge, so that the header-only packet is taken as the dropped copy's end record
    // starts the discard, at the fold or around it. Random first lengths, stop words and
    // releases follow.
    discard_takes = 0;
    end_hold = 1;
    for (int trial = 0; trial < 49; trial++) begin
      int delay;
      delay = trial < 17 ? 10 + trial : $urandom_range(6, 30);
      end_release = 0;
      from_host(1, trial < 17 ? 1024 : $urandom_range(1, 1024), 1);
      from_host(0, 0, 1);
      id = next_id;
      from_host(1, 1024, 1);
      made_up += 3;
      u_host.cut_hit = 0;
      u_host.cut_tx_id = id;
      u_host.cut_tx_pos = trial < 17 ? 6 + 46 : $urandom_range(6, 261);
      count = 0;
      while (!u_host.cut_hit && count < 5000) begin
        @(posedge pclk);
        count++;
      end
      if (!u_host.cut_hit) begin
        fail($sformatf("discard trial %0d: the word was never sent", trial));
      end
      u_host.cut_hit = 0;
      #0.1;
      pclk_run = 1'b0;
      repeat (delay) @(posedge clk_core);
      @(negedge clk_core);
      end_release = 1;
      repeat (60 - delay) @(posedge clk_core);
      pclk_run = 1'b1;
      phy_start();
      wait_idle(20000);
    end
    end_hold = 0;
    end_release = 0;
    $display("headers taken as a discard starts: %0d", discard_takes);
    if (discard_takes == 0) begin
      fail("no header was taken as a discard started");
    end
    check_host("discard with a header taken");

    // stops while sending to the host, with a host that acknowledges a data packet after its
    // whole payload, since an early host can lose a packet whose DPPEND a stop cuts (counterexample 5)
    u_host.ack_whole = 1;
    pay_gaps = 1;
    for (int i = 0; i < 16; i++) begin
      to_host(i % 5, (i % 5) != 4, (i % 5) == 4 ? 0 : 1024);
    end
    repeat (600) @(posedge clk_core);
    stop_clock(60);
    repeat (900) @(posedge clk_core);
    stop_clock(80);
    wait_idle(80000);
    u_host.ack_whole = 0;
    check_host("stops in transmit");

    // throughput: 1,024-byte packets back to back with one ACK from the host for each
    pay_gaps = 0;
    repeat (200) @(posedge clk_core);
    for (int i = 0; i < 24; i++) begin
      to_host(i % 4, 1, 1024);
    end
    fork
      begin
        int got;
        got = u_host.got_q.size();
        while (busy()) begin
          @(posedge pclk);
          if (u_host.got_q.size() > got) begin
            got++;
            from_host(0, 0, 1);
            made_up++;
          end
        end
      end
    join_none
    start = hpstart_time.size();
    wait_idle(100000);
    count = 0;
    total = 0;
    for (int i = start + 4; i < hpstart_time.size() - 1; i++) begin
      if (hpstart_time[i + 1] - hpstart_time[i] < 3000) begin
        total += hpstart_time[i + 1] - hpstart_time[i];
        count++;
      end
    end
    if (count > 0) begin
      $display("FIGURE payload_cycles %0.1f", total / count / (2.0 * pclk_half));
      if (total / count / (2.0 * pclk_half) > 270.0) begin
        fail("more than 270 cycles per 1,024-byte packet");
      end
    end else begin
      fail("no throughput figure");
    end
    check_host("throughput");

    // A stop in the payload of a 924-byte packet of port 3 after a data packet of port 0 has
    // overwritten its start in the ring, so the restart voids both and a header-only packet of
    // port 2, and the hub's own packet between them goes first, on the one credit advertised.
    // The host rejects it. After LRTY only port 2 offers again, and its packet needs a credit.
    u_host.entry_limit = 1;
    stop_clock(60);
    wait_idle(5000);
    begin
      int ids [4];
      int voids_before;
      int lbad_count;
      voids_before = void_replays;
      lbad_count = u_host.lbad_sent;
      start = hpstart_count;
      count = offered;
      to_host(3, 1, 924);
      ids[0] = next_id - 1;
      while (offered == count) @(negedge clk_core);
      to_host(4, 0, 0);
      while (offered == count + 1) @(negedge clk_core);
      to_host(0, 1, 400);
      while (offered == count + 2) @(negedge clk_core);
      to_host(2, 0, 0);
      while (offered == count + 3 || us_pay_valid) @(negedge clk_core);
      repeat (20) @(negedge clk_core);
      if (hpstart_count != start + 1 || wire_id != ids[0] || wire_pos < 5) begin
        fail($sformatf("void replay credits: not inside the first payload (%0d headers, packet %0d word %0d)",
                       hpstart_count - start, wire_id, wire_pos));
      end
      u_host.corrupt_next = 1;
      paused[0] = 1;
      paused[3] = 1;
      stop_clock(60);
      while (u_host.lbad_sent == lbad_count || u_dut.u_link.u_pclk.tx_state != 3'd1) @(negedge clk_core);
      repeat (400) @(negedge clk_core);
      paused[0] = 0;
      paused[3] = 0;
      wait_idle(30000);
      if (void_replays == voids_before || u_host.lbad_sent != lbad_count + 1) begin
        fail($sformatf("void replay credits: %0d void replays, %0d LBAD", void_replays - voids_before,
                       u_host.lbad_sent - lbad_count));
      end
    end
    check_host("void replay credits");

    // The host accepts a full packet of port 1 and loses its LGOOD, and it rejects a header of
    // port 0 behind it. A short packet of port 2 then overwrites the first payload in the ring,
    // so the replay voids all three. Port 1 offers again last, and its packet must still go
    // out under the number that the host accepted.
    u_host.entry_limit = 4;
    stop_clock(60);
    wait_idle(5000);
    begin
      int rewinds_before;
      int voids_before;
      rewinds_before = rewinds;
      voids_before = void_replays;
      start = hpstart_count;
      count = offered;
      u_host.drop_lgood = 1;
      to_host(1, 1, 1024);
      while (offered == count) @(negedge clk_core);
      paused[1] = 1;
      while (hpstart_count == start) @(negedge clk_core);
      repeat (10) @(negedge clk_core);
      u_host.corrupt_next = 1;
      to_host(0, 0, 0);
      to_host(2, 1, 64);
      while (rewinds == rewinds_before && offered < count + 3 + 400) @(negedge clk_core);
      repeat (400) @(negedge clk_core);
      paused[1] = 0;
      wait_idle(30000);
      if (void_replays == voids_before || u_host.lgoods_dropped == 0) begin
        fail($sformatf("lgood lost, void: %0d void replays, %0d LGOODs dropped", void_replays - voids_before,
                       u_host.lgoods_dropped));
      end
    end
    check_host("lgood lost, void");

    errors += u_host.errors;
    $display("rewinds %0d, done reports %0d, LBAD sent %0d, LBAD seen %0d, aborts %0d, replays from the ring %0d, with rewind %0d",
             rewinds, done_count, u_host.lbad_sent, u_host.lbad_seen, dn_aborts, ring_replays, void_replays);
    $display("copies checked against us_done %0d, copies sent again and acknowledged on the wire %0d",
             copies_checked, replay_acks);
    if (errors == 0) begin
      $display("PASS hub_us_link_tb");
    end else begin
      $display("FAIL hub_us_link_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL hub_us_link_tb: watchdog");
    $finish;
  end

endmodule
