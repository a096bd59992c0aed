-- Line requests, grants and link words of two ports and the scheduler, cycle by cycle.

const
  LINE_WORDS: 2;
  RING_WORDS: 3;
  FIFO_WORDS: 6;
  FLIGHT: 5;              -- ready cycles whose words can still be on their way from the far port
  AGES: 3;                -- line numbers are compared modulo 3, which shows a gap of one or two lines

  -- Design choices. The adopted values are 0, 0, true and true, and every other value is a
  -- rejected choice with a known counterexample.
  LOST_RULE: 0;           -- 0 flag kept per completed line, 1 cleared at every grant, 2 taken when the request rises
  READY_RULE: 0;          -- 0 room for every word in flight, 1 room for one word
  GRANT_MASK: true;       -- scheduler ignores a granted request until it sees req_valid low
  REQUEST_GAP: true;      -- req_valid is low for at least one cycle after a grant

type
  port_t: 0..1;
  pos_t: 0..RING_WORDS-1;
  fill_ring_t: 0..RING_WORDS;
  word_t: 0..LINE_WORDS-1;
  age_t: 0..AGES-1;       -- lines since this one, modulo AGES
  fill_t: 0..FIFO_WORDS+1;
  queue_t: 0..3;

  entry_t: record
    flush: boolean;
    age: age_t;
    lost: boolean;
  end;

  request_t: record
    valid: boolean;
    flush: boolean;
    age: age_t;
    lost: boolean;
  end;

  word_rec: record
    valid: boolean;
    port: port_t;         -- not on the wires, kept to check the receiver
    age: age_t;
    word: word_t;
  end;

  slot_rec: record
    age: age_t;
    word: word_t;
  end;

  port_rec: record
    -- line buffer, oldest unsent word first; the ring's addressing is left to the bench
    used: fill_ring_t;
    unread: fill_ring_t;  -- words of complete lines not yet read
    slot: array [pos_t] of slot_rec;

    -- camera and line writer
    cam_word: word_t;
    in_line: boolean;
    dropping: boolean;
    dropped: boolean;
    flush_armed: boolean;

    -- complete lines and flushes, oldest first
    qn: queue_t;
    queue: array [0..2] of entry_t;
    granted: boolean;

    -- sender
    rd: word_rec;         -- SRAM read data, valid in the cycle after the read only
    ob: word_rec;

    -- pins, all registered
    req: request_t;
    lnk: word_rec;
    grant_in: boolean;
    ready_in: boolean;
  end;

  top_rec: record
    ready_q: boolean;
    req_chan: array [port_t] of request_t;
    grant_q: array [port_t] of boolean;
    grant_chan: array [port_t] of boolean;
    chain_a: word_rec;
    chain_b: word_rec;
    fill: fill_t;
    busy: boolean;
    cur_port: port_t;
    cur_age: age_t;
    cur_word: word_t;
    mask: array [port_t] of boolean;
    seen_line: array [port_t] of boolean;
    last_age: array [port_t] of age_t;
  end;

var
  port: array [port_t] of port_rec;
  top: top_rec;
  drain: boolean;         -- inputs stopped and the sink always ready, to look for a hang

procedure clear_word(var w: word_rec);
begin
  w.valid := false;
  undefine w.port;
  undefine w.age;
  undefine w.word;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.flush;
  undefine r.age;
  undefine r.lost;
end;

procedure pop_queue(var p: port_rec);
begin
  p.queue[0] := p.queue[1];
  p.queue[1] := p.queue[2];
  undefine p.queue[2];
  p.qn := p.qn - 1;
end;

procedure push_queue(var p: port_rec; flush: boolean; lost: boolean);
begin
  assert p.qn < 3 "port queue overflow";
  p.queue[p.qn].flush := flush;
  if flush then
    undefine p.queue[p.qn].age;
  else
    p.queue[p.qn].age := 0;
  end;
  p.queue[p.qn].lost := lost;
  p.qn := p.qn + 1;
end;

function older(a: age_t): age_t;
begin
  return (a + 1) % AGES;
