-- posterior memory ordering, one clock edge per "clock" firing

const
  BANKS: 2;
  COLLISION_REGISTERS: 2;
  COLUMNS: 3;
  WINDOWS: 2;
  MIN_DEGREE: 2;
  MAX_DEGREE: 3;
  SCOREBOARD_SIZE: 4;
  LOOP_LATENCY: 9;
  TEST_DELAY: 6;

  -- set one of these to see the matching counterexample
  BREAK_INFLIGHT_STALL: false;
  BREAK_INVALIDATE: false;
  BREAK_COLLISION_STALL: false;
  BREAK_BUBBLES: false;

  HORIZON: LOOP_LATENCY + MAX_DEGREE - 1;
  INFLIGHT_AT_ITERATION: LOOP_LATENCY >= TEST_DELAY + 2;
  LINES: (WINDOWS + BANKS - 1) / BANKS;

type
  bank_t: 0..BANKS - 1;
  column_t: scalarset(COLUMNS);
  line_t: 0..LINES - 1;
  window_t: 0..WINDOWS - 1;
  register_t: 0..COLLISION_REGISTERS - 1;
  position_t: 0..MAX_DEGREE - 1;
  degree_t: MIN_DEGREE..MAX_DEGREE;
  slot_t: 1..HORIZON;
  hold_t: 0..MAX_DEGREE + TEST_DELAY;
  count_t: 0..COLUMNS * WINDOWS;

  -- a read ages every copy of its window, and the write-back carries the
  -- age that the read saw, so a read must find age 0
  age_t: 0..2;

  mode_t: enum { LOAD, DECODE, FLUSH };

  entry_t: record
    valid: boolean;
    column: column_t;
    window: window_t;
    age: age_t;
  end;

  -- bank address is column * LINES + line
  collision_t: record
    occupied: boolean;
    bank: bank_t;
    column: column_t;
    line: line_t;
    age: age_t;
  end;

  layer_t: record
    degree: degree_t;
    start: window_t;
    chosen: 0..MAX_DEGREE;
    column: array[position_t] of column_t;
    shift: array[position_t] of window_t;
  end;

var
  base_bank: array[column_t] of bank_t;
  bank_word: array[bank_t] of array[column_t] of array[line_t] of age_t;
  collision: array[register_t] of collision_t;
  scoreboard: array[column_t] of array[window_t] of boolean;
  -- slot k is written back k edges later, slot 1 is the write register
  write_queue: array[slot_t] of entry_t;
  row: array[position_t] of entry_t;

  mode: mode_t;
  layer: layer_t;
  layer_ready: boolean;
  row_window: window_t;
  position: position_t;
  hold: hold_t;
  last_degree: degree_t;
  iteration_wait: boolean;
  iteration_start: boolean;

-- tables

function bank_of(c: column_t; w: window_t): bank_t;
begin
  return (base_bank[c] + w) % BANKS;
end;

function line_of(w: window_t): line_t;
begin
  return w / BANKS;
end;

function tag_match(r: collision_t; b: bank_t; c: column_t; l: line_t): boolean;
begin
  return r.occupied & r.bank = b & r.column = c & r.line = l;
end;

function older(a: age_t): age_t;
begin
  if a = 2 then return 2; else return a + 1; end;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_register(var r: collision_t);
begin
  undefine r;
  r.occupied := false;
end;

-- sequencer

function current_column(): column_t;
begin
  return layer.column[position];
end;

function current_window(): window_t;
begin
  return ((layer.start + row_window) % WINDOWS + layer.shift[position]) % WINDOWS;
end;

function in_flight_count(): count_t;
var n: count_t;
begin
  n := 0;
  for c: column_t do
    for w: window_t do
      if scoreboard[c][w] then n := n + 1; end;
    end;
  end;
  return n;
end;

function registers_full(): boolean;
begin
  return forall r: register_t do collision[r].occupied end;
end;

function read_pending(): boolean;
begin
  return mode = DECODE & layer_ready & hold = 0;
end;

function inflight_stall(): boolean;
begin
  return !BREAK_INFLIGHT_STALL & scoreboard[current_column()][current_window()];
end;

function full_stall(): boolean;
begin
  return in_flight_count() >= SCOREBOARD_SIZE;
end;

function collision_stall(): boolean;
begin
  return !BREAK_COLLISION_STALL & write_queue[1].valid
         & bank_of(write_queue[1].column, write_queue[1].window)
           = bank_of(current_column(), current_window())
         & registers_full();
end;

function read_issues(): boolean;
begin
  return read_pending() & !inflight_stall() & !full_stall() & !collision_stall();
