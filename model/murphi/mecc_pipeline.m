-- Greenfly-MECC tracker pipeline, cycle by cycle

const
  ENTRY_COUNT: 3;
  LINE_COUNT: 2;
  RETRY_LIMIT: 1;
  MASK_DEPTH: 2;
  READ_BEATS: 4;
  WRITE_BEATS: 4;
  COMMAND_LIMIT: 5;

type
  entry_t: 0..ENTRY_COUNT-1;
  fill_t: 0..ENTRY_COUNT;
  host_fill_t: 0..ENTRY_COUNT+1;
  host_slot_t: 0..ENTRY_COUNT;
  mask_fill_t: 0..MASK_DEPTH;
  mask_slot_t: 0..MASK_DEPTH-1;
  pick_t: 0..ENTRY_COUNT;
  read_beat_t: 0..READ_BEATS-1;
  write_beat_t: 0..WRITE_BEATS-1;
  retry_t: 0..RETRY_LIMIT;
  line_t: scalarset(LINE_COUNT);
  kind_t: enum { READ, FULL, PARTIAL };
  status_t: enum { CLEAN, CORRECTED, UNCORRECTABLE };
  outcome_t: enum { LAND_CLEAN, LAND_DIRTY, LAND_FAIL };
  response_state_t: enum { RSP_IDLE, RSP_WAIT, RSP_LOAD, RSP_CHECK };
  decoder_state_t: enum { DEC_IDLE, DEC_BUSY, DEC_CORRECT, DEC_DONE };
  -- Buffer words: line data, a line not yet corrected, or a byte mask
  word_t: enum { ZERO, ONE, JUNK, MASK };

  entry_r: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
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
  expected: array [host_slot_t] of command_r;
  expected_count: host_fill_t;
  reference: array [line_t] of boolean;

  -- host interface registers
  host_ready: boolean;
  cmd_valid: boolean;
  cmd_partial: boolean;
  rsp_valid: boolean;
  rsp_taken: boolean;

  -- tracker
  entries: array [entry_t] of entry_r;
  head: entry_t;
  tail: entry_t;
  free_count: fill_t;
  mask_queue: array [mask_slot_t] of entry_t;
  mask_count: mask_fill_t;
  mask_room: boolean;
  rsp_state: response_state_t;
  load: response_r;

  -- line buffers
  wm: array [entry_t] of boolean;
  rr: array [entry_t] of word_t;
  raw: array [entry_t] of word_t;
  raw_true: array [entry_t] of boolean;

  -- media array and the reads it has taken but not answered
  media: array [line_t] of boolean;
  pending: array [entry_t] of boolean;
  pending_value: array [entry_t] of boolean;

  -- read beats on the port, landing, report
  port_valid: boolean;
  port_tag: entry_t;
  port_beat: read_beat_t;
  port_value: boolean;
  land_valid: boolean;
  land_tag: entry_t;
  land_value: boolean;
  report_valid: boolean;
  report_tag: entry_t;
  report_outcome: outcome_t;

  -- encoder: merge stage, beat stage, done pulse
  merge_valid: boolean;
  merge_entry: entry_t;
  merge_ready: boolean;
  merge_value: boolean;
  beat_valid: boolean;
  beat_entry: entry_t;
  beat_count: write_beat_t;
  beat_value: boolean;
  enc_done: boolean;
  enc_done_entry: entry_t;

  -- solver and corrector, with the dirty-line queue in landing order
  dirty_queue: array [entry_t] of entry_t;
  dirty_count: fill_t;
  decoder_state: decoder_state_t;
  decoder_entry: entry_t;
  decoder_ok: boolean;

  -- choices of the media, decoder and host for the coming cycle
  need_outcome: boolean;
  need_decision: boolean;
  need_pick: boolean;
  need_ready: boolean;
  outcome: outcome_t;
  decision: boolean;
  pick: pick_t;
  rsp_ready: boolean;

  -- commands the host may still send
  commands_left: 0..COMMAND_LIMIT;

  -- set for one cycle when a full tracker frees an entry that another named
  freed_with_waiter: boolean;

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

function will_accept(): boolean;
begin
  return cmd_valid & free_count != 0 & (!cmd_partial | mask_room);
end;

