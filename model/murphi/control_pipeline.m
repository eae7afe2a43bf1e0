-- Wantage-FEC control pipeline model
--
-- One rule is one clock cycle of control. It follows the registers of the
-- control RTL: the arrival input register, the read stage that classifies an
-- arrival and reads its good bit, the decide stage that judges it with the
-- entry flags of that cycle and the good bit forwarded from the arrival just
-- before, the block table and its end timer, the slot map operation
-- register, the request scan, the release sequencer with its descriptor
-- fetch, its fast path from the decide stage and its queue of outstanding
-- commands, and the recovery scheduler. Inputs (arrival reports,
-- completions, credits, timer expiries) are free in every cycle.
-- Reference checks recompute each decision from the state that it is meant
-- to see.
--
-- Scaling: 2 table entries of 3 packets (data 0 and 1, packet 2 stands for
-- packet 15 and the parity rows), block numbers modulo 8 (2 inside the
-- window, 2 ahead, 4 behind), full at 2 good packets, so one lost packet per
-- recovery, 2 outstanding commands and one egress credit counted in packets.
-- Left out: the register block and counters, the lockstep check (slice 0
-- stands for all four), the request queue memory (only the scan that queues
-- a request), the timer counters (an expiry is an input), the solver (it
-- takes one cycle) and the coefficients, and the two-cycle wait for the
-- coefficients of each survivor. Arrival reports may come in consecutive
-- cycles, which is more than the top sends for good packets. The run stops
-- at 20 cycles from reset, so later behaviour is covered only where it
-- repeats a state seen earlier.

const
  ENTRIES: 2;
  NUMBERS: 8;
  PACKETS: 3;
  DATA: 2;
  LAST: 2;
  FULL: 2;
  QUEUE: 2;
  CREDITS: 1;

type
  block_t: 0..NUMBERS-1;
  index_t: 0..PACKETS-1;
  entry_t: 0..ENTRIES-1;
  data_t: 0..DATA-1;
  count_t: 0..PACKETS;
  kind_t: enum { ARR_GOOD, ARR_AHEAD };
  op_t: enum { OP_RELEASE, OP_ACCUM, OP_WRBACK };
  phase_t: enum { IDLE, LOAD, SORT, SOLVE, FEED, WRITE, DRAIN };
  packets_t: array [index_t] of boolean;
  entries_t: array [entry_t] of boolean;

  header_t: record
    blk: block_t;
    idx: index_t;
  end;

  row_t: record
    good: packets_t;
    rebuilt: array [data_t] of boolean;
    count: count_t;
    live: boolean;
    ended: boolean;
    requested: boolean;
    given_up: boolean;
    recovering: boolean;
  end;

  command_t: record
    op: op_t;
    entry: entry_t;
    idx: index_t;
  end;

var
  -- read stage
  read_valid: boolean;
  read_kind: kind_t;
  read_header: header_t;

  -- decide stage
  decide_valid: boolean;
  decide_kind: kind_t;
  decide_header: header_t;
  decide_inside: boolean;
  decide_ahead: boolean;
  decide_bit: boolean;
  decide_repeat: boolean;
  decide_end: entries_t;
  last_accept: boolean;

  -- table
  base_valid: boolean;
  base: block_t;
  rows: array [entry_t] of row_t;
  open_valid: boolean;
  open_entry: entry_t;
  mark_mask: packets_t;
  mark_entry: entry_t;
  scan_block: block_t;

  -- release sequencer
  done_in: boolean;
  done_command: command_t;
  credit_in: boolean;
  pending: array [0..QUEUE-1] of entry_t;
  pending_count: 0..QUEUE;
  credits: 0..CREDITS;
  release_block: block_t;
  release_index: data_t;
  gap_pending: boolean;
  fetch_wait: boolean;
  fetch_ready: boolean;
  fetch_slot: array [0..1] of header_t;
  rebuilt_left: array [data_t] of boolean;
  rebuilt_entry: entry_t;
  store_enable: boolean;
  store_write: boolean;
  store_entry: entry_t;
  store_idx: index_t;
  cmd_valid: boolean;
  cmd: command_t;

  -- recovery scheduler
  phase: phase_t;
  eligible: entries_t;
  recover_entry: entry_t;
  kept: array [data_t] of boolean;
  missing_left: array [data_t] of boolean;
  lost_count: 0..1;
  lost_idx: data_t;
  reserve_valid: boolean;
  solved: boolean;
  feed_left: packets_t;
  feed_packet: index_t;
  written_count: 0..1;

  -- reference state: commands in issue order, commands at the slice,
  -- credits on their way, descriptors written, reservations sent and the
  -- next packet in release order
  issued: array [0..QUEUE-1] of command_t;
  issued_count: 0..QUEUE;
  slice: array [0..QUEUE-1] of command_t;
  slice_count: 0..QUEUE;
  credit_flight: 0..CREDITS;
  stored: array [entry_t] of packets_t;
  reserve_sent: entries_t;
  expect_block: block_t;
  expect_index: data_t;

  -- the link
  link_block: block_t;
  link_index: index_t;
  last_sent_valid: boolean;
  last_sent: header_t;

