-- Wantage-FEC message model
--
-- The link, the top's ingress and slot maps, control, one slice and the
-- egress check exchange messages. A message that its receiver does not
-- expect in its current state is an error. We check slot ownership, the data
-- of survivors and released packets (every slot holds a symbolic packet
-- identity), release order with gap flags, and the clock gate of control.
-- Once there is a base the link cannot run more than RUN_AHEAD blocks ahead of
-- it, and every other step is finite per block, so a state from which no
-- retirement is reachable has no rule left to fire and is reported as a
-- deadlock.
--
-- Scaling: a window of 2 blocks of 3 packets (data 0 and 1, parity 2, so
-- any 2 good packets recover a block and 2 losses need a request), block
-- numbers modulo 6, one accumulator, 2 commands outstanding, one egress
-- credit counted in packets, and a request queue of two entries whose head
-- goes straight to the transmitter. A block therefore never needs more than
-- one recovery pass, and the choice among several parity rows is not
-- exercised.
--
-- Left out: timer values (an expiry may fire at any time, except that the
-- end timer waits until the link has moved past its block, as it does for
-- END_TIMEOUT of a block time or more), the register port and both resets
-- (so no stale packet arrives before the first good one), the transfer of
-- control's base to the top (the top keeps the block of its first good
-- judgement, which is the block that control takes), framing errors
-- (control sees them as it sees CRC errors), three of the four slices (they
-- run in lockstep), and a damaged header that names any slot but its own,
-- the next one of its block or the same one of the block before. A lost
-- retransmission loses the rest of its request. The link stays within 2
-- blocks of the base and of every request in flight, so block numbers never
-- alias: an outage or a stalled request that spans half the block number
-- range is not covered.
--
-- Timing that the model keeps: an ingress packet writes its slot in the step
-- of its write decision, and a packet that follows another back to back has
-- that decision in the step that judges the one before (after an idle gap
-- the judgement is a step of its own). A write-back starts only after its
-- reservation has reached the top (the survivor reads take 48 cycles), at
-- most one write decision or report of the top falls between the sending of
-- a slot map update and its use (one cycle against four per packet), and a
-- step that control can take is taken before the link, the top, the slice
-- or a timer moves on (control acts every cycle).

const
  WINDOW: 2;
  NUMBERS: 6;
  HALF: 3;
  PACKETS: 3;
  DATA: 2;
  SLOTS: 6;
  GARBAGE: 18;
  SEQUENCES: 12;
  QUEUE: 2;
  COMMANDS: 2;
  CREDITS: 1;
  RUN_AHEAD: 2;
  UPDATES: 3;

type
  block_t: 0..NUMBERS-1;
  index_t: 0..PACKETS-1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..WINDOW-1;
  ident_t: 0..GARBAGE;
  sequence_t: 0..SEQUENCES-1;
  mask_t: array [index_t] of boolean;

  op_t: enum { OP_RELEASE, OP_ACCUM, OP_WRBACK };
  map_op_t: enum { WIN_RETIRE, WIN_CLEAR, WIN_RESERVE, WIN_MARK };
  timer_t: enum { TIMER_OFF, TIMER_END, TIMER_RETX };

  packet_t: record
    blk: block_t;
    idx: index_t;
    crc: boolean;
    written: boolean;
  end;

  update_t: record
    op: map_op_t;
    blk: block_t;
    mask: mask_t;
    late: boolean;
  end;

  command_t: record
    op: op_t;
    slot: slot_t;
    first: boolean;
    ident: ident_t;
    rebuilt: boolean;
    gap: boolean;
  end;

  request_t: record
    blk: block_t;
    map: mask_t;
  end;

  block_entry_t: record
    live: boolean;
    ended: boolean;
    requested: boolean;
    given_up: boolean;
    good: mask_t;
    rebuilt: mask_t;
    lost: mask_t;
    parity: mask_t;
    timer: timer_t;
    pending: 0..COMMANDS;
  end;