end;

-- PORT CYCLE
-- Reads the old state o and writes the next state n. cam is a camera word in this cycle.
procedure port_cycle(k: port_t; o: port_rec; var n: port_rec; cam: boolean; flush_req: boolean;
                     grant_pin: boolean; ready_pin: boolean; var line_end: boolean);
var
  written: boolean;
  send: boolean;
begin
  n := o;
  n.grant_in := grant_pin;
  n.ready_in := ready_pin;
  line_end := false;

  -- grant
  if o.grant_in then
    if !o.req.valid then
      error "grant without a request";
    end;
    if LOST_RULE = 1 then
      n.dropped := false;
    end;
    clear_request(n.req);
    if o.queue[0].flush then
      pop_queue(n);
      if !REQUEST_GAP & n.qn > 0 then
        n.req.valid := true;
        n.req.flush := n.queue[0].flush;
        if !n.queue[0].flush then
          n.req.age := n.queue[0].age;
        end;
        n.req.lost := n.queue[0].lost;
      end;
    else
      n.granted := true;
    end;
  end;

  -- request
  if !o.req.valid & o.qn > 0 & !o.granted then
    n.req.valid := true;
    n.req.flush := o.queue[0].flush;
    if !o.queue[0].flush then
      n.req.age := o.queue[0].age;
    end;
    if LOST_RULE = 0 then
      n.req.lost := o.queue[0].lost;
    else
      n.req.lost := o.dropped;
      if LOST_RULE = 2 then
        n.dropped := false;
      end;
    end;
  end;

  -- sender
  send := o.granted & o.ob.valid & o.ready_in;
  if send then
    assert o.ob.age = o.queue[0].age "sending a word of another line";
    n.lnk := o.ob;
    clear_word(n.ob);
    if o.ob.word = LINE_WORDS - 1 then
      n.granted := false;
      pop_queue(n);
    end;
  else
    clear_word(n.lnk);
  end;

  -- read data is registered in the cycle after the read
  if o.rd.valid then
    assert !o.ob.valid "read data arrived with the output register full";
    n.ob := o.rd;
  end;
  clear_word(n.rd);

  -- line writer, which has the SRAM port first
  written := false;
  if cam then
    if !o.in_line then
      n.in_line := true;
      n.dropping := false;
    end;
    if !n.dropping then
      if o.used = RING_WORDS then
        -- drop the incoming line and free its words
        n.dropping := true;
        for i: pos_t do
          if i >= o.unread then
            undefine n.slot[i];
          end;
        end;
        n.used := o.unread;
      else
        written := true;
        n.slot[o.used].age := 0;
        n.slot[o.used].word := o.cam_word;
        n.used := o.used + 1;
        if o.cam_word = LINE_WORDS - 1 then
          if LOST_RULE = 0 then
            push_queue(n, false, n.dropped);
            n.dropped := false;
          else
            push_queue(n, false, false);
          end;
          n.unread := n.used;
          n.flush_armed := true;
        end;
      end;
    end;
    if o.cam_word = LINE_WORDS - 1 then
      if n.dropping then
        n.dropped := true;
      end;
      n.in_line := false;
      n.dropping := false;
      n.cam_word := 0;
      line_end := true;
    else
      n.cam_word := o.cam_word + 1;
    end;
  end;

  -- sender read, only when the output register is free by the time the data arrives
  if !written & o.unread > 0 & !o.rd.valid & (!o.ob.valid | send) then
    n.rd.valid := true;
    n.rd.port := k;
    n.rd.age := n.slot[0].age;
    n.rd.word := n.slot[0].word;
    for i: pos_t do
      if i < RING_WORDS - 1 then
        n.slot[i] := n.slot[i + 1];
      end;
    end;
    undefine n.slot[RING_WORDS - 1];
    n.used := n.used - 1;
    n.unread := n.unread - 1;
  end;

  -- end of frame with nothing waiting
  -- a flush shows the lost flag and leaves it for the next line
  if flush_req & !o.in_line & n.qn = 0 & o.flush_armed then
    push_queue(n, true, n.dropped & LOST_RULE = 0);
    n.flush_armed := false;
  end;