function writes_quiet(e: entry_r): boolean;
begin
  return (e.kind = READ | e.write_sent | e.dropped) & !e.wait_write;
end;

function reads_quiet(e: entry_r): boolean;
begin
  return (e.kind = FULL | e.read_done) & !e.wait_read;
end;

function read_eligible(e: entry_r): boolean;
begin
  return e.valid & e.kind != FULL & !e.read_sent & !e.read_done & !e.wait_write;
end;

function write_eligible(e: entry_r): boolean;
begin
  if !e.valid | e.kind = READ then return false; endif;
  if e.write_started | e.wait_write | e.wait_read then return false; endif;
  if e.kind = PARTIAL then
    return e.read_done & e.status != UNCORRECTABLE & e.mask_written;
  endif;
  return true;
end;

-- Final read outcome of an entry
procedure finish_read(e: entry_t; status: status_t);
begin
  if entries[e].kind = READ | status = UNCORRECTABLE then undefine raw[e]; endif;
  entries[e].read_done := true;
  entries[e].status := status;
  if status = UNCORRECTABLE & entries[e].kind = PARTIAL then
    entries[e].dropped := true;
  endif;
end;

procedure clock(send: boolean; send_partial: boolean; cmd: command_r);
var
  old: array [entry_t] of entry_r;
  retire: boolean;
  candidate: entry_t;
  candidate_live: boolean;
  bypass: boolean;
  head_read: boolean;
  head_write: boolean;
  rr_land: boolean;
  head_grant: boolean;
  mask_grant: boolean;
  correct_grant: boolean;
  merge_grant: boolean;
  head_data: word_t;
  accept: boolean;
  accept_prev: entry_t;
  accept_chained: boolean;
  e: entry_t;
  issue: boolean;
  issue_write: boolean;
  issue_entry: entry_t;
  free_next: fill_t;
  open_next: boolean;
  loading: boolean;
  transfer: boolean;
  beat_free: boolean;
  waiter: boolean;
  older: boolean;
  ready: boolean;