-- Block numbers

function distance(later: block_t; earlier: block_t): block_t;
begin
  return (later + NUMBERS - earlier) % NUMBERS;
end;

function entry_of(b: block_t): entry_t;
begin
  return b % ENTRIES;
end;

function base_block(e: entry_t): block_t;
begin
  return (base + (e + ENTRIES - base % ENTRIES) % ENTRIES) % NUMBERS;
end;

function any(m: packets_t): boolean;
begin
  return m[0] | m[1] | m[2];
end;

procedure advance_link();
begin
  if link_index = PACKETS-1 then
    link_block := (link_block + 1) % NUMBERS;
    link_index := 0;
  else
    link_index := link_index + 1;
  endif;
end;

-- Reference for the decide stage: the judgement recomputed from the table
-- and base as they stand in the decide cycle

procedure check_decision(accept: boolean; ends: entries_t; ahead: boolean);
var view_valid: boolean;
var view_base: block_t;
var d: block_t;
var e: entry_t;
var i: index_t;
var bit_now: boolean;
var reserved: boolean;
var expected: boolean;
begin
  view_valid := base_valid | decide_kind = ARR_GOOD;
  if base_valid then
    view_base := base;
  else
    view_base := decide_header.blk;
  endif;
  d := distance(decide_header.blk, view_base);
  e := entry_of(decide_header.blk);
  i := decide_header.idx;
  bit_now := rows[e].good[i];
  reserved := rows[e].recovering & i < DATA & !bit_now;
  expected := decide_kind = ARR_GOOD & d < ENTRIES & !rows[e].given_up & !bit_now & !reserved;
  assert accept = expected "decide stage judged an arrival against stale state";
  assert ahead = (view_valid & d >= ENTRIES & d < NUMBERS / 2)
    "decide stage classified an arrival against a stale base";
  if accept then
    for k: entry_t do
      assert ends[k] = ((base_valid & distance(base_block(k), view_base) < d)
                        | (k = e & i = LAST))
        "accepted arrival ends the wrong blocks";
    end;
  endif;
end;

-- Block numbers are only compared with each other, so every number in the
-- state moves down by a whole window once the base reaches ENTRIES, and
-- states that differ only by such a shift are stored once.
procedure normalize();
begin
  if base_valid & base >= ENTRIES then
    base := base - ENTRIES;
    if read_valid then
      read_header.blk := (read_header.blk + NUMBERS - ENTRIES) % NUMBERS;
    endif;
    if decide_valid then
      decide_header.blk := (decide_header.blk + NUMBERS - ENTRIES) % NUMBERS;
    endif;
    scan_block := (scan_block + NUMBERS - ENTRIES) % NUMBERS;
    release_block := (release_block + NUMBERS - ENTRIES) % NUMBERS;
    expect_block := (expect_block + NUMBERS - ENTRIES) % NUMBERS;
    for k := 0 to 1 do
      if !isundefined(fetch_slot[k].blk) then
        fetch_slot[k].blk := (fetch_slot[k].blk + NUMBERS - ENTRIES) % NUMBERS;
      endif;
    end;
    link_block := (link_block + NUMBERS - ENTRIES) % NUMBERS;
    if last_sent_valid then
      last_sent.blk := (last_sent.blk + NUMBERS - ENTRIES) % NUMBERS;
    endif;
  endif;
