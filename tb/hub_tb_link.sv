`timescale 1ns/1ps

// far end of one PIPE link: the host on the upstream port, a device on a downstream port
module hub_tb_link
  import hub_tb_pkg::*;
#(
  parameter int SIDE = 0
) (
  input  logic        pclk,
  input  logic        up,
  input  logic        in_u0,
  input  int          epoch,
  input  int          reset_epoch,
  output logic [31:0] rx_data,
  output logic [3:0]  rx_datak,
  output logic        rx_valid,
  output logic [2:0]  rx_status,
  input  logic [31:0] tx_data,
  input  logic [3:0]  tx_datak
);

  // PCLK cycles from the later of the hub's release and the return to U0 to its first word
  localparam int ADVERT_LIMIT = 8;

  // release of the port reset: at most this many cycles after a move out of U0 with the PCLK
  // running, and after a stop or a chip reset at the edge after the 16 cycles counted from the
  // PhyStatus capture, or from the hold reset's release where that comes later. A pause that the
  // hub does not take as a stop is released on the hold alone.
  localparam int LEAVE_TO_RELEASE = 33;
  localparam int STATUS_TO_RELEASE = 17;

  // shortest time out of U0, from the move out of U0 or from the PhyStatus capture
  localparam int TRAIN_CYCLES = 100;

  // the hub's port reset, where a probe is bound into the design
  logic [1:0] repeat_in;
  logic [1:0] repeat_out;
  logic [4:0] settle_count;
  logic hold_released;

  assign repeat_in = reset_repeat_in[SIDE];
  assign repeat_out = reset_repeat_out[SIDE];
  assign settle_count = reset_settle_count[SIDE];
  assign hold_released = reset_hold[SIDE];

  localparam int KIND_NONE = 0;
  localparam int KIND_PACKET = 1;
  localparam int KIND_COMMAND = 2;

  localparam int RX_BOUNDARY = 0;
  localparam int RX_HEADER = 1;
  localparam int RX_COMMAND = 2;
  localparam int RX_PAYLOAD_START = 3;
  localparam int RX_PAYLOAD = 4;

  // transmitter state
  int tx_seq = 0;
  int held_count = 0;
  int held_serial [8];
  int held_seq [8];
  bit held_acked [8];
  bit held_full [8];
  bit held_header [8];
  bit held_charged [8];
  int recent_acked [$];
  int credits = 0;
  int lcrd_expect = 0;
  int command_high [$];
  int command_low [$];
  int lgood_wait_seq [$];
  int lgood_wait_cycle [$];
  int resend [$];
  bit retry_pending = 0;
  bit resync = 0;
  int repeat_seq = -1;
  int repeat_serial = -1;
  int acked_seq = 7;

  // word being sent
  int current_kind = KIND_NONE;
  int current_position = 0;
  int current_last = 0;
  int current_serial = 0;
  int current_seq = 0;
  int current_inject = 0;
  logic [15:0] current_command = '0;
  logic [15:0] current_upper = '0;
  logic [31:0] current_crc = '0;

  // word driven at the last edge, captured by the hub at this one
  int driven_kind = KIND_NONE;
  int driven_position = 0;
  int driven_last = 0;
  int driven_serial = 0;
  int driven_slot = -1;
  int driven_inject = 0;
  int lbad_expected = 0;
  int lbad_serial = -1;
  logic [15:0] driven_command = '0;

  // receiver state
  int rx_state = RX_BOUNDARY;
  int rx_position = 0;
  logic [31:0] rx_header [4];
  int rx_expected = 0;
  // the header accepted under each number, which a copy sent again under it must repeat
  logic [95:0] accepted_header [8];
  bit accepted_valid [8];
  int rx_last_accepted = 7;
  bit rx_wait_lrty = 0;
  int rx_serial = -1;
  bit rx_keep = 0;
  bit rx_accept_at_end = 0;
  int seen_count = 0;
  bit rx_blank = 0;
  int rx_words = 0;
  int rx_index = 0;
  int rx_length = 0;
  int rx_seq = 0;
  logic [31:0] rx_crc = '0;
  bit rx_good = 0;
  realtime rx_start_time = 0;
  int entries_busy = 0;
  int release_cycle [$];
  int lcrd_index = 0;
  int given = 0;
  int used = 0;
  realtime lcrd_times [$];
  int lcrd_ready = 0;

  // link up and advertisement
  int my_epoch = 0;
  bit advertised = 0;
  bit far_advert_seen = 0;
  int since_phy = 1000;
  bit first_word_seen = 1;
  int cycle = 0;
  int since_left = 1000;
  bit up_last = 0;
  int since_down = 0;
  int counting_advert = 0;
  realtime edge_time = 0;
  realtime last_start = 0;
  int lgood_edge [8];
  realtime lgood_time [8];
  realtime end_time [8];
  int free_pending [8];
  int blank_serial = -1;
  bit restart_quiet = 0;
  int advert_deadline = -1;

  // restart in this end's cycles: first edge after the move out of U0, PhyStatus capture, each
  // repeater's release (seen, or due at the next edges) and the first U0 cycle
  int leave_cycle = 0;
  int status_cycle = 0;
  int hold_cycle = 0;
  bit restart_stopped = 0;
  int released [2] = '{-1, -1};
  int release_due [2] = '{-1, -1};
  bit reset_seen [2] = '{0, 0};
  bit u0_seen = 0;
  int u0_cycle = -1;
  int advert_target = -1;
  bit advert_marked = 0;
  bit aim_set = 0;
  int aim_g = 0;
  int aim_o = 0;

  // campaign views, with resend kinds 1 after LBAD and 2 after a restart
  int resend_kind = 0;
  int copy_kind = 0;
  int hub_replay_until = -1;
  bit session_open = 0;
  int session_peak = 0;
  int session_cycles = 0;

  // packets of this side that the hub may still hold: upstream ones until the host's LGOOD is in
  function automatic int sent_unresolved();
    int count;
    count = held_count;
    for (int i = 1; i < next_serial; i++) begin
      if (pkt_sent[i] && pkt_source[i] == SIDE && pkt_outcome[i] != OUT_DROP_ROUTE && pkt_outcome[i] != OUT_DROP_ERROR) begin
        if (pkt_state[i] == ST_QUEUED) begin
          count++;
        end else if (SIDE < 4 && pkt_state[i] == ST_DELIVERED &&
                     (pkt_host_ack[i] == 0 || $realtime - pkt_host_ack[i] < 800.0 || $realtime < host_live_after)) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // host: serials accepted and not yet acknowledged to the hub, oldest first
  int unacked_serial [$];
  int unacked_seq [$];
  bit stop_watch = 0;

  function automatic bit lc_free(input logic [31:0] data, input logic [3:0] k);
    return data === 32'd0 && k === 4'd0;
  endfunction

  // the word of a header packet or data packet at a position
  function automatic void packet_word(input int serial, input int seq, input int position, input int inject,
                                      output logic [31:0] data, output logic [3:0] k, output logic [2:0] status);
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    logic [15:0] check;
    logic [31:0] crc;
    int count;
    dw0 = pkt_dw0[serial];
    dw1 = pkt_dw1[serial];
    dw2 = tag_of(serial);
    count = payload_words(pkt_length[serial]) + (((inject & INJ_LENGTH) != 0) ? 1 : 0);
    status = 3'd0;
    k = 4'h0;
    data = 32'd0;
    if (position == 0) begin
      data = W_HPSTART;
      k = 4'hF;
    end else if (position == 1) begin
      data = dw0;
    end else if (position == 2) begin
      data = dw1;
      if ((inject & INJ_STATUS_HEADER) != 0) begin
        status = 3'd4;
      end
      if ((inject & INJ_MIXED_K) != 0) begin
        k = 4'h1;
      end
    end else if (position == 3) begin
      data = dw2;
    end else if (position == 4) begin
      check = crc16(dw0, dw1, dw2);
      if ((inject & INJ_HEADER_CRC) != 0) begin
        check = check ^ 16'h0100;
      end
      data = {control_word(seq), check};
    end else if (position == 5) begin
      data = W_DPPSTART;
      k = 4'hF;
    end else if ((inject & INJ_ABORT) != 0) begin
      if (position < 6 + count) begin
        data = sent_word(serial, position - 6);
      end else begin
        data = W_DPPABORT;
        k = 4'hF;
      end
    end else begin
      crc = current_crc;
      if ((inject & INJ_PAYLOAD_CRC) != 0) begin
        crc = crc ^ 32'h0000_0010;
      end
      framed_word(sent_word(serial, position - 6), pkt_length[serial] + (((inject & INJ_LENGTH) != 0) ? 4 : 0),
                  position - 6, crc, data, k);
    end
    if (position == 6 && (inject & INJ_STATUS_PAYLOAD) != 0) begin
      status = 3'd4;
    end
  endfunction

  // payload word of a packet as sent, with the four bytes of a length error after its last byte
  function automatic logic [31:0] sent_word(input int serial, input int index);
    logic [31:0] extra;
    logic [31:0] data;
    logic [31:0] word;
    int offset;
    extra = 32'h5A5A_A5A5;
    data = payload_word(pkt_seed[serial], index, pkt_length[serial]);
    for (int b = 0; b < 4; b++) begin
      offset = 4 * index + b;
      if (offset < pkt_length[serial]) begin
        word[8 * b +: 8] = data[8 * b +: 8];
      end else if (offset < pkt_length[serial] + 4) begin
        word[8 * b +: 8] = extra[8 * (offset - pkt_length[serial]) +: 8];
      end else begin
        word[8 * b +: 8] = 8'h00;
      end
    end
    return word;
  endfunction

  function automatic int last_position(input int serial, input int inject);
    if (!is_data(pkt_dw0[serial])) begin
      return 4;
    end
    if ((inject & INJ_ABORT) != 0) begin
      return 6 + payload_words(pkt_length[serial]);
    end
    return 7 + payload_words(pkt_length[serial]) + (((inject & INJ_LENGTH) != 0) ? 1 : 0);
  endfunction

  function automatic int seq_distance(input int from, input int to);
    return (to - from + 8) % 8;
  endfunction

  function automatic int held_slot(input int serial);
    for (int i = 0; i < held_count; i++) begin
      if (held_serial[i] == serial) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void drop_settled();
    int j;
    j = 0;
    for (int i = 0; i < held_count; i++) begin
      if (held_acked[i] && held_full[i]) begin
        pkt_acked[held_serial[i]] = 1;
        continue;
      end
      held_serial[j] = held_serial[i];
      held_seq[j] = held_seq[i];
      held_acked[j] = held_acked[i];
      held_full[j] = held_full[i];
      held_header[j] = held_header[i];
      held_charged[j] = held_charged[i];
      j++;
    end
    held_count = j;
  endfunction

  function automatic void remember_acked(input int seq);
    recent_acked.push_back(seq);
    if (recent_acked.size() > 6) begin
      void'(recent_acked.pop_front());
    end
  endfunction

  // LGOOD n acknowledges the held header n and every older one
  function automatic bit acknowledge(input int seq);
    int slot;
    slot = -1;
    for (int i = 0; i < held_count; i++) begin
      if (held_seq[i] == seq && !held_acked[i]) begin
        slot = i;
      end
    end
    if (slot < 0) begin
      return 0;
    end
    for (int i = 0; i <= slot; i++) begin
      if (!held_acked[i]) begin
        held_acked[i] = 1;
        remember_acked(held_seq[i]);
      end
    end
    acked_seq = seq;
    drop_settled();
    return 1;
  endfunction

  function automatic void queue_command(input int kind, input int argument);
    if (kind == LC_LCRD) begin
      command_low.push_back((kind << 4) | argument);
    end else begin
      command_high.push_back((kind << 4) | argument);
    end
  endfunction

  // a restart or chip reset: drop what was in flight on the wire
  function automatic void link_down(input bit full);
    int packet;
    if (current_kind == KIND_PACKET || driven_kind == KIND_PACKET) begin
      cut_tx[SIDE]++;
    end
    if (rx_state == RX_HEADER || rx_state >= RX_PAYLOAD_START) begin
      cut_rx[SIDE]++;
    end
    close_session();
    hub_replay_until = -1;
    if (SIDE == HOST) begin
      host_live_after = 1.0e15;
    end
    current_kind = KIND_NONE;
    driven_kind = KIND_NONE;
    command_high.delete();
    command_low.delete();
    lgood_wait_seq.delete();
    lgood_wait_cycle.delete();
    resend.delete();
    retry_pending = 0;
    credits = 0;
    lcrd_expect = 0;
    lcrd_index = 0;
    given = 0;
    used = 0;
    lcrd_times.delete();
    lcrd_ready = 0;
    rx_state = RX_BOUNDARY;
    rx_wait_lrty = 0;
    rx_blank = 0;
    if (rx_keep && !rx_accept_at_end) begin
      // the cut copy of a packet acknowledged at its header is dropped and its entry is free again
      entries_busy--;
    end
    if (rx_keep) begin
      note($sformatf("side %0d drops the cut packet %0d", SIDE, rx_serial));
    end
    entries_busy -= seen_count;
    seen_count = 0;
    rx_serial = -1;
    rx_keep = 0;
    rx_accept_at_end = 0;
    advertised = 0;
    far_advert_seen = 0;
    counting_advert = 0;
    leave_cycle = cycle;
    restart_stopped = !up;
    u0_seen = 0;
    u0_cycle = -1;
    advert_target = -1;
    advert_marked = 0;
    aim_set = 0;
    first_word_seen = 0;
    for (int g = 0; g < 2; g++) begin
      reset_seen[g] = 0;
      restart_release[SIDE][g] = -1;
    end
    restart_serial[SIDE]++;
    restart_u0[SIDE] = -1;
    restart_advert[SIDE] = -1;
    restart_quiet = !full && sent_unresolved() == 0 && $realtime - last_resolved[SIDE] > 800.0;
    if (SIDE == HOST) begin
      held_restart(restart_quiet && cfg_restart_credit_check);
    end
    advert_deadline = -1;
    repeat_seq = -1;
    lbad_expected = 0;
    for (int i = 0; i < 8; i++) begin
      free_pending[i] = 0;
      lgood_edge[i] = -1;
    end
    if (full) begin
      for (int i = 0; i < held_count; i++) begin
        packet = held_serial[i];
        if (pkt_state[packet] == ST_QUEUED) begin
          pkt_state[packet] = ST_LOST;
          lost_count++;
          release_endpoint(packet);
        end
      end
      held_count = 0;
      tx_seq = 0;
      acked_seq = 7;
      rx_expected = 0;
      rx_last_accepted = 7;
      for (int i = 0; i < 8; i++) begin
        accepted_valid[i] = 0;
      end
      recent_acked.delete();
      entries_busy = 0;
      release_cycle.delete();
      resync = 0;
    end else begin
      resync = 1;
    end
    restarts[SIDE]++;
    note($sformatf("side %0d link down (%0d held, full %0d)", SIDE, held_count, full));
  endfunction

  // the far end's advertisement names the last header it accepted
  function automatic void restart_resend(input int number);
    int slot;
    bit plausible;
    // the number is the last one acknowledged, or a later header that the hub captured
    plausible = (number == acked_seq);
    for (int i = 0; i < held_count; i++) begin
      if (held_seq[i] == number && held_header[i] && !held_acked[i]) begin
        plausible = 1;
      end
    end
    if (!plausible) begin
      fail($sformatf("side %0d: the hub advertised %0d as its last accepted header, which it cannot have accepted",
                     SIDE, number));
    end
    void'(acknowledge(number));
    for (int i = 0; i < held_count; i++) begin
      copy_again(held_serial[i]);
      held_acked[i] = 0;
      held_header[i] = 0;
      held_full[i] = 0;
      held_charged[i] = 0;
      held_seq[i] = (number + 1 + i) % 8;
      resend.push_back(held_serial[i]);
    end
    tx_seq = (number + 1 + held_count) % 8;
    resync = 0;
    resend_kind = 2;
    note($sformatf("side %0d sends %0d packets again from number %0d", SIDE, held_count, (number + 1) % 8));
  endfunction

  // an earlier copy may have been granted, answered with NRDY or counted as a bad payload
  function automatic void copy_again(input int serial);
    pkt_resent[serial]++;
    if (is_data(pkt_dw0[serial])) begin
      tally_error_extra[SIDE]++;
      if (SIDE == HOST && pkt_target[serial] < 4) begin
        tally_down_extra[pkt_target[serial]]++;
      end
    end
  endfunction

  function automatic int free_entries();
    return cfg_entries[SIDE] - entries_busy;
  endfunction

  // receiver: a header packet from the hub is complete
  function automatic void header_done();
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    logic [15:0] control;
    int seq;
    int serial;
    int ahead;
    bit good;
    bit forced;
    bit older;
    dw0 = rx_header[0];
    dw1 = rx_header[1];
    dw2 = rx_header[2];
    control = rx_header[3][31:16];
    seq = int'(control[2:0]);
    good = (rx_header[3][15:0] === crc16(dw0, dw1, dw2)) && (control === control_word(seq));
    serial = serial_of(dw2);
    ahead = seq_distance(rx_expected, seq);
    older = seq_distance(seq, rx_expected) >= 1 && seq_distance(seq, rx_expected) <= 4;
    forced = 0;
    if (serial > 0 && serial < MAX_PACKETS && good && !rx_wait_lrty && ahead == 0) begin
      if ((pkt_inject[serial] & INJ_FAR_CRC) != 0 && pkt_source[serial] != SIDE) begin
        pkt_inject[serial] = pkt_inject[serial] & ~INJ_FAR_CRC;
        forced = 1;
      end
    end
    rx_serial = -1;
    rx_keep = 0;
    rx_accept_at_end = 0;
    rx_length = is_data(dw0) ? int'(dw1[31:16]) : 0;
    rx_words = payload_words(rx_length);
    rx_seq = seq;

    // the first copy of a header takes an entry and a credit; copies sent again after LBAD reuse them
    if (!older && ahead == seen_count) begin
      used++;
      seen_count++;
      entries_busy++;
      if (used > given) begin
        fail($sformatf("side %0d: the hub sent a header without a credit (%0d used, %0d given)", SIDE, used, given));
      end
      if (entries_busy > cfg_entries[SIDE]) begin
        fail($sformatf("side %0d: more headers than receive entries", SIDE));
      end
    end else if (!older && ahead > seen_count) begin
      fail($sformatf("side %0d: header number %0d from the hub, %0d expected", SIDE, seq, rx_expected));
      return;
    end
    if (!good || forced) begin
      if (!forced) begin
        fail($sformatf("side %0d: header from the hub with a bad CRC or link control word: %h %h %h %h", SIDE, dw0,
                       dw1, dw2, rx_header[3]));
      end
      send_lbad();
      return;
    end
    if (counting_advert == 1) begin
      counting_advert = 2;
    end
    if (SIDE == HOST && counting_advert == 2) begin
      held_advert(advert_credits[SIDE]);
    end
    if (rx_wait_lrty) begin
      return;
    end
    if (older) begin
      note($sformatf("side %0d: repeated header %0d of packet %0d", SIDE, seq, serial));
      if (accepted_valid[seq] && accepted_header[seq] !== {dw2, dw1, dw0}) begin
        fail($sformatf("side %0d: header %0d sent again is %h %h %h, not the header accepted under it, %h", SIDE, seq,
                       dw0, dw1, dw2, accepted_header[seq]));
      end
      queue_command(LC_LGOOD, seq);
      return;
    end
    if (ahead != 0) begin
      fail($sformatf("side %0d: header number %0d from the hub while %0d is still owed", SIDE, seq, rx_expected));
      return;
    end
    rx_keep = 1;
    if (serial < 0 && !(SIDE == HOST && dw0[4:0] == TYPE_TP && dw2 == 0)) begin
      fail($sformatf("side %0d: unknown packet from the hub: %h %h %h", SIDE, dw0, dw1, dw2));
      rx_keep = 0;
    end else if (serial > 0) begin
      if (pkt_state[serial] == ST_FREE) begin
        fail($sformatf("side %0d: packet %0d from the hub was never sent", SIDE, serial));
        rx_keep = 0;
      end else if (pkt_dw0[serial] !== dw0 || pkt_dw1[serial] !== dw1) begin
        fail($sformatf("side %0d: header of packet %0d changed: %h %h, sent %h %h", SIDE, serial, dw0, dw1,
                       pkt_dw0[serial], pkt_dw1[serial]));
        rx_keep = 0;
      end
      if (SIDE == HOST) begin
        if (!pkt_started[serial] && is_data(dw0)) begin
          foreach (upstream_complete[i]) begin
            if (!pkt_started[upstream_complete[i]] && pkt_source[upstream_complete[i]] != pkt_source[serial]
                && is_data(pkt_dw0[upstream_complete[i]])) begin
              pkt_passed[upstream_complete[i]]++;
            end
          end
        end
        pkt_started[serial] = 1;
        if (is_data(dw0)) begin
          host_rx_data_packets++;
        end
        if (measure_starts && is_data(dw0)) begin
          host_data_starts.push_back(rx_start_time);
        end
      end
    end
    rx_serial = serial;
    if (is_data(dw0) && !cfg_ack_on_header[SIDE]) begin
      // a data packet header is acknowledged once its payload is in whole
      rx_accept_at_end = 1;
    end else begin
      accept_header(0);
    end
    if (!is_data(dw0)) begin
      complete_packet();
    end
  endfunction

  // the expected header is taken: the number moves on and LGOOD goes out
  function automatic void accept_header(input realtime ended);
    logic [31:0] dw0;
    dw0 = rx_header[0];
    rx_expected = (rx_expected + 1) % 8;
    seen_count--;
    hub_replay_until = -1;
    rx_last_accepted = rx_seq;
    accepted_header[rx_seq] = {rx_header[2], rx_header[1], dw0};
    accepted_valid[rx_seq] = 1;
    note($sformatf("side %0d accepts header %0d of packet %0d", SIDE, rx_seq, rx_serial));
    if (SIDE == HOST) begin
      unacked_serial.push_back(rx_serial);
      unacked_seq.push_back(rx_seq);
    end
    if (cfg_hold_lgood[SIDE] || (cfg_lgood_delay[SIDE] > 0 && is_data(dw0))) begin
      lgood_wait_seq.push_back(rx_seq);
      lgood_wait_cycle.push_back((is_data(dw0) && ended == 0) ? -1 : cycle + cfg_lgood_delay[SIDE]);
    end else if (!lose_lgood()) begin
      queue_command(LC_LGOOD, rx_seq);
    end
    end_time[rx_seq] = ended;
    lgood_time[rx_seq] = 0;
    free_pending[rx_seq] = is_data(dw0);
  endfunction

  function automatic void send_lbad();
    if (!rx_wait_lrty) begin
      queue_command(LC_LBAD, 0);
      lbad_sent[SIDE]++;
      rx_wait_lrty = 1;
      note($sformatf("side %0d sends LBAD", SIDE));
    end
  endfunction

  // a payload from the hub has ended
  function automatic void payload_done();
    bit forced;
    forced = 0;
    if (rx_keep && rx_serial > 0 && rx_accept_at_end && rx_good && (pkt_inject[rx_serial] & INJ_FAR_PAYLOAD) != 0 &&
        pkt_source[rx_serial] != SIDE) begin
      pkt_inject[rx_serial] = pkt_inject[rx_serial] & ~INJ_FAR_PAYLOAD;
      forced = 1;
    end
    if (rx_accept_at_end) begin
      if (rx_good && !forced) begin
        accept_header(edge_time);
        complete_packet();
      end else begin
        send_lbad();
      end
    end else if (rx_keep) begin
      end_time[rx_seq] = edge_time;
      for (int i = 0; i < lgood_wait_seq.size(); i++) begin
        if (lgood_wait_seq[i] == rx_seq && lgood_wait_cycle[i] < 0) begin
          lgood_wait_cycle[i] = cycle + cfg_lgood_delay[SIDE];
        end
      end
      if (rx_good && rx_serial > 0 && (pkt_inject[rx_serial] & INJ_FAR_PAYLOAD) != 0 && pkt_source[rx_serial] != SIDE) begin
        pkt_inject[rx_serial] = pkt_inject[rx_serial] & ~INJ_FAR_PAYLOAD;
        entries_busy--;
        lose_after_early_ack(rx_serial);
      end else if (rx_good) begin
        complete_packet();
      end else begin
        entries_busy--;
      end
    end
    rx_keep = 0;
    rx_accept_at_end = 0;
    rx_serial = -1;
  endfunction

  // a received packet is whole: deliver it and free its entry later
  function automatic void complete_packet();
    int delay;
    receptions[SIDE]++;
    if (rx_keep) begin
      if (rx_serial > 0) begin
        deliver(SIDE, rx_serial);
        if (SIDE == HOST && cfg_host_acks && is_data(rx_header[0])) begin
          host_acknowledge(rx_serial);
        end
      end else begin
        hub_packet_done(rx_header[0], rx_header[1], rx_header[2], rx_start_time);
      end
      delay = cfg_release_min[SIDE];
      if (cfg_release_max[SIDE] > cfg_release_min[SIDE]) begin
        delay += $urandom_range(cfg_release_max[SIDE] - cfg_release_min[SIDE]);
      end
      release_cycle.push_back(cycle + delay);
    end
    rx_keep = 0;
    rx_serial = -1;
  endfunction

  // the host answers a data packet with one ACK
  function automatic void host_acknowledge(input int serial);
    int ack;
    int port;
    logic [31:0] dw0;
    logic [31:0] dw1;
    port = pkt_source[serial];
    ack = new_serial();
    dw0 = {pkt_dw0[serial][31:25], 20'd0, TYPE_TP};
    dw0[5 + 4 * cfg_depth +: 4] = 4'(port + 1);
    dw1 = {6'd0, 5'd1, 5'(pkt_dw1[serial][4:0] + 1), 3'd0, 1'b1, pkt_dw1[serial][11:8], 4'd0, SUB_ACK};
    void'(add_packet(ack, HOST, port, OUT_DELIVER, dw0, dw1, 0, 0, 0));
    list_push(tx_list(HOST), ack);
  endfunction

  function automatic void hub_packet_done(input logic [31:0] dw0, input logic [31:0] dw1, input logic [31:0] dw2,
                                          input realtime start);
    hub_transaction(dw0, dw1, dw2);
    if (dw1[3:0] == SUB_ERDY) begin
      erdy_time = start;
    end
  endfunction

  // receiver: a link command from the hub
  function automatic void command_done(input logic [31:0] word);
    logic [15:0] command;
    int kind;
    int argument;
    command = word[15:0];
    kind = int'(command[10:7]);
    argument = int'(command[2:0]);
    if (word[31:16] !== word[15:0] || command !== command_word(kind, argument) || kind > 3) begin
      fail($sformatf("side %0d: malformed link command %h from the hub", SIDE, word));
      return;
    end
    if (kind == LC_LGOOD) begin
      if (counting_advert == 0 && !far_advert_seen) begin
        far_advert_seen = 1;
        hub_advert_time[SIDE] = $realtime;
        note($sformatf("side %0d: the hub advertises LGOOD %0d", SIDE, argument));
        counting_advert = 1;
        advert_credits[SIDE] = 0;
        advert_deadline = cycle + 40;
        restart_resend(argument);
        session_open = 1;
        session_peak = credits;
        session_cycles = 0;
        if (SIDE == HOST) begin
          host_live_after = $realtime + 800.0;
        end
        return;
      end
      if (counting_advert == 1) begin
        counting_advert = 2;
      end
      // the hub acknowledges a data packet only once the latest copy of its payload is in whole
      for (int i = 0; i < held_count; i++) begin
        if (held_seq[i] == argument && !held_acked[i] && !held_full[i] && is_data(pkt_dw0[held_serial[i]])) begin
          fail($sformatf("side %0d: LGOOD %0d from the hub before the payload of packet %0d was sent whole", SIDE,
                         argument, held_serial[i]));
        end
      end
      if (!acknowledge(argument)) begin
        if (argument == repeat_seq) begin
          repeat_seq = -1;
        end else begin
          bit known;
          known = 0;
          foreach (recent_acked[i]) begin
            if (recent_acked[i] == argument) begin
              known = 1;
            end
          end
          if (!known) begin
            fail($sformatf("side %0d: LGOOD %0d from the hub for no header sent", SIDE, argument));
          end
        end
      end
    end else if (kind == LC_LCRD) begin
      if (!far_advert_seen) begin
        fail($sformatf("side %0d: LCRD from the hub before its LGOOD after the restart", SIDE));
      end
      if (argument != lcrd_expect) begin
        fail($sformatf("side %0d: LCRD %0d from the hub, %0d expected", SIDE, argument, lcrd_expect));
      end
      lcrd_expect = (lcrd_expect + 1) % 4;
      credits++;
      if (session_open && credits > session_peak) begin
        session_peak = credits;
      end
      if (counting_advert == 1) begin
        advert_credits[SIDE]++;
      end
      if (credits > cfg_full[SIDE]) begin
        fail($sformatf("side %0d: the hub gave %0d credits, more than its %0d", SIDE, credits, cfg_full[SIDE]));
      end
    end else if (kind == LC_LRTY) begin
      if (counting_advert == 1) begin
        counting_advert = 2;
      end
      if (!rx_wait_lrty) begin
        fail($sformatf("side %0d: LRTY from the hub without an LBAD", SIDE));
      end
      rx_wait_lrty = 0;
      hub_replay_until = cycle + 600;
    end else begin
      if (counting_advert == 1) begin
        counting_advert = 2;
      end
      lbad_received[SIDE]++;
      note($sformatf("side %0d receives LBAD", SIDE));
      if (lbad_expected > 0) begin
        // one LBAD stands for every bad packet sent before the LRTY, since the hub ignores them
        lbad_expected = 0;
        // packets sent whole ahead of the bad one have their LGOODs in before the LBAD
        for (int i = 0; i < held_count && held_serial[i] != lbad_serial; i++) begin
          if (held_full[i] && !held_acked[i] && held_serial[i] != lbad_serial && held_slot(lbad_serial) > i) begin
            fail($sformatf("side %0d: LBAD from the hub ahead of the LGOOD of the earlier packet %0d", SIDE,
                           held_serial[i]));
          end
        end
      end else begin
        fail($sformatf("side %0d: LBAD from the hub, but no header with an error was sent", SIDE));
      end
      retry_pending = 1;
    end
  endfunction

  // receive: sample the word the hub loaded at the last edge, then drive the next word for the hub
  logic [31:0] next_data = '0;
  logic [3:0] next_datak = '0;
  logic next_valid = 1'b0;
  logic [2:0] next_status = '0;

  always @(negedge pclk) begin
    logic [31:0] data;
    logic [3:0] k;
    bit idle;
    rx_data = next_data;
    rx_datak = next_datak;
    rx_valid = next_valid;
    rx_status = next_status;
    data = tx_data;
    k = tx_datak;
    idle = lc_free(data, k);
    watch_release();
    if (my_epoch == epoch && reset_done) begin
      // mixed K flags belong to the end of a payload alone, where the receiver checks them
      if ($isunknown(k) || (k != 4'h0 && k != 4'hF && !(in_u0 && rx_state == RX_PAYLOAD))) begin
        fail($sformatf("side %0d: hub transmitted a word with K flags %b", SIDE, k));
      end else if ($isunknown(data)) begin
        fail($sformatf("side %0d: hub transmitted an unknown word", SIDE));
      end
      if (!idle && (!up || since_phy <= 16) && since_down > 2) begin
        fail($sformatf("side %0d: hub transmitted %h before PhyStatus or within 16 cycles of it (%0d)", SIDE, data,
                       since_phy));
      end
      if (!idle && reset_view[SIDE] && repeat_out[1] !== 1'b1) begin
        fail($sformatf("side %0d: hub transmitted %h within its port reset", SIDE, data));
      end
      if (!idle && !in_u0 && since_left > 12) begin
        fail($sformatf("side %0d: hub transmitted %h while the link is not in U0", SIDE, data));
      end
      if (!idle && in_u0 && !first_word_seen) begin
        first_word_seen = 1;
        note($sformatf("side %0d: first word from the hub %0d cycles after its release and the return to U0", SIDE,
                       cycle - advert_reference()));
      end
      if (in_u0) begin
        receive_word(data, k, idle);
      end

      publish_view();
    end
  end

  // the port reset repeaters as the hub's receiver sees them; a release two edges ahead is known
  // from the settle count, so that a directed advertisement can be aimed before it
  function automatic void watch_release();
    if (!reset_view[SIDE]) begin
      return;
    end
    if (hold_released !== 1'b1) begin
      hold_cycle = cycle + 1;
    end
    for (int g = 0; g < 2; g++) begin
      if (repeat_out[g] !== 1'b1) begin
        released[g] = -1;
        reset_seen[g] = 1;
        if (repeat_in[g] === 1'b1) begin
          release_due[g] = cycle + 1;
        end else if (settle_count === 5'd15) begin
          release_due[g] = cycle + 2;
        end else begin
          release_due[g] = -1;
        end
      end else if (released[g] < 0) begin
        released[g] = cycle;
        release_due[g] = cycle;
        if (reset_seen[g] && reset_done) begin
          restart_release[SIDE][g] = cycle;
          release_timing(g);
          if (u0_seen && u0_cycle - cycle < release_margin_min) begin
            release_margin_min = u0_cycle - cycle;
          end
        end
      end
    end
  endfunction

  // each release against the event that restarted the port
  function automatic void release_timing(input int g);
    int count;
    if (restart_stopped) begin
      count = cycle - ((hold_cycle > status_cycle) ? hold_cycle : status_cycle);
      if (count != STATUS_TO_RELEASE && !(restart_paused[SIDE] && cycle - hold_cycle == STATUS_TO_RELEASE)) begin
        status_release_count[SIDE]++;
        if (status_release_count[SIDE] == 1) begin
          fail($sformatf("side %0d: repeater %0d released %0d cycles after the PhyStatus capture, %0d expected", SIDE,
                         g, count, STATUS_TO_RELEASE));
        end
      end
    end else begin
      count = cycle - leave_cycle + 1;
      if (count < leave_release_min) begin
        leave_release_min = count;
      end
      if (count > leave_release_max) begin
        leave_release_max = count;
      end
      if (count > LEAVE_TO_RELEASE) begin
        leave_release_count[SIDE]++;
        if (leave_release_count[SIDE] == 1) begin
          fail($sformatf("side %0d: repeater %0d released %0d cycles after the link left U0, at most %0d expected",
                         SIDE, g, count, LEAVE_TO_RELEASE));
        end
      end
    end
  endfunction

  // the later of the hub's release and the return to U0, -1 while the release is still to come
  function automatic int advert_reference();
    int reference;
    reference = u0_cycle;
    if (reset_view[SIDE]) begin
      for (int g = 0; g < 2; g++) begin
        if (released[g] < 0) begin
          return -1;
        end
        if (released[g] > reference) begin
          reference = released[g];
        end
      end
    end
    return reference;
  endfunction

  // first U0 cycle of a restart: the port must have been restarted and released by now
  function automatic void entered_u0();
    int last;
    u0_seen = 1;
    u0_cycle = cycle;
    restart_u0[SIDE] = cycle;
    if (aim_armed[SIDE]) begin
      aim_armed[SIDE] = 0;
      aim_set = 1;
      aim_g = aim_repeater[SIDE];
      aim_o = aim_offset[SIDE];
    end
    if (!reset_done) begin
      return;
    end
    if (restart_stopped ? cycle - status_cycle < TRAIN_CYCLES : cycle - leave_cycle < TRAIN_CYCLES) begin
      fail($sformatf("side %0d: link training back in U0 %0d cycles after %s, %0d at least", SIDE,
                     restart_stopped ? cycle - status_cycle : cycle - leave_cycle,
                     restart_stopped ? "the PhyStatus capture" : "the move out of U0", TRAIN_CYCLES));
    end
    if (!reset_view[SIDE]) begin
      return;
    end
    last = -1;
    for (int g = 0; g < 2; g++) begin
      if (!reset_seen[g]) begin
        fail($sformatf("side %0d: link back in U0, but repeater %0d held no port reset since it left U0", SIDE, g));
      end else if (released[g] < 0) begin
        late_release_count[SIDE]++;
        if (late_release_count[SIDE] == 1) begin
          fail($sformatf("side %0d: repeater %0d still in its port reset as the link returns to U0", SIDE, g));
        end
      end else if (released[g] > last) begin
        last = released[g];
      end
    end
    if (last >= 0 && cycle - last < release_margin_min) begin
      release_margin_min = cycle - last;
    end
  endfunction

  // Once after each return to U0, from this end's first U0 cycle to a few cycles past the hub's
  // release. Each cycle may carry it until the release is seen. A directed advertisement goes at
  // its offset from one repeater's release, or at the first U0 cycle if that comes later.
  function automatic bit advert_due();
    int limit;
    if (aim_set) begin
      return release_due[aim_g] >= 0 && cycle >= release_due[aim_g] + aim_o;
    end
    if (advert_target < 0) begin
      limit = u0_cycle;
      if (reset_view[SIDE]) begin
        if (released[0] < 0 || released[1] < 0) begin
          return $urandom_range(cfg_advert_wait[SIDE] + 1) == 0;
        end
        limit = (released[0] > limit) ? released[0] : limit;
        limit = (released[1] > limit) ? released[1] : limit;
      end
      limit += cfg_advert_wait[SIDE];
      advert_target = cycle + ((limit > cycle) ? $urandom_range(limit - cycle) : 0);
    end
    return cycle >= advert_target;
  endfunction

  function automatic void receive_word(input logic [31:0] data, input logic [3:0] k, input bit idle);
    logic [31:0] expected;
    logic [3:0] expected_k;
    logic [31:0] payload_bytes;
    logic [31:0] crc_bytes;
    bit kword;
    kword = (k === 4'hF);
    if (SIDE == HOST && cfg_idle_check && idle && rx_state == RX_BOUNDARY) begin
      idle_check();
    end
    if (!far_advert_seen && !idle && !(kword && data == W_LCSTART) && rx_state == RX_BOUNDARY) begin
      fail($sformatf("side %0d: the hub sent %h before its LGOOD after the restart", SIDE, data));
    end
    if (kword && data == W_SKP) begin
      return;
    end
    case (rx_state)
      RX_BOUNDARY: begin
        if (kword && data == W_HPSTART) begin
          rx_state = RX_HEADER;
          rx_position = 0;
          rx_start_time = edge_time;
          last_start = edge_time;
          if (blank_serial >= 0) begin
            rx_blank = 1;
          end
        end else if (kword && data == W_LCSTART) begin
          rx_state = RX_COMMAND;
        end else if (!idle) begin
          fail($sformatf("side %0d: unexpected word %h (K %b) from the hub between packets", SIDE, data, k));
        end
      end
      RX_HEADER: begin
        if (kword) begin
          fail($sformatf("side %0d: K word %h inside a header from the hub", SIDE, data));
          rx_state = RX_BOUNDARY;
        end else begin
          rx_header[rx_position] = data;
          rx_position++;
          if (rx_position == 4) begin
            if (rx_blank) begin
              rx_state = is_data(rx_header[0]) ? RX_PAYLOAD_START : RX_BOUNDARY;
              rx_serial = -1;
              rx_keep = 0;
              rx_length = is_data(rx_header[0]) ? int'(rx_header[1][31:16]) : 0;
              rx_words = payload_words(rx_length);
              if (serial_of(rx_header[2]) == blank_serial) begin
                note($sformatf("side %0d loses header of packet %0d", SIDE, blank_serial));
                stop_watch = 1;
                blank_serial = -1;
              end else begin
                rx_blank = 0;
                rx_state = RX_HEADER;
                rx_position = 4;
                header_done();
                rx_state = is_data(rx_header[0]) ? RX_PAYLOAD_START : RX_BOUNDARY;
              end
            end else begin
              header_done();
              rx_state = is_data(rx_header[0]) ? RX_PAYLOAD_START : RX_BOUNDARY;
            end
          end
        end
      end
      RX_COMMAND: begin
        if (kword) begin
          fail($sformatf("side %0d: K word %h after LCSTART", SIDE, data));
        end else begin
          command_done(data);
        end
        rx_state = RX_BOUNDARY;
      end
      RX_PAYLOAD_START: begin
        if (!(kword && data == W_DPPSTART)) begin
          fail($sformatf("side %0d: %h where DPPSTART must follow a data packet header", SIDE, data));
          rx_state = RX_BOUNDARY;
          rx_good = 0;
          payload_done();
        end else begin
          rx_index = 0;
          rx_crc = 32'hFFFF_FFFF;
          rx_good = 1;
          rx_state = RX_PAYLOAD;
        end
      end
      RX_PAYLOAD: begin
        payload_bytes = framed_bytes(rx_length, rx_index, -rx_length, 0);
        crc_bytes = framed_bytes(rx_length, rx_index, 0, 4);

        // payload bytes
        if (rx_index < rx_words) begin
          if (rx_keep && rx_serial > 0) begin
            expected = payload_word(pkt_seed[rx_serial], rx_index, rx_length);
            if ((data & payload_bytes) !== expected && rx_good) begin
              fail($sformatf("side %0d: packet %0d payload word %0d is %h, %h sent", SIDE, rx_serial, rx_index,
                             data & payload_bytes, expected));
              rx_good = 0;
            end
          end
          if (stop_watch && rx_index == 2) begin
            header_stop_hit = 1;
            stop_watch = 0;
          end
          rx_crc = crc32_word(rx_crc, data, word_bytes(rx_length, rx_index));
        end

        // crc-32, end symbols and idle fill
        framed_word(data, rx_length, rx_index, ~rx_crc, expected, expected_k);
        if (k !== expected_k || (data & ~payload_bytes & ~crc_bytes) !== (expected & ~payload_bytes & ~crc_bytes)) begin
          fail($sformatf("side %0d: payload word %0d of %0d from the hub is %h with K %b, %h with K %b expected", SIDE,
                         rx_index, framed_words(rx_length), data, k, expected, expected_k));
          rx_good = 0;
        end else if ((data & crc_bytes) !== (expected & crc_bytes)) begin
          if (!rx_blank) begin
            fail($sformatf("side %0d: payload word %0d from the hub is %h, %h with its CRC-32", SIDE, rx_index, data,
                           expected));
          end
          rx_good = 0;
        end
        rx_index++;
        if (SIDE == HOST && rx_index <= rx_words) begin
          host_payload_index = rx_index;
        end

        // a K flag where a payload byte must be ends the payload at once
        if (rx_index == framed_words(rx_length) || (k & ~expected_k) != 4'h0) begin
          rx_state = RX_BOUNDARY;
          rx_position = 0;
          if (rx_blank) begin
            rx_blank = 0;
          end else begin
            payload_done();
          end
        end
      end
      default: rx_state = RX_BOUNDARY;
    endcase
  endfunction

  // the upstream transmitter never idles while the hub holds a complete packet and a credit
  function automatic void idle_check();
    int serial;
    realtime limit;
    int ready;
    while (upstream_complete.size() > 0 && pkt_started[upstream_complete[0]]) begin
      void'(upstream_complete.pop_front());
    end
    if (upstream_complete.size() == 0) begin
      return;
    end
    serial = upstream_complete[0];
    limit = pkt_complete[serial] + 8.0 * (cfg_upstream_allowance + 4 + payload_words(pkt_length[serial]));
    if (limit < last_start + 8.0 * (16 + 4 + payload_words(pkt_length[serial]))) begin
      limit = last_start + 8.0 * (16 + 4 + payload_words(pkt_length[serial]));
    end
    while (lcrd_ready < lcrd_times.size() && lcrd_times[lcrd_ready] <= $realtime - 64.0) begin
      lcrd_ready++;
    end
    ready = lcrd_ready - used;
    if ($realtime > limit && ready > 0) begin
      fail($sformatf("upstream transmitter idle while packet %0d has been complete since %0t ns and %0d credits are held",
                     serial, pkt_complete[serial], ready));
      cfg_idle_check = 0;
    end
  endfunction

  // transmit: one word an edge
  always @(posedge pclk) begin
    logic [31:0] data;
    logic [3:0] k;
    logic [2:0] status;
    bit valid;
    edge_time = $realtime;
    cycle++;
    if (since_phy < 1000) begin
      since_phy++;
    end
    if (my_epoch != epoch) begin
      link_down(reset_epoch > my_epoch);
      my_epoch = epoch;
      since_down = 0;
    end else if (since_down < 1000) begin
      since_down++;
    end
    if (up && !up_last) begin
      // the PHY raises up at the edge where the hub captures PhyStatus
      since_phy = 0;
      status_cycle = cycle;
    end
    if (!up) begin
      restart_stopped = 1;
    end
    up_last = up;
    if (in_u0 && !u0_seen && my_epoch == epoch) begin
      entered_u0();
    end
    if (in_u0) begin
      since_left = 0;
    end else if (since_left < 1000) begin
      since_left++;
    end
    if (request_blank[SIDE] > 0) begin
      blank_serial = request_blank[SIDE];
      request_blank[SIDE] = -1;
    end
    confirm();
    drop_settled();
    timers();
    if (in_u0 && !first_word_seen && reset_done && advert_reference() >= 0 &&
        cycle > advert_reference() + ADVERT_LIMIT) begin
      first_word_seen = 1;
      fail($sformatf("side %0d: no advertisement from the hub %0d cycles after its release and the return to U0", SIDE,
                     ADVERT_LIMIT));
    end
    if (advert_deadline >= 0 && cycle >= advert_deadline) begin
      advert_deadline = -1;
      if (advert_credits[SIDE] < credit_advert_min[SIDE]) begin
        credit_advert_min[SIDE] = advert_credits[SIDE];
      end
      if (advert_credits[SIDE] > cfg_full[SIDE]) begin
        fail($sformatf("side %0d: the hub advertised %0d credits after a restart, more than %0d", SIDE,
                       advert_credits[SIDE], cfg_full[SIDE]));
      end

      // the host's shortfall must be made up by NRDYs that the hub held at the restart
      if (SIDE == HOST) begin
        held_advert(advert_credits[SIDE]);
      end else if (restart_quiet && cfg_restart_credit_check && advert_credits[SIDE] != cfg_full[SIDE]) begin
        fail($sformatf("side %0d: the hub advertised %0d credits after a restart while holding nothing, %0d expected",
                       SIDE, advert_credits[SIDE], cfg_full[SIDE]));
      end
    end
    data = 32'd0;
    k = 4'h0;
    status = 3'd0;
    valid = 0;
    if (in_u0) begin
      valid = 1;
      if (!advertised && advert_due()) begin
        advertise();
        advert_marked = 1;
      end
      if (cfg_invalid_rate[SIDE] > 0 && $urandom_range(999) < cfg_invalid_rate[SIDE]) begin
        valid = 0;
        data = $urandom;
        k = 4'($urandom);
      end else begin
        next_word(data, k, status);
        if (advert_marked && driven_kind == KIND_COMMAND && driven_position == 0) begin
          advert_marked = 0;
          restart_advert[SIDE] = cycle;
        end
      end
    end
    next_data = data;
    next_datak = k;
    next_valid = valid;
    next_status = status;
    partner_busy[SIDE] = current_kind != KIND_NONE || held_count > 0 || command_high.size() > 0 ||
                         command_low.size() > 0 || resend.size() > 0 || list_size(tx_list(SIDE)) > 0 ||
                         rx_state != RX_BOUNDARY || lgood_wait_seq.size() > 0 || release_cycle.size() > 0 ||
                         repeat_seq >= 0;
    credits_seen[SIDE] = credits;
    entries_used[SIDE] = entries_busy;
    if (session_open) begin
      session_cycles++;
    end
    if (session_close_request[SIDE]) begin
      session_close_request[SIDE] = 0;
      close_session();
    end
    publish_view();
  end

  function automatic void close_session();
    if (!session_open) begin
      return;
    end
    session_open = 0;
    credit_sessions[SIDE]++;
    if (session_peak >= cfg_full[SIDE]) begin
      credit_reached[SIDE]++;
    end
    if (session_cycles >= SESSION_SETTLED) begin
      credit_settled[SIDE]++;
      if (session_peak < credit_peak_min[SIDE]) begin
        credit_peak_min[SIDE] = session_peak;
      end
    end
  endfunction

  // where a stop now would land, as this partner sees the link
  function automatic void publish_view();
    int mask;
    int position;
    mask = 0;
    if (current_kind == KIND_PACKET || driven_kind == KIND_PACKET) begin
      position = (driven_kind == KIND_PACKET) ? driven_position : current_position - 1;
      mask |= (position <= 4) ? (1 << PH_HEADER) : (1 << PH_PAYLOAD);
      if (copy_kind == 1) begin
        mask |= 1 << PH_REPLAY;
      end else if (copy_kind == 2) begin
        mask |= 1 << PH_RESEND;
      end
    end
    if (rx_state == RX_HEADER) begin
      mask |= 1 << PH_HEADER;
    end else if (rx_state >= RX_PAYLOAD_START) begin
      mask |= 1 << PH_PAYLOAD;
    end
    if (retry_pending || rx_wait_lrty || cycle < hub_replay_until || (resend.size() > 0 && resend_kind == 1)) begin
      mask |= 1 << PH_REPLAY;
    end
    if (resend.size() > 0 && resend_kind == 2) begin
      mask |= 1 << PH_RESEND;
    end
    if (SIDE == HOST && rx_state == RX_HEADER && rx_position >= 2 && rx_header[0][4:0] == TYPE_TP &&
        rx_header[0][24:5] == 0 && (rx_header[1][3:0] == SUB_NRDY || rx_header[1][3:0] == SUB_ERDY)) begin
      mask |= 1 << PH_NRDY_ERDY;
    end
    if (my_epoch == epoch && !up) begin
      mask |= 1 << PH_SETTLE;
    end
    if (up && since_phy < 17) begin
      mask |= 1 << PH_RELEASE;
    end
    view_phase[SIDE] = mask;
  endfunction

  function automatic void advertise();
    int count;
    advertised = 1;
    note($sformatf("side %0d advertises LGOOD %0d and %0d credits", SIDE, rx_last_accepted,
                   cfg_hold_credits[SIDE] ? 0 : free_entries()));
    command_high.push_front((LC_LGOOD << 4) | rx_last_accepted);
    lcrd_index = 0;
    count = cfg_hold_credits[SIDE] ? 0 : free_entries();
    for (int i = 0; i < count; i++) begin
      send_credit();
    end
  endfunction

  // the LGOOD for a chosen packet never reaches the hub, though the packet was accepted
  function automatic bit lose_lgood();
    if (rx_serial < 0 && request_lose_hub_lgood[SIDE] > 0) begin
      request_lose_hub_lgood[SIDE]--;
      note($sformatf("side %0d loses the LGOOD %0d of a header of the hub", SIDE, rx_seq));
      return 1;
    end
    if (rx_serial <= 0 || rx_serial != request_lose_lgood[SIDE]) begin
      return 0;
    end
    request_lose_lgood[SIDE] = -1;
    lgood_lost_serial[SIDE] = rx_serial;
    note($sformatf("side %0d loses the LGOOD %0d of packet %0d", SIDE, rx_seq, rx_serial));
    return 1;
  endfunction

  // a copy sent again keeps the bad payload of the first while more bad copies are asked for
  function automatic int copy_injection(input int serial);
    if (request_bad_copies[SIDE] > 0 && (pkt_inject[serial] & INJ_PAYLOAD_CRC) != 0) begin
      request_bad_copies[SIDE]--;
      return INJ_PAYLOAD_CRC;
    end
    return 0;
  endfunction

  // a dropped LCRD is counted as given, and the index moves on past it
  function automatic void send_credit();
    if (request_drop_credit[SIDE] > 0) begin
      request_drop_credit[SIDE]--;
      note($sformatf("side %0d drops LCRD %0d", SIDE, lcrd_index));
    end else begin
      command_low.push_back((LC_LCRD << 4) | lcrd_index);
    end
    lcrd_index = (lcrd_index + 1) % 4;
    given++;
  endfunction

  // the hub captured the word driven at the last edge
  function automatic void confirm();
    int slot;
    if (driven_kind == KIND_PACKET) begin
      slot = held_slot(driven_serial);
      if (driven_position == 4 && slot >= 0) begin
        held_header[slot] = 1;
      end
      if (driven_position == driven_last) begin
        completions[SIDE]++;
        if (slot >= 0) begin
          held_full[slot] = 1;
          drop_settled();
          if ((driven_inject & INJ_PAYLOAD_ANY) != 0) begin
            tally_error_extra[SIDE]++;
          end
        end
        if (pkt_target[driven_serial] == HOST && driven_slot >= 0) begin
          pkt_complete[driven_serial] = edge_time;
          upstream_complete.push_back(driven_serial);
        end
      end
    end else if (driven_kind == KIND_COMMAND && driven_position == 1) begin
      if (driven_command[10:7] == 4'(LC_LCRD)) begin
        lcrd_times.push_back(edge_time);
      end
      if (driven_command[10:7] == 4'(LC_LGOOD) && SIDE < 4) begin
        lgood_edge[driven_command[2:0]] = cycle + 1;
      end
      if (driven_command[10:7] == 4'(LC_LGOOD) && SIDE == HOST) begin
        for (int i = 0; i < unacked_seq.size(); i++) begin
          if (unacked_seq[i] == int'(driven_command[2:0])) begin
            for (int j = 0; j <= i; j++) begin
              if (unacked_serial[0] > 0) begin
                pkt_host_ack[unacked_serial[0]] = edge_time;
              end
              void'(unacked_serial.pop_front());
              void'(unacked_seq.pop_front());
            end
            break;
          end
        end
      end
    end
    driven_kind = KIND_NONE;
    if (SIDE < 4) begin
      for (int n = 0; n < 8; n++) begin
        if (lgood_edge[n] == cycle) begin
          lgood_edge[n] = -1;
          lgood_time[n] = edge_time;
        end
        if (free_pending[n] != 0 && lgood_time[n] != 0 && end_time[n] != 0) begin
          free_pending[n] = 0;
          if (free_armed[SIDE]) begin
            free_armed[SIDE] = 0;
            free_time[SIDE] = (lgood_time[n] > end_time[n]) ? lgood_time[n] : end_time[n];
          end
        end
      end
    end
  endfunction

  // entries freed after processing give credits back; held LGOODs go out
  function automatic void timers();
    while (release_cycle.size() > 0 && release_cycle[0] <= cycle && !cfg_hold_credits[SIDE]) begin
      void'(release_cycle.pop_front());
      entries_busy--;
    end
    if (!cfg_hold_credits[SIDE] && advertised) begin
      while (given - used < free_entries()) begin
        send_credit();
      end
    end
    while (lgood_wait_seq.size() > 0 && !cfg_hold_lgood[SIDE] && lgood_wait_cycle[0] >= 0 &&
           lgood_wait_cycle[0] <= cycle) begin
      queue_command(LC_LGOOD, lgood_wait_seq.pop_front());
      void'(lgood_wait_cycle.pop_front());
    end
  endfunction

  // choose and produce the next word to send
  function automatic void next_word(output logic [31:0] data, output logic [3:0] k, output logic [2:0] status);
    int entry;
    int serial;
    int slot;
    data = 32'd0;
    k = 4'h0;
    status = 3'd0;
    if (current_kind == KIND_NONE) begin
      if (retry_pending) begin
        note($sformatf("side %0d sends LRTY", SIDE));
        retry_pending = 0;
        command_high.push_back(LC_LRTY << 4);
        resend.delete();
        resend_kind = 1;
        for (int i = 0; i < held_count; i++) begin
          if (!held_acked[i]) begin
            // the packet is fully sent again only once this copy's last word is in
            held_full[i] = 0;
            copy_again(held_serial[i]);
            resend.push_back(held_serial[i]);
          end
        end
      end
      if (command_high.size() > 0) begin
        entry = command_high.pop_front();
        // one LGOOD acknowledges every older header too
        while (cfg_coalesce_lgood[SIDE] && (entry >> 4) == LC_LGOOD && command_high.size() > 0 &&
               (command_high[0] >> 4) == LC_LGOOD) begin
          entry = command_high.pop_front();
        end
        start_command(entry >> 4, entry & 7);
      end else if (command_low.size() > 0 && advertised) begin
        entry = command_low.pop_front();
        start_command(entry >> 4, entry & 7);
      end else if (!advertised || resync) begin
      end else if (resend.size() > 0 && (resend_charged() || credits > 0)) begin
        serial = resend.pop_front();
        slot = held_slot(serial);
        if (slot >= 0) begin
          if (!held_charged[slot]) begin
            credits--;
            held_charged[slot] = 1;
          end
          start_packet(serial, held_seq[slot], copy_injection(serial), slot);
          copy_kind = resend_kind;
        end
      end else if (request_bad_credit[SIDE] > 0) begin
        request_bad_credit[SIDE]--;
        start_command(LC_LCRD, (lcrd_index + 1) % 4);
      end else if (request_bad_command[SIDE] > 0) begin
        request_bad_command[SIDE]--;
        if (request_bad_command[SIDE] % 2 == 0) begin
          start_raw_command(command_word(LC_LCRD, lcrd_index), command_word(LC_LCRD, lcrd_index) ^ 16'h0001);
        end else begin
          start_raw_command(command_word(LC_LCRD, lcrd_index) ^ 16'h0800, command_word(LC_LCRD, lcrd_index) ^ 16'h0800);
        end
      end else if (request_rogue[SIDE] > 0 && held_count == 0 && credits > 0 && list_size(tx_list(SIDE)) == 0) begin
        request_rogue[SIDE]--;
        rogue();
      end else if (request_repeat[SIDE] > 0 && held_count == 0 && repeat_serial > 0 && credits > 0) begin
        request_repeat[SIDE]--;
        repeat_seq = (tx_seq + 7) % 8;
        start_packet(repeat_serial, repeat_seq, 0, -1);
      end else if (resend.size() == 0 && list_size(tx_list(SIDE)) > 0 && credits > 0 && held_count < 4) begin
        serial = pick_packet();
        if (serial > 0) begin
          credits--;
          held_serial[held_count] = serial;
          held_seq[held_count] = tx_seq;
          held_acked[held_count] = 0;
          held_full[held_count] = 0;
          held_header[held_count] = 0;
          held_charged[held_count] = 1;
          held_count++;
          first_send(serial);
          repeat_serial = serial;
          start_packet(serial, tx_seq, pkt_inject[serial], held_count - 1);
          tx_seq = (tx_seq + 1) % 8;
        end
      end
      if (current_kind == KIND_NONE && cfg_skip_rate[SIDE] > 0 && $urandom_range(999) < cfg_skip_rate[SIDE]) begin
        data = W_SKP;
        k = 4'hF;
        return;
      end
    end
    if (current_kind == KIND_PACKET && current_position > 0 && cfg_skip_rate[SIDE] > 0 &&
        $urandom_range(999) < cfg_skip_rate[SIDE]) begin
      data = W_SKP;
      k = 4'hF;
      return;
    end
    if (current_kind == KIND_COMMAND) begin
      if (current_position == 0) begin
        data = W_LCSTART;
        k = 4'hF;
      end else begin
        data = {current_upper, current_command};
      end
    end else if (current_kind == KIND_PACKET) begin
      packet_word(current_serial, current_seq, current_position, current_inject, data, k, status);
    end
    if (current_kind != KIND_NONE) begin
      driven_kind = current_kind;
      driven_position = current_position;
      driven_last = current_last;
      driven_serial = current_serial;
      driven_command = current_command;
      if (current_position == current_last) begin
        current_kind = KIND_NONE;
      end else begin
        current_position++;
      end
    end
  endfunction

  // a header with a number that is neither expected nor a repeat
  function automatic void rogue();
    int serial;
    serial = new_serial();
    void'(add_packet(serial, SIDE, NOWHERE, OUT_DROP_ERROR, {7'd1, 20'd0, TYPE_TP}, {16'd0, 4'd0, 4'd3, 4'd0, SUB_ACK},
                     0, 0, 0));
    pkt_sent[serial] = 1;
  endfunction

  function automatic bit resend_charged();
    int slot;
    slot = held_slot(resend[0]);
    return slot < 0 || held_charged[slot];
  endfunction

  // the oldest queued packet that may go now
  function automatic int pick_packet();
    int serial;
    for (int i = 0; i < list_size(tx_list(SIDE)) && i < 16; i++) begin
      serial = list_at(tx_list(SIDE), i);
      if (SIDE != HOST || host_may_send(serial)) begin
        list_remove(tx_list(SIDE), i);
        return serial;
      end
    end
    return 0;
  endfunction

  function automatic void start_packet(input int serial, input int seq, input int inject, input int slot);
    note($sformatf("side %0d sends packet %0d as header %0d (injection %0d)", SIDE, serial, seq, inject));
    copy_kind = 0;
    current_kind = KIND_PACKET;
    current_position = 0;
    current_serial = serial;
    current_seq = seq;
    current_inject = inject;
    current_last = last_position(serial, inject);
    driven_slot = slot;
    driven_inject = inject;
    if ((inject & INJ_HEADER_ANY) != 0 || ((inject & INJ_PAYLOAD_ANY) != 0 && is_data(pkt_dw0[serial]))) begin
      if (lbad_expected == 0) begin
        lbad_serial = serial;
      end
      lbad_expected++;
    end
    if (is_data(pkt_dw0[serial])) begin
      current_crc = payload_crc(pkt_seed[serial], pkt_length[serial]);
      if ((inject & INJ_LENGTH) != 0) begin
        current_crc = ~crc32_word(~current_crc, 32'h5A5A_A5A5);
      end
      if (SIDE == HOST && measure_starts) begin
        host_send_starts.push_back(edge_time);
      end
    end
  endfunction

  function automatic void start_command(input int kind, input int argument);
    start_raw_command(command_word(kind, argument), command_word(kind, argument));
  endfunction

  function automatic void start_raw_command(input logic [15:0] lower, input logic [15:0] upper);
    current_kind = KIND_COMMAND;
    current_position = 0;
    current_last = 1;
    current_command = lower;
    current_upper = upper;
    driven_slot = -1;
  endfunction

  initial begin
    rx_data = 32'd0;
    rx_datak = 4'h0;
    rx_valid = 1'b0;
    rx_status = 3'd0;
    for (int i = 0; i < 8; i++) begin
      lgood_edge[i] = -1;
      lgood_time[i] = 0;
      end_time[i] = 0;
      free_pending[i] = 0;
    end
  end

endmodule
