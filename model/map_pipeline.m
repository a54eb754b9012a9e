-- Map pipeline of one band, cycle by cycle

const
  -- map: four banks of two words, two pixels a word, one word a row
  ROWS: 8;
  BANKS: 4;
  WORDS: 2;
  PIXELS: 2;

  -- scaled time: 4-bit step time, 3-bit pixel time, 2-bit epoch of 4 steps
  TIME_STEPS: 16;
  PIXEL_STEPS: 8;
  EPOCHS: 4;
  EPOCH_STEPS: 4;
  MAX_AGE: 3;
  MIN_AGE: 1;

  -- Scrubber spacing in slots and wait in steps of local time. A bank is urgent
  -- after three steps, because the scrub time's lag and an event's lead take
  -- up the fourth within the range that the epoch can tell apart.
  SCRUB_SPACING: 2;
  SCRUB_TAKE: 3;

  -- scaled 8192 us, the most that the scrub time lags the local time and an
  -- event lags the sensor's time
  LAG: 1;

  -- Wait time and elapsed time count half steps, so that the wait time can
  -- stop half the lag (scaled 4096 us) ahead of the scrub time.
  HALVES: 2;
  WAIT_LEAD_MAX: LAG;
  TAKE: SCRUB_TAKE * HALVES;

  -- A reload that moves the wait time a whole step or more is a jump. It holds
  -- the next slot and HOLD_BASE + advance slots after it, in which the bank
  -- is scrubbed every other slot. Ticks add up to 4 half steps between two
  -- such scrubs, so each pays 2 net: three bring an elapsed time of up to 10
  -- below TAKE, and two more pay for the largest jump. A bank holds the next
  -- slot at OWED, the top bit of its elapsed time.
  JUMP: HALVES;
  OWED: 8;
  HOLD_BASE: 6;
  ADVANCE_MAX: 3 * LAG;
  HOLD_MAX: HOLD_BASE + ADVANCE_MAX;

  -- variants broken on purpose for the self-test (0 is the design)
  VARIANT: 0;
  NO_FORWARDING: 1;
  FORWARD_ON_BANK_ONLY: 2;
  SCRUB_NOT_CANCELLED: 3;
  CANCEL_HOLDS_POINTER: 4;
  NO_TAKEN_SLOT: 5;
  SWEEP_SHORT: 6;
  SCRUB_LOCAL_TIME: 7;
  URGENT_LATE: 8;
  SCRUB_CLEARS_ELAPSED: 9;
  NO_JUMP_HOLD: 10;

  -- elapsed time of an urgent bank
  URGENT_WAIT: TAKE + (VARIANT = URGENT_LATE ? HALVES : 0);

type
  RowIndex: 0..ROWS-1;
  BankIndex: 0..BANKS-1;
  WordIndex: 0..WORDS-1;
  PixelIndex: 0..PIXELS-1;
  StepTime: 0..TIME_STEPS-1;
  PixelTime: 0..PIXEL_STEPS-1;
  Epoch: 0..EPOCHS-1;
  Garbage: 0..1;
  Elapsed: 0..2*OWED-1;
  Advance: 0..ADVANCE_MAX;
  Halves: 0..63;
  RowKind: enum { WATCHED_ROW, OTHER_ROW, WATCHED_NEIGHBOUR, OTHER_NEIGHBOUR, AWAY };

  Pixel: record
    valid: boolean;
    time: PixelTime;
  end;

  Word: record
    pixel: array[PixelIndex] of Pixel;
    epoch: Epoch;
  end;

  IdealPixel: record
    valid: boolean;
    time: StepTime;
  end;

  -- the read data is kept only for the watched word
  Event: record
    valid: boolean;
    row: RowIndex;
    pixel: PixelIndex;
    on: boolean;
    time: StepTime;
    watched_read: boolean;
    data: Word;
  end;

  WriteRegister: record
    valid: boolean;
    bank: BankIndex;
    word: WordIndex;
    watched: boolean;
    data: Word;
  end;

  ScrubPhase: enum { SCRUB_IDLE, SCRUB_READ, SCRUB_DATA, SCRUB_WRITE };

  Scrub: record
    phase: ScrubPhase;
    word: WordIndex;
    watched: boolean;
    time: StepTime;
    data: Word;
  end;