end;

-- One clock cycle
-- The arrival reports follow a link that sends packets in order. arrival 0
-- is no report, 1 the next packet, 2 the one after a lost packet, 3 the
-- next block's first packet after the rest of this block was lost, 4 the
-- last reported packet again (a retransmitted copy), and 5 packet 0 of the
-- block before the base (the top's base may trail control's). A packet that
-- is two blocks past the base is reported ahead. event 0 is none, 1 a
-- completion, 2 a credit, 3 an end timer expiry, and 4 a retransmission
-- timer expiry of the base block.

ruleset arrival: 0..5; event: 0..4 do
rule "clock"
  (arrival <= 3 | base_valid)
  & (arrival != 4 | last_sent_valid)
  & (arrival = 0 | arrival > 3 | !base_valid | distance(link_block, base) <= 2)
  & (event != 1 | slice_count > 0)
  & (event != 2 | credit_flight > 0)
  & (event != 3 | open_valid)
  & (event != 4 | (base_valid & rows[base % ENTRIES].requested
                   & !rows[base % ENTRIES].given_up & rows[base % ENTRIES].count < FULL))
==>
var done: boolean;
var credit: boolean;
var end_expiry: boolean;
var retx_expiry: 0..ENTRIES;
var arr_valid: boolean;
var arr_kind: kind_t;
var arr_header: header_t;

var decide_good: boolean;
var first_base: boolean;
var view_valid: boolean;
var view_base: block_t;
var d: block_t;
var read_entry: entry_t;
var read_inside: boolean;
var read_ahead: boolean;
var read_bit: boolean;
var end_mask: entries_t;
var repeat: boolean;

var de: entry_t;
var di: index_t;
var bit_now: boolean;
var reserved: boolean;
var blocked: boolean;
var decide_accept: boolean;
var clear_slot: boolean;
var ahead_event: boolean;
var base_set: boolean;
var open_new: boolean;
var open_close: boolean;

var arrival_busy: boolean;
var base_pending: boolean;
var retire: boolean;
var mark_issue: boolean;
var reserve_taken: boolean;
var marks_idle: boolean;

var completed: boolean;
var mark_valid: boolean;
var room: boolean;
var release_entry: entry_t;
var candidate: boolean;
var candidate_ready: boolean;
var candidate_dead: boolean;
var affordable: boolean;
var skip: boolean;
var fetch: boolean;
var fast_possible: boolean;
var fast: boolean;
var spend: boolean;
var fetch_busy: boolean;
var recover_valid: boolean;
var recover_op: op_t;
var recover_idx: index_t;
var recover_taken: boolean;
var issue: boolean;
var issue_command: command_t;
var rebuilt_low: data_t;

var start: boolean;
var pick: entry_t;
var scan_entry: entry_t;
var scan_step: boolean;
var queued: boolean;

