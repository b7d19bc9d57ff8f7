-- hub_ep_state read-modify-write pipeline and the scheduler's credit
-- counters, one rule firing per clk_core cycle

const
  PORTS: 2;
  EPS: 2;
  VALUES: 2;
  HDR_MAX: 2;
  BUF_MAX: 2;

  -- rule choices, see the protocol models section of the specification
  BYPASS_LAST: true;
  BYPASS_SAME_EDGE: true;

type
  port_t: 0..PORTS-1;
  ep_t: 0..EPS-1;
  value_t: 0..VALUES-1;
  hdr_t: 0..HDR_MAX;
  buf_t: 0..BUF_MAX;
  kind_t: enum { NONE, DATA, NODATA };

  -- a request in the pipeline, data undefined when the read collided
  stage_t: record
    valid: boolean;
    ep: ep_t;
    data: value_t;
  end;

  write_t: record
    valid: boolean;
    ep: ep_t;
    data: value_t;
  end;

  return_t: record
    hdr: boolean;
    buf: boolean;
  end;

var
  -- endpoint state
  sram: array [ep_t] of value_t;
  s1: stage_t;
  s2: stage_t;
  w1: write_t;
  w2: write_t;
  newest: array [ep_t] of value_t;

  -- scheduler
  hdr_credits: array [port_t] of hdr_t;
  buf_credits: array [port_t] of buf_t;
  waiting: array [port_t] of boolean;
  rr: port_t;

  -- partitions: descriptor entries and buffers held, credit pulses in the
  -- partition output register
  held_hdr: array [port_t] of hdr_t;
  held_buf: array [port_t] of buf_t;
  ret: array [port_t] of return_t;

function next_value(v: value_t): value_t;
begin
  return (v + 1) % VALUES;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.ep;
  undefine s.data;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.ep;
  undefine w.data;
end;

startstate
begin
  for e: ep_t do
    sram[e] := 0;
    newest[e] := 0;
  end;
  clear_stage(s1);
  clear_stage(s2);
  clear_write(w1);
  clear_write(w2);
  for p: port_t do
    hdr_credits[p] := HDR_MAX;
    buf_credits[p] := BUF_MAX;
    waiting[p] := false;
    held_hdr[p] := 0;
    held_buf[p] := 0;
    ret[p].hdr := false;
    ret[p].buf := false;
  end;
  rr := 0;
end;

-- one partition returns credits in a cycle: the ports' counters are separate
-- registers, so returns on two ports in one cycle add nothing
ruleset kind: kind_t; port: port_t; ep: ep_t;
        free_port: port_t; free_hdr_one: boolean; free_buf_one: boolean do
  rule "cycle"
    (kind != NONE | (port = 0 & ep = 0)) &
    (kind = DATA | ep = 0) &
    -- a header for a port whose wait slot is taken holds the decode
    !(kind = NODATA & waiting[port]) &
    (free_hdr_one | free_buf_one | free_port = 0) &
    (!free_hdr_one | held_hdr[free_port] > 0) &
    (!free_buf_one | held_buf[free_port] > 0)
  ==>
  var
    value: value_t;
    wr: write_t;
    rd: stage_t;
    granted: boolean;
    grant_port: port_t;
    grant_buf: boolean;
    free_hdr: array [port_t] of boolean;
    free_buf: array [port_t] of boolean;
    h: 0..HDR_MAX+1;
    b: 0..BUF_MAX+1;
    p: port_t;
    served: boolean;
  begin
    -- modify: registered read data, then the two writes since the read
    clear_write(wr);
    if s2.valid then
      if BYPASS_SAME_EDGE & w2.valid then
        if w2.ep = s2.ep then
          s2.data := w2.data;
        end;
      end;
      if BYPASS_LAST & w1.valid then
        if w1.ep = s2.ep then
          s2.data := w1.data;
        end;
      end;
      assert !isundefined(s2.data) "read took the data of a colliding write";
      assert s2.data = newest[s2.ep] "read missed the newest value";
      value := next_value(s2.data);
      newest[s2.ep] := value;
      wr.valid := true;
      wr.ep := s2.ep;
      wr.data := value;
    end;

    -- read on port A and write on port B at the same edge
    clear_stage(rd);
    if kind = DATA then
      rd.valid := true;
      rd.ep := ep;
      if wr.valid & wr.ep = ep then
        undefine rd.data;
      else
        rd.data := sram[ep];
      end;
    end;
    if wr.valid then
      sram[wr.ep] := wr.data;
    end;

    s2 := s1;
    s1 := rd;
    w2 := w1;
    w1 := wr;

    -- grant: the new header first, then waiting headers in round robin
    granted := false;
    grant_buf := false;
    undefine grant_port;
    if kind = DATA then
      if hdr_credits[port] > 0 & buf_credits[port] > 0 then
        granted := true;
        grant_port := port;
        grant_buf := true;
      end;
    elsif kind = NODATA then
      if hdr_credits[port] > 0 then
        granted := true;
        grant_port := port;
      else
        waiting[port] := true;
      end;
    end;
    if !granted then
      served := false;
      for i: port_t do
        p := (rr + i) % PORTS;
        if !served & waiting[p] & hdr_credits[p] > 0 then
          served := true;
          granted := true;
          grant_port := p;
          waiting[p] := false;
          rr := (p + 1) % PORTS;
        end;
      end;
    end;

    -- partitions free entries and buffers
    for q: port_t do
      free_hdr[q] := free_hdr_one & q = free_port;
      free_buf[q] := free_buf_one & q = free_port;
    end;

    for q: port_t do
      -- counters move by the returns that arrive and the grant taken
      h := hdr_credits[q];
      b := buf_credits[q];
      if ret[q].hdr then
        h := h + 1;
      end;
      if ret[q].buf then
        b := b + 1;
      end;
      if granted & grant_port = q then
        assert h > 0 "header credit below zero";
        h := h - 1;
        if grant_buf then
          assert b > 0 "buffer credit below zero";
          b := b - 1;
        end;
      end;
      assert h <= HDR_MAX "header credit above its maximum";
      assert b <= BUF_MAX "buffer credit above its maximum";
      hdr_credits[q] := h;
      buf_credits[q] := b;

      -- the partition takes the grant in full
      ret[q].hdr := free_hdr[q];
      ret[q].buf := free_buf[q];
      h := held_hdr[q];
      b := held_buf[q];
      if free_hdr[q] then
        h := h - 1;
      end;
      if free_buf[q] then
        b := b - 1;
      end;
      if granted & grant_port = q then
        assert h < HDR_MAX "grant to a partition without a free entry";
        h := h + 1;
        if grant_buf then
          assert b < BUF_MAX "grant to a partition without a free buffer";
          b := b + 1;
        end;
      end;
      held_hdr[q] := h;
      held_buf[q] := b;
    end;
  end;
end;

invariant "no grant or credit lost"
  forall q: port_t do
    hdr_credits[q] + held_hdr[q] + (ret[q].hdr ? 1 : 0) = HDR_MAX &
    buf_credits[q] + held_buf[q] + (ret[q].buf ? 1 : 0) = BUF_MAX
  end;

liveness "every waiting header is granted"
  forall q: port_t do !waiting[q] end;
