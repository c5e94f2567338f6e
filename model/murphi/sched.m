-- Scheduler decision pipeline against the remote credit mirror, cycle by cycle

const
  N: 2;            -- clients
  ROW_WORDS: 2;    -- 4-byte words in a row, 4 in the design
  WMAX: 4;         -- words in a cell, 32 in the design
  QUNIT: 2;        -- quantum words per unit of weight, half a full cell as in the design
  WEIGHT0: 1;
  WEIGHT1: 2;
  CELLQ: 1;        -- ready cells a client can have queued
  EG: 4;           -- far egress rows
  DMIN: -8;        -- deficit limits, a 4-bit register in place of 16 bits
  DMAX: 7;
  CADENCE: 4;      -- cycles per decision
  WAIT_BOUND: 12;  -- DMAX + 1 + quantum of weight 2
  DRR_RULE: 1;     -- 0 the first written rule, 1 the specification, 2 turns start from at most a quantum
  TIGHT: 0;        -- 1 bounds every deficit by quantum - 1
  REWIND: 0;       -- the frame buffer replaces a ready cell, 1 in any cycle, 2 only with a grant

  -- rate cap of client 1
  CAP: 0;          -- 1 lets the host turn the cap on and off
  BURST: 2;        -- bucket ceiling in words
  CAP_LATE: 0;     -- 1 debits a cycle after the edge where sent counts the grant
  CAP_LOAD: 1;     -- 0 debits while the cap is off and keeps the level at turn-on

type
  client_t: 0..N-1;
  words_t: 1..WMAX;
  rows_t: 1..(WMAX + ROW_WORDS - 1) / ROW_WORDS;
  deficit_t: DMIN..DMAX;
  stage_t: 0..CADENCE-1;
  level_t: -2 * WMAX..BURST;    -- room below -WMAX for the checks to see an overdrawn bucket

  client_s: record
    -- frame buffer: ready cells of the client, head first
    cells: array[0..CELLQ-1] of words_t;
    ncells: 0..CELLQ;

    -- scheduler state
    used: 0..EG;         -- sent less the far freed count last seen from line receive
    deficit: deficit_t;

    -- stage 1 and stage 2 registers
    avail_r: boolean;
    words_r: words_t;
    eligible_r: boolean;
    cap_ok_r: boolean;

    -- far end
    occupancy: 0..EG;    -- rows held at the far egress

    -- checks
    waited: 0..WAIT_BOUND+1;
    carried: boolean;    -- lost eligibility with a positive deficit, not yet spent
  end;

var
  c: array[client_t] of client_s;
  cur: client_t;
  stage: stage_t;
  grant_valid: boolean;
  grant_client: client_t;

  -- bucket of client 1
  cap_copy: boolean;     -- on bit as stage 1 copied it
  cap_last: boolean;     -- on bit of the last step
  level: level_t;
  late_words: 0..WMAX;   -- debit held back a cycle

function rows(w: words_t): rows_t;
begin
  return (w + ROW_WORDS - 1) / ROW_WORDS;
end;

-- one word, one word into the last row, a full cell
function offered(w: words_t): boolean;
begin
  return w = 1 | w = ROW_WORDS + 1 | w = WMAX;
end;

function quantum(i: client_t): 0..255 * QUNIT;
var w: 0..255;
begin
  if i = 0 then w := WEIGHT0; else w := WEIGHT1; endif;
  if w = 0 then w := 1; endif;
  return QUNIT * w;
end;

-- the running counts are kept as their difference, wrap-around is covered by the link model
function credit(i: client_t): 0..EG;
begin
  return EG - c[i].used;
end;

function sat(v: -1024..1024): deficit_t;
begin
  if v > DMAX then return DMAX; elsif v < DMIN then return DMIN; else return v; endif;
end;

procedure set_deficit(i: client_t; v: deficit_t);
begin
  c[i].deficit := v;
  if v <= 0 then c[i].carried := false; endif;