begin
  for i: entry_t do old[i] := entries[i]; endfor;

  -- Response candidate: the head, or the next entry in the cycle the head retires
  retire := rsp_state = RSP_CHECK & rsp_taken;
  if retire then candidate := next_entry(head); else candidate := head; endif;
  candidate_live := (rsp_state = RSP_IDLE | rsp_state = RSP_CHECK) & old[candidate].valid;
  bypass := report_valid & report_tag = candidate & report_outcome = LAND_CLEAN;
  head_read := false;
  head_write := false;
  if candidate_live then
    if old[candidate].kind = READ then
      head_read := old[candidate].read_done | bypass;
    else
      -- A dropped partial write waits for its mask too, or the queued mask
      -- would reach RR after the entry is reused.
      head_write := old[candidate].write_sent
                    | (old[candidate].dropped & old[candidate].mask_written);
    endif;
  endif;

  -- RR port: landing, head read, mask, correction, merge
  rr_land := land_valid & old[land_tag].kind = READ;
  head_grant := head_read & !rr_land;
  mask_grant := mask_count > 0 & !rr_land & !head_read;
  correct_grant := decoder_state = DEC_CORRECT & !rr_land & !head_read & mask_count = 0;
  merge_grant := merge_valid & !merge_ready & !rr_land & !head_read & mask_count = 0
                 & decoder_state != DEC_CORRECT;
  if head_grant then head_data := rr[candidate]; endif;

  -- Accept, with the same-line compare against every entry that stays
  accept := will_accept();
  accept_chained := false;
  if accept then
    e := tail;
    for i: entry_t do
      e := prev_entry(e);
      if !accept_chained & old[e].valid & !(retire & e = head)
         & old[e].line = cmd.line then
        accept_chained := true;
        accept_prev := e;
      endif;
    endfor;
  endif;

  -- Issue: the oldest entry that may send a read or start a write
  issue := false;
  e := head;
  for i: entry_t do
    if !issue then
      if read_eligible(old[e]) then
        issue := true;
        issue_write := false;
        issue_entry := e;
      elsif !merge_valid & write_eligible(old[e]) then
        issue := true;
        issue_write := true;
        issue_entry := e;
      endif;
    endif;
    e := next_entry(e);
  endfor;

  -- Cases from the design review
  waiter := false;
  for i: entry_t do
    if old[i].valid & (old[i].wait_write | old[i].wait_read) then
      if old[i].prev = head then waiter := true; endif;
    endif;
  endfor;
  cover "DR-2: a write takes the entry freed in the previous cycle, which a waiting entry named"
    accept & freed_with_waiter & cmd.kind != READ;
  if issue & issue_write & old[issue_entry].kind = FULL then
    older := false;
    e := issue_entry;
    while e != head do
      e := prev_entry(e);
      if old[e].kind = PARTIAL & old[e].line = old[issue_entry].line then
        older := true;
      endif;
    endwhile;
    cover "DR-3: a full write starts behind an older partial write of its line" older;
  endif;
  cover "DR-4: partial write, read and partial write, the last one merged and barred"
    free_count = 0 & old[head].kind = PARTIAL & !old[head].read_done
    & old[next_entry(head)].kind = READ & !old[next_entry(head)].read_done
    & old[next_entry(head)].line != old[head].line
    & old[prev_entry(head)].kind = PARTIAL
    & old[prev_entry(head)].line = old[next_entry(head)].line
    & old[prev_entry(head)].read_done & old[prev_entry(head)].wait_read;

  -- Wait bits, from the quiet flags registered last cycle
  for i: entry_t do
    if old[i].valid & (old[i].wait_write | old[i].wait_read) then
      if retire & old[i].prev = head then
        entries[i].wait_write := false;
        entries[i].wait_read := false;
      else
        if old[i].wait_write & writes_quiet(old[old[i].prev]) then
          entries[i].wait_write := false;
        endif;
        if old[i].wait_read & reads_quiet(old[old[i].prev]) then
          entries[i].wait_read := false;
        endif;
      endif;
      if !entries[i].wait_write & !entries[i].wait_read then
        undefine entries[i].prev;
      endif;
    endif;
  endfor;

  -- Issue flags
  if issue then
    if issue_write then
      entries[issue_entry].write_started := true;
    else
      entries[issue_entry].read_sent := true;
    endif;
  endif;

  -- Read outcome, one cycle after the landing
  if report_valid then
    switch report_outcome
      case LAND_CLEAN: finish_read(report_tag, CLEAN);
      case LAND_FAIL: finish_read(report_tag, UNCORRECTABLE);
      case LAND_DIRTY:
        dirty_queue[dirty_count] := report_tag;
        dirty_count := dirty_count + 1;
    endswitch;
  endif;

  -- Decoder outcome
  if decoder_state = DEC_DONE then
    e := decoder_entry;
    assert old[e].valid & old[e].read_sent & !old[e].read_done
      "decode outcome for an entry that is not waiting for one";
    if decoder_ok then
      finish_read(e, CORRECTED);
    elsif old[e].retry < RETRY_LIMIT then
      entries[e].retry := old[e].retry + 1;
      entries[e].read_sent := false;
    else
      finish_read(e, UNCORRECTABLE);
    endif;
  endif;

  -- Write sent
  if enc_done then
    assert old[enc_done_entry].valid & old[enc_done_entry].write_started
      "write sent for an entry with no write in flight";
    entries[enc_done_entry].write_sent := true;
  endif;

  -- Mask queue into RR
  if mask_grant then
    e := mask_queue[0];
    rr[e] := MASK;
    if old[e].valid then entries[e].mask_written := true; endif;
    for i: mask_slot_t do
      if i + 1 < mask_count then mask_queue[i] := mask_queue[i+1]; endif;
    endfor;
    mask_count := mask_count - 1;
    undefine mask_queue[mask_count];
  endif;

  -- Retire the head
  freed_with_waiter := retire & waiter & free_count = 0;
  if retire then
    undefine entries[head];
    entries[head].valid := false;
    undefine rr[head];
    undefine raw[head];
    undefine raw_true[head];
    head := next_entry(head);
  endif;

  -- New entry at the tail
  if accept then
    undefine entries[tail];
    entries[tail].valid := true;
    entries[tail].kind := cmd.kind;
    entries[tail].line := cmd.line;
    entries[tail].read_sent := false;
    entries[tail].read_done := false;
    entries[tail].retry := 0;
    entries[tail].write_started := false;
    entries[tail].write_sent := false;
    entries[tail].dropped := false;
    entries[tail].mask_written := false;
    entries[tail].wait_write := accept_chained;
    entries[tail].wait_read := accept_chained;
    if accept_chained then entries[tail].prev := accept_prev; endif;
    if cmd.kind = FULL then wm[tail] := cmd.data; endif;
    if cmd.kind = PARTIAL then
      mask_queue[mask_count] := tail;
      mask_count := mask_count + 1;
    endif;
    tail := next_entry(tail);
  endif;

  -- Occupancy, and the promise to the host interface for the next cycle
  free_next := free_count;
  if accept then free_next := free_next - 1; endif;
  if retire then free_next := free_next + 1; endif;
  free_count := free_next;
  mask_room := mask_count < MASK_DEPTH;
  open_next := free_next != 0 & mask_room;

  -- Response sequence: RR read, wait, load, taken
  loading := rsp_state = RSP_LOAD;
  switch rsp_state
    case RSP_IDLE, RSP_CHECK:
      if head_grant then
        rsp_state := RSP_WAIT;
        load.kind := READ;
        load.line := old[candidate].line;
        if bypass then load.status := CLEAN; else load.status := old[candidate].status; endif;
        load.data := head_data;
      elsif head_write then
        rsp_state := RSP_LOAD;
        load.kind := old[candidate].kind;
        load.line := old[candidate].line;
        if old[candidate].dropped then
          load.status := UNCORRECTABLE;
        elsif old[candidate].kind = PARTIAL then
          load.status := old[candidate].status;
        else
          load.status := CLEAN;
        endif;
        undefine load.data;
      else
        rsp_state := RSP_IDLE;
        undefine load;
      endif;
    case RSP_WAIT:
      rsp_state := RSP_LOAD;
    case RSP_LOAD:
      rsp_state := RSP_CHECK;
  endswitch;

  -- Host response register. A response is checked against the host's record
  -- as it enters the register, which keeps its payload out of the state.
  ready := rsp_valid & (!loading | rsp_ready);
  rsp_taken := loading & (!rsp_valid | ready);
  if rsp_taken then
    assert expected_count > 0 "response without a command";
    assert load.kind = expected[0].kind & load.line = expected[0].line
      "response out of order";
    if load.kind = READ then
      if load.status != UNCORRECTABLE then
        assert load.data = word_of(reference[load.line]) "read returned stale data";
      endif;
    elsif load.kind = FULL then
      assert load.status = CLEAN "full write with a read status";
      reference[load.line] := expected[0].data;
    elsif load.status != UNCORRECTABLE then
      reference[load.line] := !reference[load.line];
    endif;
    for i: host_slot_t do
      if i + 1 < expected_count then expected[i] := expected[i+1]; endif;
    endfor;
    expected_count := expected_count - 1;
    undefine expected[expected_count];
    rsp_valid := true;
  elsif ready then
    rsp_valid := false;
  endif;

  -- Host command register, which never overwrites a held command
  if accept then
    expected[expected_count] := cmd;
    expected_count := expected_count + 1;
  endif;
  transfer := send & host_ready;
  if transfer then
    commands_left := commands_left - 1;
    assert !cmd_valid | accept "held command overwritten";
    cmd_valid := true;
    cmd_partial := send_partial;
  elsif accept then
    cmd_valid := false;
    undefine cmd_partial;
  endif;
  host_ready := open_next | !cmd_valid;

  -- Encoder beats, one per cycle, and the done pulse after the last
  enc_done := false;
  undefine enc_done_entry;
  beat_free := !beat_valid;
  if beat_valid then
    if beat_count = WRITE_BEATS-1 then
      media[old[beat_entry].line] := beat_value;
      enc_done := true;
      enc_done_entry := beat_entry;
      beat_valid := false;
      beat_free := true;
      undefine beat_entry;
      undefine beat_count;
      undefine beat_value;
    else
      beat_count := beat_count + 1;
    endif;
  endif;

  -- Merge read, hand-over to the beat stage, and a new write start
  if merge_grant then
    assert rr[merge_entry] = MASK "merge found no mask in RR";
    assert raw[merge_entry] = ZERO | raw[merge_entry] = ONE
      "merge of an uncorrected old line";
    merge_ready := true;
    merge_value := raw[merge_entry] = ZERO;
    undefine rr[merge_entry];
    undefine raw[merge_entry];
  elsif merge_valid & merge_ready & beat_free then
    beat_valid := true;
    beat_entry := merge_entry;
    beat_count := 0;
    beat_value := merge_value;
    merge_valid := false;
    undefine merge_entry;
    undefine merge_ready;
    undefine merge_value;
  endif;
  if issue & issue_write then
    merge_valid := true;
    merge_entry := issue_entry;
    merge_ready := old[issue_entry].kind = FULL;
    if merge_ready then merge_value := wm[issue_entry]; endif;
    undefine wm[issue_entry];
  endif;

  -- Media takes a read command at issue and answers it later
  if issue & !issue_write then
    assert !pending[issue_entry] & !(port_valid & port_tag = issue_entry)
      "tag used by two outstanding reads";
    pending[issue_entry] := true;
    pending_value[issue_entry] := media[old[issue_entry].line];
  endif;

  -- Decoder
  switch decoder_state
    case DEC_IDLE:
      if dirty_count > 0 then
        decoder_state := DEC_BUSY;
        decoder_entry := dirty_queue[0];
        for i: entry_t do
          if i + 1 < dirty_count then dirty_queue[i] := dirty_queue[i+1]; endif;
        endfor;
        dirty_count := dirty_count - 1;
        undefine dirty_queue[dirty_count];
      endif;
    case DEC_BUSY:
      decoder_ok := decision;
      if !decision then
        undefine raw_true[decoder_entry];
        decoder_state := DEC_DONE;
      elsif old[decoder_entry].kind = READ then
        decoder_state := DEC_CORRECT;
      else
        raw[decoder_entry] := word_of(raw_true[decoder_entry]);
        undefine raw_true[decoder_entry];
        decoder_state := DEC_DONE;
      endif;
    case DEC_CORRECT:
      if correct_grant then
        rr[decoder_entry] := word_of(raw_true[decoder_entry]);
        undefine raw_true[decoder_entry];
        decoder_state := DEC_DONE;
      endif;
    case DEC_DONE:
      decoder_state := DEC_IDLE;
      undefine decoder_entry;
      undefine decoder_ok;
  endswitch;

  -- Landing: RAW always, RR for read entries only
  report_valid := land_valid;
  if land_valid then
    report_tag := land_tag;
    report_outcome := outcome;
    if outcome = LAND_CLEAN then
      raw[land_tag] := word_of(land_value);
    else
      raw[land_tag] := JUNK;
    endif;
    if outcome = LAND_DIRTY then raw_true[land_tag] := land_value; endif;
    if rr_land then rr[land_tag] := raw[land_tag]; endif;
  else
    undefine report_tag;
    undefine report_outcome;
  endif;

  -- Read beats in a row per tag, and the next read may follow at once
  land_valid := port_valid & port_beat = READ_BEATS-1;
  if land_valid then
    land_tag := port_tag;
    land_value := port_value;
  else
    undefine land_tag;
    undefine land_value;
  endif;
  if port_valid & port_beat != READ_BEATS-1 then
    port_beat := port_beat + 1;
  elsif !isundefined(pick) & pick < ENTRY_COUNT then
    assert old[pick].valid & old[pick].kind != FULL & old[pick].read_sent
           & !old[pick].read_done
      "read beat for a tag with no outstanding read";
    port_valid := true;
    port_tag := pick;
    port_beat := 0;
    port_value := pending_value[pick];
    pending[pick] := false;
    undefine pending_value[pick];
  else
    port_valid := false;
    undefine port_tag;
    undefine port_beat;
    undefine port_value;
  endif;
