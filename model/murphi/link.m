-- Link protocol of one client between ends 0 and 1: go-back-N replay, row credit, resync

const
  -- sequence, row and epoch spaces, reduced and started near the wrap
  SEQM: 8;
  HALF: 4;
  SEQ0: 6;
  EG: 4;
  ROWM: 8;
  ROW0: 6;
  EPM: 4;
  EP0: 3;

  -- frames offered by the client at each end, ghost ids 0 to NF-1
  NF0: 3;
  NF1: 0;
  NF: 3;
  OFFER_AT_START: 0;

  -- line and fault budget
  CAP: 2;
  MAXFAULT: 2;
  MAXDOWN: 1;
  DOWN_LINE: 2;         -- line that may go down, 2 for either
  MAXRESET: 0;
  RESET_END: 2;         -- end that may be reset, 2 for either
  RESET_KIND: 0;        -- 0 core reset, 1 whole image, 2 either
  QN: 3;                -- committed frames an egress can queue
  CHECK_PROGRESS: 1;    -- 0 leaves out the liveness property

  -- corrections to the written rules, 0 follows the text
  FIX_ROWS: 1;
  FIX_LOST: 1;
  FIX_FRESH: 1;
  FIX_ONCE: 1;          -- 0 replays frames toward a reset end
  FIX_TWICE: 1;         -- 0 leaves a second reset looking like the first
  FIX_ECHO: 1;          -- 0 echoes the served epoch, not the far fresh one
  FIX_BOTH: 2;          -- freed rows from 0 normal and applied words, 1 also fresh
                        -- acknowledge words, 2 every heard word but a fresh request
  FIX_DOWN: 1;          -- 0 keeps far_fresh through a line loss
  FIX_ADOPT: 1;         -- 0 adopts next again on every resync word in REQ
  FIX_TOP: 1;           -- 0 sends the running top in resync words, not the latched one
  FIFO: 0;              -- 1 holds each granted cell in a one-cell FIFO before the line

type
  seq_t: 0..SEQM-1;
  row_t: 0..ROWM-1;
  ep_t: 0..EPM-1;
  id_t: 0..NF;
  end_t: 0..1;
  cell_t: 0..1;
  phase_t: enum { P_REQ, P_ACK, P_DONE };
  kind_t: enum { W_TAG, W_CREDIT, W_MARKER };
  rs_t: enum { RS_NORMAL, RS_REQ, RS_ACK };

  word_t: record
    kind: kind_t;
    -- tag
    seq: seq_t;
    cell: cell_t;
    ep: ep_t;
    bad: boolean;
    id: id_t;
    -- tag and credit word
    rows: row_t;
    -- credit word
    rs: rs_t;
    fresh: boolean;
    rx_next: seq_t;
    rx_epoch: ep_t;
    rx_freed: row_t;
    tx_seq: seq_t;
    tx_epoch: ep_t;
    fa: boolean;
    top: id_t;          -- ghost, the frame at tx_seq + 1 in resync words
  end;

  entry_t: record
    id: id_t;
    rows: 0..EG;
  end;

  end_s: record
    phase: phase_t;
    fresh: boolean;
    fa: boolean;
    fep: ep_t;          -- rx_epoch of the last far word, while fa
    gen: 0..1;          -- core resets since power-on, modulo 2
    adopted: boolean;   -- next adopted for this far life

    -- sender, ghost ids: base is the frame at una, cur the frame at the cursor
    made: id_t;
    base: id_t;
    cur: id_t;
    hi: id_t;
    una: seq_t;
    ccell: cell_t;
    eps: ep_t;
    sent: row_t;
    freed: row_t;
    last_seq: seq_t;
    last_ep: ep_t;
    ht: id_t;           -- top latched at the far life, while held

    -- cell FIFO and the line side's running row count
    fq: word_t;
    fn: 0..1;
    lrows: row_t;

    -- receiver
    next: seq_t;
    ep: ep_t;
    discard: boolean;
    xcell: cell_t;
    seen: row_t;
    adj: row_t;
    aligned: boolean;

    -- egress buffer
    part: 0..EG;
    pid: id_t;
    pbad: boolean;
    q: array[0..QN-1] of entry_t;
    qn: 0..QN;
    egfreed: row_t;

    -- ghost delivery order, far frames below lost_below may be lost
    cnext: id_t;
    dnext: id_t;
    lost_below: id_t;
  end;

  line_s: record
    w: array[0..CAP-1] of word_t;
    n: 0..CAP;
    down: boolean;
    drop: boolean;
  end;