end;

-- the registered cap_ok is set from the level and the on bit at the same edge
function cap_ok(): boolean;
begin
  return !cap_last | level >= 0;
end;

-- The design registers topped a cycle before the debit. Neither the level nor
-- the copy changes in that cycle, so the model forms it at the debit.
procedure step(words: 0..WMAX; fill: 0..1);
var topped: level_t;
begin
  if !cap_copy | (CAP_LOAD = 1 & !cap_last) then
    topped := BURST;
  elsif level + fill > BURST then
    topped := BURST;
  else
    topped := level + fill;
  endif;

  if cap_copy | CAP_LOAD = 0 then
    level := topped - words;
  else
    level := topped;
  endif;
  cap_last := cap_copy;
end;

procedure grant(n: client_t);
begin
  assert c[n].cap_ok_r "granted a client whose sampled cap_ok was low";
  -- A bucket that was off in the last step is loaded full at this one.
  assert n != 1 | !cap_copy | !cap_last | level >= 0 "granted a cell against an empty bucket";
  assert c[n].ncells > 0 "granted a client with no ready cell";
  assert c[n].cells[0] = c[n].words_r "granted cell differs from the sampled one";
  assert c[n].used + rows(c[n].words_r) <= EG "remote credit overdrawn";
  assert c[n].occupancy + rows(c[n].words_r) <= EG "far egress overfilled";
  c[n].used := c[n].used + rows(c[n].words_r);
  c[n].occupancy := c[n].occupancy + rows(c[n].words_r);
  grant_valid := true;
  grant_client := n;
end;

procedure decide();
var n: client_t; found: boolean; d: deficit_t;
begin
  found := false;
  if c[cur].eligible_r & c[cur].deficit > 0 then
    set_deficit(cur, sat(c[cur].deficit - c[cur].words_r));
    grant(cur);
  else
    if !c[cur].avail_r then set_deficit(cur, 0); endif;
    for k := 1 to N do
      n := (cur + k) % N;
      if !found & c[n].eligible_r then
        found := true;
        if n != cur & c[cur].deficit > 0 then c[cur].carried := true; endif;
        cur := n;
        if DRR_RULE = 0 then
          set_deficit(n, sat(c[n].deficit + quantum(n) - c[n].words_r));
          grant(n);
        else
          if DRR_RULE = 2 & c[n].deficit > 0 then
            d := quantum(n);
          else
            d := sat(c[n].deficit + quantum(n));
          endif;
          if d > 0 then
            set_deficit(n, sat(d - c[n].words_r));
            grant(n);
          else
            -- lost decision, the client starts its next turn from d
            set_deficit(n, d);
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- decisions an eligible client has gone without a grant
  for i: client_t do
    if c[i].eligible_r & !(grant_valid & grant_client = i) then
      if c[i].waited <= WAIT_BOUND then c[i].waited := c[i].waited + 1; endif;
    else
      c[i].waited := 0;
    endif;
  endfor;
end;

startstate
begin
  for i: client_t do
    undefine c[i];
    c[i].ncells := 0;
    c[i].used := 0;
    c[i].deficit := 0;
    c[i].occupancy := 0;
    c[i].waited := 0;
    c[i].carried := false;
  endfor;
  cur := 0;
  stage := 0;
  grant_valid := false;
  undefine grant_client;
  cap_copy := false;
  cap_last := false;
  level := BURST;
  late_words := 0;
end;

-- one core clock edge: every register of the scheduler and the frame buffer's grant update
-- The host's on bit matters only where stage 1 copies it, and the fill only at
-- the step, so the environment picks each at that edge alone.
ruleset on: boolean; fill: 0..1 do
rule "clock"
  (!on | CAP = 1 & stage = 0) &
  (fill = 0 | CAP = 1 & (CAP_LATE = 0 & stage = 3 | CAP_LATE = 1 & stage = 0))