var
  -- link transmitter
  tx_blk: block_t;
  tx_idx: index_t;
  retx_valid: boolean;
  retx: request_t;

  -- top: ingress pipeline and slot maps
  top_base_valid: boolean;
  top_base: block_t;
  good: array [slot_t] of boolean;
  reserved: array [slot_t] of boolean;
  pipe_valid: boolean;
  pipe: packet_t;

  -- bank contents as packet identities
  buffer: array [slot_t] of ident_t;

  -- slot map updates on their way to the top
  updates: array [0..UPDATES-1] of update_t;
  update_count: 0..UPDATES;

  -- control
  base_valid: boolean;
  base: block_t;
  blocks: array [entry_t] of block_entry_t;
  release_next: 0..DATA;
  gap: boolean;
  credits: 0..CREDITS;
  credit_flight: 0..CREDITS;
  queue: array [0..QUEUE-1] of request_t;
  queue_count: 0..QUEUE;
  recovering: boolean;
  recovery_entry: entry_t;
  recovery_pass: 0..DATA-1;
  recovery_step: 0..DATA;

  -- slice
  commands: array [0..COMMANDS-1] of command_t;
  command_count: 0..COMMANDS;
  folded: 0..DATA;

  -- egress check
  last: enum { LAST_NONE, LAST_FAR, LAST_NEAR };
  last_sequence: sequence_t;

-- Block numbers and masks

function distance(later: block_t; earlier: block_t): block_t;
begin
  return (later + NUMBERS - earlier) % NUMBERS;
end;

function slot_of(b: block_t; i: index_t): slot_t;
begin
  return (b % WINDOW) * PACKETS + i;
end;

function ident_of(b: block_t; i: index_t): ident_t;
begin
  return b * PACKETS + i;
end;

function entry_block(e: entry_t): block_t;
begin
  return (base + (e + WINDOW - base % WINDOW) % WINDOW) % NUMBERS;
end;

function top_slot_block(s: slot_t): block_t;
begin
  return (top_base + (s / PACKETS + WINDOW - top_base % WINDOW) % WINDOW) % NUMBERS;
end;

function none(): mask_t;
var m: mask_t;
begin
  for i: index_t do
    m[i] := false;
  end;
  return m;
end;

function only(k: index_t): mask_t;
var m: mask_t;
begin
  for i: index_t do
    m[i] := i = k;
  end;
  return m;
end;

function ones(m: mask_t): 0..PACKETS;
var n: 0..PACKETS;
begin
  n := 0;
  for i: index_t do
    if m[i] then
      n := n + 1;
    endif;
  end;
  return n;
end;

function nth(m: mask_t; k: 0..PACKETS): index_t;
var n: 0..PACKETS;
begin
  n := 0;
  for i: index_t do
    if m[i] then
      if n = k then
        return i;
      endif;
      n := n + 1;
    endif;
  end;
  error "mask has too few bits";
  return 0;
end;

function all_data(m: mask_t): boolean;
begin
  for i := 0 to DATA-1 do
    if !m[i] then
      return false;
    endif;
  end;
  return true;
end;

-- State shift
-- Block numbers are only compared with each other, so every number in the
-- state moves down by a whole window once the reference block (the base, or
-- the link before there is one) reaches WINDOW. States that differ only by
-- such a shift are then stored once.

function shifted(b: block_t): block_t;
begin
  return (b + NUMBERS - WINDOW) % NUMBERS;
end;

function shifted_ident(id: ident_t): ident_t;
begin
  if id = GARBAGE then
    return GARBAGE;
  endif;
  return (id + GARBAGE - WINDOW * PACKETS) % GARBAGE;
end;

procedure normalize();
var reference: block_t;
begin
  if base_valid then
    reference := base;
  elsif top_base_valid then
    reference := top_base;
  else
    reference := tx_blk;
  endif;
  if reference >= WINDOW then
    tx_blk := shifted(tx_blk);
    if retx_valid then
      retx.blk := shifted(retx.blk);
    endif;
    if top_base_valid then
      top_base := shifted(top_base);
    endif;
    if base_valid then
      base := shifted(base);
    endif;
    for s: slot_t do
      buffer[s] := shifted_ident(buffer[s]);
    end;
    if pipe_valid then
      pipe.blk := shifted(pipe.blk);
    endif;
    for k := 0 to UPDATES-1 do
      if k < update_count then
        updates[k].blk := shifted(updates[k].blk);
      endif;
    end;
    for k := 0 to QUEUE-1 do
      if k < queue_count then
        queue[k].blk := shifted(queue[k].blk);
      endif;
    end;
    for k := 0 to COMMANDS-1 do
      if k < command_count then
        commands[k].ident := shifted_ident(commands[k].ident);
      endif;
    end;
    if last = LAST_NEAR then
      last_sequence := (last_sequence + SEQUENCES - WINDOW * DATA) % SEQUENCES;
    endif;
  endif;