end;

-- read select

function register_hit(c: column_t; w: window_t): boolean;
begin
  return exists r: register_t do tag_match(collision[r], bank_of(c, w), c, line_of(w)) end;
end;

function visible_age(c: column_t; w: window_t): age_t;
begin
  for r: register_t do
    if tag_match(collision[r], bank_of(c, w), c, line_of(w)) then
      return collision[r].age;
    end;
  end;
  return bank_word[bank_of(c, w)][c][line_of(w)];
end;

procedure age_copies(c: column_t; w: window_t);
var b: bank_t;
begin
  b := bank_of(c, w);
  bank_word[b][c][line_of(w)] := older(bank_word[b][c][line_of(w)]);
  for r: register_t do
    if tag_match(collision[r], b, c, line_of(w)) then
      collision[r].age := older(collision[r].age);
    end;
  end;
  for k: slot_t do
    if write_queue[k].valid & write_queue[k].column = c & write_queue[k].window = w then
      write_queue[k].age := older(write_queue[k].age);
    end;
  end;
end;

procedure reset_block();
begin
  for b: bank_t do
    for c: column_t do
      for l: line_t do
        bank_word[b][c][l] := 0;
      end;
    end;
  end;
  for r: register_t do
    clear_register(collision[r]);
  end;
  for c: column_t do
    for w: window_t do
      scoreboard[c][w] := false;
    end;
  end;
  for k: slot_t do
    clear_entry(write_queue[k]);
  end;
  for p: position_t do
    clear_entry(row[p]);
  end;
  mode := DECODE;
  undefine layer;
  layer_ready := false;
  row_window := 0;
  position := 0;
  hold := 0;
  undefine last_degree;
  iteration_wait := false;
  iteration_start := true;
end;

-- column table

startstate "load"
begin
  undefine base_bank;
  reset_block();
  mode := LOAD;
end;

ruleset c: column_t; b: bank_t do
  rule "column table"
    mode = LOAD & isundefined(base_bank[c])
  ==>
  begin
    base_bank[c] := b;
    if forall k: column_t do !isundefined(base_bank[k]) end then
      mode := DECODE;
    end;
  end;
end;

-- schedule, one layer at a time

ruleset d: degree_t; j0: window_t; new_iteration: boolean do
  rule "next layer"
    mode = DECODE & !layer_ready & isundefined(layer.degree)
    & (isundefined(last_degree) -> !new_iteration)
  ==>
  begin
    layer.degree := d;
    layer.start := j0;
    layer.chosen := 0;
    if !isundefined(last_degree) then
      if new_iteration then
        hold := last_degree + TEST_DELAY;
        iteration_wait := true;
        iteration_start := true;
      elsif !BREAK_BUBBLES & last_degree > d then
        hold := last_degree - d;
      end;
    end;
    undefine last_degree;
  end;
end;

ruleset c: column_t; s: window_t do
  rule "next circulant"
    mode = DECODE & !layer_ready & !isundefined(layer.degree)
    & layer.chosen < layer.degree
    & !(exists p: position_t do p < layer.chosen & layer.column[p] = c end)
  ==>
  begin
    layer.column[layer.chosen] := c;
    layer.shift[layer.chosen] := s;
    layer.chosen := layer.chosen + 1;
    if layer.chosen = layer.degree then
      undefine layer.chosen;
      layer_ready := true;
      row_window := 0;
      position := 0;
    end;
  end;
end;

rule "terminate"
  mode = DECODE & !layer_ready & isundefined(layer.degree) & !isundefined(last_degree)
==>
begin
  mode := FLUSH;
  undefine last_degree;
  iteration_start := false;
end;

-- one clock edge

rule "clock"
  mode = FLUSH | (mode = DECODE & layer_ready)
==>
var
  read: boolean;
  c: column_t;
  w: window_t;
  read_bank: bank_t;
  age: age_t;
  back: entry_t;
  back_bank: bank_t;
  placed: boolean;
  busy: boolean;
  drained: boolean;