var old_rows: array [entry_t] of row_t;
var k: 0..QUEUE;
begin
  done := event = 1;
  credit := event = 2;
  end_expiry := event = 3;
  retx_expiry := event = 4 ? base % ENTRIES + 1 : 0;

  -- Arrival report on the input
  arr_valid := arrival != 0;
  arr_kind := ARR_GOOD;
  switch arrival
  case 0:
    undefine arr_kind;
    undefine arr_header;
  case 1, 2, 3:
    if arrival = 2 then
      advance_link();
    elsif arrival = 3 then
      link_block := (link_block + 1) % NUMBERS;
      link_index := 0;
    endif;
    arr_header.blk := link_block;
    arr_header.idx := link_index;
    if base_valid then
      if distance(link_block, base) >= ENTRIES then
        arr_kind := ARR_AHEAD;
      endif;
    endif;
    advance_link();
    if arr_kind = ARR_GOOD then
      last_sent := arr_header;
      last_sent_valid := true;
    endif;
  case 4:
    arr_header := last_sent;
  case 5:
    arr_header.blk := (base + NUMBERS - 1) % NUMBERS;
    arr_header.idx := 0;
  endswitch;

  -- Read stage: classification against the base, or against the block of
  -- a first good arrival that the decide stage takes as the base this cycle
  decide_good := decide_valid & decide_kind = ARR_GOOD;
  first_base := decide_good & !base_valid;
  view_valid := base_valid | first_base;
  if base_valid then
    view_base := base;
  elsif first_base then
    view_base := decide_header.blk;
  else
    view_base := 0;
  endif;
  if read_valid then
    read_entry := entry_of(read_header.blk);
    d := distance(read_header.blk, view_base);
    read_inside := !view_valid | d < ENTRIES;
    read_ahead := view_valid & d >= ENTRIES & d < NUMBERS / 2;
    read_bit := rows[read_entry].good[read_header.idx];
    for e: entry_t do
      end_mask[e] := (view_valid & (e + ENTRIES - view_base % ENTRIES) % ENTRIES
                                   < (read_entry + ENTRIES - view_base % ENTRIES) % ENTRIES)
                     | (e = read_entry & read_header.idx = LAST);
    end;
    repeat := false;
    if decide_valid then
      repeat := decide_header.idx = read_header.idx & entry_of(decide_header.blk) = read_entry;
    endif;
  endif;

  -- Decide stage: the good bit read a cycle ago, or the write of the
  -- arrival just before when it was accepted for the same slot
  if decide_valid then
    de := entry_of(decide_header.blk);
    di := decide_header.idx;
    bit_now := decide_bit | (decide_repeat & last_accept);
    reserved := rows[de].recovering & di < DATA & !bit_now;
    blocked := !decide_inside | rows[de].given_up;
    decide_accept := decide_good & !blocked & !bit_now & !reserved;
    clear_slot := decide_good & blocked;
    ahead_event := decide_ahead;
    check_decision(decide_accept, decide_end, decide_ahead);
    open_new := decide_accept & !rows[de].ended & !rows[de].live & di != LAST;
    open_close := decide_accept & !rows[de].ended & di = LAST;
  else
    decide_accept := false;
    clear_slot := false;
    ahead_event := false;
    open_new := false;
    open_close := false;
  endif;
  base_set := decide_accept & !base_valid;

  -- Completions, registered at the input
  completed := done_in;
  mark_valid := completed & done_command.op = OP_WRBACK;
  room := pending_count < QUEUE;

  -- Retirement waits for arrivals in flight and for pending marks
  arrival_busy := read_valid | decide_valid;
  base_pending := false;
  for p := 0 to QUEUE-1 do
    if p < pending_count & base_valid then
      if pending[p] = base % ENTRIES then
        base_pending := true;
      endif;
    endif;
  end;
  marks_idle := !rebuilt_left[0] & !rebuilt_left[1];
  if base_valid then
    retire := rows[base % ENTRIES].ended & release_block != base & !base_pending
              & !arrival_busy & !any(mark_mask);
  else
    retire := false;
  endif;

  -- Recovery scheduler outputs
  start := phase = IDLE & (eligible[0] | eligible[1]) & marks_idle;
  if !base_valid then
    pick := eligible[0] ? 0 : 1;
  elsif eligible[base % ENTRIES] then
    pick := base % ENTRIES;
  else
    pick := (base + 1) % ENTRIES;
  endif;
  recover_valid := phase = FEED | phase = WRITE;
  if phase = FEED then
    recover_op := OP_ACCUM;
    recover_idx := feed_packet;
  elsif phase = WRITE then
    recover_op := OP_WRBACK;
    recover_idx := lost_idx;
  else
    undefine recover_op;
    undefine recover_idx;
  endif;

  -- Slot map operation: a clear first, then a mark, the retirement's clear,
  -- and a reservation
  mark_issue := any(mark_mask) & !decide_good;
  reserve_taken := reserve_valid & !decide_good & !any(mark_mask) & !retire;

  -- Release sequencer
  fetch_busy := fetch_wait | fetch_ready;
  affordable := credits >= 1 & room;
  if base_valid then
    release_entry := entry_of(release_block);
    candidate := !(release_entry = base % ENTRIES & release_block != base);
    candidate_ready := rows[release_entry].good[release_index]
                       | rows[release_entry].rebuilt[release_index];
    candidate_dead := rows[release_entry].given_up;
    fast_possible := false;
    if decide_good then
      fast_possible := decide_header.blk = release_block & decide_header.idx = release_index;
    endif;
  else
    candidate := false;
    candidate_ready := false;
    candidate_dead := false;
    fast_possible := false;
    if decide_good then
      fast_possible := decide_header.idx = 0;
    endif;
  endif;
  skip := candidate & !candidate_ready & candidate_dead;
  fetch := candidate & candidate_ready & affordable & !decide_good & marks_idle;
  fast := fast_possible & decide_accept & affordable & !fetch_busy;
  spend := fast | fetch;
  recover_taken := recover_valid & !fast_possible & !fetch_busy & !fetch & room;
  issue := fast | fetch | recover_taken;
  if fast then
    issue_command.op := OP_RELEASE;
    issue_command.entry := de;
    issue_command.idx := di;
  elsif fetch then
    issue_command.op := OP_RELEASE;
    issue_command.entry := release_entry;
    issue_command.idx := release_index;
  elsif recover_taken then
    issue_command.op := recover_op;
    issue_command.entry := recover_entry;
    issue_command.idx := recover_idx;
  else
    undefine issue_command;
  endif;

  -- Request scan
  if base_valid then
    scan_entry := entry_of(scan_block);
    scan_step := !(scan_entry = base % ENTRIES & scan_block != base) & rows[scan_entry].ended;
    queued := scan_step & !rows[scan_entry].requested & !rows[scan_entry].given_up
              & rows[scan_entry].count < FULL;
  else
    scan_step := false;
    queued := false;
  endif;

  -- Reference checks on this cycle's decisions
  if retire then
    for p := 0 to QUEUE-1 do
      if p < issued_count then
        assert issued[p].entry != base % ENTRIES "retirement with a command of the block outstanding";
      endif;
    end;
    assert expect_block != base "retirement before every data packet of the block was released or skipped";
    if phase != IDLE then
      assert recover_entry != base % ENTRIES "retirement during the block's recovery";
    endif;
    cover "the base moves past a given-up block with no accepted arrival"
      rows[base % ENTRIES].given_up & !rows[base % ENTRIES].live;
  endif;
  if (fast | fetch) & base_valid then
    assert issue_command.entry = entry_of(expect_block) & issue_command.idx = expect_index
      "release out of sequence";
  endif;
  if fast | fetch then
    assert (fast & de = issue_command.entry)
           | rows[issue_command.entry].good[issue_command.idx]
           | rows[issue_command.entry].rebuilt[issue_command.idx]
      "release of a packet that is neither good nor rebuilt";
  endif;
  if fetch then
    assert stored[release_entry][release_index] | (store_enable & store_write
           & store_entry = release_entry & store_idx = release_index)
      "release fetch before the descriptor is written";
  endif;
  if skip then
    assert release_entry = entry_of(expect_block) & release_index = expect_index
      "skip out of sequence";
    assert !rows[release_entry].good[release_index] "a good packet was skipped";
  endif;
  if recover_taken & recover_op = OP_WRBACK then
    assert reserve_sent[recover_entry] "write-back before its slots were reserved";
  endif;
  if mark_issue then
    assert reserve_sent[mark_entry] "mark of a slot that was never reserved";
  endif;
  if issue then
    assert issued_count < QUEUE "more commands outstanding than the slice holds";
  endif;
  assert !(cmd_valid & slice_count = QUEUE) "command queue of the slice overflows";

  old_rows := rows;

  -- Table entries
  for e: entry_t do
    if retire & e = base % ENTRIES then
      for i: index_t do
        rows[e].good[i] := false;
        stored[e][i] := false;
      end;
      for j: data_t do
        rows[e].rebuilt[j] := false;
      end;
      rows[e].count := 0;
      rows[e].live := false;
      rows[e].ended := false;
      rows[e].requested := false;
      rows[e].given_up := false;
      rows[e].recovering := false;
      reserve_sent[e] := false;
    else
      if decide_accept & de = e then
        rows[e].good[di] := true;
        rows[e].count := rows[e].count + 1;
        rows[e].live := true;
      endif;
      if mark_valid & done_command.entry = e then
        rows[e].rebuilt[done_command.idx] := true;
      endif;
      if (decide_accept & decide_end[e]) | ahead_event | (end_expiry & open_entry = e) then
        rows[e].ended := true;
      endif;
      if queued & scan_entry = e then
        rows[e].requested := true;
      endif;
      if retx_expiry = e + 1 then
        rows[e].given_up := true;
      endif;
      if start & pick = e then
        rows[e].recovering := true;
      endif;
    endif;
  end;

  -- Open block and its end timer
  if open_new then
    open_valid := true;
    open_entry := de;
  elsif open_close | end_expiry | ahead_event then
    open_valid := false;
    undefine open_entry;
  endif;

  -- Base
  if base_set then
    base_valid := true;
    base := decide_header.blk;
  elsif retire then
    base := (base + 1) % NUMBERS;
  endif;

  -- Slot map operation register, one operation a cycle in the order clear,
  -- mark, retirement, reservation
  assert (clear_slot ? 1 : 0) + (mark_issue ? 1 : 0) + (retire ? 1 : 0) + (reserve_taken ? 1 : 0) <= 1
    "two slot map operations in one cycle";
  if reserve_taken then
    reserve_sent[recover_entry] := true;
  endif;
  if mark_issue then
    for i: index_t do
      mark_mask[i] := false;
    end;
  endif;
  if mark_valid then
    mark_mask[done_command.idx] := true;
    mark_entry := done_command.entry;
  endif;

  -- Request scan pointer
  if base_set then
    scan_block := decide_header.blk;
  elsif retire & scan_block = (base + NUMBERS - 1) % NUMBERS then
    scan_block := base;
  elsif scan_step then
    scan_block := (scan_block + 1) % NUMBERS;
  endif;

  -- Outstanding commands: the RTL's queue of entries and the reference list
  if completed then
    assert issued_count > 0 & pending_count > 0 "completion with no command outstanding";
    assert issued[0] = done_command & pending[0] = done_command.entry
      "outstanding command queue out of order";
    k := 1;
    while k < issued_count do
      issued[k-1] := issued[k];
      k := k + 1;
    end;
    undefine issued[issued_count-1];
    issued_count := issued_count - 1;
    k := 1;
    while k < pending_count do
      pending[k-1] := pending[k];
      k := k + 1;
    end;
    undefine pending[pending_count-1];
    pending_count := pending_count - 1;
  endif;
  if issue then
    pending[pending_count] := issue_command.entry;
    pending_count := pending_count + 1;
    issued[issued_count] := issue_command;
    issued_count := issued_count + 1;
  endif;

  -- Credits
  if credit_in then
    credits := credits + 1;
  endif;
  if spend then
    credits := credits - 1;
  endif;

  -- Release sequence, with the slot of a fetch taken before it advances
  fetch_ready := fetch_wait;
  fetch_wait := fetch;
  fetch_slot[1] := fetch_slot[0];
  if fetch then
    fetch_slot[0].blk := release_block;
    fetch_slot[0].idx := release_index;
  else
    undefine fetch_slot[0];
  endif;
  if base_set then
    release_block := decide_header.blk;
    release_index := fast ? 1 : 0;
    expect_block := decide_header.blk;
    expect_index := fast ? 1 : 0;
  elsif fast | fetch | skip then
    if release_index = DATA-1 then
      release_block := (release_block + 1) % NUMBERS;
      release_index := 0;
    else
      release_index := release_index + 1;
    endif;
    if expect_index = DATA-1 then
      expect_block := (expect_block + 1) % NUMBERS;
      expect_index := 0;
    else
      expect_index := expect_index + 1;
    endif;
  endif;
  if skip then
    gap_pending := true;
  elsif spend then
    gap_pending := false;
  endif;

  -- Descriptor store port: an arrival first, then a rebuilt packet, then a
  -- release read
  if store_enable & store_write then
    stored[store_entry][store_idx] := true;
  endif;
  if decide_good then
    store_enable := decide_accept;
    store_write := true;
    store_entry := de;
    store_idx := di;
  elsif !marks_idle then
    rebuilt_low := rebuilt_left[0] ? 0 : 1;
    store_enable := true;
    store_write := true;
    store_entry := rebuilt_entry;
    store_idx := rebuilt_low;
    rebuilt_left[rebuilt_low] := false;
  elsif fetch then
    store_enable := true;
    store_write := false;
    store_entry := release_entry;
    store_idx := release_index;
  else
    store_enable := false;
    store_write := false;
    undefine store_entry;
    undefine store_idx;
  endif;
  if mark_valid then
    rebuilt_left[done_command.idx] := true;
    rebuilt_entry := done_command.entry;
  endif;

  -- Command port, and the slice that takes each command
  if cmd_valid then
    slice[slice_count] := cmd;
    slice_count := slice_count + 1;
  endif;
  assert (fast ? 1 : 0) + (fetch_ready ? 1 : 0) + (recover_taken ? 1 : 0) <= 1
    "two commands for the port in one cycle";
  cmd_valid := fast | fetch_ready | recover_taken;
  if fast then
    cmd := issue_command;
  elsif fetch_ready then
    cmd.op := OP_RELEASE;
    cmd.entry := entry_of(fetch_slot[1].blk);
    cmd.idx := fetch_slot[1].idx;
  elsif recover_taken then
    cmd := issue_command;
  else
    undefine cmd;
  endif;

  -- Recovery scheduler
  for e: entry_t do
    eligible[e] := old_rows[e].count >= FULL & (!old_rows[e].good[0] | !old_rows[e].good[1])
                   & !old_rows[e].recovering & !old_rows[e].given_up;
  end;
  if reserve_taken then
    reserve_valid := false;
  endif;
  if phase = LOAD then
    written_count := 0;
  elsif mark_valid then
    written_count := written_count + 1;
  endif;
  switch phase
  case IDLE:
    if start then
      phase := LOAD;
      recover_entry := pick;
    endif;
  case LOAD:
    for j: data_t do
      kept[j] := old_rows[recover_entry].good[j];
      missing_left[j] := !old_rows[recover_entry].good[j];
    end;
    lost_count := 0;
    phase := SORT;
  case SORT:
    if missing_left[0] | missing_left[1] then
      assert lost_count = 0 "more lost packets than parity rows";
      lost_idx := missing_left[0] ? 0 : 1;
      lost_count := 1;
      missing_left[lost_idx] := false;
    elsif lost_count = 0 then
      phase := IDLE;
    else
      phase := SOLVE;
      solved := false;
      reserve_valid := true;
    endif;
  case SOLVE:
    if solved & !reserve_valid then
      phase := FEED;
      for i: index_t do
        feed_left[i] := (i < DATA & kept[i]) | i = LAST;
      end;
      feed_packet := kept[0] ? 0 : 1;
      feed_left[feed_packet] := false;
    endif;
    -- the solver is taken to need one cycle
    solved := true;
  case FEED:
    if recover_taken then
      if !any(feed_left) then
        phase := WRITE;
      else
        feed_packet := feed_left[0] ? 0 : (feed_left[1] ? 1 : LAST);
        feed_left[feed_packet] := false;
      endif;
    endif;
  case WRITE:
    if recover_taken then
      phase := DRAIN;
    endif;
  case DRAIN:
    if written_count = lost_count then
      phase := IDLE;
    endif;
  endswitch;

  -- Arrival pipeline registers
  last_accept := decide_accept;
  decide_valid := read_valid;
  if read_valid then
    decide_kind := read_kind;
    decide_header := read_header;
    decide_inside := read_inside;
    decide_ahead := read_ahead;
    decide_bit := read_bit;
    decide_repeat := repeat;
    decide_end := end_mask;
  else
    undefine decide_kind;
    undefine decide_header;
    undefine decide_inside;
    undefine decide_ahead;
    undefine decide_bit;
    undefine decide_repeat;
    undefine decide_end;
  endif;
  read_valid := arr_valid;
  if arr_valid then
    read_kind := arr_kind;
    read_header := arr_header;
  else
    undefine read_kind;
    undefine read_header;
  endif;

  -- Completion and credit inputs, registered for the next cycle
  done_in := done;
  if done then
    done_command := slice[0];
    if slice[0].op = OP_RELEASE then
      credit_flight := credit_flight + 1;
    endif;
    k := 1;
    while k < slice_count do
      slice[k-1] := slice[k];
      k := k + 1;
    end;
    undefine slice[slice_count-1];
    slice_count := slice_count - 1;
  else
    undefine done_command;
  endif;
  credit_in := credit;
  if credit then
    credit_flight := credit_flight - 1;
  endif;

  normalize();