end;

-- Slot map updates
-- An update reaches the top one cycle after control sends it, while the top
-- takes a write decision or makes a report at most once in four cycles. So
-- at most one such event of the top falls between an update's sending and
-- its use.

procedure send_update(op: map_op_t; b: block_t; m: mask_t);
begin
  assert update_count < UPDATES "slot map update channel overflow";
  updates[update_count].op := op;
  updates[update_count].blk := b;
  updates[update_count].mask := m;
  updates[update_count].late := false;
  update_count := update_count + 1;
end;

function top_may_act(): boolean;
begin
  for k := 0 to UPDATES-1 do
    if k < update_count then
      if updates[k].late then
        return false;
      endif;
    endif;
  end;
  return true;
end;

procedure top_acted();
begin
  for k := 0 to UPDATES-1 do
    if k < update_count then
      updates[k].late := true;
    endif;
  end;
end;

function reserve_in_flight(b: block_t): boolean;
begin
  for k := 0 to UPDATES-1 do
    if k < update_count then
      if updates[k].op = WIN_RESERVE & updates[k].blk = b then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function retires_in_flight(): 0..UPDATES;
var n: 0..UPDATES;
begin
  n := 0;
  for k := 0 to UPDATES-1 do
    if k < update_count then
      if updates[k].op = WIN_RETIRE then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- A slot that no good or reserved bit claims, and that no packet in the
-- pipeline has written, holds nothing of value. Its content is dropped from
-- the state to keep the state count down.
procedure forget(s: slot_t);
var writer: boolean;
begin
  writer := false;
  if pipe_valid then
    writer := pipe.written & slot_of(pipe.blk, pipe.idx) = s;
  endif;
  if !writer & !good[s] & !reserved[s] then
    buffer[s] := GARBAGE;
  endif;
end;

-- Control: block table

procedure clear_entry(e: entry_t);
begin
  blocks[e].live := false;
  blocks[e].ended := false;
  blocks[e].requested := false;
  blocks[e].given_up := false;
  blocks[e].good := none();
  blocks[e].rebuilt := none();
  blocks[e].lost := none();
  blocks[e].parity := none();
  blocks[e].timer := TIMER_OFF;
  blocks[e].pending := 0;
end;

-- A block with no accepted arrival is requested like any other, with every
-- bit of its map set. A request that finds the queue full is discarded.
procedure end_block(e: entry_t);
begin
  if !blocks[e].ended then
    blocks[e].ended := true;
    if ones(blocks[e].good) < DATA then
      if queue_count < QUEUE then
        queue[queue_count].blk := entry_block(e);
        for i: index_t do
          queue[queue_count].map[i] := !blocks[e].good[i];
        end;
        queue_count := queue_count + 1;
        blocks[e].requested := true;
      endif;
      blocks[e].timer := TIMER_RETX;
    else
      blocks[e].timer := TIMER_OFF;
    endif;
  endif;
end;

procedure take_good(b: block_t; i: index_t);
var e: entry_t;
var d: block_t;
begin
  if !base_valid then
    base_valid := true;
    base := b;
  endif;
  d := distance(b, base);
  e := b % WINDOW;
  if d >= WINDOW then
    -- The top judged it against a base that has since moved.
    assert d >= HALF "good arrival ahead of control's window";
    send_update(WIN_CLEAR, b, only(i));
  elsif blocks[e].lost[i] then
    -- Dropped without a clear, which would also remove the reservation that
    -- protects the rebuilt packet.
  elsif blocks[e].given_up then
    send_update(WIN_CLEAR, b, only(i));
  else
    assert !blocks[e].good[i] "good arrival for a packet that control holds good";
    blocks[e].good[i] := true;
    if !blocks[e].live then
      blocks[e].live := true;
      if !blocks[e].ended then
        blocks[e].timer := TIMER_END;
      endif;
    endif;
    if blocks[e].timer = TIMER_RETX & ones(blocks[e].good) >= DATA then
      blocks[e].timer := TIMER_OFF;
    endif;
    for k: entry_t do
      if distance(entry_block(k), base) < d then
        end_block(k);
      endif;
    end;
    if i = PACKETS-1 then
      end_block(e);
    endif;
  endif;
