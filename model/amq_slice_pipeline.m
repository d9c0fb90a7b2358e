-- Jinjali-AMQ slice pipeline, one rule step per clock cycle

const
  PRODUCERS: 2;
  INTAKE_DEPTH: 2;
  DESTS: 2;
  CLASSES: 2;
  SEG_WORDS: 2;
  STREAMS: 2;
  STAGE_SLOTS: 2;
  MSGS: 2;
  FULL_BOUND: 4;

  -- intake edge E+3 to SRAM write by E+8
  LATENCY_LIMIT: 5;

  -- deliberately broken rules for the negative runs, all false in normal use
  BROKEN_OPEN: false;
  BROKEN_FULL: false;
  BROKEN_UNREAD: false;
  BROKEN_PORT: false;
  BROKEN_URGENT: false;
  BROKEN_AGE: false;
  -- latency claims as first worded, both false in normal use: a message
  -- behind an older one in M counts as unhindered, and a message is prompt
  -- whatever the open segments of its class do
  LOOSE_UNHINDERED: false;
  E5_OWN_SEGMENT: false;

  SEGMENTS: DESTS * CLASSES;
  ENTRIES: PRODUCERS * INTAKE_DEPTH;
  -- two producers, each idle or sending to one segment
  ARRIVAL_CHOICES: (SEGMENTS + 1) * (SEGMENTS + 1);

type
  prod_t: 0..PRODUCERS-1;
  seq_t: 0..MSGS-1;
  seq_count_t: 0..MSGS;
  seg_t: 0..SEGMENTS-1;
  class_t: 0..CLASSES-1;
  word_t: 0..SEG_WORDS-1;
  count_t: 0..SEG_WORDS;
  stream_t: 0..STREAMS-1;
  entry_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  wait_t: 0..LATENCY_LIMIT;

  msg_t: record
    prod: prod_t;
    seq: seq_t;
    seg: seg_t;
  end;

  -- An unhindered message found no older message in the intake or M, and no
  -- full segment, when it entered the intake. A prompt one also found no
  -- flush on its segment and no open segment of its class.
  entry_rec: record
    msg: msg_t;
    unhindered: boolean;
    prompt: boolean;
    wait: wait_t;
  end;

var
  -- intake, oldest first; entries of one edge in producer order
  intake_count: entry_count_t;
  intake: array [entry_t] of entry_rec;

  -- merge register M
  m_valid: boolean;
  m: entry_rec;

  -- count table, age and the class SRAMs by segment
  count: array [seg_t] of count_t;
  age_started: array [seg_t] of boolean;
  aged: array [seg_t] of boolean;
  sram: array [seg_t] of array [word_t] of msg_t;

  -- picker
  picked_valid: boolean;
  picked: seg_t;
  last_pick: seg_t;
  full_run: 0..FULL_BOUND;

  -- flush streams
  stream: array [stream_t] of record
    open: boolean;
    seg: seg_t;
    length: count_t;
    next: count_t;
  end;
  elder: stream_t;

  -- staging slots seen from the slice
  slot_credit: 0..STAGE_SLOTS;
  slot_done: 0..STAGE_SLOTS;

  -- scoreboard
  next_seq: array [prod_t] of seq_count_t;
  pending: array [prod_t] of array [seq_t] of boolean;
  pending_seg: array [prod_t] of array [seq_t] of seg_t;

-- segment fields and stream lookup

function seg_class(s: seg_t): class_t;
begin
  return s / DESTS;
end;

function is_open(s: seg_t): boolean;
begin
  return exists k: stream_t do stream[k].open & stream[k].seg = s end;
end;

function stream_of(s: seg_t): stream_t;
begin
  for k: stream_t do
    if stream[k].open & stream[k].seg = s then
      return k;
    end;
  end;
  error "segment is not open";
end;

function m_holds(s: seg_t): boolean;
begin
  return m_valid & m.msg.seg = s;
end;

-- count after the append in M

function count_after_m(s: seg_t): 0..SEG_WORDS+1;
begin
  if m_holds(s) then
    return count[s] + 1;
  end;
  return count[s];
end;

-- merge eligibility, split so that urgency can use the first part

function first_of_producer(i: entry_t): boolean;
begin
  for j: entry_t do
    if j < i then
      if intake[j].msg.prod = intake[i].msg.prod
       & intake[j].msg.seg = intake[i].msg.seg then
        return false;
      end;
    end;
  end;
  return true;
end;

function has_room(s: seg_t): boolean;
begin
  if BROKEN_FULL then
    return count[s] < SEG_WORDS;
  end;
  return count_after_m(s) < SEG_WORDS;
end;