end;

-- TOP CYCLE
procedure top_cycle(o: top_rec; var n: top_rec; p0: port_rec; p1: port_rec; pop: boolean; pick: port_t);
var
  eligible: array [port_t] of boolean;
  chosen: port_t;
  any: boolean;
begin
  n := o;
  n.req_chan[0] := p0.req;
  n.req_chan[1] := p1.req;
  for k: port_t do
    n.grant_chan[k] := o.grant_q[k];
    n.grant_q[k] := false;
  end;

  -- AND-OR link chain: port 1 enters one stage ahead of port 0
  n.chain_a := p1.lnk;
  if o.chain_a.valid & p0.lnk.valid then
    error "two ports drive the link chain";
  end;
  if o.chain_a.valid then
    n.chain_b := o.chain_a;
  else
    n.chain_b := p0.lnk;
  end;

  -- receive FIFO
  if o.chain_b.valid then
    if !o.busy then
      error "link word while no line is granted";
    end;
    if o.chain_b.port != o.cur_port | o.chain_b.age != o.cur_age | o.chain_b.word != o.cur_word then
      error "link word out of order or from the wrong line";
    end;
    n.fill := o.fill + 1;
    if o.cur_word = LINE_WORDS - 1 then
      n.busy := false;
      undefine n.cur_port;
      undefine n.cur_age;
      undefine n.cur_word;
    else
      n.cur_word := o.cur_word + 1;
    end;
  end;
  if pop & o.fill > 0 then
    n.fill := n.fill - 1;
  end;
  if n.fill > FIFO_WORDS then
    error "receive FIFO overflow";
  end;

  if READY_RULE = 0 then
    n.ready_q := n.fill + FLIGHT <= FIFO_WORDS;
  else
    n.ready_q := n.fill < FIFO_WORDS;
  end;

  -- scheduler, where pick stands for any order of deadlines
  for k: port_t do
    if !o.req_chan[k].valid then
      n.mask[k] := false;
    end;
    eligible[k] := o.req_chan[k].valid & !o.mask[k];
  end;
  any := false;
  if !o.busy then
    if eligible[0] & eligible[1] then
      chosen := pick;
      any := true;
    elsif eligible[0] then
      chosen := 0;
      any := true;
    elsif eligible[1] then
      chosen := 1;
      any := true;
    end;
  end;
  if any then
    n.grant_q[chosen] := true;
    if GRANT_MASK then
      n.mask[chosen] := true;
    end;
    if o.req_chan[chosen].flush then
      -- history starts again after a flush
      n.seen_line[chosen] := false;
      undefine n.last_age[chosen];
    else
      if o.seen_line[chosen] & !o.req_chan[chosen].lost then
        if older(o.req_chan[chosen].age) != o.last_age[chosen] then
          error "a line is missing and the request does not say lost";
        end;
      end;
      n.seen_line[chosen] := true;
      n.last_age[chosen] := o.req_chan[chosen].age;
      n.busy := true;
      n.cur_port := chosen;
      n.cur_age := o.req_chan[chosen].age;
      n.cur_word := 0;
    end;
  end;
end;

-- LINE AGES
-- Every tag of port k grows one line older when its camera ends a line.
procedure age_word(var w: word_rec; k: port_t);
begin
  if w.valid then
    if w.port = k then
      w.age := older(w.age);
    end;
  end;
end;

procedure age_request(var r: request_t);
begin
  if r.valid then
    if !r.flush then
      r.age := older(r.age);
    end;
  end;
end;