var
  e: array[end_t] of end_s;
  ln: array[end_t] of line_s;   -- ln[d] carries words from end d
  faults: 0..MAXFAULT;
  downs: 0..MAXDOWN;
  resets: 0..MAXRESET;

-- helpers

function modsub(a: 0..255; b: 0..255; m: 1..255): 0..255;
begin
  return (a + m * 4 - b) % m;
end;

function nframes(x: end_t): id_t;
begin
  if x = 0 then return NF0; else return NF1; endif;
end;

function ncells(id: id_t): 1..2;
begin
  if id = 1 then return 2; else return 1; endif;
end;

function crows(id: id_t; c: cell_t): 1..2;
begin
  if id = 0 then return 2;
  elsif id = 1 then if c = 0 then return 2; else return 1; endif;
  else return 1;
  endif;
end;

function occupancy(x: end_t): 0..255;
var s: 0..255;
begin
  s := e[x].part;
  for i := 0 to QN-1 do
    if i < e[x].qn then s := s + e[x].q[i].rows; endif;
  endfor;
  return s;
end;

function rx_freed(x: end_t): row_t;
begin
  return (e[x].egfreed + e[x].adj) % ROWM;
end;

function view(x: end_t): 0..255;
begin
  return modsub(e[x].sent, e[x].freed, ROWM);
end;

function credit(x: end_t): 0..255;
begin
  if view(x) > EG then return 0; else return EG - view(x); endif;
end;

function inflight(d: end_t): 0..255;
var s: 0..255;
begin
  s := 0;
  for i := 0 to CAP-1 do
    if i < ln[d].n then
      if ln[d].w[i].kind = W_TAG then s := s + crows(ln[d].w[i].id, ln[d].w[i].cell); endif;
    endif;
  endfor;
  return s;
end;

function fifo_rows(x: end_t): 0..2;
begin
  if e[x].fn = 0 then return 0; else return crows(e[x].fq.id, e[x].fq.cell); endif;
end;

function seq_of(x: end_t; id: id_t): seq_t;
begin
  return (e[x].una + id - e[x].base) % SEQM;
end;

-- line

procedure push(d: end_t; w: word_t);
begin
  if !ln[d].down then
    assert ln[d].n < CAP "push on a full line";
    ln[d].w[ln[d].n] := w;
    ln[d].n := ln[d].n + 1;
  endif;
end;

procedure pop(d: end_t);
begin
  for i := 0 to CAP-2 do
    if i + 1 < ln[d].n then ln[d].w[i] := ln[d].w[i+1]; endif;
  endfor;
  ln[d].n := ln[d].n - 1;
  undefine ln[d].w[ln[d].n];
end;

procedure flush(d: end_t);
begin
  ln[d].n := 0;
  undefine ln[d].w;
  ln[d].drop := false;
end;

-- a tag goes onto the line, and line_tx tracks it
procedure leave(x: end_t; w: word_t);
begin
  push(x, w);
  e[x].lrows := w.rows;
  if w.cell + 1 = ncells(w.id) then
    if e[x].phase = P_DONE then
      e[x].last_seq := w.seq;
      e[x].last_ep := w.ep;
    endif;
    if e[x].hi < w.id + 1 then e[x].hi := w.id + 1; endif;
  endif;
end;

-- receiver half

