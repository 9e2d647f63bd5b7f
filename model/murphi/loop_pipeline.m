-- -----------------------------------------------------------------------------
-- loop_pipeline.m    loop admission and slot pipeline per core cycle
-- -----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  LINES       : 2;    -- loop slots
  LINE_COUNT  : 3;    -- lines through the arrival queue
  ROWS        : 4;    -- two row indices in each of two banks
  BEATS       : 2;    -- beats per READ (10 on the device)
  CMD_DEPTH   : 4;    -- command FIFO, 2 x LINES
  READ_DEPTH  : 4;    -- readback FIFO, BEATS x LINES
  RSP_DEPTH   : 1;    -- response FIFO
  FETCH_CYCLES: 1;    -- admission to first READ
  PIPE_CYCLES : 2;    -- last beat to decision
  PULSES      : 2;    -- pulse limit plus the remap pulse

type
  slot_t  : 0..LINES-1;
  line_t  : 1..LINE_COUNT;
  row_t   : 0..ROWS-1;
  bank_t  : 0..1;
  op_t    : enum { PROGRAM, READ };

  phase_t : enum { FREE, FETCH, POST_READ, WAIT_READ, PIPE, POST_PROGRAM, RETIRE };

  slot_rec : record
    phase  : phase_t;
    line   : line_t;
    row    : row_t;
    pulses : 0..PULSES;
    timer  : 0..PIPE_CYCLES;
    beats  : 0..BEATS;
    waits  : array [slot_t] of boolean;         -- slots busy when the READ began to wait
  end;

  command_t : record
    op   : op_t;
    slot : slot_t;
  end;

  line_state_t : enum { OFFERED, QUEUED, ACTIVE, RETIRED };

var
  -- arrival queue
  queue        : array [0..LINE_COUNT-1] of line_t;
  queue_count  : 0..LINE_COUNT;
  arrived      : 0..LINE_COUNT;
  row_of       : array [line_t] of row_t;

  -- loop
  slot         : array [slot_t] of slot_rec;
  read_order   : array [0..LINES-1] of slot_t;
  read_posted  : 0..LINES;
  read_open    : boolean;                         -- last command posted was a READ
  credits      : 0..READ_DEPTH;
  bank         : bank_t;
  bank_miss    : boolean;

  -- link
  cmd_fifo     : array [0..CMD_DEPTH-1] of command_t;
  cmd_count    : 0..CMD_DEPTH;
  phy_owed     : 0..BEATS;                        -- beats of the READ the PHY is answering
  read_count   : 0..READ_DEPTH;                   -- beats carry no tag here
  rsp_count    : 0..RSP_DEPTH;

  -- observers
  line_state   : array [line_t] of line_state_t;
  last_admitted: 0..LINE_COUNT;
  out_of_order : boolean;
  row_overtaken: boolean;
  overrun      : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function bank_of(r: row_t): bank_t;
begin
  return r / 2;
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].phase := FREE;
  undefine slot[s].line;
  undefine slot[s].row;
  undefine slot[s].pulses;
  undefine slot[s].timer;
  undefine slot[s].beats;
  for o: slot_t do
    slot[s].waits[o] := false;
  endfor;
end;

function row_in_loop(r: row_t): boolean;
begin
  for s: slot_t do
    if slot[s].phase != FREE & slot[s].row = r then
      return true;
    endif;
  endfor;
  return false;
end;

function loop_empty(): boolean;
begin
  for s: slot_t do
    if slot[s].phase != FREE then
      return false;
    endif;
  endfor;
  return true;
end;

-- Between its READ and its PROGRAM a slot is busy.
function busy(s: slot_t): boolean;
begin
  return slot[s].phase = WAIT_READ | slot[s].phase = PIPE | slot[s].phase = POST_PROGRAM;
end;

-- A slot's READ waits while another slot still has its PROGRAM to post.
function program_to_post(s: slot_t): boolean;
begin
  for o: slot_t do
    if o != s & slot[o].phase = POST_PROGRAM then
      return true;
    endif;
  endfor;
  return false;
end;

-- It also waits for every slot that was busy when it began to wait, unless
-- the last command posted was a READ.
function read_released(s: slot_t): boolean;
begin
  if program_to_post(s) then
    return false;
  endif;
  if read_open then
    return true;
  endif;
  for o: slot_t do
    if slot[s].waits[o] & busy(o) then
      return false;
    endif;
  endfor;
  return true;
end;

