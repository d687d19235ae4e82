-- Greenfly-MECC tracker, message level: host, tracker, media and decoder

const
  ENTRY_COUNT: 3;
  LINE_COUNT: 2;
  RETRY_LIMIT: 1;
  MASK_DEPTH: 2;
  ENCODER_DEPTH: 2;
  BEATS: 2;

type
  entry_t: 0..ENTRY_COUNT-1;
  fill_t: 0..ENTRY_COUNT;
  mask_fill_t: 0..MASK_DEPTH;
  mask_slot_t: 0..MASK_DEPTH-1;
  encoder_fill_t: 0..ENCODER_DEPTH;
  encoder_slot_t: 0..ENCODER_DEPTH-1;
  beat_t: 0..BEATS;
  retry_t: 0..RETRY_LIMIT;
  line_t: scalarset(LINE_COUNT);
  kind_t: enum { READ, FULL, PARTIAL };
  status_t: enum { CLEAN, CORRECTED, UNCORRECTABLE };
  outcome_t: enum { LAND_CLEAN, LAND_DIRTY, LAND_FAIL };
  -- Buffer words: line data, a line not yet corrected, or a byte mask
  word_t: enum { ZERO, ONE, JUNK, MASK };

  entry_r: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    data: boolean;
    read_sent: boolean;
    read_done: boolean;
    status: status_t;
    retry: retry_t;
    write_started: boolean;
    write_sent: boolean;
    dropped: boolean;
    mask_written: boolean;
    prev: entry_t;
    wait_write: boolean;
    wait_read: boolean;
  end;

  command_r: record
    write: boolean;
    line: line_t;
    tag: entry_t;
  end;

  host_r: record
    kind: kind_t;
    line: line_t;
    data: boolean;
  end;

  response_r: record
    kind: kind_t;
    line: line_t;
    status: status_t;
    data: word_t;
  end;

var
  -- host record of commands in flight, and the memory it expects
  expected: array [entry_t] of host_r;
  expected_count: fill_t;
  reference: array [line_t] of boolean;

  -- tracker
  entries: array [entry_t] of entry_r;
  head: entry_t;
  tail: entry_t;
  used: fill_t;
  mask_queue: array [mask_slot_t] of entry_t;
  mask_count: mask_fill_t;

  -- line buffers per entry
  wm: array [entry_t] of boolean;
  rr: array [entry_t] of word_t;
  raw: array [entry_t] of word_t;
  raw_true: array [entry_t] of boolean;

  -- encoder: started writes in issue order, beats of the oldest
  encoder: array [encoder_slot_t] of entry_t;
  encoder_value: array [encoder_slot_t] of boolean;
  encoder_count: encoder_fill_t;
  encoder_beat: beat_t;

  -- media command queue (remap), media array, taken writes awaiting beats
  command_queue: array [entry_t] of command_r;
  command_count: fill_t;
  media: array [line_t] of boolean;
  write_wait: array [encoder_slot_t] of command_r;
  write_wait_count: encoder_fill_t;
  write_beat: beat_t;
  write_value: boolean;

  -- media reads outstanding, and the one whose beats are on the port
  pending: array [entry_t] of boolean;
  pending_value: array [entry_t] of boolean;
  returning: boolean;
  return_tag: entry_t;
  return_beat: beat_t;
  return_value: boolean;

  -- syndrome unit beat count, decoder queue in landing order
  landing_beat: beat_t;
  dirty_queue: array [entry_t] of entry_t;
  dirty_count: fill_t;

function word_of(bit: boolean): word_t;
begin
  if bit then return ONE; else return ZERO; endif;
end;

function next_entry(e: entry_t): entry_t;
begin
  if e = ENTRY_COUNT-1 then return 0; else return e+1; endif;
end;

function prev_entry(e: entry_t): entry_t;
begin
  if e = 0 then return ENTRY_COUNT-1; else return e-1; endif;
end;

function writes_quiet(e: entry_t): boolean;
begin
  return (entries[e].kind = READ | entries[e].write_sent | entries[e].dropped)
         & !entries[e].wait_write;
end;

function reads_quiet(e: entry_t): boolean;
begin
  return (entries[e].kind = FULL | entries[e].read_done) & !entries[e].wait_read;
end;

