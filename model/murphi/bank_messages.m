-- posterior memory messages, each delivered after an arbitrary time
-- one firing of a bank rule is one bank cycle

const
  BANKS: 2;
  COLLISION_REGISTERS: 2;
  WINDOWS: 4;

  -- set one of these to see the matching counterexample
  BREAK_INVALIDATE: false;
  BREAK_EARLY_RETIRE: false;
  BREAK_LATE_SELECT: false;

type
  bank_t: 0..BANKS - 1;
  window_t: scalarset(WINDOWS);
  register_t: 0..COLLISION_REGISTERS - 1;
  age_t: 0..2;

  -- issue logic: scoreboard entry of a window
  issue_t: enum { IDLE, ISSUED };

  -- lanes: a window between its read and its write-back
  lane_t: enum { NONE, WAIT_DATA, COMPUTE };

  collision_t: record
    occupied: boolean;
    window: window_t;
    age: age_t;
  end;

  message_t: record
    pending: boolean;
    age: age_t;
  end;

var
  bank_of: array[window_t] of bank_t;
  bank_word: array[window_t] of age_t;
  collision: array[register_t] of collision_t;
  issue: array[window_t] of issue_t;
  lane: array[window_t] of lane_t;
  lane_age: array[window_t] of age_t;

  -- one channel of each kind per window
  read_message: array[window_t] of boolean;
  select_message: array[window_t] of message_t;
  data_message: array[window_t] of message_t;
  write_back_message: array[window_t] of message_t;
  retire_message: array[window_t] of boolean;

function older(a: age_t): age_t;
begin
  if a = 2 then return 2; else return a + 1; end;
end;

procedure clear_register(var r: collision_t);
begin
  undefine r;
  r.occupied := false;
end;

procedure clear_message(var m: message_t);
begin
  undefine m;
  m.pending := false;
end;

procedure send(var m: message_t; a: age_t);
begin
  assert !m.pending "one message of a kind per window";
  m.pending := true;
  m.age := a;
end;

function holds(r: register_t; x: window_t): boolean;
begin
  return collision[r].occupied & collision[r].window = x;
end;

function visible_age(x: window_t): age_t;
begin
  for r: register_t do
    if holds(r, x) then return collision[r].age; end;
  end;
  return bank_word[x];
end;

function selected(x: window_t): boolean;
begin
  return data_message[x].pending | lane[x] = COMPUTE | write_back_message[x].pending;
end;

-- read select: the collision registers as they stand in the bank's cycle
procedure select(x: window_t; bank_age: age_t);
var a: age_t;
begin
  a := bank_age;
  for r: register_t do
    if holds(r, x) then a := collision[r].age; end;
  end;
  bank_word[x] := older(bank_word[x]);
  for r: register_t do
    if holds(r, x) then collision[r].age := older(collision[r].age); end;
  end;
  send(data_message[x], a);
end;

procedure serve_read(x: window_t);
begin
  if lane[x] != WAIT_DATA | write_back_message[x].pending then
    error "read of a window in flight";
  end;
  read_message[x] := false;
  if BREAK_LATE_SELECT then
    send(select_message[x], bank_word[x]);
  else
    select(x, bank_word[x]);
  end;
end;

procedure invalidate(y: window_t);
begin
  if !BREAK_INVALIDATE then
    for r: register_t do
      if holds(r, y) then clear_register(collision[r]); end;
    end;
  end;
end;

procedure retire(y: window_t);
begin
  if !BREAK_EARLY_RETIRE then
    assert !retire_message[y] "one retire per write-back";
    retire_message[y] := true;
  end;
end;

procedure check_write_back(y: window_t);
begin
  if issue[y] != ISSUED then
    error "write-back of a window not in flight";
  end;
end;

-- start

startstate "load"
begin
  for x: window_t do
    undefine bank_of[x];
    bank_word[x] := 0;
    issue[x] := IDLE;
    lane[x] := NONE;
    undefine lane_age[x];
    read_message[x] := false;
    clear_message(select_message[x]);
    clear_message(data_message[x]);
    clear_message(write_back_message[x]);
    retire_message[x] := false;
  end;
  for r: register_t do
    clear_register(collision[r]);
  end;
end;

ruleset x: window_t; b: bank_t do
  rule "bank map"
    isundefined(bank_of[x])
  ==>
  begin
    bank_of[x] := b;
  end;
end;

function loaded(): boolean;
begin
  return forall x: window_t do !isundefined(bank_of[x]) end;