var
  -- one word of the map is watched, chosen at the start
  watched_bank: BankIndex;
  watched_word: WordIndex;
  memory: Word;
  ideal: array[PixelIndex] of IdealPixel;

  -- slot control, scrub time and the local time's lead over it
  odd_edge_next: boolean;
  ev_ready: boolean;
  closed_slots: 0..HOLD_MAX+1;
  scrub_time: StepTime;
  lag: 0..LAG;

  -- the sensor's time runs with the ticks, at most LAG ahead of the local time
  lead: 0..LAG;

  -- S0 or S1, then S2, then the write register
  front: Event;
  middle: Event;
  write_register: WriteRegister;

  -- scrubber of the watched bank, and clear sweep
  scrub: Scrub;
  pointer: WordIndex;
  spacing: 0..SCRUB_SPACING;
  elapsed: Elapsed;
  sweeping: boolean;
  sweep_word: WordIndex;

  -- The reload's advance in this slot, the slots still held, and the wait
  -- time that the scrubs have not paid for beyond the elapsed time. The last
  -- is zero except while a jump is held.
  reload_advance: Advance;
  hold: 0..HOLD_MAX;
  unpaid: 0..2*OWED+ADVANCE_MAX;

-- Time arithmetic

function age(now: StepTime; then_time: StepTime): StepTime;
begin
  return (now + TIME_STEPS - then_time) % TIME_STEPS;
end;

function local_time(): StepTime;
begin
  return (scrub_time + lag) % TIME_STEPS;
end;

-- the wait time's lead over the scrub time, in half steps
function wait_lead(l: 0..LAG): Halves;
begin
  if HALVES * l < WAIT_LEAD_MAX then
    return HALVES * l;
  end;
  return WAIT_LEAD_MAX;
end;

function lag_after(tick: boolean): 0..LAG;
begin
  if tick & lag < LAG then
    return lag + 1;
  end;
  return lag;
end;

-- how far a time still to be checked lies behind the scrub time, zero if ahead
function behind(then_time: StepTime): StepTime;
begin
  if age(scrub_time, then_time) < TIME_STEPS / 2 then
    return age(scrub_time, then_time);
  end;
  return 0;
end;

function full_time(w: Word; i: PixelIndex): StepTime;
var
  base: StepTime;
begin
  base := (EPOCH_STEPS * w.epoch + TIME_STEPS - (PIXEL_STEPS - EPOCH_STEPS)) % TIME_STEPS;
  return (base + (w.pixel[i].time + PIXEL_STEPS - base % PIXEL_STEPS) % PIXEL_STEPS) % TIME_STEPS;
end;

function pixel_valid(w: Word; i: PixelIndex; now: StepTime): boolean;
begin
  if !w.pixel[i].valid then
    return false;
  end;
  return age(now, full_time(w, i)) <= MAX_AGE;
end;

function ideal_valid(i: PixelIndex; now: StepTime): boolean;
begin
  if !ideal[i].valid then
    return false;
  end;
  return age(now, ideal[i].time) <= MAX_AGE;
end;

-- Word contents

function zero_word(): Word;
var
  w: Word;
begin
  for i: PixelIndex do
    w.pixel[i].valid := false;
    w.pixel[i].time := 0;
  end;
  w.epoch := 0;
  return w;
end;

function ones_word(): Word;
var
  w: Word;
begin
  for i: PixelIndex do
    w.pixel[i].valid := true;
    w.pixel[i].time := PIXEL_STEPS - 1;
  end;
  w.epoch := EPOCHS - 1;
  return w;
end;

-- keep the valid pixels, clear the others, take the epoch of now
function refreshed_word(w: Word; now: StepTime): Word;
var
  result: Word;
begin
  for i: PixelIndex do
    if pixel_valid(w, i, now) then
      result.pixel[i] := w.pixel[i];
    else
      result.pixel[i].valid := false;
      result.pixel[i].time := 0;
    end;
  end;
  result.epoch := (now / EPOCH_STEPS) % EPOCHS;
  return result;
end;