procedure abandon(x: end_t);
begin
  e[x].egfreed := (e[x].egfreed + e[x].part) % ROWM;
  e[x].part := 0;
  undefine e[x].pid;
  undefine e[x].pbad;
  e[x].xcell := 0;
end;

procedure request(x: end_t);
begin
  abandon(x);
  e[x].ep := (e[x].ep + 1) % EPM;
  e[x].discard := true;
end;

procedure add_freed(x: end_t; r: 0..255);
begin
  e[x].adj := (e[x].adj + r) % ROWM;
end;

-- rows lost on the line, from a running row count taken before this word's own rows
procedure account(x: end_t; before: row_t; after: row_t);
var lost: 0..255;
begin
  lost := modsub(before, e[x].seen, ROWM);
  assert lost <= EG "running row count went backwards";
  add_freed(x, lost);
  e[x].seen := after;
end;

procedure align(x: end_t; rows: row_t);
begin
  e[x].seen := rows;
  e[x].adj := modsub(rows, (occupancy(x) + e[x].egfreed) % ROWM, ROWM);
  e[x].aligned := true;
end;

procedure commit(x: end_t);
begin
  assert e[x].qn < QN "egress queue model too small";
  if resets = 0 then
    assert e[x].pid = e[x].cnext "frame committed out of order";
  else
    assert e[x].pid >= e[x].cnext "frame committed twice or out of order";
  endif;
  e[x].cnext := e[x].pid + 1;
  e[x].q[e[x].qn].id := e[x].pid;
  e[x].q[e[x].qn].rows := e[x].part;
  e[x].qn := e[x].qn + 1;
  e[x].part := 0;
  undefine e[x].pid;
  undefine e[x].pbad;
  e[x].xcell := 0;
  e[x].next := (e[x].next + 1) % SEQM;
end;

procedure accept(x: end_t; w: word_t);
var r: 1..2;
begin
  r := crows(w.id, w.cell);
  assert occupancy(x) + r <= EG "egress buffer overflow";
  if w.cell = 0 then
    e[x].pid := w.id;
    e[x].pbad := w.bad;
  else
    assert e[x].pid = w.id "cell of another frame joined the partial frame";
    e[x].pbad := e[x].pbad | w.bad;
  endif;
  e[x].part := e[x].part + r;
  if w.cell + 1 = ncells(w.id) then
    if e[x].pbad then
      request(x);
    else
      commit(x);
    endif;
  else
    e[x].xcell := w.cell + 1;
  endif;
end;

procedure rx_tag(x: end_t; w: word_t);
var r: 1..2;
begin
  r := crows(w.id, w.cell);
  if !e[x].aligned then
    align(x, w.rows);
    return;
  endif;
  account(x, modsub(w.rows, r, ROWM), w.rows);
  if w.ep != e[x].ep | (FIX_FRESH = 1 & e[x].fresh) then
    add_freed(x, r);
  elsif e[x].discard then
    if w.cell = 0 & w.seq = e[x].next then
      e[x].discard := false;
      accept(x, w);
    else
      request(x);
      add_freed(x, r);
    endif;
  elsif w.seq = e[x].next & w.cell = e[x].xcell then
    accept(x, w);
  else
    request(x);
    add_freed(x, r);
  endif;
end;

-- sender half

procedure ack(x: end_t; nx: seq_t);
var k: 0..255;
begin
  k := modsub(nx, e[x].una, SEQM);
  assert k <= e[x].hi - e[x].base "acknowledge of a frame never sent in full";
  e[x].una := nx;
  e[x].base := e[x].base + k;
  if e[x].cur < e[x].base then
    e[x].cur := e[x].base;
    e[x].ccell := 0;
  endif;
end;

procedure rewind(x: end_t; nx: seq_t);
var k: 0..255;
begin
  k := modsub(nx, e[x].una, SEQM);
  assert k <= e[x].made - e[x].base "rewind outside the held frames";
  e[x].cur := e[x].base + k;
  e[x].ccell := 0;
end;