==>
var taken: boolean; taken_client: client_t; words: 0..WMAX;
begin
  taken := grant_valid;
  if taken then taken_client := grant_client; endif;
  grant_valid := false;

  -- words of client 1 in the grant taken at this edge, the sampled cell
  words := 0;
  if CAP = 1 & taken then
    if taken_client = 1 then words := c[1].cells[0]; endif;
  endif;

  switch stage
  case 0:
    -- stage 1, inputs registered
    -- Stage 2 forms eligibility from these registers alone, so the model
    -- forms it here and keeps one bit in place of the registered credit.
    for i: client_t do
      c[i].avail_r := c[i].ncells > 0;
      c[i].cap_ok_r := i != 1 | cap_ok();
      if c[i].ncells > 0 then
        c[i].words_r := c[i].cells[0];
        c[i].eligible_r := rows(c[i].cells[0]) <= credit(i) & c[i].cap_ok_r;
      else
        undefine c[i].words_r;
        c[i].eligible_r := false;
      endif;
    endfor;

    -- late debit, after the sample has read the old cap_ok
    if CAP = 1 & CAP_LATE = 1 then
      step(late_words, fill);
      late_words := 0;
    endif;
    cap_copy := on;
  case 2:
    -- stage 3, pick and update
    decide();
    for i: client_t do
      undefine c[i].avail_r;
      undefine c[i].words_r;
      undefine c[i].eligible_r;
      undefine c[i].cap_ok_r;
    endfor;
  else
  endswitch;

  -- bucket step at the edge where sent counts the grant
  if CAP = 1 & stage = 3 then
    if CAP_LATE = 1 then
      late_words := words;
    else
      step(words, fill);
    endif;
  endif;

  -- frame buffer takes the grant seen during this cycle
  if taken then
    alias g: c[taken_client] do
      assert g.ncells > 0 "frame buffer took a grant with no ready cell";
      for k: 0..CELLQ-1 do
        if k + 1 < g.ncells then g.cells[k] := g.cells[k+1]; endif;
      endfor;
      g.ncells := g.ncells - 1;
      undefine g.cells[g.ncells];
    endalias;
  endif;
  if !grant_valid then undefine grant_client; endif;

  stage := (stage + 1) % CADENCE;
end;
endruleset;

ruleset i: client_t; w: words_t do

  rule "frame buffer readies a cell"
    c[i].ncells < CELLQ & offered(w)
  ==>
  begin
    c[i].cells[c[i].ncells] := w;
    c[i].ncells := c[i].ncells + 1;
  end;

  rule "frame buffer rewinds to another cell"
    (REWIND = 1 | REWIND = 2 & stage = 0) & c[i].ncells > 0 & c[i].cells[0] != w & offered(w)
  ==>
  begin
    c[i].cells[0] := w;
  end;

endruleset;

ruleset i: client_t do

  rule "far egress frees a row"
    c[i].occupancy > 0
  ==>
  begin
    c[i].occupancy := c[i].occupancy - 1;
  end;

endruleset;

-- line receive brings any far freed count between the last one and the current one
ruleset i: client_t; v: 0..EG do
  rule "credit word brings a far freed count"
    v >= c[i].occupancy & v < c[i].used
  ==>
  begin
    c[i].used := v;
  end;
endruleset;

invariant "mirror never shows more credit than the far egress has"
  forall i: client_t do
    c[i].used >= c[i].occupancy
  endforall;

invariant "deficit at least one word above minus a full cell"
  forall i: client_t do
    c[i].deficit >= 1 - WMAX
  endforall;

invariant "deficit below quantum unless carried over a loss of eligibility"
  forall i: client_t do
    c[i].deficit <= quantum(i) - 1 | (TIGHT = 0 & c[i].carried)
  endforall;

invariant "eligible client served within the wait bound"
  forall i: client_t do c[i].waited <= WAIT_BOUND endforall;

invariant "bucket level at or above -WMAX"
  level >= -WMAX;