function event_word(w: Word; e: Event): Word;
var
  result: Word;
begin
  result := refreshed_word(w, e.time);
  if !pixel_valid(w, e.pixel, e.time) | age(e.time, full_time(w, e.pixel)) >= MIN_AGE then
    result.pixel[e.pixel].valid := true;
    result.pixel[e.pixel].time := e.time % PIXEL_STEPS;
  end;
  return result;
end;

-- Time shift by one epoch, which changes no behaviour and keeps local time below one epoch

procedure shift_word(var w: Word);
begin
  for i: PixelIndex do
    if w.pixel[i].valid then
      w.pixel[i].time := (w.pixel[i].time + PIXEL_STEPS - EPOCH_STEPS) % PIXEL_STEPS;
    end;
  end;
  w.epoch := (w.epoch + EPOCHS - 1) % EPOCHS;
end;

procedure shift_event(var e: Event);
begin
  if !isundefined(e.time) then
    e.time := (e.time + TIME_STEPS - EPOCH_STEPS) % TIME_STEPS;
  end;
  if !isundefined(e.data.epoch) then
    shift_word(e.data);
  end;
end;

procedure shift_time();
begin
  scrub_time := scrub_time - EPOCH_STEPS;
  shift_word(memory);
  shift_event(front);
  shift_event(middle);
  if !isundefined(write_register.data.epoch) then
    shift_word(write_register.data);
  end;
  if !isundefined(scrub.data.epoch) then
    shift_word(scrub.data);
  end;
  if !isundefined(scrub.time) then
    scrub.time := (scrub.time + TIME_STEPS - EPOCH_STEPS) % TIME_STEPS;
  end;
  for i: PixelIndex do
    if ideal[i].valid then
      ideal[i].time := (ideal[i].time + TIME_STEPS - EPOCH_STEPS) % TIME_STEPS;
    end;
  end;
end;

-- Reference map

procedure check_word(w: Word; now: StepTime);
begin
  for i: PixelIndex do
    assert pixel_valid(w, i, now) = ideal_valid(i, now) "pixel validity differs from the ideal map";
    if ideal_valid(i, now) then
      assert full_time(w, i) = ideal[i].time "pixel time differs from the ideal map";
    end;
  end;
end;

procedure update_ideal(e: Event);
begin
  if !ideal_valid(e.pixel, e.time) | age(e.time, ideal[e.pixel].time) >= MIN_AGE then
    ideal[e.pixel].valid := true;
    ideal[e.pixel].time := e.time;
  end;
end;

-- Drop an ideal pixel once no check still to come can count it valid. Every later
-- event and scrub takes a time at or after the scrub time, so only the event in S2
-- and the scrub in S2 can be judged at an older time.
procedure forget_expired();
var
  oldest: StepTime;
begin
  oldest := 0;
  if middle.valid & !isundefined(middle.time) & behind(middle.time) > oldest then
    oldest := behind(middle.time);
  end;
  if scrub.phase = SCRUB_DATA & !isundefined(scrub.time) & behind(scrub.time) > oldest then
    oldest := behind(scrub.time);
  end;
  for i: PixelIndex do
    if ideal[i].valid & age(scrub_time, ideal[i].time) > MAX_AGE + oldest then
      ideal[i].valid := false;
      undefine ideal[i].time;
    end;
  end;
end;

-- Address decode

function watched_row(): RowIndex;
begin
  return watched_word * BANKS + watched_bank;
end;

function reads_watched(row: RowIndex): boolean;
begin
  return row + 1 >= watched_row() & row <= watched_row() + 1;
end;

function reads_row_bank(row: RowIndex; b: BankIndex): boolean;
begin
  return row % BANKS = b | row > 0 & (row - 1) % BANKS = b | row < ROWS - 1 & (row + 1) % BANKS = b;
end;

-- An event's row matters to the watched bank only through its kind, so one
-- row of each kind is offered: the watched row, the bank's other row, a
-- neighbour of either, and a row that does not read the bank.
function other_row(): RowIndex;
begin
  return (WORDS - 1 - watched_word) * BANKS + watched_bank;
end;

