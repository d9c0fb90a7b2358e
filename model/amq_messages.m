-- Jinjali-AMQ message protocol, one slice and one egress lane

const
  PRODUCERS: 2;
  MSGS: 2;
  INGRESS_DEPTH: 3;
  INTAKE_DEPTH: 2;
  DESTS: 1;
  CLASSES: 2;
  SEG_WORDS: 2;
  STREAMS: 2;
  STAGE_SLOTS: 2;
  NIC_DEPTH: 2;
  CREDIT_MAX: 255;

  -- NIC grant at each rise of crd_ready: 0 free space, 1 full allocation, 2 none
  REGRANT: 0;

  SEGMENTS: DESTS * CLASSES;

type
  prod_t: 0..PRODUCERS-1;
  seq_t: 0..MSGS-1;
  seq_count_t: 0..MSGS;
  seg_t: 0..SEGMENTS-1;
  dest_t: 0..DESTS-1;
  class_t: 0..CLASSES-1;
  word_t: 0..SEG_WORDS-1;
  count_t: 0..SEG_WORDS;
  stream_t: 0..STREAMS-1;
  slot_t: 0..STAGE_SLOTS-1;
  nic_t: 0..2*NIC_DEPTH;

  msg_t: record
    prod: prod_t;
    seq: seq_t;
    seg: seg_t;
  end;

var
  -- producers and scoreboard
  crd_ready: boolean;
  reset_used: boolean;
  next_seq: array [prod_t] of seq_count_t;
  pending: array [prod_t] of array [seq_t] of boolean;
  pending_seg: array [prod_t] of array [seq_t] of seg_t;

  -- top ingress
  ingress: array [prod_t] of record
    count: 0..INGRESS_DEPTH;
    entry: array [0..INGRESS_DEPTH-1] of msg_t;
  end;
  intake_credit: array [prod_t] of 0..INTAKE_DEPTH;
  pop_flight: array [prod_t] of 0..INTAKE_DEPTH;

  -- slice
  intake: array [prod_t] of record
    count: 0..INTAKE_DEPTH;
    entry: array [0..INTAKE_DEPTH-1] of msg_t;
  end;
  segment: array [seg_t] of record
    count: count_t;
    word: array [word_t] of msg_t;
  end;
  flush: array [stream_t] of record
    open: boolean;
    seg: seg_t;
    length: count_t;
    next: count_t;
  end;
  slot_credit: 0..STAGE_SLOTS;
  fl_credit_flight: 0..STAGE_SLOTS;

  -- staging and egress lane
  slot: array [slot_t] of record
    busy: boolean;
    dest: dest_t;
    length: count_t;
    sent: count_t;
    word: array [word_t] of msg_t;
  end;
  stream_slot: array [stream_t] of record
    valid: boolean;
    slot: slot_t;
  end;
  queue: record
    count: 0..STAGE_SLOTS;
    entry: array [0..STAGE_SLOTS-1] of slot_t;
  end;
  tx_credit: array [dest_t] of 0..CREDIT_MAX;

  -- NIC transmit buffer of each destination
  nic: array [dest_t] of record
    held: nic_t;
    owed: nic_t;
    granted: nic_t;
  end;

-- segment fields

function seg_class(s: seg_t): class_t;
begin
  return s / DESTS;
end;

function seg_dest(s: seg_t): dest_t;
begin
  return s % DESTS;
end;

function open_stream_of(s: seg_t): stream_t;
begin
  for k: stream_t do
    if flush[k].open & flush[k].seg = s then
      return k;
    end;
  end;
  error "segment is not open";
end;

function is_open(s: seg_t): boolean;
begin
  return exists k: stream_t do flush[k].open & flush[k].seg = s end;
end;

-- message count held by the AMQ

function held_messages(): 0..255;
var n: 0..255;
begin
  n := 0;
  for p: prod_t do
    n := n + ingress[p].count + intake[p].count;
  end;
  for s: seg_t do
    n := n + segment[s].count;
  end;
  for k: stream_t do
    if flush[k].open then
      n := n + flush[k].length - flush[k].next;
    end;
  end;
  for j: slot_t do
    if slot[j].busy then
      n := n + slot[j].length - slot[j].sent;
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

function slots_in_use(): 0..255;
var n: 0..255;
begin
  n := 0;
  for j: slot_t do
    if slot[j].busy then
      n := n + 1;
    end;
  end;
  for k: stream_t do
    if flush[k].open & !stream_slot[k].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function waits_on_unread(s: seg_t): boolean;
var k: stream_t;
begin
  if !is_open(s) then
    return false;
  end;
  k := open_stream_of(s);
  return segment[s].count >= flush[k].next & segment[s].count < flush[k].length;