end;
end;

-- Reset

startstate
begin
  read_valid := false;
  undefine read_kind;
  undefine read_header;
  decide_valid := false;
  undefine decide_kind;
  undefine decide_header;
  undefine decide_inside;
  undefine decide_ahead;
  undefine decide_bit;
  undefine decide_repeat;
  undefine decide_end;
  last_accept := false;
  base_valid := false;
  undefine base;
  for e: entry_t do
    for i: index_t do
      rows[e].good[i] := false;
      stored[e][i] := false;
    end;
    for j: data_t do
      rows[e].rebuilt[j] := false;
    end;
    rows[e].count := 0;
    rows[e].live := false;
    rows[e].ended := false;
    rows[e].requested := false;
    rows[e].given_up := false;
    rows[e].recovering := false;
    eligible[e] := false;
    reserve_sent[e] := false;
  end;
  open_valid := false;
  undefine open_entry;
  for i: index_t do
    mark_mask[i] := false;
  end;
  undefine mark_entry;
  undefine scan_block;
  done_in := false;
  undefine done_command;
  credit_in := false;
  undefine pending;
  pending_count := 0;
  credits := CREDITS;
  undefine release_block;
  undefine release_index;
  gap_pending := false;
  fetch_wait := false;
  fetch_ready := false;
  undefine fetch_slot;
  rebuilt_left[0] := false;
  rebuilt_left[1] := false;
  undefine rebuilt_entry;
  store_enable := false;
  store_write := false;
  undefine store_entry;
  undefine store_idx;
  cmd_valid := false;
  undefine cmd;
  phase := IDLE;
  undefine recover_entry;
  undefine kept;
  undefine missing_left;
  lost_count := 0;
  undefine lost_idx;
  reserve_valid := false;
  solved := false;
  undefine feed_left;
  undefine feed_packet;
  written_count := 0;
  undefine issued;
  issued_count := 0;
  undefine slice;
  slice_count := 0;
  credit_flight := 0;
  undefine expect_block;
  undefine expect_index;
  link_block := 0;
  link_index := 0;
  last_sent_valid := false;
  undefine last_sent;