procedure allow_loss(y: end_t; id: id_t);
begin
  if e[y].lost_below < id then e[y].lost_below := id; endif;
end;

-- drop every frame the reset far end may have delivered, up to the next it adopted
procedure drop_started(x: end_t; w: word_t);
begin
  ack(x, w.rx_next);
  rewind(x, w.rx_next);
end;

function drops(x: end_t; w: word_t): boolean;
begin
  return FIX_ONCE = 1 & w.fresh & !e[x].fresh & w.rs = RS_ACK;
end;


procedure apply_resync(x: end_t; w: word_t);
begin
  if e[x].fresh | w.fresh then
    if FIX_FRESH = 0 then
      allow_loss(x, w.top);
      e[x].next := (w.tx_seq + 1) % SEQM;
      e[x].discard := false;
      abandon(x);
    endif;
    if drops(x, w) then
      drop_started(x, w);
    else
      rewind(x, e[x].una);
    endif;
    if FIX_FRESH = 0 | !w.fresh then
      e[x].freed := w.rx_freed;
    endif;
  else
    ack(x, w.rx_next);
    rewind(x, w.rx_next);
    e[x].freed := w.rx_freed;
  endif;
  e[x].eps := w.rx_epoch;
  if FIX_ROWS = 0 then
    e[x].sent := w.rows;
    e[x].lrows := w.rows;
  endif;
end;

-- resync words toward a fresh far end carry top as it was when that life was seen
function held(x: end_t): boolean;
begin
  return e[x].phase != P_DONE & e[x].fa & !e[x].fresh;
end;

-- line_tx takes the last sequence and epoch from link_control outside DONE
procedure follow(x: end_t);
begin
  if e[x].phase != P_DONE then
    e[x].last_seq := (e[x].una + SEQM - 1) % SEQM;
    e[x].last_ep := e[x].eps;
  endif;
  if !held(x) then
    undefine e[x].ht;
  elsif isundefined(e[x].ht) then
    e[x].ht := e[x].hi;
  endif;
end;

procedure rx_credit(x: end_t; w: word_t);
var heard: boolean;
begin
  -- receiver half, from the far sender's fields
  if FIX_ROWS = 1 then
    if w.fresh | !e[x].aligned then
      align(x, w.rows);
    else
      account(x, w.rows, w.rows);
    endif;
  elsif w.rs = RS_NORMAL then
    account(x, w.rows, w.rows);
  endif;
  heard := FIX_FRESH = 0 | !e[x].fresh |
           (w.fa & (FIX_TWICE = 0 | w.tx_epoch = e[x].ep));
  if FIX_FRESH = 1 then
    if w.fresh & (!e[x].fa | (FIX_TWICE = 1 & w.rx_epoch != e[x].fep)) then
      abandon(x);
      e[x].phase := P_REQ;
      e[x].adopted := false;
      undefine e[x].ht;
    endif;
    e[x].fa := w.fresh;
    if w.fresh then e[x].fep := w.rx_epoch; else undefine e[x].fep; endif;
    if w.rs != RS_NORMAL & (e[x].fresh | w.fresh) & e[x].phase = P_REQ &
       (FIX_TWICE = 0 | heard) & (FIX_ADOPT = 0 | !e[x].adopted) then
      if e[x].next != (w.tx_seq + 1) % SEQM then
        abandon(x);
      endif;
      -- only the first adoption of a far life may pass over frames
      if !e[x].adopted then
        allow_loss(x, w.top);
      endif;
      e[x].adopted := true;
      e[x].next := (w.tx_seq + 1) % SEQM;
      e[x].discard := false;
    endif;
  endif;
  if w.rs = RS_NORMAL then
    if w.tx_epoch = e[x].ep & (FIX_LOST = 1 | !e[x].discard) &
       (FIX_TWICE = 0 | !e[x].fresh) &
       modsub(w.tx_seq, e[x].next, SEQM) < HALF then
      request(x);
    endif;
  endif;

  -- a fresh end listens only to words sent after the far end saw it fresh
  if heard then

    -- sender half, from the far receiver's fields
    if w.rs = RS_NORMAL & !w.fresh then
      e[x].freed := w.rx_freed;
      ack(x, w.rx_next);
      if w.rx_epoch != e[x].eps then
        rewind(x, w.rx_next);
        e[x].eps := w.rx_epoch;
      endif;
    endif;

    -- A fresh far end sends acknowledge words only after it has taken one
    -- of ours, so only its request words can carry a count of another life.
    if FIX_BOTH = 2 & !(w.fresh & w.rs = RS_REQ) |
       FIX_BOTH = 1 & w.fresh & w.rs = RS_ACK then
      e[x].freed := w.rx_freed;
    endif;

    -- resync phases
    switch e[x].phase
    case P_REQ:
      if w.rs != RS_NORMAL then
        apply_resync(x, w);
        e[x].phase := P_ACK;
      endif;
    case P_ACK:
      if w.rs != RS_REQ then
        if drops(x, w) then
          drop_started(x, w);
        endif;
        e[x].phase := P_DONE;
        e[x].fresh := false;
      endif;
    case P_DONE:
      -- the far sender will send its partial frame again from cell 0
      if w.rs = RS_REQ then
        abandon(x);
        e[x].phase := P_REQ;
      endif;
    endswitch;
  endif;
  follow(x);
