-- one direction of a link: the transmitting end sends header packets and
-- payloads, the receiving end answers with link commands

const
  PKTS: 4;
  ENTRIES: 3;
  SEQS: 8;
  WINDOW: 4;
  WIRE: 3;
  BACK: 4;
  STOPS: 3;
  HDR_ERRORS: 2;
  PAY_ERRORS: 2;
  CMD_ERRORS: 2;

  -- far end that acknowledges a data packet header before its payload
  EARLY_ACK: false;

  -- rule choices
  RESTART_BOTH: true;
  REPLAY_TAKES_CREDIT: false;
  RESEND_CLEARS_SENT: true;
  LRTY_AT_PACKET_END: true;
  EXPECT_AT_ACK: true;
  ADVERTISE_ACKED: true;
  BAD_PAYLOAD_KEEPS_CREDIT: true;
  RETURN_TO_U0: true;

type
  pkt_t: 0..PKTS-1;
  seq_t: 0..SEQS-1;
  idx_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  lcrd_t: 0..3;
  side_t: enum { NEAR, FAR };

  item_kind_t: enum { HDR, PAY, LRTY };
  item_t: record
    kind: item_kind_t;
    pkt: pkt_t;
    seq: seq_t;
  end;

  cmd_kind_t: enum { LGOOD, LBAD, LCRD };
  cmd_t: record
    kind: cmd_kind_t;
    arg: seq_t;
  end;

  entry_t: record
    pkt: pkt_t;
    seq: seq_t;
    acked: boolean;
    sent: boolean;
    full: boolean;
  end;

  tx_state_t: enum { TX_IDLE, TX_PAYLOAD, TX_ADV };
  rx_pay_t: enum { RX_NONE, RX_KEEP, RX_DROP };

var
  -- transmitting end, clk_core
  hb: array [idx_t] of entry_t;
  held: count_t;
  next_pkt: 0..PKTS;
  next_seq: seq_t;
  credits: count_t;
  lcrd_next: lcrd_t;

  -- transmitting end, PCLK
  tx_state: tx_state_t;
  send_ptr: count_t;
  lbad_seen: boolean;

  -- wires
  fwd: array [0..WIRE-1] of item_t;
  fwd_n: 0..WIRE;
  back: array [0..BACK-1] of cmd_t;
  back_n: 0..BACK;

  -- receiving end, clk_core
  expect: seq_t;
  used: count_t;
  given: count_t;
  lcrd_give: lcrd_t;

  -- receiving end, PCLK
  ignoring: boolean;
  rx_pay: rx_pay_t;
  rx_pkt: pkt_t;

  -- faults and checking
  stops_left: 0..STOPS;
  errors_left: 0..HDR_ERRORS;
  pay_errors_left: 0..PAY_ERRORS;
  cmd_errors_left: 0..CMD_ERRORS;
  calm: boolean;
  dropped: boolean;
  lgood_dropped: boolean;
  delivered: array [pkt_t] of boolean;
  lost: array [pkt_t] of boolean;
  resent: array [pkt_t] of boolean;
  dup_ok: array [pkt_t] of boolean;
  accepted: array [pkt_t] of boolean;
  last_delivered: -1..PKTS-1;

function has_payload(p: pkt_t): boolean;
begin
  return p != 1;
end;

function seq_add(s: seq_t; n: 0..SEQS): seq_t;
begin
  return (s + n) % SEQS;
end;

-- s is n or one of the WINDOW-1 numbers before it
function covered(s: seq_t; n: seq_t): boolean;
begin
  return (n + SEQS - s) % SEQS < WINDOW;
end;

-- number of the data packet header waiting for its payload
function pending_seq(): seq_t;
begin
  if EARLY_ACK | !EXPECT_AT_ACK then
    return seq_add(expect, SEQS-1);
  else
    return expect;
  end;
end;

procedure push_fwd(k: item_kind_t; p: pkt_t; s: seq_t);
begin
  assert fwd_n < WIRE "forward wire overflow";
  fwd[fwd_n].kind := k;
  if k = LRTY then
    undefine fwd[fwd_n].pkt;
    undefine fwd[fwd_n].seq;
  else
    fwd[fwd_n].pkt := p;
    if k = HDR then
      fwd[fwd_n].seq := s;
    else
      undefine fwd[fwd_n].seq;
    end;
  end;
  fwd_n := fwd_n + 1;
end;

procedure pop_fwd();
begin
  for i := 0 to WIRE-2 do
    fwd[i] := fwd[i+1];
  end;
  undefine fwd[WIRE-1];
  fwd_n := fwd_n - 1;
end;

procedure push_back(k: cmd_kind_t; a: seq_t);
begin
  assert back_n < BACK "command wire overflow";
  back[back_n].kind := k;
  if k = LBAD then
    undefine back[back_n].arg;
  else
    back[back_n].arg := a;
  end;
  back_n := back_n + 1;