end;

-- Properties

-- The scan steps one ended block a cycle from the base, so a block that
-- still waits for its request must lie at or after the scan pointer.
invariant "the scan passes no ended block short of full without a request"
  base_valid -> forall e: entry_t do
    (rows[e].ended & rows[e].count < FULL & !rows[e].requested)
      -> distance(scan_block, base) <= distance(base_block(e), base)
  end;

-- Cases that must be reached

cover "back-to-back good arrivals for one slot"
  read_valid & decide_valid & decide_kind = ARR_GOOD & read_kind = ARR_GOOD
  & read_header = decide_header;

cover "back-to-back good arrivals for one block"
  read_valid & decide_valid & decide_kind = ARR_GOOD & read_kind = ARR_GOOD
  & read_header.blk = decide_header.blk & read_header.idx != decide_header.idx;

cover "an arrival in the decide stage meets an open block's end timer"
  decide_valid & open_valid;

cover "a completion and a release in the same cycle"
  done_in & base_valid & rows[entry_of(release_block)].good[release_index] & credits >= 1;

cover "a fast release"
  decide_valid & decide_kind = ARR_GOOD & base_valid & decide_header.blk = release_block
  & decide_header.idx = release_index & credits >= 1 & !fetch_wait & !fetch_ready;

cover "a recovery write-back is outstanding"
  exists p: 0..QUEUE-1 do p < issued_count & issued[p].op = OP_WRBACK end;

cover "a block with no accepted arrival is requested"
  exists e: entry_t do rows[e].requested & !rows[e].live end;

cover "a block with no accepted arrival is given up"
  exists e: entry_t do rows[e].given_up & !rows[e].live end;

cover "a retirement waits for a command of its block"
  base_valid & rows[base % ENTRIES].ended & release_block != base & pending_count > 0
  & pending[0] = base % ENTRIES;