end;

procedure line_down(x: end_t);
begin
  abandon(x);
  e[x].phase := P_REQ;
  if FIX_DOWN = 1 then
    e[x].fa := false;
    undefine e[x].fep;
  endif;
  follow(x);
end;

function make_credit(x: end_t): word_t;
var w: word_t;
begin
  undefine w;
  w.kind := W_CREDIT;
  w.fresh := e[x].fresh;
  w.fa := e[x].fa;
  w.rx_next := e[x].next;
  w.rx_epoch := e[x].ep;
  w.rx_freed := rx_freed(x);
  switch e[x].phase
  case P_DONE:
    w.rs := RS_NORMAL;
    w.tx_seq := e[x].last_seq;
    w.tx_epoch := e[x].last_ep;
    w.rows := e[x].lrows;
  else
    if e[x].phase = P_REQ then w.rs := RS_REQ; else w.rs := RS_ACK; endif;
    if FIX_ONCE = 1 then
      -- the ghost top is the one latched when the far life was seen, so a
      -- frame that left later may not be passed over
      if held(x) then w.top := e[x].ht; else w.top := e[x].hi; endif;
      if FIX_TOP = 1 then
        w.tx_seq := (seq_of(x, w.top) + SEQM - 1) % SEQM;
      else
        w.tx_seq := (seq_of(x, e[x].hi) + SEQM - 1) % SEQM;
      endif;
    else
      w.tx_seq := (e[x].una + SEQM - 1) % SEQM;
      w.top := e[x].base;
    endif;
    -- a fresh far end checks its own epoch here before it takes the word
    if FIX_TWICE = 1 & FIX_ECHO = 1 & e[x].fa then
      w.tx_epoch := e[x].fep;
    else
      w.tx_epoch := e[x].eps;
    endif;
    if FIX_ROWS = 1 then
      w.rows := e[x].lrows;
    else
      w.rows := e[x].seen;
    endif;
  endswitch;
  return w;
end;

procedure reset_end(x: end_t);
begin
  alias s: e[x] do
    s.phase := P_REQ;
    s.fresh := true;
    s.base := s.made;
    s.cur := s.made;
    s.hi := s.made;
    s.una := 0;
    s.ccell := 0;
    s.eps := 0;
    s.sent := 0;
    s.freed := 0;
    s.last_seq := SEQM - 1;
    s.last_ep := 0;
    undefine s.ht;
    s.fn := 0;
    undefine s.fq;
    s.lrows := 0;
    s.adopted := false;
    abandon(x);
    s.next := 0;
    s.gen := 1 - s.gen;
    if FIX_TWICE = 1 then s.ep := s.gen * (EPM / 2); else s.ep := 0; endif;
    s.discard := false;
    s.seen := 0;
    s.adj := 0;
    s.aligned := (FIX_ROWS = 0);
    s.fa := false;
    undefine s.fep;
  endalias;