function read_eligible(e: entry_t): boolean;
begin
  return entries[e].valid & entries[e].kind != FULL
         & !entries[e].read_sent & !entries[e].read_done
         & !entries[e].wait_write;
end;

function write_eligible(e: entry_t): boolean;
begin
  if !entries[e].valid | entries[e].kind = READ then return false; endif;
  if entries[e].write_started | entries[e].wait_write | entries[e].wait_read then
    return false;
  endif;
  if entries[e].kind = PARTIAL then
    return entries[e].read_done & entries[e].status != UNCORRECTABLE
           & entries[e].mask_written;
  endif;
  return true;
end;

function response_ready(e: entry_t): boolean;
begin
  if entries[e].kind = READ then return entries[e].read_done; endif;
  -- A dropped partial write still waits for its mask, or the queued mask
  -- would land in RR after the entry is reused.
  return entries[e].write_sent | (entries[e].dropped & entries[e].mask_written);
end;

-- A line reaches its final read outcome
procedure finish_read(e: entry_t; status: status_t);
begin
  if entries[e].kind = READ | status = UNCORRECTABLE then undefine raw[e]; endif;
  entries[e].read_done := true;
  entries[e].status := status;
  if status = UNCORRECTABLE & entries[e].kind = PARTIAL then
    entries[e].dropped := true;
  endif;
end;

procedure push_command(write: boolean; e: entry_t);
begin
  assert command_count < ENTRY_COUNT "command queue overflow";
  command_queue[command_count].write := write;
  command_queue[command_count].line := entries[e].line;
  command_queue[command_count].tag := e;
  command_count := command_count + 1;
end;

startstate
begin
  undefine expected;
  expected_count := 0;
  for l: line_t do reference[l] := false; media[l] := false; endfor;

  for e: entry_t do
    undefine entries[e];
    entries[e].valid := false;
    pending[e] := false;
  endfor;
  head := 0;
  tail := 0;
  used := 0;
  undefine mask_queue;
  mask_count := 0;

  undefine wm;
  undefine rr;
  undefine raw;
  undefine raw_true;

  undefine encoder;
  undefine encoder_value;
  encoder_count := 0;
  encoder_beat := 0;

  undefine command_queue;
  command_count := 0;
  undefine write_wait;
  write_wait_count := 0;
  write_beat := 0;
  undefine write_value;

  undefine pending_value;
  returning := false;
  undefine return_tag;
  return_beat := 0;
  undefine return_value;

  landing_beat := 0;
  undefine dirty_queue;
  dirty_count := 0;
end;

-- Host command, accepted into the tail entry, which records the youngest
-- older entry of the same line
ruleset kind: kind_t; line: line_t; data: boolean do
  rule "accept"
    used < ENTRY_COUNT & (kind = FULL | data = false)
    & (kind != PARTIAL | mask_count < MASK_DEPTH)
  ==>
  var e: entry_t; found: boolean;
  begin
    undefine entries[tail];
    entries[tail].valid := true;
    entries[tail].kind := kind;
    entries[tail].line := line;
    entries[tail].read_sent := false;
    entries[tail].read_done := false;
    entries[tail].retry := 0;
    entries[tail].write_started := false;
    entries[tail].write_sent := false;
    entries[tail].dropped := false;
    entries[tail].mask_written := false;
    entries[tail].wait_write := false;
    entries[tail].wait_read := false;

    found := false;
    e := tail;
    for i: fill_t do
      if !found & i < used then
        e := prev_entry(e);
        if entries[e].line = line then
          found := true;
          entries[tail].prev := e;
          entries[tail].wait_write := true;
          entries[tail].wait_read := true;
        endif;
      endif;
    endfor;

    if kind != READ then
      if kind = FULL then wm[tail] := data; endif;
    endif;
    if kind = PARTIAL then
      mask_queue[mask_count] := tail;
      mask_count := mask_count + 1;
    endif;

    expected[expected_count].kind := kind;
    expected[expected_count].line := line;
    if kind = FULL then expected[expected_count].data := data; endif;
    expected_count := expected_count + 1;
    tail := next_entry(tail);
    used := used + 1;
  end;
end;