end;

-- guards

function can_send(p: prod_t): boolean;
begin
  return crd_ready & next_seq[p] < MSGS & ingress[p].count < INGRESS_DEPTH;
end;

function can_move(p: prod_t): boolean;
begin
  return crd_ready & ingress[p].count > 0 & intake_credit[p] > 0;
end;

function can_return_pop(p: prod_t): boolean;
begin
  return crd_ready & pop_flight[p] > 0;
end;

function can_append(p: prod_t; i: 0..INTAKE_DEPTH-1): boolean;
var s: seg_t;
begin
  if !crd_ready | i >= intake[p].count then
    return false;
  end;
  s := intake[p].entry[i].seg;
  for j: 0..INTAKE_DEPTH-1 do
    if j < i & intake[p].entry[j].seg = s then
      return false;
    end;
  end;
  if segment[s].count = SEG_WORDS then
    return false;
  end;
  return !waits_on_unread(s);
end;

function can_open(s: seg_t): boolean;
begin
  return crd_ready
       & segment[s].count > 0
       & slot_credit > 0
       & (exists k: stream_t do !flush[k].open end)
       & (forall k: stream_t do !flush[k].open | seg_class(flush[k].seg) != seg_class(s) end);
end;

function can_read(k: stream_t): boolean;
begin
  return crd_ready & flush[k].open;
end;

function can_send_egress(): boolean;
var h: slot_t;
begin
  if !crd_ready | queue.count = 0 then
    return false;
  end;
  h := queue.entry[0];
  return tx_credit[slot[h].dest] > 0;
end;

function can_return_slot(): boolean;
begin
  return crd_ready & fl_credit_flight > 0;
end;

function can_progress(): boolean;
begin
  return (exists p: prod_t do can_move(p) | can_return_pop(p) end)
       | (exists p: prod_t do exists i: 0..INTAKE_DEPTH-1 do can_append(p, i) end end)
       | (exists s: seg_t do can_open(s) end)
       | (exists k: stream_t do can_read(k) end)
       | can_send_egress()
       | can_return_slot()
       | (exists d: dest_t do nic[d].held > 0 | nic[d].owed > 0 end);
end;

-- NIC receives one egress word

procedure nic_receive(d: dest_t);
begin
  if nic[d].granted = 0 then
    error "egress word for a destination whose NIC buffer granted no credit";
  end;
  if nic[d].held = NIC_DEPTH then
    error "egress word into a full NIC buffer";
  end;
  nic[d].granted := nic[d].granted - 1;
  nic[d].held := nic[d].held + 1;
end;

-- scoreboard at the egress bus

procedure egress_check(m: msg_t; d: dest_t);
begin
  if !pending[m.prod][m.seq] then
    error "egress word is a duplicate or was never accepted";
  end;
  if pending_seg[m.prod][m.seq] != m.seg then
    error "egress word changed its segment";
  end;
  if seg_dest(m.seg) != d then
    error "egress word on the wrong destination";
  end;
  for q: seq_t do
    if q < m.seq & pending[m.prod][q] then
      if pending_seg[m.prod][q] = m.seg then
        error "egress word passed an older message of its producer, destination and class";
      end;
    end;
  end;
  pending[m.prod][m.seq] := false;
  undefine pending_seg[m.prod][m.seq];
end;

-- core reset state

procedure clear_core();
begin
  for p: prod_t do
    ingress[p].count := 0;
    undefine ingress[p].entry;
    intake_credit[p] := INTAKE_DEPTH;
    pop_flight[p] := 0;
    intake[p].count := 0;
    undefine intake[p].entry;
  end;
  for s: seg_t do
    segment[s].count := 0;
    undefine segment[s].word;
  end;
  for k: stream_t do
    flush[k].open := false;
    undefine flush[k].seg;
    undefine flush[k].length;
    undefine flush[k].next;
    stream_slot[k].valid := false;
    undefine stream_slot[k].slot;
  end;
  slot_credit := STAGE_SLOTS;
  fl_credit_flight := 0;
  for j: slot_t do
    slot[j].busy := false;
    undefine slot[j].dest;
    undefine slot[j].length;
    undefine slot[j].sent;
    undefine slot[j].word;
  end;
  queue.count := 0;
  undefine queue.entry;
  for d: dest_t do
    tx_credit[d] := 0;
  end;
end;

startstate "reset"
begin
  clear_core();
  crd_ready := true;
  reset_used := false;
  for p: prod_t do
    next_seq[p] := 0;
    for q: seq_t do
      pending[p][q] := false;
    end;
  end;
  undefine pending_seg;
  for d: dest_t do
    nic[d].held := 0;
    nic[d].owed := NIC_DEPTH;
    nic[d].granted := 0;
  end;
