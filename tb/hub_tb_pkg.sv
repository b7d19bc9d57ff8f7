`timescale 1ns/1ps

package hub_tb_pkg;

  // framing words
  localparam logic [31:0] W_HPSTART = 32'hF7FBFBFB;
  localparam logic [31:0] W_DPPSTART = 32'hF75C5C5C;
  localparam logic [31:0] W_DPPEND = 32'hF7FDFDFD;
  localparam logic [31:0] W_DPPABORT = 32'hF77C7C7C;
  localparam logic [31:0] W_LCSTART = 32'hF7FEFEFE;
  localparam logic [31:0] W_SKP = 32'h3C3C3C3C;

  // link commands
  localparam int LC_LGOOD = 0;
  localparam int LC_LCRD = 1;
  localparam int LC_LRTY = 2;
  localparam int LC_LBAD = 3;

  // header types and transaction subtypes
  localparam logic [4:0] TYPE_TP = 5'h04;
  localparam logic [4:0] TYPE_DP = 5'h08;
  localparam logic [3:0] SUB_ACK = 4'h1;
  localparam logic [3:0] SUB_NRDY = 4'h2;
  localparam logic [3:0] SUB_ERDY = 4'h3;

  // sides: 0 to 3 the device on downstream port k, 4 the host
  localparam int SIDES = 5;
  localparam int HOST = 4;
  localparam int NOWHERE = 15;

  // expected outcome of a packet
  localparam int OUT_DELIVER = 0;
  localparam int OUT_MAY_NRDY = 1;
  localparam int OUT_NRDY = 2;
  localparam int OUT_DROP_ROUTE = 3;
  localparam int OUT_DROP_ERROR = 4;

  // packet state
  localparam int ST_FREE = 0;
  localparam int ST_QUEUED = 1;
  localparam int ST_DELIVERED = 2;
  localparam int ST_NRDYED = 3;
  localparam int ST_LOST = 4;
  localparam int ST_DROPPED = 5;

  // injections carried by a packet, case file word 7
  localparam int INJ_HEADER_CRC = 1;
  localparam int INJ_PAYLOAD_CRC = 2;
  localparam int INJ_ABORT = 4;
  localparam int INJ_STATUS_HEADER = 8;
  localparam int INJ_STATUS_PAYLOAD = 16;
  localparam int INJ_MIXED_K = 32;
  localparam int INJ_FAR_CRC = 64;
  localparam int INJ_NO_BLOCK = 128;
  localparam int INJ_FAR_PAYLOAD = 512;
  localparam int INJ_LENGTH = 1024;
  localparam int INJ_PAYLOAD_ANY = INJ_PAYLOAD_CRC | INJ_ABORT | INJ_STATUS_PAYLOAD | INJ_LENGTH;
  localparam int INJ_HEADER_ANY = INJ_HEADER_CRC | INJ_STATUS_HEADER | INJ_MIXED_K;

  localparam int MAX_PACKETS = 16384;
  localparam int TAG_FLAG = 32'h8000_0000;

  // credits a hub receiver gives when it holds nothing
  localparam int FULL_CREDITS_PORT = 2;
  localparam int FULL_CREDITS_UPSTREAM = 4;

  // verdict
  int errors = 0;
  int verbose = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t ns: %s", $time, message);
    end
  endfunction

  function automatic void note(string message);
    if (verbose != 0) begin
      $display("%0t ns: %s", $time, message);
    end
  endfunction

  // crc-5 over bits 10:0, bit 0 first; the remainder goes in highest term first from bit 11
  function automatic logic [4:0] crc5(input logic [10:0] value);
    logic [4:0] state;
    logic [4:0] field;
    logic top;
    state = 5'h1F;
    for (int i = 0; i <= 10; i++) begin
      top = state[4];
      state = {state[3:0], 1'b0};
      if (top != value[i]) begin
        state = state ^ 5'h05;
      end
    end
    for (int i = 0; i < 5; i++) begin
      field[i] = !state[4 - i];
    end
    return field;
  endfunction

  // crc-16 over DW0, DW1, DW2, bit 0 of DW0 first; the remainder goes in highest term first from bit 0
  function automatic logic [15:0] crc16(input logic [31:0] dw0, input logic [31:0] dw1, input logic [31:0] dw2);
    logic [15:0] state;
    logic [15:0] field;
    logic [95:0] bits;
    logic top;
    bits = {dw2, dw1, dw0};
    state = 16'hFFFF;
    for (int i = 0; i < 96; i++) begin
      top = state[15];
      state = {state[14:0], 1'b0};
      if (top != bits[i]) begin
        state = state ^ 16'h100B;
      end
    end
    for (int i = 0; i < 16; i++) begin
      field[i] = !state[15 - i];
    end
    return field;
  endfunction

  // crc-32 register update by the first bytes of a data word, reflected; the value sent is the inverse
  function automatic logic [31:0] crc32_word(input logic [31:0] state_in, input logic [31:0] word, input int bytes = 4);
    logic [31:0] state;
    logic low;
    state = state_in;
    for (int i = 0; i < 8 * bytes; i++) begin
      low = state[0];
      state = state >> 1;
      if (low != word[i]) begin
        state = state ^ 32'hEDB88320;
      end
    end
    return state;
  endfunction

  function automatic logic [15:0] command_word(input int kind, input int argument);
    logic [10:0] info;
    info = {4'(kind), 4'd0, 3'(argument)};
    return {crc5(info), info};
  endfunction

  function automatic logic [15:0] control_word(input int number);
    logic [10:0] info;
    info = {8'd0, 3'(number)};
    return {crc5(info), info};
  endfunction

  function automatic int payload_words(input int length);
    return (length + 3) / 4;
  endfunction

  // payload bytes in word index of a packet
  function automatic int word_bytes(input int length, input int index);
    return (length - index * 4 < 4) ? length - index * 4 : 4;
  endfunction

  // payload word i of a packet, with the unused bytes of the last word zero
  function automatic logic [31:0] payload_word(input logic [31:0] seed, input int index, input int length);
    logic [31:0] x;
    int rest;
    x = seed ^ (32'(index) * 32'h9E3779B9);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    rest = length - index * 4;
    if (rest == 1) begin
      x = x & 32'h0000_00FF;
    end else if (rest == 2) begin
      x = x & 32'h0000_FFFF;
    end else if (rest == 3) begin
      x = x & 32'h00FF_FFFF;
    end
    return x;
  endfunction

  // words after DPPSTART: the payload, CRC-32 and DPPEND packed byte after byte, then logical idle
  function automatic int framed_words(input int length);
    return payload_words(length) + 2;
  endfunction

  // framed word index of a payload, from its payload word (bytes past the length ignored) and its CRC-32
  function automatic void framed_word(input logic [31:0] data, input int length, input int index,
                                      input logic [31:0] crc, output logic [31:0] word, output logic [3:0] k);
    int offset;
    for (int b = 0; b < 4; b++) begin
      offset = 4 * index + b - length;
      k[b] = offset >= 4 && offset < 8;
      if (offset < 0) begin
        word[8 * b +: 8] = data[8 * b +: 8];
      end else if (offset < 4) begin
        word[8 * b +: 8] = crc[8 * offset +: 8];
      end else if (offset < 7) begin
        word[8 * b +: 8] = W_DPPEND[7:0];
      end else if (offset == 7) begin
        word[8 * b +: 8] = W_DPPEND[31:24];
      end else begin
        word[8 * b +: 8] = 8'h00;
      end
    end
  endfunction

  // byte mask of framed word index over the offsets from..to-1, counted from the payload's end
  function automatic logic [31:0] framed_bytes(input int length, input int index, input int from, input int to);
    logic [31:0] mask;
    int offset;
    for (int b = 0; b < 4; b++) begin
      offset = 4 * index + b - length;
      mask[8 * b +: 8] = (offset >= from && offset < to) ? 8'hFF : 8'h00;
    end
    return mask;
  endfunction

  function automatic logic [31:0] payload_crc(input logic [31:0] seed, input int length);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int i = 0; i < payload_words(length); i++) begin
      state = crc32_word(state, payload_word(seed, i, length), word_bytes(length, i));
    end
    return ~state;
  endfunction

  function automatic bit is_data(input logic [31:0] dw0);
    return dw0[4:0] == TYPE_DP;
  endfunction

  // device addresses: port k owns 8k+1 to 8k+7
  function automatic int port_of_address(input int address);
    if (address < 1 || address > 31 || (address % 8) == 0) begin
      return -1;
    end
    return address / 8;
  endfunction

  // packet table, indexed by DW2 bits 13:0
  logic [31:0] pkt_dw0 [MAX_PACKETS];
  logic [31:0] pkt_dw1 [MAX_PACKETS];
  logic [31:0] pkt_seed [MAX_PACKETS];
  int pkt_length [MAX_PACKETS];
  int pkt_source [MAX_PACKETS];
  int pkt_target [MAX_PACKETS];
  int pkt_outcome [MAX_PACKETS];
  int pkt_state [MAX_PACKETS];
  int pkt_inject [MAX_PACKETS];
  bit pkt_sent [MAX_PACKETS];
  realtime pkt_complete [MAX_PACKETS];
  bit pkt_started [MAX_PACKETS];
  // data packets of other ports that started at the host after this one was complete
  int pkt_passed [MAX_PACKETS];
  int next_serial = 1;

  // lists kept in fixed rings, since queues in package arrays are not reliable in every simulator:
  // send order per source and target, skipped packets that still owe an NRDY, transmit queues
  localparam int LISTS = SIDES * SIDES + 2 * SIDES;
  localparam int LIST_SIZE = 4096;
  int list_buffer [LISTS][LIST_SIZE];
  int list_head [LISTS];
  int list_count [LISTS];

  function automatic int order_list(input int source, input int target);
    return source * SIDES + target;
  endfunction

  function automatic int skip_list(input int side);
    return SIDES * SIDES + side;
  endfunction

  function automatic int tx_list(input int side);
    return SIDES * SIDES + SIDES + side;
  endfunction

  function automatic void list_clear(input int list);
    list_head[list] = 0;
    list_count[list] = 0;
  endfunction

  function automatic int list_size(input int list);
    return list_count[list];
  endfunction

  function automatic int list_at(input int list, input int index);
    return list_buffer[list][(list_head[list] + index) % LIST_SIZE];
  endfunction

  function automatic void list_push(input int list, input int value);
    if (list_count[list] >= LIST_SIZE) begin
      fail($sformatf("list %0d full", list));
      return;
    end
    list_buffer[list][(list_head[list] + list_count[list]) % LIST_SIZE] = value;
    list_count[list]++;
  endfunction

  function automatic int list_pop(input int list);
    int value;
    value = list_buffer[list][list_head[list]];
    list_head[list] = (list_head[list] + 1) % LIST_SIZE;
    list_count[list]--;
    return value;
  endfunction

  function automatic void list_remove(input int list, input int index);
    for (int i = index; i < list_count[list] - 1; i++) begin
      list_buffer[list][(list_head[list] + i) % LIST_SIZE] = list_buffer[list][(list_head[list] + i + 1) % LIST_SIZE];
    end
    list_count[list]--;
  endfunction

  // packets bound for the host, in the order their last word reached the hub
  int upstream_complete [$];

  // endpoint bookkeeping of the host
  int endpoint_busy [4096];
  bit entry_pending [256];
  bit entry_owed [256][128];
  int entry_resend [256][8];
  int entry_resends [256];

  // NRDYs that the hub held at a quiet restart of the upstream link, one record a restart; each
  // packet of the host carries the first record at which an earlier copy could still be answered
  localparam int NRDY_SLOTS = 4;

  typedef struct {
    realtime when;
    int mark;
    int need;
    int got;
  } held_record_t;

  held_record_t held_records [$];
  int held_marks;
  int pkt_held_mark [MAX_PACKETS];

  // tallies for the counters
  int tally_drop;
  int tally_down [4];
  int tally_up [4];
  int tally_nrdy [4];
  int tally_erdy;
  int tally_error [SIDES];
  int tally_error_extra [SIDES];
  int tally_down_extra [4];
  int delivered_count;
  int lost_count;

  // partner configuration and state shared with the sequencer
  int cfg_entries [SIDES];
  int cfg_full [SIDES];
  bit cfg_hold_credits [SIDES];
  bit cfg_hold_lgood [SIDES];
  bit cfg_ack_on_header [SIDES];
  bit cfg_coalesce_lgood [SIDES];
  int request_bad_command [SIDES];
  int cfg_lgood_delay [SIDES];
  int cfg_release_min [SIDES];
  int cfg_release_max [SIDES];
  int cfg_skip_rate [SIDES];
  int cfg_invalid_rate [SIDES];
  int cfg_advert_wait [SIDES];
  bit cfg_host_acks;
  bit cfg_idle_check;
  bit cfg_erdy_rotation;
  int erdy_last_port;
  bit cfg_restart_credit_check;
  int cfg_upstream_allowance;
  int request_rogue [SIDES];
  int request_repeat [SIDES];
  int credits_seen [SIDES];
  int entries_used [SIDES];
  bit partner_busy [SIDES];
  int lbad_sent [SIDES];
  int lbad_received [SIDES];
  int restarts [SIDES];
  int advert_credits [SIDES];
  realtime free_time [4];
  bit free_armed [4];
  realtime erdy_time;
  int erdy_seen;
  int nrdy_seen;
  bit header_stop_hit;
  int host_rx_data_packets;
  int cfg_depth;
  int request_blank [SIDES];
  int request_bad_credit [SIDES];
  int request_drop_credit [SIDES];

  // far end faults of the directed scenes: the LGOOD for one packet lost on the wire, and more
  // copies of a packet sent again with its bad payload
  int request_lose_lgood [SIDES] = '{default: -1};
  int request_lose_hub_lgood [SIDES] = '{default: 0};
  int lgood_lost_serial [SIDES] = '{default: -1};
  int request_bad_copies [SIDES] = '{default: 0};

  // the upstream link and the scheduler for the directed scenes, published by the probes bound
  // into them; us_view stays clear in a build without the probes, and the scenes' waits for the
  // design then run to their limits
  bit us_view = 0;
  logic us_core_link_fold = 0;
  logic us_core_end_now = 0;
  logic [1:0] us_core_end_good = '0;
  logic us_core_end_slot = 0;
  logic us_core_acc_now = 0;
  logic us_core_rx_release = 0;
  logic [2:0] us_core_replay_state = '0;
  logic [2:0] us_core_walk = '0;
  logic [2:0] us_core_wr = '0;
  logic [3:0] us_core_keep_q = '0;
  logic [3:0] us_core_void_q = '0;
  logic [3:0][95:0] us_core_hdr_q = '0;
  logic [2:0] us_core_used = '0;
  logic us_link_hdr_take = 0;
  logic [95:0] us_link_hdr = '0;
  logic [3:0] us_link_rewind = '0;
  logic sched_route_valid = 0;
  logic sched_route_ready = 0;
  logic [2:0] sched_nrdy_count = '0;

  // PHY and link training control, side 4 is the upstream PHY
  real phy_period [SIDES];
  bit phy_spread [SIDES];
  real stop_request [SIDES];
  int unstable_request [SIDES];
  int lp_request [SIDES];
  bit lp_clock_stop [SIDES];
  bit auto_exit [SIDES];
  int exit_delay [SIDES];
  bit phy_held [SIDES];
  bit phy_freeze;
  int settle_min;
  int settle_max;
  int phy_pulse_max;

  // PhyStatus of one cycle at the second edge after rst_n rises, and the edge that carried it,
  // counted from rst_n's rise or the clock's restart
  bit status_earliest [SIDES];
  realtime status_capture [SIDES];
  int status_edge [SIDES];

  // a gap that the PHY takes as a restart whatever its length, with PhyStatus on this edge of the
  // return, whether the last restart came from such a gap shorter than a stop, and the time at
  // which each far end last saw the hub's advertisement begin
  int pause_status_edge [SIDES];
  bit restart_paused [SIDES];
  realtime hub_advert_time [SIDES];

  bit pkt_acked [MAX_PACKETS];
  int pkt_resent [MAX_PACKETS];
  int pkt_nrdys [MAX_PACKETS];
  realtime pkt_host_ack [MAX_PACKETS];
  int completions [SIDES];
  int receptions [SIDES];
  int host_payload_index;
  realtime host_data_starts [$];
  realtime host_send_starts [$];
  realtime last_resolved [SIDES];
  bit measure_starts;
  bit reset_done = 0;

  // clk_core rising edges, which no move of link_state may meet
  realtime core_rise = 0;
  real core_period = 0;

  // directed restarts: link training at its shortest, and the advertisement aimed at a cycle
  // relative to the release of one port reset repeater
  bit train_shortest [SIDES];
  bit aim_armed [SIDES];
  int aim_repeater [SIDES];
  int aim_offset [SIDES];

  // each far end's last restart in its own PCLK cycles: first U0 cycle, release of each repeater
  // and the advertisement's first word
  int restart_serial [SIDES];
  int restart_u0 [SIDES];
  int restart_release [SIDES][2];
  int restart_advert [SIDES];

  // release timing over the run
  int late_release_count [SIDES];
  int status_release_count [SIDES];
  int leave_release_count [SIDES];
  int release_margin_min;
  int leave_release_min;
  int leave_release_max;

  // port reset of each link, published by the probe bound into it; reset_view stays clear in a
  // build without the probes (the sign-off bench, netlists), and the far ends then go by the link
  // alone
  bit reset_view [SIDES] = '{default: 0};
  logic [1:0] reset_repeat_in [SIDES];
  logic [1:0] reset_repeat_out [SIDES];
  logic [4:0] reset_settle_count [SIDES];
  logic reset_hold [SIDES];

  function automatic bit reset_view_all();
    foreach (reset_view[s]) begin
      if (!reset_view[s]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // side of a bound probe, from its instance path: the partition u_port0 to u_port3, else the host
  function automatic int probe_side(input string path);
    byte digit;
    for (int k = 0; k + 6 < path.len(); k++) begin
      digit = path.getc(k + 6);
      if (path.substr(k, k + 5) == "u_port" && digit >= "0" && digit <= "3") begin
        return digit - "0";
      end
    end
    return HOST;
  endfunction

  // stop and restart campaign, phases where a stop lands
  localparam int PH_HEADER = 0;
  localparam int PH_PAYLOAD = 1;
  localparam int PH_REPLAY = 2;
  localparam int PH_RESEND = 3;
  localparam int PH_NRDY_ERDY = 4;
  localparam int PH_RELEASE = 5;
  localparam int PH_DOUBLE = 6;
  localparam int PH_SETTLE = 7;
  localparam int PH_IDLE = 8;
  localparam int PHASES = 9;
  localparam int REQUIRED_PHASES = 7;
  localparam int SESSION_SETTLED = 200;

  int view_phase [SIDES];
  bit clock_stopped [SIDES];
  bit stop_overlap [SIDES];
  int stop_count [SIDES];
  int short_count [SIDES];
  int phase_count [SIDES][PHASES];

  // traffic and integrity
  int duplicate_count;
  int reorder_count;
  int early_bad_lost;
  int cut_tx [SIDES];
  int cut_rx [SIDES];

  // credits held by each partner after each restart
  int credit_sessions [SIDES];
  int credit_settled [SIDES];
  int credit_reached [SIDES];
  int credit_peak_min [SIDES];
  int credit_advert_min [SIDES];
  bit session_close_request [SIDES];

  // a partition frees a packet for the host only once the upstream link has confirmed it in
  // a live session, so a pclk_us restart defers it
  realtime host_live_after;

  function automatic void reset_scoreboard();
    for (int i = 0; i < MAX_PACKETS; i++) begin
      pkt_state[i] = ST_FREE;
      pkt_sent[i] = 0;
      pkt_started[i] = 0;
      pkt_inject[i] = 0;
      pkt_acked[i] = 0;
      pkt_resent[i] = 0;
      pkt_nrdys[i] = 0;
      pkt_host_ack[i] = 0;
      pkt_held_mark[i] = 0;
    end
    held_records.delete();
    held_marks = 0;
    for (int s = 0; s < SIDES; s++) begin
      cfg_entries[s] = 4;
      cfg_full[s] = (s == HOST) ? FULL_CREDITS_UPSTREAM : FULL_CREDITS_PORT;
      cfg_hold_credits[s] = 0;
      cfg_hold_lgood[s] = 0;
      cfg_ack_on_header[s] = 0;
      cfg_coalesce_lgood[s] = 0;
      request_bad_command[s] = 0;
      cfg_lgood_delay[s] = 0;
      cfg_release_min[s] = 2;
      cfg_release_max[s] = 8;
      cfg_skip_rate[s] = 0;
      cfg_invalid_rate[s] = 0;
      cfg_advert_wait[s] = 4;
      request_rogue[s] = 0;
      request_repeat[s] = 0;
      credits_seen[s] = 0;
      entries_used[s] = 0;
      partner_busy[s] = 0;
      lbad_sent[s] = 0;
      lbad_received[s] = 0;
      restarts[s] = 0;
      advert_credits[s] = 0;
      tally_error[s] = 0;
      tally_error_extra[s] = 0;
      request_blank[s] = -1;
      request_bad_credit[s] = 0;
      request_drop_credit[s] = 0;
      phy_period[s] = 8.0;
      phy_spread[s] = (s != HOST);
      stop_request[s] = 0;
      unstable_request[s] = 0;
      lp_request[s] = -1;
      lp_clock_stop[s] = 0;
      auto_exit[s] = 1;
      exit_delay[s] = 40;
      phy_held[s] = 0;
      status_earliest[s] = 0;
      status_capture[s] = 0;
      status_edge[s] = 0;
      pause_status_edge[s] = 0;
      restart_paused[s] = 0;
      hub_advert_time[s] = 0;
      train_shortest[s] = 0;
      aim_armed[s] = 0;
      aim_repeater[s] = 0;
      aim_offset[s] = 0;
      restart_serial[s] = 0;
      restart_u0[s] = -1;
      restart_release[s][0] = -1;
      restart_release[s][1] = -1;
      restart_advert[s] = -1;
      late_release_count[s] = 0;
      status_release_count[s] = 0;
      leave_release_count[s] = 0;
      completions[s] = 0;
      receptions[s] = 0;
      last_resolved[s] = 0;
      view_phase[s] = 0;
      clock_stopped[s] = 0;
      stop_overlap[s] = 0;
      stop_count[s] = 0;
      short_count[s] = 0;
      for (int p = 0; p < PHASES; p++) begin
        phase_count[s][p] = 0;
      end
      cut_tx[s] = 0;
      cut_rx[s] = 0;
      credit_sessions[s] = 0;
      credit_settled[s] = 0;
      credit_reached[s] = 0;
      credit_peak_min[s] = 99;
      credit_advert_min[s] = 99;
      session_close_request[s] = 0;
    end
    duplicate_count = 0;
    host_live_after = 0;
    reorder_count = 0;
    early_bad_lost = 0;
    host_payload_index = -1;
    host_data_starts.delete();
    host_send_starts.delete();
    measure_starts = 0;
    release_margin_min = 1000000;
    leave_release_min = 1000000;
    leave_release_max = 0;
    phy_period[HOST] = 8.0 / 1.0002;
    phy_freeze = 0;
    settle_min = 12;
    settle_max = 24;
    phy_pulse_max = 3;
    cfg_depth = 0;
    for (int i = 0; i < LISTS; i++) begin
      list_clear(i);
    end
    for (int i = 0; i < 4096; i++) begin
      endpoint_busy[i] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      entry_pending[i] = 0;
      entry_resends[i] = 0;
      for (int a = 0; a < 128; a++) begin
        entry_owed[i][a] = 0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      tally_down[k] = 0;
      tally_up[k] = 0;
      tally_nrdy[k] = 0;
      tally_down_extra[k] = 0;
      free_time[k] = 0;
      free_armed[k] = 0;
    end
    upstream_complete.delete();
    host_rx_data_packets = 0;
    tally_drop = 0;
    tally_erdy = 0;
    delivered_count = 0;
    lost_count = 0;
    next_serial = 1;
    cfg_host_acks = 0;
    cfg_idle_check = 0;
    cfg_erdy_rotation = 0;
    erdy_last_port = -1;
    cfg_restart_credit_check = 1;
    cfg_upstream_allowance = 40;
    erdy_time = 0;
    erdy_seen = 0;
    nrdy_seen = 0;
    header_stop_hit = 0;
  endfunction

  function automatic int serial_of(input logic [31:0] tag);
    if (tag[31] !== 1'b1 || tag[30:14] !== '0) begin
      return -1;
    end
    return int'(tag[13:0]);
  endfunction

  function automatic logic [31:0] tag_of(input int serial);
    return TAG_FLAG | serial;
  endfunction

  function automatic int endpoint_index(input logic [31:0] dw0, input logic [31:0] dw1);
    return {dw0[31:25], dw1[11:8], dw1[12]};
  endfunction

  function automatic int entry_index(input int port, input logic [31:0] dw0, input logic [31:0] dw1);
    return {2'(port), dw1[11:8], dw1[12], dw0[25]};
  endfunction

  // a packet enters the table
  function automatic int add_packet(input int serial, input int source, input int target, input int outcome,
                                    input logic [31:0] dw0, input logic [31:0] dw1, input int length,
                                    input logic [31:0] seed, input int inject);
    if (serial <= 0 || serial >= MAX_PACKETS || pkt_state[serial] != ST_FREE) begin
      fail($sformatf("packet table: serial %0d taken or out of range", serial));
      return -1;
    end
    pkt_dw0[serial] = dw0;
    pkt_dw1[serial] = dw1;
    pkt_length[serial] = is_data(dw0) ? length : 0;
    pkt_seed[serial] = seed;
    pkt_source[serial] = source;
    pkt_target[serial] = target;
    pkt_outcome[serial] = outcome;
    pkt_inject[serial] = inject;
    pkt_state[serial] = ST_QUEUED;
    pkt_sent[serial] = 0;
    pkt_started[serial] = 0;
    pkt_passed[serial] = 0;
    pkt_complete[serial] = 0;
    pkt_resent[serial] = 0;
    pkt_nrdys[serial] = 0;
    pkt_held_mark[serial] = 0;
    pkt_acked[serial] = 0;
    pkt_host_ack[serial] = 0;
    if (serial >= next_serial) begin
      fail($sformatf("packet table: serial %0d above the runtime serials", serial));
    end
    return serial;
  endfunction

  function automatic int new_serial();
    int serial;
    serial = next_serial;
    next_serial++;
    if (next_serial >= MAX_PACKETS) begin
      fail("packet table full");
      next_serial = MAX_PACKETS - 1;
    end
    return serial;
  endfunction

  function automatic bit host_may_send(input int serial);
    int port;
    if (pkt_source[serial] != HOST || !is_data(pkt_dw0[serial])) begin
      return 1;
    end
    if ((pkt_inject[serial] & INJ_NO_BLOCK) != 0) begin
      return 1;
    end
    if (pkt_target[serial] >= 4) begin
      return 1;
    end
    port = pkt_target[serial];
    if (endpoint_busy[endpoint_index(pkt_dw0[serial], pkt_dw1[serial])] != 0) begin
      return 0;
    end
    if (entry_pending[entry_index(port, pkt_dw0[serial], pkt_dw1[serial])]) begin
      return 0;
    end
    return 1;
  endfunction

  // first transmission of a header: the packet takes its place in the order
  function automatic void first_send(input int serial);
    int source;
    int target;
    if (pkt_sent[serial]) begin
      return;
    end
    pkt_sent[serial] = 1;
    source = pkt_source[serial];
    target = pkt_target[serial];
    if (pkt_outcome[serial] == OUT_DROP_ROUTE) begin
      tally_drop++;
      return;
    end
    if (pkt_outcome[serial] == OUT_DROP_ERROR) begin
      if (source == HOST && target < 4) begin
        tally_down[target]++;
      end
      return;
    end
    if (target < SIDES) begin
      list_push(order_list(source, target), serial);
    end
    note($sformatf("packet %0d first sent by side %0d", serial, source));
    if (source == HOST && is_data(pkt_dw0[serial]) && target < 4) begin
      endpoint_busy[endpoint_index(pkt_dw0[serial], pkt_dw1[serial])]++;
    end
  endfunction

  function automatic void release_endpoint(input int serial);
    int index;
    if (pkt_source[serial] == HOST && is_data(pkt_dw0[serial]) && pkt_target[serial] < 4) begin
      index = endpoint_index(pkt_dw0[serial], pkt_dw1[serial]);
      if (endpoint_busy[index] > 0) begin
        endpoint_busy[index]--;
      end
    end
  endfunction

  // a packet arrives whole and good at side target
  function automatic void deliver(input int target, input int serial);
    int source;
    int position;
    int skipped_serial;
    int list;
    if (serial < 0 || pkt_state[serial] == ST_FREE) begin
      fail($sformatf("side %0d received a packet that was never sent (serial %0d)", target, serial));
      return;
    end
    source = pkt_source[serial];
    if (pkt_target[serial] != target) begin
      fail($sformatf("packet %0d from side %0d for side %0d was delivered to side %0d", serial, source,
                     pkt_target[serial], target));
      return;
    end
    if (pkt_state[serial] == ST_DELIVERED) begin
      duplicate_count++;
      fail($sformatf("packet %0d delivered twice to side %0d", serial, target));
      return;
    end
    if (pkt_state[serial] == ST_NRDYED) begin
      if (pkt_resent[serial] == 0) begin
        fail($sformatf("packet %0d delivered to side %0d after its NRDY", serial, target));
        return;
      end
      // an earlier copy was answered with NRDY, a copy sent again after a restart was granted
      pkt_state[serial] = ST_DELIVERED;
      delivered_count++;
      last_resolved[source] = $realtime;
      tally_down[target]++;
      return;
    end
    if (pkt_outcome[serial] == OUT_DROP_ROUTE || pkt_outcome[serial] == OUT_DROP_ERROR) begin
      fail($sformatf("packet %0d should have been dropped but reached side %0d", serial, target));
      return;
    end
    list = order_list(source, target);
    position = -1;
    for (int i = 0; i < list_size(list); i++) begin
      if (list_at(list, i) == serial) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      if (pkt_state[serial] != ST_LOST) begin
        reorder_count++;
        fail($sformatf("packet %0d from side %0d reached side %0d out of order", serial, source, target));
      end
    end else begin
      for (int i = 0; i < position; i++) begin
        skipped_serial = list_pop(list);
        if (pkt_state[skipped_serial] == ST_LOST || pkt_state[skipped_serial] == ST_NRDYED) begin
          continue;
        end
        if (pkt_outcome[skipped_serial] == OUT_MAY_NRDY || pkt_outcome[skipped_serial] == OUT_NRDY) begin
          list_push(skip_list(target), skipped_serial);
        end else begin
          reorder_count++;
          fail($sformatf("packet %0d from side %0d to side %0d was overtaken by packet %0d", skipped_serial, source,
                         target, serial));
        end
      end
      void'(list_pop(list));
    end
    if (pkt_outcome[serial] == OUT_NRDY) begin
      fail($sformatf("packet %0d should have been answered with NRDY but reached side %0d", serial, target));
    end
    pkt_state[serial] = ST_DELIVERED;
    note($sformatf("packet %0d delivered to side %0d", serial, target));
    delivered_count++;
    last_resolved[source] = $realtime;
    release_endpoint(serial);
    if (target < 4) begin
      tally_down[target]++;
    end else if (source < 4) begin
      tally_up[source]++;
    end
  endfunction

  // earlier copies of a packet of the host that the hub may still answer with NRDY
  function automatic int copies_open(input int serial);
    int open;
    if (pkt_source[serial] != HOST || pkt_resent[serial] == 0 || !is_data(pkt_dw0[serial])) begin
      return 0;
    end
    if (pkt_state[serial] == ST_DELIVERED) begin
      open = pkt_resent[serial] - pkt_nrdys[serial];
    end else if (pkt_state[serial] == ST_NRDYED) begin
      open = pkt_resent[serial] + 1 - pkt_nrdys[serial];
    end else begin
      open = 0;
    end
    return (open > 0) ? open : 0;
  endfunction

  // a restart of the upstream link; at a quiet one every copy that the hub may still answer was
  // sent before it
  function automatic void held_restart(input bit quiet);
    held_record_t record;
    if (held_records.size() > 0 && held_records[$].need < 0) begin
      void'(held_records.pop_back());
    end
    if (!quiet) begin
      return;
    end
    held_marks++;
    for (int i = 1; i < next_serial; i++) begin
      if (pkt_held_mark[i] == 0 && copies_open(i) > 0) begin
        pkt_held_mark[i] = held_marks;
      end
    end
    record.when = $realtime;
    record.mark = held_marks;
    record.need = -1;
    record.got = 0;
    held_records.push_back(record);
  endfunction

  // The credits that the hub advertised after the last quiet restart give the NRDYs it held there.
  // Count them once, before the first header after the advertisement, since it may be one of them.
  function automatic void held_advert(input int advertised);
    int need;
    int open;
    if (held_records.size() == 0 || held_records[$].need >= 0) begin
      return;
    end
    need = cfg_full[HOST] - advertised;
    if (need <= 0) begin
      void'(held_records.pop_back());
      return;
    end
    if (need > NRDY_SLOTS) begin
      fail($sformatf("side %0d: the hub advertised %0d credits after a restart, %0d short, beyond its %0d NRDY slots",
                     HOST, advertised, need, NRDY_SLOTS));
    end
    open = 0;
    for (int i = 1; i < next_serial; i++) begin
      if (pkt_held_mark[i] > 0 && pkt_held_mark[i] <= held_records[$].mark) begin
        open += copies_open(i);
      end
    end
    if (open == 0) begin
      fail($sformatf("side %0d: the hub advertised %0d credits after a restart while holding nothing, %0d expected",
                     HOST, advertised, cfg_full[HOST]));
    end else if (need > open) begin
      fail($sformatf("side %0d: the hub advertised %0d credits after a restart while holding %0d NRDYs at most",
                     HOST, advertised, open));
    end
    if (need > open) begin
      need = open;
    end
    if (need == 0) begin
      void'(held_records.pop_back());
      return;
    end
    held_records[$].need = need;
    note($sformatf("side %0d: the hub holds %0d NRDYs from before the restart at %0.0f ns", HOST, need,
                   held_records[$].when));
  endfunction

  function automatic bit held_owed();
    foreach (held_records[i]) begin
      if (held_records[i].got < held_records[i].need) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // the latest packet with a copy from before every restart still owed NRDYs that an NRDY may answer
  function automatic int held_candidate(input logic [31:0] dw0, input logic [31:0] dw1);
    int limit;
    limit = held_marks;
    foreach (held_records[i]) begin
      if (held_records[i].got < held_records[i].need && held_records[i].mark < limit) begin
        limit = held_records[i].mark;
      end
    end
    for (int i = next_serial - 1; i > 0; i--) begin
      if (pkt_held_mark[i] > 0 && pkt_held_mark[i] <= limit && copies_open(i) > 0 &&
          pkt_dw0[i][31:25] == dw0[31:25] && pkt_dw1[i][12:8] == dw1[12:8]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // An NRDY reached the host: each restart's held NRDYs come ahead of any NRDY for a later copy,
  // as the scheduler sends its NRDYs in order. serial is the copy's packet, or -1 for a later copy.
  function automatic void held_answer(input int serial, input logic [31:0] dw0, input logic [31:0] dw1);
    for (int i = 0; i < held_records.size(); i++) begin
      if (held_records[i].got >= held_records[i].need) begin
        continue;
      end
      if (serial > 0 && pkt_held_mark[serial] <= held_records[i].mark) begin
        held_records[i].got++;
      end else begin
        fail($sformatf("NRDY for address %0d endpoint %0d direction %0d ahead of %0d held at the restart at %0.0f ns",
                       dw0[31:25], dw1[11:8], dw1[12], held_records[i].need - held_records[i].got, held_records[i].when));
        held_records[i].got = held_records[i].need;
      end
    end
    for (int i = held_records.size() - 1; i >= 0; i--) begin
      if (held_records[i].need >= 0 && held_records[i].got >= held_records[i].need) begin
        held_records.delete(i);
      end
    end
  endfunction

  // the host received an NRDY or ERDY made by the hub
  function automatic void hub_transaction(input logic [31:0] dw0, input logic [31:0] dw1, input logic [31:0] dw2);
    int address;
    int port;
    int entry;
    int found;
    int source_list;
    int resend;
    address = int'(dw0[31:25]);
    port = port_of_address(address);
    if (dw0[24:5] != 0 || dw2 != 0) begin
      fail($sformatf("hub transaction packet with route string %h or DW2 %h", dw0[24:5], dw2));
    end
    if (port < 0) begin
      fail($sformatf("hub transaction packet for device address %0d, which no port has", address));
      return;
    end
    entry = entry_index(port, dw0, dw1);
    if (dw1[3:0] == SUB_NRDY) begin
      if (dw1[31:13] != 0 || dw1[7:4] != 0 || dw0[24:5] != 0) begin
        fail($sformatf("NRDY with unexpected fields: DW0 %h DW1 %h", dw0, dw1));
      end
      nrdy_seen++;
      found = -1;

      // an NRDY that the hub held at a restart answers a copy sent before it
      if (held_owed()) begin
        found = held_candidate(dw0, dw1);
        held_answer(found, dw0, dw1);
        if (found > 0) begin
          pkt_nrdys[found]++;
          tally_nrdy[port]++;
          entry_pending[entry] = 1;
          entry_owed[entry][address] = 1;
          note($sformatf("NRDY for the earlier copy of packet %0d, held at a restart", found));
          return;
        end
      end

      for (int i = 0; i < list_size(skip_list(port)); i++) begin
        resend = list_at(skip_list(port), i);
        if (pkt_dw0[resend][31:25] == dw0[31:25] && pkt_dw1[resend][12:8] == dw1[12:8] && is_data(pkt_dw0[resend])) begin
          found = resend;
          list_remove(skip_list(port), i);
          break;
        end
      end
      if (found < 0) begin
        for (int i = 0; i < list_size(order_list(HOST, port)); i++) begin
          resend = list_at(order_list(HOST, port), i);
          if (pkt_state[resend] == ST_QUEUED && pkt_dw0[resend][31:25] == dw0[31:25] &&
              pkt_dw1[resend][12:8] == dw1[12:8] && is_data(pkt_dw0[resend])) begin
            found = resend;
            list_remove(order_list(HOST, port), i);
            break;
          end
        end
      end
      if (found < 0) begin
        for (int i = next_serial - 1; i > 0 && found < 0; i--) begin
          if (pkt_source[i] == HOST && pkt_state[i] != ST_FREE && pkt_resent[i] > 0 && pkt_nrdys[i] <= pkt_resent[i] &&
              pkt_dw0[i][31:25] == dw0[31:25] && pkt_dw1[i][12:8] == dw1[12:8] && is_data(pkt_dw0[i])) begin
            found = i;
          end
        end
        if (found > 0 && pkt_state[found] != ST_QUEUED) begin
          // an earlier copy of a packet sent again after a restart
          pkt_nrdys[found]++;
          tally_nrdy[port]++;
          entry_pending[entry] = 1;
          entry_owed[entry][address] = 1;
          return;
        end
      end
      if (found < 0) begin
        fail($sformatf("NRDY for address %0d endpoint %0d direction %0d matches no packet in flight", address,
                       dw1[11:8], dw1[12]));
        return;
      end
      if (pkt_outcome[found] != OUT_MAY_NRDY && pkt_outcome[found] != OUT_NRDY) begin
        fail($sformatf("packet %0d was answered with NRDY, but it should have been delivered", found));
      end
      pkt_state[found] = ST_NRDYED;
      pkt_nrdys[found]++;
      last_resolved[HOST] = $realtime;
      release_endpoint(found);
      tally_nrdy[port]++;
      entry_pending[entry] = 1;
      entry_owed[entry][address] = 1;
      if (entry_resends[entry] < 8) begin
        entry_resend[entry][entry_resends[entry]] = found;
        entry_resends[entry]++;
      end
      note($sformatf("NRDY for packet %0d (port %0d, entry %0d)", found, port, entry));
    end else if (dw1[3:0] == SUB_ERDY) begin
      if (dw1[31:26] != 0 || dw1[25:21] != 1 || dw1[20:13] != 0 || dw1[7:4] != 0) begin
        fail($sformatf("ERDY with unexpected fields: DW0 %h DW1 %h", dw0, dw1));
      end
      erdy_seen++;
      erdy_time = $realtime;
      // every device answered with NRDY on an entry gets its own ERDY
      if (!entry_owed[entry][address]) begin
        fail($sformatf("ERDY for address %0d endpoint %0d direction %0d without an NRDY before it", address,
                       dw1[11:8], dw1[12]));
        return;
      end
      // ports take turns: with every port holding room, one is not served twice in a row while
      // another has a record waiting
      if (cfg_erdy_rotation && port == erdy_last_port) begin
        for (int i = 0; i < 256; i++) begin
          if (entry_pending[i] && i / 64 != port) begin
            fail($sformatf("ERDY for port %0d twice in a row while port %0d has a record pending", port, i / 64));
            break;
          end
        end
      end
      erdy_last_port = port;
      entry_owed[entry][address] = 0;
      entry_pending[entry] = 0;
      for (int a = 0; a < 128; a++) begin
        entry_pending[entry] |= entry_owed[entry][a];
      end
      tally_erdy++;
      note($sformatf("ERDY for entry %0d, address %0d", entry, address));
      found = 0;
      for (int i = 0; i < entry_resends[entry]; i++) begin
        source_list = entry_resend[entry][i];
        if (int'(pkt_dw0[source_list][31:25]) != address) begin
          entry_resend[entry][found] = source_list;
          found++;
          continue;
        end
        resend = new_serial();
        void'(add_packet(resend, HOST, pkt_target[source_list], OUT_MAY_NRDY, pkt_dw0[source_list],
                         pkt_dw1[source_list], pkt_length[source_list], pkt_seed[source_list], 0));
        list_push(tx_list(HOST), resend);
      end
      entry_resends[entry] = found;
    end else begin
      fail($sformatf("hub transaction packet with subtype %0d", dw1[3:0]));
    end
  endfunction

  // a chip reset: every packet in flight may be lost
  function automatic void lose_in_flight();
    for (int i = 1; i < next_serial; i++) begin
      if (pkt_state[i] == ST_QUEUED && pkt_sent[i]) begin
        pkt_state[i] = ST_LOST;
        lost_count++;
        release_endpoint(i);
      end
    end
    for (int i = 0; i < SIDES * SIDES + SIDES; i++) begin
      list_clear(i);
    end
    for (int i = 0; i < 256; i++) begin
      entry_pending[i] = 0;
      entry_resends[i] = 0;
      for (int a = 0; a < 128; a++) begin
        entry_owed[i][a] = 0;
      end
    end
    upstream_complete.delete();

    // the reset clears the scheduler's NRDYs, so no copy sent before it is answered
    held_records.delete();
    for (int i = 1; i < next_serial; i++) begin
      if (copies_open(i) > 0) begin
        pkt_held_mark[i] = -1;
      end
    end
  endfunction

  // packets of a side still unresolved
  function automatic int unresolved(input int side);
    int count;
    count = 0;
    for (int i = 1; i < next_serial; i++) begin
      if (pkt_state[i] == ST_QUEUED) begin
        if (side < 0 || pkt_source[i] == side || pkt_target[i] == side) begin
          if (pkt_outcome[i] != OUT_DROP_ROUTE && pkt_outcome[i] != OUT_DROP_ERROR) begin
            count++;
          end
        end
      end
    end
    return count;
  endfunction

  function automatic int pending_entries();
    int count;
    count = 0;
    for (int i = 0; i < 256; i++) begin
      count += entry_pending[i];
    end
    return count;
  endfunction

  // dropped packets are settled once sent
  function automatic void settle_drops();
    for (int i = 1; i < next_serial; i++) begin
      if (pkt_state[i] == ST_QUEUED && pkt_sent[i] &&
          (pkt_outcome[i] == OUT_DROP_ROUTE || pkt_outcome[i] == OUT_DROP_ERROR)) begin
        pkt_state[i] = ST_DROPPED;
      end
    end
  endfunction

  function automatic void final_check();
    int shown;
    shown = 0;
    settle_drops();
    for (int i = 1; i < next_serial; i++) begin
      if (pkt_state[i] == ST_QUEUED) begin
        if (pkt_outcome[i] == OUT_DROP_ROUTE || pkt_outcome[i] == OUT_DROP_ERROR) begin
          if (!pkt_sent[i]) begin
            fail($sformatf("packet %0d from side %0d was never sent", i, pkt_source[i]));
          end
        end else begin
          shown++;
          if (shown <= 8) begin
            fail($sformatf("packet %0d from side %0d to side %0d (%0d bytes, outcome %0d, sent %0d) was never delivered",
                           i, pkt_source[i], pkt_target[i], pkt_length[i], pkt_outcome[i], pkt_sent[i]));
          end
        end
      end
    end
    if (shown > 8) begin
      fail($sformatf("%0d packets in all were never delivered", shown));
    end
    for (int i = 0; i < 256; i++) begin
      if (entry_pending[i]) begin
        fail($sformatf("endpoint entry %0d (port %0d) got an NRDY and never its ERDY", i, i / 64));
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (list_size(skip_list(k)) != 0) begin
        fail($sformatf("packet %0d to port %0d was skipped and never answered with NRDY", list_at(skip_list(k), 0), k));
      end
    end
    foreach (held_records[i]) begin
      if (held_records[i].got < held_records[i].need) begin
        fail($sformatf("side %0d: the hub held %0d NRDYs at the restart at %0.0f ns, and %0d of them never came", HOST,
                       held_records[i].need, held_records[i].when, held_records[i].need - held_records[i].got));
      end
    end
  endfunction

  // phases of a side, from its partner's view and the NRDY records
  function automatic int side_phases(input int side);
    int mask;
    mask = view_phase[side];
    for (int i = 0; i < 256; i++) begin
      if (entry_pending[i] && (side == HOST || i / 64 == side)) begin
        mask |= 1 << PH_NRDY_ERDY;
        break;
      end
    end
    return mask;
  endfunction

  // a PHY takes a stop
  function automatic void stop_landed(input int side, input bit seen);
    int mask;
    if (!seen) begin
      short_count[side]++;
      return;
    end
    stop_count[side]++;
    mask = side_phases(side);
    stop_overlap[side] = 0;
    for (int s = 0; s < SIDES; s++) begin
      if (s != side && clock_stopped[s]) begin
        mask |= 1 << PH_DOUBLE;
        if (!stop_overlap[s]) begin
          stop_overlap[s] = 1;
          phase_count[s][PH_DOUBLE]++;
        end
      end
    end
    stop_overlap[side] = (mask & (1 << PH_DOUBLE)) != 0;
    if ((mask & ~(1 << PH_DOUBLE)) == 0) begin
      mask |= 1 << PH_IDLE;
    end
    for (int p = 0; p < PHASES; p++) begin
      if (mask[p]) begin
        phase_count[side][p]++;
      end
    end
    clock_stopped[side] = 1;
  endfunction

  function automatic void stop_ended(input int side);
    clock_stopped[side] = 0;
  endfunction

  // A far end that acknowledged a data packet header at once drops its bad payload. The
  // transmitter cannot see that, and the far end's protocol layer recovers the packet by timeout.
  function automatic void lose_after_early_ack(input int serial);
    if (pkt_state[serial] != ST_QUEUED) begin
      return;
    end
    pkt_state[serial] = ST_LOST;
    early_bad_lost++;
    release_endpoint(serial);
    note($sformatf("packet %0d lost after an early acknowledgement", serial));
  endfunction

  // packets sent one way (0 down, 1 up) that ended in a state
  function automatic int direction_count(input int direction, input int state);
    int count;
    bit way;
    count = 0;
    for (int i = 1; i < next_serial; i++) begin
      way = (direction == 0) ? (pkt_source[i] == HOST && pkt_target[i] < 4) : (pkt_source[i] < 4 && pkt_target[i] == HOST);
      if (way && pkt_sent[i] && pkt_outcome[i] != OUT_DROP_ROUTE && pkt_outcome[i] != OUT_DROP_ERROR &&
          (state < 0 || pkt_state[i] == state)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string phase_name(input int phase);
    case (phase)
      PH_HEADER: return "header";
      PH_PAYLOAD: return "payload";
      PH_REPLAY: return "replay";
      PH_RESEND: return "resend";
      PH_NRDY_ERDY: return "nrdy_erdy";
      PH_RELEASE: return "release";
      PH_DOUBLE: return "double";
      PH_SETTLE: return "settle";
      default: return "idle";
    endcase
  endfunction

  function automatic string clock_name(input int side);
    return (side == HOST) ? "pclk_us" : $sformatf("pclk_dn%0d", side);
  endfunction

endpackage