end;

procedure pop_back();
begin
  for i := 0 to BACK-2 do
    back[i] := back[i+1];
  end;
  undefine back[BACK-1];
  back_n := back_n - 1;
end;

procedure drop_head();
begin
  assert accepted[hb[0].pkt] "buffer freed before the far end accepted its header";
  assert !(tx_state = TX_PAYLOAD & send_ptr = 1) "buffer freed while its payload is sent";
  for i := 0 to ENTRIES-2 do
    hb[i] := hb[i+1];
  end;
  undefine hb[ENTRIES-1];
  held := held - 1;
  if send_ptr > 0 then
    send_ptr := send_ptr - 1;
  end;
end;

procedure free_done();
var go: boolean;
begin
  go := true;
  while go do
    if held > 0 then
      if hb[0].acked & (!has_payload(hb[0].pkt) | hb[0].full) then
        drop_head();
      else
        go := false;
      end;
    else
      go := false;
    end;
  end;
end;

procedure deliver(p: pkt_t);
begin
  if delivered[p] then
    assert dup_ok[p] "packet delivered twice";
  else
    assert last_delivered < p "packet delivered out of order";
    for q: pkt_t do
      if last_delivered < q & q < p then
        assert lost[q] "packet skipped";
      end;
    end;
    delivered[p] := true;
    last_delivered := p;
  end;
end;

-- both ends come out of their port reset: the advertisement is queued
-- first, the transmitter waits for it
procedure restart(side: side_t);
var
  advertised: seq_t;
  in_flight: boolean;
begin
  in_flight := false;
  for i := 0 to WIRE-1 do
    if i < fwd_n then
      if fwd[i].kind = PAY then
        in_flight := true;
      end;
    end;
  end;

  -- only a far end that acknowledged the header can lose a payload here
  if rx_pay = RX_KEEP & in_flight & EARLY_ACK then
    lost[rx_pkt] := true;
  end;
  cover "payload lost at a stop after an early LGOOD"
    !EARLY_ACK | (rx_pay = RX_KEEP & in_flight);

  advertised := seq_add(expect, SEQS-1);
  if !ADVERTISE_ACKED & rx_pay = RX_KEEP then
    advertised := pending_seq();
  end;

  undefine fwd;
  fwd_n := 0;
  undefine back;
  back_n := 0;
  dropped := false;
  lgood_dropped := false;

  if RESTART_BOTH | side = FAR then
    if rx_pay = RX_KEEP then
      used := used - 1;
    end;
    rx_pay := RX_NONE;
    undefine rx_pkt;
    ignoring := false;
    given := 0;
    lcrd_give := 0;
    push_back(LGOOD, advertised);
  end;

  if RESTART_BOTH | side = NEAR then
    tx_state := TX_ADV;
    lbad_seen := false;
    credits := 0;
    lcrd_next := 0;
    send_ptr := 0;
  end;
end;

-- transmitter after a restart: drop what the far end holds whole, renumber
-- the rest on from the advertised number
procedure advertised(n: seq_t);
var
  keep: array [idx_t] of entry_t;
  k: count_t;
  cut: boolean;
begin
  undefine keep;
  k := 0;
  cut := false;
  for i := 0 to ENTRIES-1 do
    if i < held then
      if covered(hb[i].seq, n) then
        assert EARLY_ACK | delivered[hb[i].pkt] "advertised a packet not received whole";
      end;
      if covered(hb[i].seq, n) & (!has_payload(hb[i].pkt) | hb[i].full) then
        assert accepted[hb[i].pkt] "buffer freed before the far end accepted its header";
      else
        if covered(hb[i].seq, n) then
          if delivered[hb[i].pkt] then
            assert resent[hb[i].pkt] "delivered packet sent again";
            dup_ok[hb[i].pkt] := true;
            cover "delivered packet sent again after a stop" true;
          else
            cut := true;
          end;
        elsif hb[i].sent then
          cover "header not received sent under the expected number" true;
        end;
        keep[k] := hb[i];
        keep[k].seq := seq_add(n, k + 1);
        keep[k].acked := false;
        keep[k].sent := false;
        keep[k].full := false;
        k := k + 1;
      end;
    end;
  end;
  cover "cut packet sent whole under the next number" !EARLY_ACK | cut;
  hb := keep;
  held := k;
  next_seq := seq_add(n, k + 1);
  send_ptr := 0;
  tx_state := TX_IDLE;
end;