function kind_row(kind: RowKind): RowIndex;
begin
  switch kind
  case WATCHED_ROW:
    return watched_row();
  case OTHER_ROW:
    return other_row();
  case WATCHED_NEIGHBOUR:
    return watched_row() > 0 ? watched_row() - 1 : watched_row() + 1;
  case OTHER_NEIGHBOUR:
    return other_row() > 0 ? other_row() - 1 : other_row() + 1;
  else
    return (watched_bank + 2) % BANKS;
  end;
end;

-- Clock edges

procedure start_sweep(garbage: Garbage);
begin
  if garbage = 1 then
    memory := ones_word();
  end;
  for i: PixelIndex do
    ideal[i].valid := false;
    undefine ideal[i].time;
  end;
  ev_ready := false;
  closed_slots := 0;
  scrub_time := 0;
  lag := 0;
  lead := LAG;
  undefine front;
  front.valid := false;
  undefine middle;
  middle.valid := false;
  undefine write_register;
  write_register.valid := false;
  undefine scrub;
  scrub.phase := SCRUB_IDLE;
  pointer := 0;
  spacing := SCRUB_SPACING;
  elapsed := 0;
  reload_advance := 0;
  hold := 0;
  unpaid := 0;
  sweeping := true;
  sweep_word := 0;
end;

-- the sweep zeroes one word of every bank in each cycle
procedure sweep_step();
begin
  if sweeping then
    if sweep_word = watched_word then
      memory := zero_word();
    end;
    if sweep_word = WORDS - 1 | VARIANT = SWEEP_SHORT & sweep_word = WORDS - 2 then
      sweeping := false;
      undefine sweep_word;
    else
      sweep_word := sweep_word + 1;
    end;
  end;
end;

procedure even_edge(tick: boolean; accept: boolean; row: RowIndex; pixel: PixelIndex; on: boolean;
                     offset: 0..2*LAG);
var
  event_time: StepTime;
  moved: Halves;
begin
  -- land the writes loaded at the last odd edge
  assert !(write_register.valid & scrub.phase = SCRUB_WRITE) "two writes to one bank in one cycle";
  if write_register.valid & write_register.watched then
    memory := write_register.data;
  end;
  if scrub.phase = SCRUB_WRITE then
    if scrub.watched then
      memory := scrub.data;
    end;
    undefine scrub;
    scrub.phase := SCRUB_IDLE;
  elsif scrub.phase = SCRUB_READ then
    scrub.phase := SCRUB_DATA;
    if scrub.watched then
      if VARIANT = SCRUB_LOCAL_TIME then
        scrub.time := local_time();
      else
        scrub.time := scrub_time;
      end;
    end;
  end;

  -- Advance local time, and the scrub time once it is LAG behind. The wait
  -- time moves with the local time until it is WAIT_LEAD_MAX ahead of the
  -- scrub time, then with the scrub time.
  if tick then
    if lag < LAG then
      moved := wait_lead(lag + 1) - wait_lead(lag);
      lag := lag + 1;
    else
      moved := HALVES;
      scrub_time := scrub_time + 1;
    end;
    if !sweeping then
      assert elapsed + moved < 2 * OWED "elapsed time overflows";
      elapsed := elapsed + moved;
    end;
  end;

  -- shift S1 to S2 and take the new event into S0
  middle := front;
  undefine front;
  front.valid := false;
  if accept then
    assert ev_ready "event accepted while ev_ready is low";
    assert unpaid = 0 "event accepted while the scrubber owes wait time";
  end;

  -- Reload both times from the event. The wait time's forward movement is the
  -- reload's advance, which the odd edge hands to the scrubber. An event
  -- further than LAG behind the sensor's time stands for a sensor running
  -- late, so the sensor's lead stays within LAG.
  if accept then
    event_time := scrub_time + offset;
    if HALVES * offset > wait_lead(lag) then
      reload_advance := HALVES * offset - wait_lead(lag);
    end;
    if offset > lag then
      lead := lead - (offset - lag);
    elsif lead + lag - offset >= LAG then
      lead := LAG;
    else
      lead := lead + lag - offset;
    end;
    scrub_time := event_time;
    lag := 0;
  end;

  -- keep only the events that touch the watched bank
  if accept & reads_row_bank(row, watched_bank) then
    front.valid := true;
    front.row := row;
    front.on := on;
    if on & row = watched_row() then
      front.pixel := pixel;
    end;
    if reads_watched(row) then
      front.time := event_time;
    end;
  end;
  ev_ready := false;

  while scrub_time >= EPOCH_STEPS do
    shift_time();
  end;
  forget_expired();

  sweep_step();
  odd_edge_next := true;