procedure age_port(var p: port_rec; var t: top_rec; k: port_t);
begin
  for i: pos_t do
    if i < p.used then
      p.slot[i].age := older(p.slot[i].age);
    end;
  end;
  for i: 0..2 do
    if i < p.qn then
      if !p.queue[i].flush then
        p.queue[i].age := older(p.queue[i].age);
      end;
    end;
  end;
  age_word(p.rd, k);
  age_word(p.ob, k);
  age_word(p.lnk, k);
  age_request(p.req);
  age_request(t.req_chan[k]);
  age_word(t.chain_a, k);
  age_word(t.chain_b, k);
  if t.busy then
    if t.cur_port = k then
      t.cur_age := older(t.cur_age);
    end;
  end;
  if t.seen_line[k] then
    t.last_age[k] := older(t.last_age[k]);
  end;
end;

-- INPUT CHOICES
-- Inputs that cannot change the next state are fixed, to save rules.
function can_flush(p: port_rec): boolean;
begin
  return !p.in_line & p.qn = 0 & p.flush_armed;
end;

function eligible(k: port_t): boolean;
begin
  return top.req_chan[k].valid & !top.mask[k];
end;

startstate "reset"
begin
  for k: port_t do
    port[k].used := 0;
    port[k].unread := 0;
    undefine port[k].slot;
    port[k].cam_word := 0;
    port[k].in_line := false;
    port[k].dropping := false;
    port[k].dropped := false;
    port[k].flush_armed := false;
    port[k].qn := 0;
    undefine port[k].queue;
    port[k].granted := false;
    clear_word(port[k].rd);
    clear_word(port[k].ob);
    clear_request(port[k].req);
    clear_word(port[k].lnk);
    port[k].grant_in := false;
    port[k].ready_in := false;

    clear_request(top.req_chan[k]);
    top.grant_q[k] := false;
    top.grant_chan[k] := false;
    top.mask[k] := false;
    top.seen_line[k] := false;
    undefine top.last_age[k];
  end;
  top.ready_q := false;
  drain := false;
  clear_word(top.chain_a);
  clear_word(top.chain_b);
  top.fill := 0;
  top.busy := false;
  undefine top.cur_port;
  undefine top.cur_age;
  undefine top.cur_word;
end;

procedure cycle(cam0: boolean; cam1: boolean; flush0: boolean; flush1: boolean; pop: boolean; pick: port_t);
var
  next0: port_rec;
  next1: port_rec;
  next_top: top_rec;
  end0: boolean;
  end1: boolean;
begin
  port_cycle(0, port[0], next0, cam0, flush0, top.grant_chan[0], top.ready_q, end0);
  port_cycle(1, port[1], next1, cam1, flush1, top.grant_chan[1], top.ready_q, end1);
  top_cycle(top, next_top, port[0], port[1], pop, pick);
  if end0 then
    age_port(next0, next_top, 0);
  end;
  if end1 then
    age_port(next1, next_top, 1);
  end;
  port[0] := next0;
  port[1] := next1;
  top := next_top;
end;

function drained(): boolean;
begin
  return forall k: port_t do port[k].qn = 0 & !port[k].req.valid & !port[k].lnk.valid end &
         !top.busy & top.fill = 0 & !top.chain_a.valid & !top.chain_b.valid;
end;

-- One clk_core cycle; the parameters are the inputs of that cycle.
ruleset cam0: boolean; cam1: boolean; flush0: boolean; flush1: boolean; pop: boolean; pick: port_t do
  rule "cycle"
    !drain &
    (!flush0 | can_flush(port[0])) & (!flush1 | can_flush(port[1])) & (!pop | top.fill > 0) &
    (pick = 0 | (!top.busy & eligible(0) & eligible(1)))
  ==>
  begin
    cycle(cam0, cam1, flush0, flush1, pop, pick);
  end;
end;

-- A cycle with the cameras stopped and the sink ready. A state that this rule
-- leaves unchanged before everything has drained is reported as a deadlock.
rule "drain cycle"
  drain & !drained()
==>
begin
  cycle(false, false, false, false, top.fill > 0, 0);
end;

rule "stop inputs"
  !drain
==>
begin
  drain := true;
end;

rule "restart inputs"
  drain & drained()
==>
begin
  drain := false;
end;

invariant "a granted line is the oldest of its port"
  forall k: port_t do port[k].granted -> port[k].qn > 0 & !port[k].queue[0].flush end;