end;

-- Which choices the coming cycle needs
procedure ask_choices();
begin
  undefine outcome;
  undefine decision;
  undefine pick;
  undefine rsp_ready;
  need_outcome := land_valid;
  need_decision := decoder_state = DEC_BUSY;
  need_pick := false;
  if !port_valid | port_beat = READ_BEATS-1 then
    for e: entry_t do
      if pending[e] then need_pick := true; endif;
    endfor;
  endif;
  need_ready := rsp_valid & rsp_state = RSP_LOAD;
end;

procedure reset_all();
begin
  undefine expected;
  expected_count := 0;
  for l: line_t do reference[l] := false; media[l] := false; endfor;

  host_ready := true;
  cmd_valid := false;
  undefine cmd_partial;
  rsp_valid := false;
  rsp_taken := false;

  for e: entry_t do
    undefine entries[e];
    entries[e].valid := false;
    pending[e] := false;
  endfor;
  head := 0;
  tail := 0;
  free_count := ENTRY_COUNT;
  undefine mask_queue;
  mask_count := 0;
  mask_room := true;
  rsp_state := RSP_IDLE;
  undefine load;

  undefine wm;
  undefine rr;
  undefine raw;
  undefine raw_true;
  undefine pending_value;

  port_valid := false;
  undefine port_tag;
  undefine port_beat;
  undefine port_value;
  land_valid := false;
  undefine land_tag;
  undefine land_value;
  report_valid := false;
  undefine report_tag;
  undefine report_outcome;

  merge_valid := false;
  undefine merge_entry;
  undefine merge_ready;
  undefine merge_value;
  beat_valid := false;
  undefine beat_entry;
  undefine beat_count;
  undefine beat_value;
  enc_done := false;
  undefine enc_done_entry;

  undefine dirty_queue;
  dirty_count := 0;
  decoder_state := DEC_IDLE;
  undefine decoder_entry;
  undefine decoder_ok;

  commands_left := COMMAND_LIMIT;
  freed_with_waiter := false;
  ask_choices();