end;

-- producer offers a message

ruleset p: prod_t; s: seg_t do
  rule "producer sends"
    can_send(p)
  ==>
  var n: 0..INGRESS_DEPTH-1;
  begin
    n := ingress[p].count;
    ingress[p].entry[n].prod := p;
    ingress[p].entry[n].seq := next_seq[p];
    ingress[p].entry[n].seg := s;
    ingress[p].count := n + 1;
    pending[p][next_seq[p]] := true;
    pending_seg[p][next_seq[p]] := s;
    next_seq[p] := next_seq[p] + 1;
  end;
end;

-- ingress to intake, spending an intake credit

ruleset p: prod_t do
  rule "ingress moves to intake"
    can_move(p)
  ==>
  begin
    if intake[p].count = INTAKE_DEPTH then
      error "message reached a full intake";
    end;
    intake[p].entry[intake[p].count] := ingress[p].entry[0];
    intake[p].count := intake[p].count + 1;
    intake_credit[p] := intake_credit[p] - 1;
    for j: 0..INGRESS_DEPTH-2 do
      if j + 1 < ingress[p].count then
        ingress[p].entry[j] := ingress[p].entry[j + 1];
      end;
    end;
    ingress[p].count := ingress[p].count - 1;
    undefine ingress[p].entry[ingress[p].count];
  end;

  rule "ing_pop returns an intake credit"
    can_return_pop(p)
  ==>
  begin
    if intake_credit[p] = INTAKE_DEPTH then
      error "ing_pop with no intake credit outstanding";
    end;
    intake_credit[p] := intake_credit[p] + 1;
    pop_flight[p] := pop_flight[p] - 1;
  end;
end;

-- append of any eligible intake entry

ruleset p: prod_t; i: 0..INTAKE_DEPTH-1 do
  rule "append"
    can_append(p, i)
  ==>
  var s: seg_t;
  begin
    s := intake[p].entry[i].seg;
    segment[s].word[segment[s].count] := intake[p].entry[i];
    segment[s].count := segment[s].count + 1;
    for j: 0..INTAKE_DEPTH-2 do
      if j >= i & j + 1 < intake[p].count then
        intake[p].entry[j] := intake[p].entry[j + 1];
      end;
    end;
    intake[p].count := intake[p].count - 1;
    undefine intake[p].entry[intake[p].count];
    pop_flight[p] := pop_flight[p] + 1;
  end;
end;

-- flush opens a full or aged segment

ruleset s: seg_t do
  rule "segment opens for a flush"
    can_open(s)
  ==>
  var k: stream_t;
      found: boolean;
  begin
    found := false;
    for j: stream_t do
      if !found & !flush[j].open then
        k := j;
        found := true;
      end;
    end;
    flush[k].open := true;
    flush[k].seg := s;
    flush[k].length := segment[s].count;
    flush[k].next := 0;
    segment[s].count := 0;
    slot_credit := slot_credit - 1;
  end;
end;

-- flush word to the lane

ruleset k: stream_t do
  rule "flush word"
    can_read(k)
  ==>
  var s: seg_t;
      n: word_t;
      j: slot_t;
      found: boolean;
  begin
    s := flush[k].seg;
    n := flush[k].next;
    if isundefined(segment[s].word[n].prod) then
      error "flush read an empty word";
    end;

    if n = 0 then
      if stream_slot[k].valid then
        error "first word on a stream that holds a slot";
      end;
      found := false;
      for f: slot_t do
        if !found & !slot[f].busy then
          j := f;
          found := true;
        end;
      end;
      if !found then
        error "first flush word with no free staging slot";
      end;
      slot[j].busy := true;
      slot[j].dest := seg_dest(s);
      slot[j].length := 0;
      slot[j].sent := 0;
      stream_slot[k].valid := true;
      stream_slot[k].slot := j;
    end;

    if !stream_slot[k].valid then
      error "flush word on a stream with no slot";
    end;
    j := stream_slot[k].slot;
    slot[j].word[slot[j].length] := segment[s].word[n];
    slot[j].length := slot[j].length + 1;
    undefine segment[s].word[n];
    flush[k].next := n + 1;

    if flush[k].next = flush[k].length then
      queue.entry[queue.count] := j;
      queue.count := queue.count + 1;
      stream_slot[k].valid := false;
      undefine stream_slot[k].slot;
      flush[k].open := false;
      undefine flush[k].seg;
      undefine flush[k].length;
      undefine flush[k].next;
    end;
  end;
end;

-- egress word from the head slot

rule "egress word"
  can_send_egress()
==>
var h: slot_t;
    d: dest_t;