end;

-- issue logic, in-flight stall

ruleset x: window_t do
  rule "issue read"
    loaded() & issue[x] = IDLE
  ==>
  begin
    issue[x] := ISSUED;
    lane[x] := WAIT_DATA;
    read_message[x] := true;
  end;

  rule "retire"
    retire_message[x]
  ==>
  begin
    if issue[x] != ISSUED then error "retire of a window not in flight"; end;
    retire_message[x] := false;
    issue[x] := IDLE;
  end;
end;

-- bank cycles

ruleset b: bank_t; x: window_t do
  rule "bank read"
    read_message[x] & bank_of[x] = b
  ==>
  begin
    serve_read(x);
  end;

  rule "bank write"
    write_back_message[x].pending & bank_of[x] = b
  ==>
  begin
    check_write_back(x);
    invalidate(x);
    bank_word[x] := write_back_message[x].age;
    clear_message(write_back_message[x]);
    retire(x);
  end;
end;

ruleset b: bank_t; x: window_t; y: window_t do
  rule "bank read with write-back"
    read_message[x] & bank_of[x] = b
    & write_back_message[y].pending & bank_of[y] = b
  ==>
  var placed: boolean; full: boolean;
  begin
    check_write_back(y);
    full := forall r: register_t do collision[r].occupied end;
    invalidate(y);
    if full then
      -- collision stall: the read waits, the write-back takes the bank
      bank_word[y] := write_back_message[y].age;
    else
      serve_read(x);
      placed := false;
      for r: register_t do
        if !placed & !collision[r].occupied then
          collision[r].occupied := true;
          collision[r].window := y;
          collision[r].age := write_back_message[y].age;
          placed := true;
        end;
      end;
    end;
    clear_message(write_back_message[y]);
    retire(y);
  end;
end;

ruleset b: bank_t; r: register_t do
  rule "bank drain"
    collision[r].occupied & bank_of[collision[r].window] = b
    & !(exists s: register_t do s < r & collision[s].occupied
          & bank_of[collision[s].window] = b end)
  ==>
  begin
    bank_word[collision[r].window] := collision[r].age;
    clear_register(collision[r]);
  end;
end;

-- late read select, only with BREAK_LATE_SELECT

ruleset x: window_t do
  rule "select"
    select_message[x].pending
  ==>
  var a: age_t;
  begin
    a := select_message[x].age;
    clear_message(select_message[x]);
    select(x, a);
  end;
end;

-- lanes

ruleset x: window_t do
  rule "read data"
    data_message[x].pending
  ==>
  begin
    if lane[x] != WAIT_DATA then error "read data for a window not waiting"; end;
    assert data_message[x].age = 0 "read returns the latest value of its window";
    lane[x] := COMPUTE;
    lane_age[x] := data_message[x].age;
    clear_message(data_message[x]);
  end;

  rule "write back"
    lane[x] = COMPUTE
  ==>
  begin
    send(write_back_message[x], lane_age[x]);
    lane[x] := NONE;
    undefine lane_age[x];
    if BREAK_EARLY_RETIRE then
      assert !retire_message[x] "one retire per write-back";
      retire_message[x] := true;
    end;
  end;
end;

-- properties

invariant "latest written value visible"
  loaded() -> forall x: window_t do
    visible_age(x) = (selected(x) ? 1 : 0)
  end;

invariant "one collision register per window"
  forall r: register_t do forall s: register_t do
    (r < s & collision[r].occupied & collision[s].occupied)
    -> collision[r].window != collision[s].window
  end end;

invariant "collision register holds the latest written value"
  forall r: register_t do
    collision[r].occupied -> collision[r].age = (selected(collision[r].window) ? 1 : 0)
  end;

liveness "every read is served"
  forall x: window_t do !read_message[x] end;

liveness "every collision register drains"
  forall r: register_t do !collision[r].occupied end;

cover "collision" exists r: register_t do collision[r].occupied end;
cover "collision registers full" forall r: register_t do collision[r].occupied end;
cover "collision stall"
  (forall r: register_t do collision[r].occupied end)
  & exists x: window_t do exists y: window_t do
      read_message[x] & write_back_message[y].pending & bank_of[x] = bank_of[y]
    end end;
cover "read select hit"
  exists x: window_t do exists r: register_t do read_message[x] & holds(r, x) end end;
cover "stale copy in a bank"
  exists x: window_t do bank_word[x] != 0 & !selected(x) end;