end;

startstate
begin
  reset_all();
end;

-- Once every command has been answered the engine is reset and the host
-- starts again, so a state that only ever steps to itself is a deadlock.
rule "reset when drained"
  commands_left = 0 & expected_count = 0 & !rsp_valid
  & !need_outcome & !need_decision & !need_pick & !need_ready
==>
begin
  reset_all();
end;

-- The media, the decoder and the host response port choose first, one after
-- the other and only where a choice exists, so the cycle rule has few variants.
ruleset choice: outcome_t do
  rule "landing outcome"
    need_outcome
  ==>
  begin
    outcome := choice;
    need_outcome := false;
  end;
end;

ruleset choice: boolean do
  rule "decode outcome"
    !need_outcome & need_decision
  ==>
  begin
    decision := choice;
    need_decision := false;
  end;
end;

ruleset choice: pick_t do
  rule "media answers a read"
    !need_outcome & !need_decision & need_pick
    & (choice = ENTRY_COUNT | pending[choice])
  ==>
  begin
    pick := choice;
    need_pick := false;
  end;
end;

ruleset choice: boolean do
  rule "host response ready"
    !need_outcome & !need_decision & !need_pick & need_ready
  ==>
  begin
    rsp_ready := choice;
    need_ready := false;
  end;
end;