begin
  h := queue.entry[0];
  d := slot[h].dest;
  tx_credit[d] := tx_credit[d] - 1;
  nic_receive(d);
  egress_check(slot[h].word[slot[h].sent], d);
  undefine slot[h].word[slot[h].sent];
  slot[h].sent := slot[h].sent + 1;
  if slot[h].sent = slot[h].length then
    slot[h].busy := false;
    undefine slot[h].dest;
    undefine slot[h].length;
    undefine slot[h].sent;
    undefine slot[h].word;
    for j: 0..STAGE_SLOTS-2 do
      if j + 1 < queue.count then
        queue.entry[j] := queue.entry[j + 1];
      end;
    end;
    queue.count := queue.count - 1;
    undefine queue.entry[queue.count];
    fl_credit_flight := fl_credit_flight + 1;
  end;
end;

rule "fl_credit returns a slot"
  can_return_slot()
==>
begin
  if slot_credit = STAGE_SLOTS then
    error "fl_credit beyond the slice's slot count";
  end;
  slot_credit := slot_credit + 1;
  fl_credit_flight := fl_credit_flight - 1;
end;

-- NIC drains and returns credits

ruleset d: dest_t do
  rule "NIC drains a word"
    nic[d].held > 0
  ==>
  begin
    nic[d].held := nic[d].held - 1;
    nic[d].owed := nic[d].owed + 1;
  end;
end;

ruleset d: dest_t do
  rule "NIC returns a credit"
    nic[d].owed > 0
  ==>
  begin
    -- A return offered while crd_ready is low is ignored, and the NIC then
    -- counts that credit as free space at the next rise.
    if crd_ready then
      if tx_credit[d] = CREDIT_MAX then
        error "credit counter overflow";
      end;
      tx_credit[d] := tx_credit[d] + 1;
      nic[d].granted := nic[d].granted + 1;
    else
      cover "credit return ignored while crd_ready is low" true;
    end;
    nic[d].owed := nic[d].owed - 1;
  end;
end;

-- core reset and release, once in a run to bound the state count

rule "core reset"
  crd_ready & !reset_used
==>
begin
  if held_messages() > 0 then
    cover "core reset with messages held" true;
  end;
  if exists d: dest_t do nic[d].held > 0 end then
    cover "core reset with words in a NIC buffer" true;
  end;
  clear_core();
  crd_ready := false;
  reset_used := true;
  for p: prod_t do
    for q: seq_t do
      pending[p][q] := false;
    end;
  end;
  undefine pending_seg;
end;

rule "core reset release"
  !crd_ready
==>
begin
  crd_ready := true;
  for d: dest_t do
    if REGRANT = 0 then
      nic[d].granted := 0;
      nic[d].owed := NIC_DEPTH - nic[d].held;
    elsif REGRANT = 1 then
      nic[d].granted := 0;
      nic[d].owed := NIC_DEPTH;
    end;
  end;
end;

-- a producer starts again once its messages have left

ruleset p: prod_t do
  rule "producer starts a new round"
    crd_ready
    & next_seq[p] = MSGS
    & (forall q: seq_t do !pending[p][q] end)
  ==>
  begin
    next_seq[p] := 0;
  end;
end;

-- properties

invariant "every held message is pending and every pending message is held"
  held_messages() = pending_messages();

invariant "NIC buffer accounting"
  REGRANT != 0 | !crd_ready
  | (forall d: dest_t do nic[d].held + nic[d].owed + nic[d].granted = NIC_DEPTH end);

invariant "AMQ credits match the NIC's grant"
  REGRANT != 0 | !crd_ready
  | (forall d: dest_t do tx_credit[d] = nic[d].granted end);

invariant "intake credit accounting"
  !crd_ready
  | (forall p: prod_t do intake_credit[p] + pop_flight[p] + intake[p].count = INTAKE_DEPTH end);

invariant "slot credit accounting"
  !crd_ready | slots_in_use() + slot_credit + fl_credit_flight = STAGE_SLOTS;

invariant "held messages can always move"
  held_messages() = 0 | can_progress();

liveness "the AMQ drains"
  held_messages() = 0;

cover "two segments open"
  flush[0].open & flush[1].open;

cover "append waits on an unread word"
  exists p: prod_t do exists i: 0..INTAKE_DEPTH-1 do
    i < intake[p].count & waits_on_unread(intake[p].entry[i].seg)
  end end;

cover "full segment with an entry waiting"
  exists p: prod_t do exists i: 0..INTAKE_DEPTH-1 do
    i < intake[p].count & segment[intake[p].entry[i].seg].count = SEG_WORDS
  end end;

cover "egress stalled on credits"
  queue.count > 0 & tx_credit[slot[queue.entry[0]].dest] = 0;