function reads_in_flight(): 0..BEATS*(CMD_DEPTH+1);
var n: 0..BEATS*(CMD_DEPTH+1);
begin
  n := phy_owed;
  for i: 0..CMD_DEPTH-1 do
    if i < cmd_count then
      if cmd_fifo[i].op = READ then
        n := n + BEATS;
      endif;
    endif;
  endfor;
  return n;
end;

procedure initialise();
begin
  undefine queue;
  queue_count := 0;
  arrived := 0;
  undefine row_of;
  for s: slot_t do
    clear_slot(s);
  endfor;
  undefine read_order;
  read_posted := 0;
  read_open := false;
  credits := READ_DEPTH;
  bank := 0;
  bank_miss := false;
  undefine cmd_fifo;
  cmd_count := 0;
  phy_owed := 0;
  read_count := 0;
  rsp_count := 0;
  for l: line_t do
    line_state[l] := OFFERED;
  endfor;
  last_admitted := 0;
  out_of_order := false;
  row_overtaken := false;
  overrun := false;
end;

-- ============================================================================
-- Host, firmware and PHY (other clocks)
-- ============================================================================

ruleset r: row_t do
  rule "line arrives"
    arrived < LINE_COUNT
  ==>
  begin
    arrived := arrived + 1;
    row_of[arrived] := r;
    queue[queue_count] := arrived;
    queue_count := queue_count + 1;
    line_state[arrived] := QUEUED;
  end;
end;

rule "host takes response"
  rsp_count > 0
==>
begin
  rsp_count := rsp_count - 1;
end;

-- Firmware waits for the loop to drain before it loads the pointer rows.
rule "firmware loads bank"
  bank_miss & loop_empty()
==>
begin
  bank := bank_of(row_of[queue[0]]);
  bank_miss := false;
end;

rule "PHY takes command"
  cmd_count > 0 & phy_owed = 0
==>
begin
  if cmd_fifo[0].op = READ then
    phy_owed := BEATS;
  endif;
  for i: 0..CMD_DEPTH-2 do
    if i + 1 < cmd_count then
      cmd_fifo[i] := cmd_fifo[i+1];
    endif;
  endfor;
  undefine cmd_fifo[cmd_count-1];
  cmd_count := cmd_count - 1;
end;

rule "PHY returns read beat"
  phy_owed > 0
==>
begin
  phy_owed := phy_owed - 1;
  if read_count = READ_DEPTH then
    overrun := true;
  else
    read_count := read_count + 1;
  endif;
end;

rule "restart when drained"
  arrived = LINE_COUNT & queue_count = 0 & loop_empty() & rsp_count = 0
==>
begin
  initialise();
end;

-- ============================================================================
-- Core cycle
-- ============================================================================