startstate
begin
  undefine hb;
  held := 0;
  next_pkt := 0;
  next_seq := 0;
  credits := 0;
  lcrd_next := 0;
  tx_state := TX_ADV;
  send_ptr := 0;
  lbad_seen := false;
  undefine fwd;
  fwd_n := 0;
  undefine back;
  back_n := 0;
  expect := 0;
  used := 0;
  given := 0;
  lcrd_give := 0;
  ignoring := false;
  rx_pay := RX_NONE;
  undefine rx_pkt;
  stops_left := STOPS;
  errors_left := HDR_ERRORS;
  pay_errors_left := PAY_ERRORS;
  cmd_errors_left := CMD_ERRORS;
  calm := false;
  dropped := false;
  lgood_dropped := false;
  for p: pkt_t do
    delivered[p] := false;
    lost[p] := false;
    resent[p] := false;
    dup_ok[p] := false;
    accepted[p] := false;
  end;
  last_delivered := -1;

  -- first port reset release after the chip reset: the far end has accepted
  -- nothing, so it advertises 7
  push_back(LGOOD, SEQS-1);
end;

-- transmitting end

rule "load a packet into the header buffer"
  held < ENTRIES & next_pkt < PKTS
==>
begin
  hb[held].pkt := next_pkt;
  hb[held].seq := next_seq;
  hb[held].acked := false;
  hb[held].sent := false;
  hb[held].full := false;
  held := held + 1;
  next_pkt := next_pkt + 1;
  next_seq := seq_add(next_seq, 1);
end;

rule "send LRTY"
  lbad_seen & fwd_n < WIRE &
  (tx_state = TX_IDLE | (!LRTY_AT_PACKET_END & tx_state = TX_PAYLOAD))
==>
begin
  push_fwd(LRTY, 0, 0);
  lbad_seen := false;
  send_ptr := 0;
  tx_state := TX_IDLE;
end;

rule "send a header"
  tx_state = TX_IDLE & !lbad_seen & send_ptr < held & fwd_n < WIRE &
  (credits > 0 | (hb[send_ptr].sent & !REPLAY_TAKES_CREDIT))
==>
var p: pkt_t;
begin
  p := hb[send_ptr].pkt;
  if !hb[send_ptr].sent | REPLAY_TAKES_CREDIT then
    credits := credits - 1;
  end;

  -- a packet already delivered is replayed only when its LGOOD was lost
  if hb[send_ptr].sent & delivered[p] & !dup_ok[p] then
    assert lgood_dropped "delivered packet replayed";
    resent[p] := true;
  end;

  push_fwd(HDR, p, hb[send_ptr].seq);
  hb[send_ptr].sent := true;
  if RESEND_CLEARS_SENT then
    hb[send_ptr].full := false;
  end;
  if has_payload(p) then
    tx_state := TX_PAYLOAD;
  end;
  send_ptr := send_ptr + 1;
end;

rule "send the payload"
  tx_state = TX_PAYLOAD & fwd_n < WIRE
==>
begin
  push_fwd(PAY, hb[send_ptr-1].pkt, 0);
  hb[send_ptr-1].full := true;
  tx_state := TX_IDLE;
  free_done();
end;

rule "take a link command"
  back_n > 0
==>
var n: seq_t;
begin
  switch back[0].kind
  case LGOOD:
    n := back[0].arg;
    if tx_state = TX_ADV then
      advertised(n);
    else
      assert (next_seq + SEQS - 1 - n) % SEQS < WINDOW "LGOOD for a number never sent";
      for i := 0 to ENTRIES-1 do
        if i < held then
          assert !(hb[i].seq = n & !hb[i].sent) "LGOOD for a header not sent";
          if covered(hb[i].seq, n) then
            assert EARLY_ACK | delivered[hb[i].pkt] "LGOOD for a packet not received whole";
            hb[i].acked := true;
          end;
        end;
      end;
      free_done();
    end;
  case LBAD:
    if tx_state != TX_ADV then
      lbad_seen := true;
    end;
  case LCRD:
    -- the advertised LGOOD was dropped: ignore the credits, the link waits
    -- for the next return to U0
    if tx_state != TX_ADV then
      if back[0].arg = lcrd_next then
        assert credits < ENTRIES "credit count above its maximum";
        credits := credits + 1;
        lcrd_next := (lcrd_next + 1) % 4;
      else
        assert dropped "LCRD out of turn";
      end;
    end;
  end;
  pop_back();
end;

-- receiving end

rule "receive a header"
  fwd_n > 0 & back_n < BACK & fwd[0].kind = HDR