function not_picked(s: seg_t): boolean;
begin
  return !(picked_valid & picked = s);
end;

function word_read(s: seg_t): boolean;
var k: stream_t;
    a: 0..SEG_WORDS+1;
begin
  if BROKEN_UNREAD | !is_open(s) then
    return true;
  end;
  k := stream_of(s);
  a := count_after_m(s);
  return a < stream[k].next | a >= stream[k].length;
end;

function eligible_but_unread(i: entry_t): boolean;
var s: seg_t;
begin
  s := intake[i].msg.seg;
  return first_of_producer(i) & has_room(s) & not_picked(s);
end;

function urgent(s: seg_t): boolean;
begin
  if BROKEN_URGENT | !is_open(s) then
    return false;
  end;
  for i: entry_t do
    if i < intake_count & intake[i].msg.seg = s then
      if eligible_but_unread(i) & !word_read(s) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- input choices

function arrival_seg(code: 0..ARRIVAL_CHOICES-1; p: prod_t): 0..SEGMENTS;
var c: 0..ARRIVAL_CHOICES-1;
begin
  c := code;
  for q: prod_t do
    if q < p then
      c := c / (SEGMENTS + 1);
    end;
  end;
  return c % (SEGMENTS + 1);
end;

function producer_entries(p: prod_t): entry_count_t;
var n: entry_count_t;
begin
  n := 0;
  for i: entry_t do
    if i < intake_count & intake[i].msg.prod = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function arrivals_ok(code: 0..ARRIVAL_CHOICES-1): boolean;
begin
  for p: prod_t do
    if arrival_seg(code, p) < SEGMENTS then
      if next_seq[p] = MSGS | producer_entries(p) = INTAKE_DEPTH then
        return false;
      end;
    end;
  end;
  return true;
end;

-- picker candidates

function pickable(s: seg_t): boolean;
begin
  return !is_open(s)
       & (forall k: stream_t do !stream[k].open | seg_class(stream[k].seg) != seg_class(s) end);
end;

function full_ready(s: seg_t): boolean;
begin
  return pickable(s) & count[s] = SEG_WORDS;
end;

function aged_ready(s: seg_t): boolean;
begin
  return !(BROKEN_AGE & seg_class(s) = CLASSES - 1) & pickable(s) & count[s] < SEG_WORDS & aged[s];
end;

-- held messages, for conservation

function held_messages(): 0..255;
var n: 0..255;
begin
  n := intake_count;
  if m_valid then
    n := n + 1;
  end;
  for s: seg_t do
    n := n + count[s];
  end;
  for k: stream_t do
    if stream[k].open then
      n := n + stream[k].length - stream[k].next;
    end;
  end;
  return n;
end;

function pending_messages(): 0..255;
var n: 0..255;
begin
  n := 0;
  for p: prod_t do
    for q: seq_t do
      if pending[p][q] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- scoreboard at the flush output

procedure flush_check(w: msg_t; s: seg_t);
begin
  if !pending[w.prod][w.seq] then
    error "flush word is a duplicate or was never accepted";
  end;
  if w.seg != s | pending_seg[w.prod][w.seq] != s then
    error "flush word from the wrong segment";
  end;
  for q: seq_t do
    if q < w.seq & pending[w.prod][q] then
      if pending_seg[w.prod][q] = s then
        error "flush word passed an older message of its producer, destination and class";
      end;
    end;
  end;
  pending[w.prod][w.seq] := false;
  undefine pending_seg[w.prod][w.seq];
end;

startstate "reset"
begin
  intake_count := 0;
  undefine intake;
  m_valid := false;
  undefine m;
  for s: seg_t do
    count[s] := 0;
    age_started[s] := false;
    aged[s] := false;
  end;
  undefine sram;
  picked_valid := false;
  undefine picked;
  last_pick := SEGMENTS - 1;
  full_run := 0;
  for k: stream_t do
    stream[k].open := false;
    undefine stream[k].seg;
    undefine stream[k].length;
    undefine stream[k].next;
  end;
  undefine elder;
  slot_credit := STAGE_SLOTS;
  slot_done := 0;
  for p: prod_t do
    next_seq[p] := 0;
    for q: seq_t do
      pending[p][q] := false;
    end;
  end;
  undefine pending_seg;
end;

-- age check and slot return at a clock edge, ahead of the cycle that sees them

ruleset s: seg_t do
  rule "segment ages"
    age_started[s] & !aged[s]
  ==>
  begin
    aged[s] := true;
  end;
end;

rule "fl_credit returns a slot"
  slot_done > 0