end;

-- Control judges an ahead arrival against its own base, which may already
-- have moved past the base that the top used.
procedure take_ahead(b: block_t);
begin
  assert base_valid "ahead arrival before there is a base";
  if distance(b, base) >= WINDOW then
    for k: entry_t do
      end_block(k);
    end;
  endif;
end;

function recoverable(e: entry_t): boolean;
begin
  return ones(blocks[e].good) >= DATA
       & !all_data(blocks[e].good)
       & blocks[e].lost = none()
       & !blocks[e].given_up;
end;

function survivors(e: entry_t): mask_t;
var m: mask_t;
begin
  for i: index_t do
    m[i] := (i < DATA & blocks[e].good[i]) | blocks[e].parity[i];
  end;
  return m;
end;

-- Control's own steps
-- Control acts every cycle and a packet takes four, so a step of control
-- that can be taken is taken before the link, the top, the slice or a timer
-- moves on. The steps of control still interleave among themselves.

function may_request(): boolean;
begin
  return queue_count > 0 & !retx_valid;
end;

function may_start_recovery(): boolean;
begin
  return base_valid & !recovering & (recoverable(0) | recoverable(1))
       & update_count < UPDATES;
end;

function may_accumulate(): boolean;
begin
  return recovering & recovery_step < DATA & command_count < COMMANDS;
end;

function may_write_back(): boolean;
begin
  return recovering & recovery_step = DATA & command_count < COMMANDS
       & !reserve_in_flight(entry_block(recovery_entry));
end;

function may_release(): boolean;
begin
  return base_valid & release_next < DATA & credits > 0 & command_count < COMMANDS
       & (blocks[base % WINDOW].good[release_next] | blocks[base % WINDOW].rebuilt[release_next]);
end;

function may_skip(): boolean;
begin
  return base_valid & release_next < DATA
       & blocks[base % WINDOW].given_up
       & !blocks[base % WINDOW].good[release_next]
       & !blocks[base % WINDOW].rebuilt[release_next];
end;

function may_retire(): boolean;
begin
  return base_valid & release_next = DATA & blocks[base % WINDOW].ended
       & blocks[base % WINDOW].pending = 0 & update_count < UPDATES;
end;

function control_settled(): boolean;
begin
  return !(may_request() | may_start_recovery() | may_accumulate() | may_write_back()
           | may_release() | may_skip() | may_retire());
end;

-- Top: judgement, arrival report and write decision

-- The top takes the base from its first good judgement, the block that
-- control takes, so it never judges a second arrival without a base.
procedure judge(var judged_good: boolean);
var p: packet_t;
var s: slot_t;
var d: block_t;
begin
  p := pipe;
  pipe_valid := false;
  undefine pipe;
  s := slot_of(p.blk, p.idx);
  if top_base_valid then
    d := distance(p.blk, top_base);
  else
    d := 0;
  endif;
  top_acted();
  judged_good := false;
  if !p.crc then
    forget(s);
  elsif top_base_valid & d >= WINDOW & d < HALF then
    take_ahead(p.blk);
  elsif top_base_valid & d >= HALF then
    forget(s);
  elsif !p.written | good[s] | reserved[s] then
    forget(s);
  else
    judged_good := true;
    good[s] := true;
    if !top_base_valid then
      top_base_valid := true;
      top_base := p.blk;
    endif;
    take_good(p.blk, p.idx);
  endif;
end;