==>
var p: pkt_t; s: seq_t;
begin
  p := fwd[0].pkt;
  s := fwd[0].seq;
  assert rx_pay = RX_NONE "header inside a data packet";
  if ignoring then
    if has_payload(p) then
      rx_pay := RX_DROP;
    end;
  elsif s = expect then
    assert given > 0 "header accepted without a credit";
    assert used < ENTRIES "header entry overrun";
    given := given - 1;
    used := used + 1;
    accepted[p] := true;
    if has_payload(p) then
      rx_pay := RX_KEEP;
      rx_pkt := p;
      if EARLY_ACK | !EXPECT_AT_ACK then
        expect := seq_add(expect, 1);
      end;
      if EARLY_ACK then
        push_back(LGOOD, s);
      end;
    else
      expect := seq_add(expect, 1);
      push_back(LGOOD, s);
      deliver(p);
    end;
  elsif (expect + SEQS - s) % SEQS <= WINDOW then
    push_back(LGOOD, s);
    if has_payload(p) then
      rx_pay := RX_DROP;
    end;
  else
    assert false "header sequence error";
  end;
  pop_fwd();
end;

rule "receive a header with a bad CRC"
  fwd_n > 0 & back_n < BACK & fwd[0].kind = HDR & errors_left > 0 & !calm
==>
begin
  assert rx_pay = RX_NONE "header inside a data packet";
  errors_left := errors_left - 1;
  if !ignoring then
    push_back(LBAD, 0);
    ignoring := true;
  end;
  if has_payload(fwd[0].pkt) then
    rx_pay := RX_DROP;
  end;
  pop_fwd();
end;

rule "receive a payload"
  fwd_n > 0 & back_n < BACK & fwd[0].kind = PAY
==>
begin
  switch rx_pay
  case RX_NONE:
    assert false "payload without a header";
  case RX_KEEP:
    assert fwd[0].pkt = rx_pkt "payload of another packet";
    if !EARLY_ACK then
      push_back(LGOOD, pending_seq());
      if EXPECT_AT_ACK then
        expect := seq_add(expect, 1);
      end;
    end;
    deliver(rx_pkt);
  case RX_DROP:
  end;
  rx_pay := RX_NONE;
  undefine rx_pkt;
  pop_fwd();
end;

-- stands for an abort or a wrong length as well; the payload of a dropped
-- header is dropped whatever its CRC
rule "receive a payload with a bad CRC-32"
  fwd_n > 0 & back_n < BACK & fwd[0].kind = PAY & rx_pay = RX_KEEP &
  pay_errors_left > 0 & !calm & !EARLY_ACK
==>
begin
  assert fwd[0].pkt = rx_pkt "payload of another packet";
  pay_errors_left := pay_errors_left - 1;
  used := used - 1;
  if BAD_PAYLOAD_KEEPS_CREDIT then
    given := given + 1;
  end;
  push_back(LBAD, 0);
  ignoring := true;
  rx_pay := RX_NONE;
  undefine rx_pkt;
  pop_fwd();
end;

rule "receive LRTY"
  fwd_n > 0 & fwd[0].kind = LRTY
==>
begin
  assert rx_pay = RX_NONE "LRTY inside a data packet";
  assert ignoring "LRTY without LBAD";
  ignoring := false;
  pop_fwd();
end;

rule "application takes a packet"
  used > 0 & !(used = 1 & rx_pay = RX_KEEP)
==>
begin
  used := used - 1;
end;

rule "send LCRD"
  given + used < ENTRIES & back_n < BACK
==>
begin
  push_back(LCRD, lcrd_give);
  lcrd_give := (lcrd_give + 1) % 4;
  given := given + 1;
end;

-- faults

ruleset side: side_t do
  rule "PCLK stop"
    stops_left > 0 & !calm
  ==>
  begin
    stops_left := stops_left - 1;
    restart(side);
  end;
end;

rule "link command dropped on the way back"
  back_n > 0 & cmd_errors_left > 0 & !calm
==>
begin
  cmd_errors_left := cmd_errors_left - 1;
  dropped := true;
  if back[0].kind = LGOOD then
    lgood_dropped := true;
  end;
  pop_back();
end;

rule "LRTY dropped"
  fwd_n > 0 & fwd[0].kind = LRTY & cmd_errors_left > 0 & !calm
==>
begin
  cmd_errors_left := cmd_errors_left - 1;
  dropped := true;
  pop_fwd();
end;

-- the environment's remedy for a lost link command, at any time and not
-- counted as a fault, so a link that lost nothing must finish without it
rule "return to U0"
  RETURN_TO_U0 & dropped
==>
begin
  restart(NEAR);
end;

rule "faults end"
  !calm
==>
begin
  calm := true;
end;

rule "all delivered"
  calm & next_pkt = PKTS & held = 0
==>
begin
end;

invariant "credits within range"
  credits <= ENTRIES & given <= ENTRIES & given + used <= ENTRIES;

invariant "transmitter credits never exceed the far end's grant"
  tx_state = TX_ADV | RESTART_BOTH = false | credits <= given;

liveness "every packet delivered once faults end"
  !calm | (next_pkt = PKTS & held = 0 & fwd_n = 0 &
           forall p: pkt_t do delivered[p] | lost[p] end);