end;

startstate
begin
  for x: end_t do
    alias s: e[x] do
      undefine s;
      s.phase := P_DONE;
      s.fresh := false;
      s.fa := false;
      undefine s.fep;
      s.gen := 0;
      if OFFER_AT_START = 1 then s.made := nframes(x); else s.made := 0; endif;
      s.base := 0;
      s.cur := 0;
      s.hi := 0;
      s.una := SEQ0;
      s.ccell := 0;
      s.eps := EP0;
      s.sent := ROW0;
      s.freed := ROW0;
      s.last_seq := (SEQ0 + SEQM - 1) % SEQM;
      s.last_ep := EP0;
      undefine s.ht;
      s.fn := 0;
      undefine s.fq;
      s.lrows := ROW0;
      s.adopted := false;
      s.next := SEQ0;
      s.ep := EP0;
      s.discard := false;
      s.xcell := 0;
      s.seen := ROW0;
      s.adj := ROW0;
      s.aligned := true;
      s.part := 0;
      s.qn := 0;
      s.egfreed := 0;
      s.cnext := 0;
      s.dnext := 0;
      s.lost_below := 0;
    endalias;
    undefine ln[x].w;
    ln[x].n := 0;
    ln[x].down := false;
    ln[x].drop := false;
  endfor;
  faults := 0;
  downs := 0;
  resets := 0;
end;