-- Back to back, the packet before is judged in the cycle of this write
-- decision. The decision reads the maps without that judgement's good bit,
-- so a good judgement for the same slot refuses the write, and a first good
-- judgement already gives the base.
procedure arrive(b: block_t; i: index_t; crc: boolean);
var s: slot_t;
var taken: boolean;
var inside: boolean;
var blocked: boolean;
var first: boolean;
var back_to_back: boolean;
var previous: packet_t;
var previous_behind: boolean;
var previous_good: boolean;
begin
  s := slot_of(b, i);
  taken := good[s] | reserved[s];
  first := !top_base_valid;
  blocked := false;
  back_to_back := pipe_valid;
  if back_to_back then
    previous := pipe;
    previous_behind := top_base_valid & distance(previous.blk, top_base) >= HALF;
    judge(previous_good);
    blocked := previous_good & slot_of(previous.blk, previous.idx) = s;
  endif;
  inside := !top_base_valid | distance(b, top_base) < WINDOW;
  pipe.blk := b;
  pipe.idx := i;
  pipe.crc := crc;
  pipe.written := inside & !taken & !blocked;
  if pipe.written then
    if crc then
      buffer[s] := ident_of(b, i);
    else
      buffer[s] := GARBAGE;
    endif;
  endif;
  pipe_valid := true;
  top_acted();

  if back_to_back then
    cover "a damaged header and a good packet name one slot"
      !previous.crc & previous.written & crc & pipe.written
      & slot_of(previous.blk, previous.idx) = s;
    cover "a good packet is written right after a good packet behind the window for its slot"
      previous.crc & previous_behind & crc & pipe.written
      & slot_of(previous.blk, previous.idx) = s;
    cover "the first good judgement keeps the next packet out of the window"
      first & previous_good & !inside;
  endif;
end;

rule "top reports an arrival"
  pipe_valid & top_may_act() & control_settled() & update_count < UPDATES
==>
var judged_good: boolean;
begin
  judge(judged_good);
  normalize();
end;

rule "top applies a slot map update"
  update_count > 0
==>
var u: update_t;
var s: slot_t;
var k: 0..UPDATES;
begin
  u := updates[0];
  k := 1;
  while k < update_count do
    updates[k-1] := updates[k];
    k := k + 1;
  end;
  undefine updates[update_count-1];
  update_count := update_count - 1;
  for i: index_t do
    s := slot_of(u.blk, i);
    switch u.op
    case WIN_RETIRE:
      good[s] := false;
      reserved[s] := false;
      forget(s);
    case WIN_CLEAR:
      if u.mask[i] then
        good[s] := false;
        reserved[s] := false;
        forget(s);
      endif;
    case WIN_RESERVE:
      if u.mask[i] then
        assert !reserved[s] "reserve of a slot that is already reserved";
        reserved[s] := true;
      endif;
    case WIN_MARK:
      if u.mask[i] then
        assert reserved[s] "mark of a slot that is not reserved";
        good[s] := true;
        reserved[s] := false;
      endif;
    endswitch;
  end;
  if u.op = WIN_RETIRE then
    assert top_base_valid & top_base = u.blk "retirement of a block that is not the top's base";
    top_base := (u.blk + 1) % NUMBERS;
  endif;
end;

-- Link transmitter

-- The link stays close to the base, or before there is one, to the oldest
-- packet in the pipeline that could set it.
function link_lead(): block_t;
begin
  if base_valid then
    return distance(tx_blk, base);
  endif;
  if pipe_valid then
    if pipe.crc then
      return distance(tx_blk, pipe.blk);
    endif;
  endif;
  return 0;
end;

function link_may_send(): boolean;
begin
  if link_lead() > RUN_AHEAD & !(base_valid & distance(base, tx_blk) = 1) then
    return false;
  endif;
  for k := 0 to QUEUE-1 do
    if k < queue_count then
      if distance(tx_blk, queue[k].blk) > RUN_AHEAD then
        return false;
      endif;
    endif;
  end;
  if retx_valid & distance(tx_blk, retx.blk) > RUN_AHEAD then
    return false;
  endif;
  return (!pipe_valid | update_count < UPDATES) & top_may_act() & control_settled();
end;

-- The first block ahead of the window is always delivered, so that an
-- outage ends with a packet ahead of the window and not with one that block
-- numbers alias behind it.
function link_may_drop(): boolean;
begin
  return link_may_send() & link_lead() < RUN_AHEAD;
end;

procedure advance_link();
begin
  if tx_idx = PACKETS-1 then
    tx_idx := 0;
    tx_blk := (tx_blk + 1) % NUMBERS;
  else
    tx_idx := tx_idx + 1;
  endif;
  normalize();