end;

procedure odd_edge();
var
  old_write: WriteRegister;
  forwarded: Word;
  cancel: boolean;
  rewriting: boolean;
  jump: boolean;
  small: Advance;
  urgent: boolean;
  owed: boolean;
  holding: boolean;
  issue: boolean;
  next_elapsed: Halves;
  debt: Halves;
  take: boolean;
begin
  old_write := write_register;

  -- S1: the banks of rows r-1, r and r+1 sample the read
  if front.valid then
    front.watched_read := reads_watched(front.row);
    if front.watched_read then
      front.data := memory;
    end;
  end;

  -- S3: forward the write in flight, check the reads, load the write register
  undefine write_register;
  write_register.valid := false;
  if middle.valid then
    if middle.watched_read then
      forwarded := middle.data;
      if VARIANT != NO_FORWARDING & old_write.valid & old_write.bank = watched_bank
         & (old_write.word = watched_word | VARIANT = FORWARD_ON_BANK_ONLY) then
        assert old_write.watched "forwarding selected the write to another word";
        forwarded := old_write.data;
      end;
      check_word(forwarded, middle.time);
    end;
    if middle.on & middle.row % BANKS = watched_bank then
      write_register.valid := true;
      write_register.bank := middle.row % BANKS;
      write_register.word := middle.row / BANKS;
      write_register.watched := middle.row = watched_row();
      if write_register.watched then
        write_register.data := event_word(forwarded, middle);
        update_ideal(middle);
        check_word(write_register.data, middle.time);
      end;
    end;
  end;
  undefine middle;
  middle.valid := false;

  -- scrub S3: cancel against the write in flight, else refresh the word
  rewriting := scrub.phase = SCRUB_DATA;
  if scrub.phase = SCRUB_DATA then
    cancel := old_write.valid & old_write.bank = watched_bank & old_write.word = scrub.word
              & VARIANT != SCRUB_NOT_CANCELLED;
    if cancel then
      undefine scrub;
      scrub.phase := SCRUB_IDLE;
    else
      if scrub.watched then
        scrub.data := refreshed_word(scrub.data, scrub.time);
        check_word(scrub.data, scrub.time);
        undefine scrub.time;
      end;
      scrub.phase := SCRUB_WRITE;
    end;
    if !cancel | VARIANT != CANCEL_HOLDS_POINTER then
      pointer := (pointer + 1) % WORDS;
    end;
  end;

  -- Split the reload's advance into a jump or a small advance
  jump := reload_advance >= JUMP;
  small := jump ? 0 : reload_advance;
  urgent := elapsed >= URGENT_WAIT;
  owed := elapsed >= OWED;
  holding := hold > 0;

  -- Scrub when this slot's event leaves the bank free and no rewrite is due:
  -- when the spacing has run out, when urgent, or in a held slot
  if spacing < SCRUB_SPACING then
    spacing := spacing + 1;
  end;
  issue := false;
  if !sweeping & (spacing = SCRUB_SPACING | urgent | holding) & scrub.phase = SCRUB_IDLE & !rewriting then
    if !front.valid | !reads_row_bank(front.row, watched_bank) then
      issue := true;
      scrub.phase := SCRUB_READ;
      scrub.word := pointer;
      scrub.watched := pointer = watched_word;
      if scrub.watched then
        scrub.data := memory;
      end;
      spacing := 0;
    end;
  end;

  -- A jump is paid for by the scrubs of the slots that it holds, not through
  -- the elapsed time
  debt := unpaid;
  if jump & !sweeping then
    debt := debt + reload_advance;
    if VARIANT != NO_JUMP_HOLD then
      hold := HOLD_BASE + reload_advance;
    end;
  elsif holding then
    hold := hold - 1;
  end;

  -- Pay TAKE of the elapsed time at an urgent scrub and carry the rest. Any
  -- other scrub clears it, which pays more than it owes.
  if sweeping then
    next_elapsed := 0;
  elsif issue & urgent & VARIANT != SCRUB_CLEARS_ELAPSED then
    next_elapsed := elapsed + small - TAKE;
  elsif issue then
    next_elapsed := small;
  else
    next_elapsed := elapsed + small;
  end;
  assert next_elapsed < 2 * OWED "elapsed time overflows";
  if issue then
    if debt + elapsed + small >= TAKE + next_elapsed then
      debt := debt + elapsed + small - TAKE - next_elapsed;
    else
      debt := 0;
    end;
  end;
  elapsed := next_elapsed;
  unpaid := debt;
  reload_advance := 0;

  -- Take the next slot for an urgent bank that was not scrubbed, for a bank
  -- at OWED, and for a jump and the slots that it holds
  take := (urgent & !issue | owed) & VARIANT != NO_TAKEN_SLOT
          | jump & VARIANT != NO_JUMP_HOLD | holding;

  -- drop what the watched bank will not see again
  if front.valid then
    if front.row % BANKS != watched_bank then
      front.on := false;
    end;
    if !front.watched_read & !front.on then
      undefine front;
      front.valid := false;
    end;
  end;

  -- open the next slot unless the scrubber takes it
  ev_ready := !sweeping & !take;
  if ev_ready | sweeping then
    closed_slots := 0;
  else
    assert closed_slots <= HOLD_MAX "input closed for longer than the longest hold";
    closed_slots := closed_slots + 1;
  end;

  sweep_step();
  odd_edge_next := false;