==>
begin
  if slot_credit = STAGE_SLOTS then
    error "fl_credit beyond the slot count";
  end;
  slot_credit := slot_credit + 1;
  slot_done := slot_done - 1;
end;

-- one clock cycle of the whole pipeline

ruleset arrivals: 0..ARRIVAL_CHOICES-1 do
  rule "clock"
    arrivals_ok(arrivals)
  ==>
  var
    take: boolean;
    take_index: entry_t;
    taken: entry_rec;
    open_now: boolean;
    open_stream: stream_t;
    read_now: boolean;
    read_stream: stream_t;
    pick_now: boolean;
    pick_seg: seg_t;
    pick_aged: boolean;
    any_aged: boolean;
    c: 0..SEGMENTS-1;
    s: seg_t;
    a: word_t;
    w: msg_t;
    urg: array [seg_t] of boolean;
    class_urg: array [class_t] of boolean;
    sram_use: array [class_t] of 0..2;
    count_writes: array [seg_t] of 0..2;
    n: entry_count_t;
    unhindered: boolean;
    blocked: boolean;
  begin
    -- decisions on the registered state

    for x: seg_t do
      urg[x] := urgent(x);
    end;
    for x: class_t do
      class_urg[x] := exists y: seg_t do seg_class(y) = x & urg[y] end;
    end;

    take := false;
    for i: entry_t do
      if !take & i < intake_count then
        s := intake[i].msg.seg;
        if eligible_but_unread(i) & word_read(s) & !class_urg[seg_class(s)] then
          take := true;
          take_index := i;
        end;
      end;
    end;

    open_now := picked_valid & (BROKEN_OPEN | !m_holds(picked));
    open_stream := 0;
    if stream[0].open then
      open_stream := 1;
    end;

    read_now := false;
    for k: stream_t do
      if stream[k].open & (BROKEN_PORT | !m_valid | seg_class(stream[k].seg) != seg_class(m.msg.seg)) then
        if !read_now then
          read_now := true;
          read_stream := k;
        elsif urg[stream[k].seg] & !urg[stream[read_stream].seg] then
          read_stream := k;
        elsif urg[stream[k].seg] = urg[stream[read_stream].seg] & k = elder then
          read_stream := k;
        end;
      end;
    end;

    pick_now := false;
    if !picked_valid
       & slot_credit > 0
       & (exists k: stream_t do !stream[k].open end) then
      any_aged := exists x: seg_t do aged_ready(x) end;
      pick_aged := any_aged & (full_run = FULL_BOUND | !(exists x: seg_t do full_ready(x) end));
      for j: seg_t do
        c := (last_pick + 1 + j) % SEGMENTS;
        if !pick_now & ((pick_aged & aged_ready(c)) | (!pick_aged & full_ready(c))) then
          pick_now := true;
          pick_seg := c;
        end;
      end;
    end;

    for x: class_t do
      sram_use[x] := 0;
    end;
    for x: seg_t do
      count_writes[x] := 0;
    end;

    -- append from M

    if m_valid then
      s := m.msg.seg;
      if count[s] = SEG_WORDS then
        error "append to a full segment";
      end;
      a := count[s];
      if is_open(s) then
        if a >= stream[stream_of(s)].next & a < stream[stream_of(s)].length then
          error "append overwrote an unread word";
        end;
      end;
      if m.unhindered & m.wait = LATENCY_LIMIT then
        error "unhindered message written after edge E+8";
      end;
      sram[s][a] := m.msg;
      count[s] := a + 1;
      age_started[s] := true;
      sram_use[seg_class(s)] := sram_use[seg_class(s)] + 1;
      count_writes[s] := count_writes[s] + 1;
    end;

    -- flush read

    if read_now then
      s := stream[read_stream].seg;
      a := stream[read_stream].next;
      if isundefined(sram[s][a].prod) then
        error "flush read an empty word";
      end;
      if urg[s] then
        cover "urgent segment read" true;
      end;
      w := sram[s][a];
      flush_check(w, s);
      undefine sram[s][a];
      sram_use[seg_class(s)] := sram_use[seg_class(s)] + 1;
      stream[read_stream].next := a + 1;
      if a + 1 = stream[read_stream].length then
        stream[read_stream].open := false;
        undefine stream[read_stream].seg;
        undefine stream[read_stream].length;
        undefine stream[read_stream].next;
        undefine elder;
        slot_done := slot_done + 1;
      end;
    end;

    -- opening

    if open_now then
      s := picked;
      if count[s] = 0 then
        error "segment opened with no words";
      end;
      if slot_credit = 0 then
        error "segment opened with no slot credit";
      end;
      if stream[open_stream].open then
        error "segment opened with no free stream";
      end;
      if stream[1 - open_stream].open then
        elder := 1 - open_stream;
        cover "two streams open" true;
      end;
      stream[open_stream].open := true;
      stream[open_stream].seg := s;
      stream[open_stream].length := count[s];
      stream[open_stream].next := 0;
      count[s] := 0;
      age_started[s] := false;
      aged[s] := false;
      slot_credit := slot_credit - 1;
      count_writes[s] := count_writes[s] + 1;
      picked_valid := false;
      undefine picked;
    elsif picked_valid then
      cover "opening deferred by M" true;
    end;

    -- register the pick

    if pick_now then
      if pick_aged then
        if full_run = FULL_BOUND then
          cover "aged segment picked after the full bound" true;
        end;
        full_run := 0;
        cover "aged segment picked" true;
      else
        if any_aged then
          if full_run < FULL_BOUND then
            full_run := full_run + 1;
          end;
        else
          full_run := 0;
        end;
      end;
      picked_valid := true;
      picked := pick_seg;
      last_pick := pick_seg;
      if take then
        if intake[take_index].msg.seg = pick_seg then
          cover "merged in the cycle its segment is picked" true;
        end;
      end;
    end;

    -- ownership of the SRAM ports and the count table

    for x: class_t do
      if sram_use[x] > 1 then
        error "two accesses to one class SRAM in one cycle";
      end;
    end;
    for x: seg_t do
      if count_writes[x] > 1 then
        error "two writes to one count in one cycle";
      end;
    end;

    -- merge into M and age the waiting entries

    if take then
      taken := intake[take_index];
      if taken.unhindered & taken.wait = LATENCY_LIMIT then
        error "unhindered message still in the intake at edge E+8";
      end;
      for i: entry_t do
        if i >= take_index & i + 1 < intake_count then
          intake[i] := intake[i + 1];
        end;
      end;
      intake_count := intake_count - 1;
      undefine intake[intake_count];
    end;

    blocked := false;
    for i: entry_t do
      if i < intake_count then
        if intake[i].unhindered then
          if intake[i].wait = LATENCY_LIMIT then
            error "unhindered message still in the intake at edge E+8";
          end;
          if intake[i].prompt then
            error "prompt message not written at edge E+5";
          end;
          intake[i].wait := intake[i].wait + 1;
        end;
        if !word_read(intake[i].msg.seg) then
          blocked := true;
        end;
      end;
    end;
    if blocked then
      cover "entry waits on an unread word" true;
    end;

    if take then
      m_valid := true;
      m := taken;
      if m.unhindered then
        m.wait := m.wait + 1;
      end;
    else
      m_valid := false;
      undefine m;
    end;

    -- new intake entries

    n := intake_count;
    for p: prod_t do
      if arrival_seg(arrivals, p) < SEGMENTS then
        s := arrival_seg(arrivals, p);
        unhindered := n = 0 & (LOOSE_UNHINDERED | !m_valid) & count[s] + (m_holds(s) ? 1 : 0) < SEG_WORDS;
        intake[n].msg.prod := p;
        intake[n].msg.seq := next_seq[p];
        intake[n].msg.seg := s;
        intake[n].unhindered := unhindered;
        if unhindered then
          intake[n].wait := 0;
          intake[n].prompt := not_picked(s) & !is_open(s)
                          & (E5_OWN_SEGMENT | !(exists k: stream_t do stream[k].open & seg_class(stream[k].seg) = seg_class(s) end));
        end;
        pending[p][next_seq[p]] := true;
        pending_seg[p][next_seq[p]] := s;
        next_seq[p] := next_seq[p] + 1;
        n := n + 1;
      end;
    end;
    intake_count := n;

    -- a producer starts again once its messages have left

    for p: prod_t do
      if next_seq[p] = MSGS & (forall q: seq_t do !pending[p][q] end) then
        next_seq[p] := 0;
      end;
    end;
  end;
end;

-- properties

invariant "every held message is pending and every pending message is held"
  held_messages() = pending_messages();

invariant "slot credit accounting"
  slot_credit + slot_done
  + (stream[0].open ? 1 : 0) + (stream[1].open ? 1 : 0) = STAGE_SLOTS;

invariant "open segments have different classes"
  !(stream[0].open & stream[1].open)
  | seg_class(stream[0].seg) != seg_class(stream[1].seg);

liveness "the slice drains"
  held_messages() = 0;

cover "full segment with an entry waiting"
  exists i: entry_t do
    i < intake_count & count[intake[i].msg.seg] = SEG_WORDS
  end;

cover "full and aged segments ready together"
  (exists s: seg_t do full_ready(s) end) & (exists s: seg_t do aged_ready(s) end);