end;

rule "link sends a good packet"
  link_may_send()
==>
begin
  arrive(tx_blk, tx_idx, true);
  advance_link();
end;

-- A damaged packet fails its CRC. Its header names its own slot, the next
-- slot of its block, or the same slot of the block before.
ruleset flip: 0..2 do
  rule "link sends a damaged packet"
    link_may_drop()
  ==>
  begin
    switch flip
    case 0:
      arrive(tx_blk, tx_idx, false);
    case 1:
      arrive(tx_blk, (tx_idx + 1) % PACKETS, false);
    case 2:
      arrive((tx_blk + NUMBERS - 1) % NUMBERS, tx_idx, false);
    endswitch;
    advance_link();
  end;
end;

rule "link loses a packet"
  link_may_drop()
==>
begin
  advance_link();
end;

rule "link retransmits a packet"
  retx_valid & (!pipe_valid | update_count < UPDATES) & top_may_act() & control_settled()
==>
var i: index_t;
begin
  cover "the link answers a request for a whole block"
    ones(retx.map) = PACKETS;
  i := nth(retx.map, 0);
  arrive(retx.blk, i, true);
  retx.map[i] := false;
  if retx.map = none() then
    retx_valid := false;
    undefine retx;
  endif;
  normalize();
end;

-- A retransmission may be lost at any point, and then so is the rest of it.
rule "link loses the rest of a retransmission"
  retx_valid & control_settled()
==>
begin
  retx_valid := false;
  undefine retx;
end;

-- Control: timers

ruleset e: entry_t do
  rule "end timer expires"
    blocks[e].timer = TIMER_END & control_settled() & tx_blk != entry_block(e)
  ==>
  begin
    end_block(e);
  end;

  rule "retransmission timer expires"
    blocks[e].timer = TIMER_RETX & control_settled()
  ==>
  begin
    blocks[e].given_up := true;
    blocks[e].timer := TIMER_OFF;
  end;
end;

-- Control: requests

rule "control sends a request to the transmitter"
  may_request()
==>
var r: request_t;
var e: entry_t;
var k: 0..QUEUE;
begin
  r := queue[0];
  k := 1;
  while k < queue_count do
    queue[k-1] := queue[k];
    k := k + 1;
  end;
  undefine queue[queue_count-1];
  queue_count := queue_count - 1;
  e := r.blk % WINDOW;
  if distance(r.blk, base) < WINDOW
     & !blocks[e].given_up
     & ones(blocks[e].good) < DATA then
    retx := r;
    retx_valid := true;
  endif;
end;

-- Control: commands

procedure issue(op: op_t; b: block_t; i: index_t; first: boolean);
var s: slot_t;
begin
  assert command_count < COMMANDS "more commands outstanding than the slice holds";
  s := slot_of(b, i);
  commands[command_count].op := op;
  commands[command_count].slot := s;
  commands[command_count].first := first;
  commands[command_count].ident := ident_of(b, i);
  if op = OP_RELEASE then
    commands[command_count].rebuilt := blocks[s / PACKETS].rebuilt[i];
    commands[command_count].gap := gap;
  else
    undefine commands[command_count].rebuilt;
    undefine commands[command_count].gap;
  endif;
  command_count := command_count + 1;
  blocks[s / PACKETS].pending := blocks[s / PACKETS].pending + 1;
end;

-- Control: recovery

rule "recovery starts"
  may_start_recovery()
==>
var e: entry_t;
var lost: mask_t;
var parity: mask_t;
begin
  if recoverable(base % WINDOW) then
    e := base % WINDOW;
  else
    e := (base + 1) % WINDOW;
  endif;
  lost := none();
  for i := 0 to DATA-1 do
    lost[i] := !blocks[e].good[i];
  end;
  parity := none();
  for i := DATA to PACKETS-1 do
    if blocks[e].good[i] & ones(parity) < ones(lost) then
      parity[i] := true;
    endif;
  end;
  blocks[e].lost := lost;
  blocks[e].parity := parity;
  recovering := true;
  recovery_entry := e;
  recovery_pass := 0;
  recovery_step := 0;
  send_update(WIN_RESERVE, entry_block(e), lost);
end;