end;

-- Start states: any watched word, after a reset with any contents

ruleset b: BankIndex; w: WordIndex; garbage: Garbage do
  startstate "reset"
  begin
    watched_bank := b;
    watched_word := w;
    memory := zero_word();
    odd_edge_next := false;
    start_sweep(garbage);
  end;
end;

-- Rules

-- An event's time lies from the scrub time to the sensor's time. A polarity is
-- offered only in a row of the watched bank, and a pixel only to an ON event in
-- the watched row.
ruleset tick: boolean; kind: RowKind; pixel: PixelIndex; on: boolean; offset: 0..2*LAG do
  rule "even edge with an event"
    !odd_edge_next & ev_ready & offset <= lag_after(tick) + lead
    & (!on | kind = WATCHED_ROW | kind = OTHER_ROW) & (pixel = 0 | on & kind = WATCHED_ROW)
  ==>
  begin
    even_edge(tick, true, kind_row(kind), pixel, on, offset);
  end;
end;

ruleset tick: boolean do
  rule "even edge without an event"
    !odd_edge_next
  ==>
  begin
    even_edge(tick, false, 0, 0, false, 0);
  end;
end;

rule "odd edge"
  odd_edge_next
==>
begin
  odd_edge();
end;

ruleset garbage: Garbage do
  rule "core reset"
  begin
    odd_edge_next := false;
    start_sweep(garbage);
  end;
end;

-- Properties

invariant "the input is closed during the sweep"
  sweeping -> !ev_ready;

cover "a read forwarded from the write in flight"
  middle.valid & middle.watched_read & write_register.valid
  & write_register.bank = watched_bank & write_register.word = watched_word;

cover "a scrub of the word in flight"
  scrub.phase = SCRUB_DATA & write_register.valid
  & write_register.bank = watched_bank & write_register.word = scrub.word;

cover "a slot taken by the scrubber"
  !odd_edge_next & !ev_ready & !sweeping & hold = 0;

cover "a slot held after a jump"
  !odd_edge_next & hold > 0;

cover "an elapsed time that holds the next slot"
  elapsed >= OWED;

cover "an urgent scrub that carries elapsed time"
  scrub.phase = SCRUB_READ & elapsed >= HALVES & hold = 0;

cover "a stale pixel in the watched word"
  memory.pixel[0].valid & !pixel_valid(memory, 0, local_time());

cover "a scrub of the watched word behind the local time"
  scrub.phase = SCRUB_DATA & scrub.watched & scrub.time != local_time();