begin
  -- read issue
  read := read_issues();
  if read then
    c := current_column();
    w := current_window();
    read_bank := bank_of(c, w);
  end;
  if hold > 0 then
    hold := hold - 1;
    if hold = 0 then iteration_wait := false; end;
  end;

  -- read select, data check
  if read then
    age := visible_age(c, w);
    assert age = 0 "read returns the latest value of its window";
    age_copies(c, w);
    scoreboard[c][w] := true;
    row[position].valid := true;
    row[position].column := c;
    row[position].window := w;
    row[position].age := age;
    iteration_start := false;
  end;

  -- write register to bank or collision register
  back := write_queue[1];
  if back.valid then
    back_bank := bank_of(back.column, back.window);
    if !BREAK_INVALIDATE then
      for r: register_t do
        if tag_match(collision[r], back_bank, back.column, line_of(back.window)) then
          clear_register(collision[r]);
        end;
      end;
    end;
    if read & read_bank = back_bank then
      placed := false;
      for r: register_t do
        if !placed & !collision[r].occupied then
          collision[r].occupied := true;
          collision[r].bank := back_bank;
          collision[r].column := back.column;
          collision[r].line := line_of(back.window);
          collision[r].age := back.age;
          placed := true;
        end;
      end;
      assert placed "a colliding write-back finds a free collision register";
    else
      bank_word[back_bank][back.column][line_of(back.window)] := back.age;
    end;
    scoreboard[back.column][back.window] := false;
  end;

  -- drain, lowest register first, into banks idle this cycle
  for b: bank_t do
    busy := (read & read_bank = b) | (back.valid & back_bank = b);
    drained := false;
    if !busy then
      for r: register_t do
        if !drained & collision[r].occupied & collision[r].bank = b then
          bank_word[b][collision[r].column][collision[r].line] := collision[r].age;
          clear_register(collision[r]);
          drained := true;
        end;
      end;
    end;
  end;

  -- write-back queue
  for k := 1 to HORIZON - 1 do
    write_queue[k] := write_queue[k + 1];
  end;
  clear_entry(write_queue[HORIZON]);

  -- phase 2 of a row starts LOOP_LATENCY - 3 cycles after its last read
  if read then
    if position = layer.degree - 1 then
      for p := 0 to MAX_DEGREE - 1 do
        if p < layer.degree then
          assert !write_queue[LOOP_LATENCY + p].valid
            "one row-window at a time in phase 2";
          write_queue[LOOP_LATENCY + p] := row[p];
        end;
        clear_entry(row[p]);
      end;
      position := 0;
      if row_window = WINDOWS - 1 then
        last_degree := layer.degree;
        undefine layer;
        layer_ready := false;
        row_window := 0;
      else
        row_window := row_window + 1;
      end;
    else
      position := position + 1;
    end;
  end;

  -- end of flush: the banks must hold the decoded values
  if mode = FLUSH & in_flight_count() = 0
     & forall r: register_t do !collision[r].occupied end then
    for b: bank_t do
      for c: column_t do
        for l: line_t do
          assert bank_word[b][c][l] = 0 "no write-back is lost";
        end;
      end;
    end;
    reset_block();
  end;
end;

-- properties

invariant "latest written value visible"
  mode != LOAD -> forall c: column_t do forall w: window_t do
    visible_age(c, w) = (scoreboard[c][w] ? 1 : 0)
  end end;

invariant "one collision register per address"
  forall r: register_t do forall s: register_t do
    (r < s & collision[r].occupied & collision[s].occupied)
    -> !tag_match(collision[r], collision[s].bank, collision[s].column, collision[s].line)
  end end;

invariant "scoreboard holds exactly the windows in flight"
  forall c: column_t do forall w: window_t do
    scoreboard[c][w] =
      ((exists k: slot_t do
          write_queue[k].valid & write_queue[k].column = c & write_queue[k].window = w end)
       | (exists p: position_t do
          row[p].valid & row[p].column = c & row[p].window = w end))
  end end;

invariant "scoreboard within its size"
  in_flight_count() <= SCOREBOARD_SIZE;

liveness "every read eventually issues"
  read_issues();

cover "in-flight stall" read_pending() & inflight_stall();
-- the iteration's first read can only meet a window in flight if the
-- last write-back comes after the termination test
cover "in-flight stall at an iteration's first read"
  !INFLIGHT_AT_ITERATION | (read_pending() & iteration_start & inflight_stall());
cover "collision stall" read_pending() & !inflight_stall() & !full_stall() & collision_stall();
cover "scoreboard full" read_pending() & !inflight_stall() & full_stall();
cover "collision registers full" registers_full();
cover "write-back parked"
  read_issues() & write_queue[1].valid
  & bank_of(write_queue[1].column, write_queue[1].window)
    = bank_of(current_column(), current_window());
cover "read select hit"
  read_issues() & register_hit(current_column(), current_window());
cover "layer-change bubble" mode = DECODE & hold > 0 & !iteration_wait;
cover "iteration wait" mode = DECODE & hold > 0 & iteration_wait;
cover "flush with a collision register occupied"
  mode = FLUSH & exists r: register_t do collision[r].occupied end;