rule "recovery issues an accumulate"
  may_accumulate()
==>
var e: entry_t;
begin
  e := recovery_entry;
  issue(OP_ACCUM, entry_block(e), nth(survivors(e), recovery_step), recovery_step = 0);
  recovery_step := recovery_step + 1;
end;

rule "recovery issues a write-back"
  may_write_back()
==>
var e: entry_t;
begin
  e := recovery_entry;
  issue(OP_WRBACK, entry_block(e), nth(blocks[e].lost, recovery_pass), false);
  if recovery_pass + 1 < ones(blocks[e].lost) then
    recovery_pass := recovery_pass + 1;
    recovery_step := 0;
  else
    recovering := false;
    undefine recovery_entry;
    undefine recovery_pass;
    undefine recovery_step;
  endif;
end;

-- Control: release and retirement

rule "control releases a packet"
  may_release()
==>
begin
  issue(OP_RELEASE, base, release_next, false);
  gap := false;
  credits := credits - 1;
  release_next := release_next + 1;
end;

rule "control skips a packet"
  may_skip()
==>
begin
  gap := true;
  release_next := release_next + 1;
end;

rule "control retires the base block"
  may_retire()
==>
begin
  assert !recovering | recovery_entry != base % WINDOW "retirement during the block's recovery";
  cover "the window moves past a given-up block with no accepted arrival"
    blocks[base % WINDOW].given_up & !blocks[base % WINDOW].live;
  send_update(WIN_RETIRE, base, none());
  clear_entry(base % WINDOW);
  base := (base + 1) % NUMBERS;
  release_next := 0;
  -- Once the last delivered packet is more than a block behind the base,
  -- only the gap flag of the next delivery is checked, so that block
  -- numbers do not alias.
  if last = LAST_NEAR & distance(base, last_sequence / DATA) > 1 then
    last := LAST_FAR;
    undefine last_sequence;
  endif;
  normalize();
end;

rule "control takes a credit"
  credit_flight > 0 & control_settled()
==>
begin
  credit_flight := credit_flight - 1;
  credits := credits + 1;
end;

-- Slice, with its done report and the egress check
-- Done reports keep the order of the commands, so the slice hands each one
-- to control in the step that completes its command.

procedure deliver(c: command_t; id: ident_t);
var sequence: sequence_t;
var step: sequence_t;
begin
  assert id = c.ident "released data is not the packet that its header names";
  sequence := (c.ident / PACKETS) * DATA + c.ident % PACKETS;
  switch last
  case LAST_NEAR:
    step := (sequence + SEQUENCES - last_sequence - 1) % SEQUENCES;
    assert step < SEQUENCES - 2 * WINDOW * DATA "packet released twice or out of order";
    assert (step = 0) = !c.gap "gap flag does not match the skipped packets";
  case LAST_FAR:
    assert c.gap "gap flag missing after skipped blocks";
  endswitch;
  last := LAST_NEAR;
  last_sequence := sequence;
  credit_flight := credit_flight + 1;
end;

rule "slice runs a command"
  command_count > 0 & control_settled()
  & (commands[0].op != OP_WRBACK | update_count < UPDATES)
==>
var c: command_t;
var e: entry_t;
var i: index_t;
var k: 0..COMMANDS;
begin
  c := commands[0];
  k := 1;
  while k < command_count do
    commands[k-1] := commands[k];
    k := k + 1;
  end;
  undefine commands[command_count-1];
  command_count := command_count - 1;

  switch c.op
  case OP_RELEASE:
    deliver(c, buffer[c.slot]);
  case OP_ACCUM:
    assert buffer[c.slot] = c.ident "survivor slot holds another packet";
    if c.first then
      folded := 1;
    else
      assert !isundefined(folded) "accumulate without a first survivor";
      folded := folded + 1;
    endif;
  case OP_WRBACK:
    assert !isundefined(folded) & folded = DATA "write-back of an incomplete pass";
    buffer[c.slot] := c.ident;
    undefine folded;
  endswitch;

  e := c.slot / PACKETS;
  i := c.slot % PACKETS;
  assert blocks[e].pending > 0 "done report for a block with no command outstanding";
  blocks[e].pending := blocks[e].pending - 1;
  if c.op = OP_WRBACK then
    blocks[e].rebuilt[i] := true;
    send_update(WIN_MARK, entry_block(e), only(i));
  endif;