-- A wait bit clears once, when prev's quiet flag is seen
ruleset e: entry_t do
  rule "write wait clears"
    entries[e].valid & entries[e].wait_write & writes_quiet(entries[e].prev)
  ==>
  begin
    entries[e].wait_write := false;
    if !entries[e].wait_read then undefine entries[e].prev; endif;
  end;

  rule "read wait clears"
    entries[e].valid & entries[e].wait_read & reads_quiet(entries[e].prev)
  ==>
  begin
    entries[e].wait_read := false;
    if !entries[e].wait_write then undefine entries[e].prev; endif;
  end;
end;

-- Media issue, in any order among eligible entries
ruleset e: entry_t do
  rule "issue read"
    read_eligible(e) & command_count < ENTRY_COUNT
  ==>
  begin
    entries[e].read_sent := true;
    push_command(false, e);
  end;

  rule "start write"
    write_eligible(e) & encoder_count < ENCODER_DEPTH
  ==>
  var value: boolean;
  begin
    if entries[e].kind = FULL then
      value := wm[e];
    else
      assert rr[e] = MASK "merge found no mask in RR";
      assert raw[e] = ZERO | raw[e] = ONE "merge of an uncorrected old line";
      value := (raw[e] = ZERO);
    endif;
    entries[e].write_started := true;
    undefine wm[e];
    undefine raw[e];
    if entries[e].kind = PARTIAL then undefine rr[e]; endif;
    encoder[encoder_count] := e;
    encoder_value[encoder_count] := value;
    encoder_count := encoder_count + 1;
    push_command(true, e);
  end;
end;

-- Mask queue into RR
rule "mask write"
  mask_count > 0
==>
var e: entry_t;
begin
  e := mask_queue[0];
  rr[e] := MASK;
  if entries[e].valid then entries[e].mask_written := true; endif;
  for i: mask_slot_t do
    if i + 1 < mask_count then mask_queue[i] := mask_queue[i+1]; endif;
  endfor;
  mask_count := mask_count - 1;
  undefine mask_queue[mask_count];
end;

-- Media takes the oldest command
rule "media takes command"
  command_count > 0
==>
var c: command_r;
begin
  c := command_queue[0];
  for i: entry_t do
    if i + 1 < command_count then command_queue[i] := command_queue[i+1]; endif;
  endfor;
  command_count := command_count - 1;
  undefine command_queue[command_count];

  if c.write then
    assert write_wait_count < ENCODER_DEPTH "more write commands than encoder lines";
    write_wait[write_wait_count] := c;
    write_wait_count := write_wait_count + 1;
  else
    assert !pending[c.tag] & !(returning & return_tag = c.tag)
      "tag used by two outstanding reads";
    pending[c.tag] := true;
    pending_value[c.tag] := media[c.line];
  endif;
end;

-- Encoder sends the oldest line's beats once its command is taken
rule "write beat"
  encoder_count > 0 & write_wait_count > 0
==>
var e: entry_t;
begin
  e := encoder[0];
  assert write_wait[0].tag = e "write beat for another command";
  encoder_beat := encoder_beat + 1;
  if encoder_beat = BEATS then
    media[write_wait[0].line] := encoder_value[0];
    for i: encoder_slot_t do
      if i + 1 < write_wait_count then write_wait[i] := write_wait[i+1]; endif;
      if i + 1 < encoder_count then
        encoder[i] := encoder[i+1];
        encoder_value[i] := encoder_value[i+1];
      endif;
    endfor;
    write_wait_count := write_wait_count - 1;
    undefine write_wait[write_wait_count];
    encoder_count := encoder_count - 1;
    undefine encoder[encoder_count];
    undefine encoder_value[encoder_count];
    encoder_beat := 0;

    assert entries[e].valid & entries[e].write_started & !entries[e].write_sent
      "write sent for an entry that has no write in flight";
    entries[e].write_sent := true;
  endif;
end;

-- Media answers any outstanding read, its beats in a row
ruleset t: entry_t do
  rule "media starts read return"
    !returning & pending[t]
  ==>
  begin
    returning := true;
    return_tag := t;
    return_value := pending_value[t];
    return_beat := 0;
    pending[t] := false;
    undefine pending_value[t];
  end;
end;