ruleset send: boolean; send_partial: boolean do
  rule "cycle"
    !need_outcome & !need_decision & !need_pick & !need_ready & !will_accept()
    & (send | !send_partial) & (host_ready & commands_left > 0 | !send)
  ==>
  var cmd: command_r;
  begin
    undefine cmd;
    clock(send, send_partial, cmd);
    ask_choices();
  end;

  ruleset kind: kind_t; line: line_t; data: boolean do
    rule "cycle with an accept"
      !need_outcome & !need_decision & !need_pick & !need_ready & will_accept()
      & (send | !send_partial) & (host_ready & commands_left > 0 | !send)
      & (kind = PARTIAL) = cmd_partial & (kind = FULL | !data)
    ==>
    var cmd: command_r;
    begin
      cmd.kind := kind;
      cmd.line := line;
      if kind = FULL then cmd.data := data; else undefine cmd.data; endif;
      clock(send, send_partial, cmd);
      ask_choices();
    end;
  end;
end;

invariant "free count matches the entries"
  free_count = ENTRY_COUNT - (tail + ENTRY_COUNT - head) % ENTRY_COUNT
  | (free_count = 0 & head = tail);

function age(e: entry_t): fill_t;
begin
  return (e + ENTRY_COUNT - head) % ENTRY_COUNT;
end;

invariant "a wait bit names a valid older entry"
  forall e: entry_t do
    entries[e].valid & (entries[e].wait_write | entries[e].wait_read)
    -> entries[entries[e].prev].valid & age(entries[e].prev) < age(e)
  endforall;