ruleset x: end_t do

  rule "client offers a frame"
    e[x].made < nframes(x)
  ==>
  begin
    e[x].made := e[x].made + 1;
  end;

  rule "send a cell"
    e[x].phase = P_DONE & e[x].cur < e[x].made &
    (FIFO = 0 & ln[x].n < CAP | FIFO = 1 & e[x].fn = 0) &
    crows(e[x].cur, e[x].ccell) <= credit(x)
  ==>
  var w: word_t; r: 1..2;
  begin
    r := crows(e[x].cur, e[x].ccell);
    undefine w;
    w.kind := W_TAG;
    w.seq := seq_of(x, e[x].cur);
    w.cell := e[x].ccell;
    w.ep := e[x].eps;
    w.bad := false;
    w.id := e[x].cur;
    e[x].sent := (e[x].sent + r) % ROWM;
    w.rows := e[x].sent;
    if FIFO = 0 then
      leave(x, w);
    else
      e[x].fq := w;
      e[x].fn := 1;
    endif;
    if e[x].ccell + 1 = ncells(e[x].cur) then
      e[x].cur := e[x].cur + 1;
      e[x].ccell := 0;
    else
      e[x].ccell := e[x].ccell + 1;
    endif;
  end;

  -- the cell FIFO drains in any phase, a rewind does not flush it
  rule "cell leaves the FIFO"
    e[x].fn > 0 & ln[x].n < CAP
  ==>
  begin
    leave(x, e[x].fq);
    undefine e[x].fq;
    e[x].fn := 0;
  end;

  rule "send a credit word"
    ln[x].n < CAP
  ==>
  begin
    push(x, make_credit(x));
  end;

  rule "send a marker"
    ln[x].drop & ln[x].n < CAP & !ln[x].down &
    !exists i: 0..CAP-1 do i < ln[x].n & ln[x].w[i].kind = W_MARKER endexists
  ==>
  var w: word_t;
  begin
    undefine w;
    w.kind := W_MARKER;
    push(x, w);
  end;

  rule "far end takes a word"
    ln[x].n > 0
  ==>
  var w: word_t; y: end_t;
  begin
    w := ln[x].w[0];
    y := 1 - x;
    pop(x);
    if ln[x].drop then
      if w.kind = W_MARKER then ln[x].drop := false; endif;
    elsif w.kind = W_TAG then
      rx_tag(y, w);
    elsif w.kind = W_CREDIT then
      rx_credit(y, w);
    endif;
  end;

  rule "egress delivers a frame"
    e[x].qn > 0
  ==>
  var id: id_t;
  begin
    id := e[x].q[0].id;
    assert id >= e[x].dnext "frame delivered twice or out of order";
    if resets = 0 then
      assert id = e[x].dnext "frame lost with no reset";
    else
      assert id = e[x].dnext | id <= e[x].lost_below "frame lost that the reset rules keep";
    endif;
    e[x].dnext := id + 1;
    e[x].egfreed := (e[x].egfreed + e[x].q[0].rows) % ROWM;
    for i := 0 to QN-2 do
      e[x].q[i] := e[x].q[i+1];
    endfor;
    undefine e[x].q[QN-1];
    e[x].qn := e[x].qn - 1;
  end;

  rule "line loses a word"
    faults < MAXFAULT & ln[x].n > 0
  ==>
  begin
    faults := faults + 1;
    pop(x);
  end;

  rule "tag fails its crc"
    faults < MAXFAULT & ln[x].n > 0 & !ln[x].drop & ln[x].w[0].kind = W_TAG
  ==>
  begin
    faults := faults + 1;
    pop(x);
    ln[x].drop := true;
  end;

  rule "data word corrupted"
    faults < MAXFAULT & ln[x].n > 0 & ln[x].w[0].kind = W_TAG & !ln[x].w[0].bad
  ==>
  begin
    faults := faults + 1;
    ln[x].w[0].bad := true;
  end;

  rule "line goes down"
    downs < MAXDOWN & !ln[x].down & (DOWN_LINE = 2 | DOWN_LINE = x)
  ==>
  begin
    downs := downs + 1;
    flush(x);
    ln[x].down := true;
    line_down(1 - x);
  end;

  rule "line comes up"
    ln[x].down
  ==>
  begin
    ln[x].down := false;
  end;

  rule "core is reset"
    resets < MAXRESET & (RESET_END = 2 | RESET_END = x) & RESET_KIND != 1
  ==>
  begin
    resets := resets + 1;
    allow_loss(1 - x, e[x].made);
    reset_end(x);
  end;

  -- the egress and the running counts are lost too, and the line drops both ways
  rule "image is reset"
    resets < MAXRESET & (RESET_END = 2 | RESET_END = x) & RESET_KIND != 0
  ==>
  begin
    resets := resets + 1;
    allow_loss(1 - x, e[x].made);
    allow_loss(x, e[x].cnext);
    e[x].gen := 1;
    reset_end(x);
    e[x].qn := 0;
    undefine e[x].q;
    e[x].egfreed := 0;
    for d: end_t do
      flush(d);
      ln[d].down := true;
    endfor;
    line_down(1 - x);
  end;

endruleset;

-- credit

invariant "sender view within the egress size"
  forall x: end_t do view(x) <= EG endforall;

invariant "sender view covers the far egress and the line"
  resets > 0 |
  forall x: end_t do
    view(x) >= occupancy(1 - x) + inflight(x) + fifo_rows(x)
  endforall;

invariant "receiver rows seen less freed equal the egress fill"
  forall x: end_t do
    !e[x].aligned | modsub(e[x].seen, rx_freed(x), ROWM) = occupancy(x)
  endforall;

-- progress: from every state the link can still finish its work

liveness "every frame delivered and credit returned"
  CHECK_PROGRESS = 0 |
  forall x: end_t do
    e[x].made = nframes(x) & e[x].base = e[x].made &
    (e[1-x].dnext = e[x].made | e[x].made <= e[1-x].lost_below) &
    e[1-x].qn = 0 & e[1-x].part = 0 &
    e[x].phase = P_DONE & view(x) = 0 & ln[x].n = 0 & e[x].fn = 0
  endforall;