ruleset outcome: outcome_t do
  rule "read beat"
    returning & (return_beat = BEATS-1 | outcome = LAND_CLEAN)
  ==>
  var t: entry_t;
  begin
    t := return_tag;
    assert entries[t].valid & entries[t].kind != FULL
           & entries[t].read_sent & !entries[t].read_done
      "read beat for a tag with no outstanding read";
    return_beat := return_beat + 1;
    if return_beat = BEATS then
      returning := false;
      undefine return_tag;
      return_beat := 0;

      -- Landing: RAW always, RR for read entries only
      if outcome = LAND_DIRTY then raw_true[t] := return_value; endif;
      if outcome = LAND_CLEAN then
        raw[t] := word_of(return_value);
      else
        raw[t] := JUNK;
      endif;
      if entries[t].kind = READ then rr[t] := raw[t]; endif;
      undefine return_value;

      switch outcome
        case LAND_CLEAN: finish_read(t, CLEAN);
        case LAND_FAIL: finish_read(t, UNCORRECTABLE);
        case LAND_DIRTY:
          dirty_queue[dirty_count] := t;
          dirty_count := dirty_count + 1;
      endswitch;
    endif;
  end;
end;

-- Decoder outcome for the oldest dirty line
ruleset ok: boolean do
  rule "decode"
    dirty_count > 0
  ==>
  var e: entry_t;
  begin
    e := dirty_queue[0];
    for i: entry_t do
      if i + 1 < dirty_count then dirty_queue[i] := dirty_queue[i+1]; endif;
    endfor;
    dirty_count := dirty_count - 1;
    undefine dirty_queue[dirty_count];

    assert entries[e].valid & entries[e].read_sent & !entries[e].read_done
      "decode outcome for an entry that is not waiting for one";
    if ok then
      raw[e] := word_of(raw_true[e]);
      if entries[e].kind = READ then rr[e] := raw[e]; endif;
      finish_read(e, CORRECTED);
      undefine raw_true[e];
    elsif entries[e].retry < RETRY_LIMIT then
      entries[e].retry := entries[e].retry + 1;
      entries[e].read_sent := false;
    else
      finish_read(e, UNCORRECTABLE);
    endif;
    if !ok then undefine raw_true[e]; endif;
  end;
end;

-- Head responds and retires, and the host checks the response against its
-- own record
rule "respond"
  used > 0 & response_ready(head)
==>
var response: response_r; c: host_r;
begin
  response.kind := entries[head].kind;
  response.line := entries[head].line;
  if entries[head].kind = READ then
    response.status := entries[head].status;
    response.data := rr[head];
  elsif entries[head].dropped then
    response.status := UNCORRECTABLE;
  elsif entries[head].kind = PARTIAL then
    response.status := entries[head].status;
  else
    response.status := CLEAN;
  endif;

  for e: entry_t do
    if entries[e].valid & e != head then
      if (entries[e].wait_write | entries[e].wait_read) & entries[e].prev = head then
        entries[e].wait_write := false;
        entries[e].wait_read := false;
        undefine entries[e].prev;
      endif;
    endif;
  endfor;
  undefine entries[head];
  entries[head].valid := false;
  undefine wm[head];
  undefine rr[head];
  undefine raw[head];
  undefine raw_true[head];
  head := next_entry(head);
  used := used - 1;

  assert expected_count > 0 "response without a command";
  c := expected[0];
  for i: entry_t do
    if i + 1 < expected_count then expected[i] := expected[i+1]; endif;
  endfor;
  expected_count := expected_count - 1;
  undefine expected[expected_count];

  assert response.kind = c.kind & response.line = c.line "response out of order";
  if c.kind = READ then
    if response.status != UNCORRECTABLE then
      assert response.data = word_of(reference[c.line]) "read returned stale data";
    endif;
  elsif c.kind = FULL then
    assert response.status = CLEAN "full write with a read status";
    reference[c.line] := c.data;
  elsif response.status != UNCORRECTABLE then
    reference[c.line] := !reference[c.line];
  endif;
end;

function age(e: entry_t): fill_t;
begin
  return (e + ENTRY_COUNT - head) % ENTRY_COUNT;
end;

invariant "occupancy"
  used <= ENTRY_COUNT & expected_count = used;

invariant "a wait bit names a valid older entry"
  forall e: entry_t do
    entries[e].valid & (entries[e].wait_write | entries[e].wait_read)
    -> entries[entries[e].prev].valid & age(entries[e].prev) < age(e)
  endforall;

liveness "every command can drain"
  used = 0;