end;

-- Clock gate of control

function control_clock_open(): boolean;
begin
  -- ingress beat or arrival report on its way
  if pipe_valid then
    return true;
  endif;
  -- sts_active
  for e: entry_t do
    if blocks[e].live | blocks[e].ended then
      return true;
    endif;
  end;
  if queue_count > 0 | recovering | command_count > 0 | credits < CREDITS then
    return true;
  endif;
  -- egress buffer or credit on its way
  return credit_flight > 0;
end;

function control_has_work(): boolean;
begin
  if credit_flight > 0 | queue_count > 0 | recovering | command_count > 0 then
    return true;
  endif;
  for e: entry_t do
    if blocks[e].timer != TIMER_OFF | blocks[e].ended then
      return true;
    endif;
  end;
  return false;
end;

-- Start

startstate
begin
  tx_blk := 0;
  tx_idx := 0;
  retx_valid := false;
  undefine retx;
  top_base_valid := false;
  undefine top_base;
  for s: slot_t do
    good[s] := false;
    reserved[s] := false;
    buffer[s] := GARBAGE;
  end;
  pipe_valid := false;
  undefine pipe;
  undefine updates;
  update_count := 0;
  base_valid := false;
  undefine base;
  for e: entry_t do
    clear_entry(e);
  end;
  release_next := 0;
  gap := false;
  credits := CREDITS;
  credit_flight := 0;
  undefine queue;
  queue_count := 0;
  recovering := false;
  undefine recovery_entry;
  undefine recovery_pass;
  undefine recovery_step;
  undefine commands;
  command_count := 0;
  undefine folded;
  last := LAST_NONE;
  undefine last_sequence;
end;

-- Properties

invariant "a good slot holds the packet that the window names"
  forall s: slot_t do
    (top_base_valid & good[s]) -> buffer[s] = ident_of(top_slot_block(s), s % PACKETS)
  end;

invariant "control's good and rebuilt packets are in their slots"
  base_valid -> forall e: entry_t do forall i: index_t do
    (blocks[e].good[i] | blocks[e].rebuilt[i])
      -> buffer[slot_of(entry_block(e), i)] = ident_of(entry_block(e), i)
  end end;

invariant "the top's base trails control's by the retirements in flight"
  base_valid -> (top_base_valid & distance(base, top_base) = retires_in_flight());

invariant "control is clocked whenever it has work"
  control_has_work() -> control_clock_open();

invariant "every ended block with fewer than two good packets was requested"
  forall e: entry_t do
    (blocks[e].ended & ones(blocks[e].good) < DATA) -> blocks[e].requested
  end;

-- Cases that must be reached

cover "a good retransmitted packet meets its block's recovery"
  base_valid & pipe_valid & pipe.crc & distance(pipe.blk, base) < WINDOW
  & blocks[pipe.blk % WINDOW].lost[pipe.idx];

cover "a damaged header names a protected slot"
  pipe_valid & !pipe.crc & !pipe.written
  & (good[slot_of(pipe.blk, pipe.idx)] | reserved[slot_of(pipe.blk, pipe.idx)]);

cover "the base block waits for its commands"
  base_valid & release_next = DATA & blocks[base % WINDOW].ended
  & blocks[base % WINDOW].pending > 0;

cover "a good arrival meets the retirement of its block"
  update_count > 0 & updates[0].op = WIN_RETIRE
  & pipe_valid & pipe.crc & pipe.written & pipe.blk = updates[0].blk;

cover "a block with no accepted arrival is requested after an outage"
  exists e: entry_t do blocks[e].requested & !blocks[e].live end;

cover "a request waits while its block is given up"
  queue_count > 0 & blocks[queue[0].blk % WINDOW].given_up;

cover "a write-back waits for its reservation"
  recovering & recovery_step = DATA & reserve_in_flight(entry_block(recovery_entry));

cover "a credit returns while control has nothing else to do"
  credit_flight > 0 & queue_count = 0 & !recovering & command_count = 0 & !pipe_valid
  & forall e: entry_t do !blocks[e].live & !blocks[e].ended end;