-- Each choice bit picks the outcome of a slot that decides in this cycle.
ruleset pulse0: boolean; pulse1: boolean do
  rule "core cycle"
    true
  ==>
  var
    next      : array [slot_t] of slot_rec;
    posted    : boolean;
    retired   : boolean;
    head_slot : slot_t;
    choice    : boolean;
    free_slot : slot_t;
    have_free : boolean;
    l         : line_t;
  begin
    next := slot;

    -- readback beat
    if read_count > 0 then
      if read_posted = 0 then
        error "readback beat with no READ posted";
      endif;
      head_slot := read_order[0];
      read_count := read_count - 1;
      credits := credits + 1;
      next[head_slot].beats := slot[head_slot].beats + 1;
      if next[head_slot].beats = BEATS then
        next[head_slot].phase := PIPE;
        next[head_slot].timer := PIPE_CYCLES;
        undefine next[head_slot].beats;
        for i: 0..LINES-2 do
          if i + 1 < read_posted then
            read_order[i] := read_order[i+1];
          endif;
        endfor;
        undefine read_order[read_posted-1];
        read_posted := read_posted - 1;
      endif;
    endif;

    -- fetch and decision pipelines
    for s: slot_t do
      if slot[s].phase = FETCH then
        if slot[s].timer = 0 then
          next[s].phase := POST_READ;
          undefine next[s].timer;
          for o: slot_t do
            next[s].waits[o] := (o != s) & busy(o);
          endfor;
        else
          next[s].timer := slot[s].timer - 1;
        endif;
      elsif slot[s].phase = POST_READ then
        for o: slot_t do
          next[s].waits[o] := slot[s].waits[o] & busy(o);
        endfor;
      elsif slot[s].phase = PIPE then
        if slot[s].timer = 0 then
          choice := (s = 0 & pulse0) | (s = 1 & pulse1);
          if choice & slot[s].pulses < PULSES then
            next[s].phase := POST_PROGRAM;
          else
            next[s].phase := RETIRE;
          endif;
          undefine next[s].timer;
        else
          next[s].timer := slot[s].timer - 1;
        endif;
      endif;
    endfor;

    -- retire, one response push per cycle
    retired := false;
    for s: slot_t do
      if !retired & slot[s].phase = RETIRE & rsp_count < RSP_DEPTH then
        retired := true;
        l := slot[s].line;
        if line_state[l] != ACTIVE then
          error "retire of a line that is not in the loop";
        endif;
        for e: line_t do
          if e < l & row_of[e] = row_of[l] & line_state[e] != RETIRED then
            row_overtaken := true;
          endif;
        endfor;
        line_state[l] := RETIRED;
        rsp_count := rsp_count + 1;
        next[s].phase := FREE;
        undefine next[s].line;
        undefine next[s].row;
        undefine next[s].pulses;
      endif;
    endfor;

    -- command post, PROGRAMs ahead of READs
    posted := false;
    for s: slot_t do
      if !posted & slot[s].phase = POST_PROGRAM & cmd_count < CMD_DEPTH then
        posted := true;
        cmd_fifo[cmd_count].op := PROGRAM;
        cmd_fifo[cmd_count].slot := s;
        cmd_count := cmd_count + 1;
        read_open := false;
        next[s].pulses := slot[s].pulses + 1;
        next[s].phase := POST_READ;
        for o: slot_t do
          next[s].waits[o] := (o != s) & busy(o);
        endfor;
      endif;
    endfor;
    for s: slot_t do
      if !posted & slot[s].phase = POST_READ & cmd_count < CMD_DEPTH
         & credits >= BEATS & read_released(s) then
        posted := true;
        cmd_fifo[cmd_count].op := READ;
        cmd_fifo[cmd_count].slot := s;
        cmd_count := cmd_count + 1;
        read_open := true;
        credits := credits - BEATS;
        read_order[read_posted] := s;
        read_posted := read_posted + 1;
        next[s].phase := WAIT_READ;
        next[s].beats := 0;
        for o: slot_t do
          next[s].waits[o] := false;
        endfor;
      endif;
    endfor;

    -- admission from the queue head
    have_free := false;
    for s: slot_t do
      if !have_free & slot[s].phase = FREE then
        have_free := true;
        free_slot := s;
      endif;
    endfor;
    if queue_count > 0 & !bank_miss & have_free then
      l := queue[0];
      if bank_of(row_of[l]) != bank then
        bank_miss := true;
      elsif !row_in_loop(row_of[l]) then
        if l != last_admitted + 1 then
          out_of_order := true;
        endif;
        last_admitted := l;
        line_state[l] := ACTIVE;
        next[free_slot].phase := FETCH;
        next[free_slot].line := l;
        next[free_slot].row := row_of[l];
        next[free_slot].pulses := 0;
        next[free_slot].timer := FETCH_CYCLES - 1;
        for i: 0..LINE_COUNT-2 do
          if i + 1 < queue_count then
            queue[i] := queue[i+1];
          endif;
        endfor;
        undefine queue[queue_count-1];
        queue_count := queue_count - 1;
      endif;
    endif;

    slot := next;
  end;
end;

startstate
begin
  initialise();
end;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "one row never twice in the loop"
  forall a: slot_t do forall b: slot_t do
    (a != b & slot[a].phase != FREE & slot[b].phase != FREE) -> slot[a].row != slot[b].row
  endforall endforall;

invariant "one row completes in arrival order"
  !row_overtaken;

invariant "admission in arrival order"
  !out_of_order;

invariant "admitted line held by exactly one slot"
  forall l: line_t do
    line_state[l] = ACTIVE ->
      exists s: slot_t do slot[s].phase != FREE & slot[s].line = l endexists
  endforall
  & forall s: slot_t do
      slot[s].phase != FREE -> line_state[slot[s].line] = ACTIVE
    endforall
  & forall a: slot_t do forall b: slot_t do
      (a != b & slot[a].phase != FREE & slot[b].phase != FREE) -> slot[a].line != slot[b].line
    endforall endforall;

invariant "readback FIFO never overrun"
  !overrun & read_count + reads_in_flight() <= READ_DEPTH;

invariant "credits match posted beats"
  credits + read_count + reads_in_flight() = READ_DEPTH;
