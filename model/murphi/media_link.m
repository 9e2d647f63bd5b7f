-- -----------------------------------------------------------------------------
-- media_link.m    media link ordering, resets and loop replay
-- -----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  LINES        : 2;    -- loop slots
  LINE_COUNT   : 3;    -- lines offered to the engine
  BEATS        : 2;    -- beats per burst (10 on the device)
  CMD_DEPTH    : 2;    -- command FIFO
  WRITE_DEPTH  : 3;    -- PROGRAM-beat FIFO
  READ_DEPTH   : 4;    -- readback FIFO, BEATS x LINES
  PHY_DEPTH    : 2;    -- commands the PHY holds
  LIMIT        : 1;    -- pulse limit
  MEDIA_RESETS : 2;
  CORE_RESETS  : 1;

type
  slot_t   : 0..LINES-1;
  line_t   : 0..LINE_COUNT;          -- 0 tags a zero-mask beat
  beat_t   : 0..BEATS-1;
  count_t  : 0..BEATS;
  pulse_t  : 0..LIMIT+1;
  applied_t: 0..LIMIT+3;
  credit_t : 0..READ_DEPTH;
  op_t     : enum { PROGRAM, READ };

  command_t : record
    op    : op_t;
    line  : line_t;
    gen   : boolean;                 -- READ: generation bit of the slot
    remap : boolean;                 -- PROGRAM: remap pulse
  end;

  write_beat_t : record
    line : line_t;
    index: beat_t;
  end;

  read_beat_t : record
    line : line_t;
    gen  : boolean;
    index: beat_t;
  end;

  -- loop slot steps
  phase_t : enum { FREE, POST_READ, WAIT_READ, DECIDE, POST_PROGRAM, PUSH_BEATS };

  slot_rec : record
    phase      : phase_t;
    line       : line_t;
    pulses     : pulse_t;            -- PROGRAMs a completed verify has seen
    pending    : boolean;            -- PROGRAM posted, not yet seen by a verify
    remapped   : boolean;
    remap_step : boolean;            -- remap pulse not yet verified
    gen        : boolean;
    beats      : count_t;            -- beats of the PROGRAM pushed or READ popped
  end;

  -- media sequencer
  sequencer_t : enum { RUN, FLUSH, HOLD, MEDIA_RESET };

  line_state_t : enum { WAITING, ACTIVE, RETIRED, CLEARED };

var
  -- core side
  slot          : array [slot_t] of slot_rec;
  read_order    : array [0..LINES-1] of slot_t;   -- posted READs, oldest first
  read_posted   : 0..LINES;
  credits       : credit_t;
  next_line     : 1..LINE_COUNT+1;
  core_reset    : boolean;
  link_seen     : boolean;                         -- link_up after the core synchronizer

  -- FIFOs
  cmd_fifo      : array [0..CMD_DEPTH-1] of command_t;
  cmd_count     : 0..CMD_DEPTH;
  write_fifo    : array [0..WRITE_DEPTH-1] of write_beat_t;
  write_count   : 0..WRITE_DEPTH;
  read_fifo     : array [0..READ_DEPTH-1] of read_beat_t;
  read_count    : 0..READ_DEPTH;

  -- media side
  sequencer     : sequencer_t;
  link_up       : boolean;
  write_owed    : 0..BEATS*PHY_DEPTH;
  read_owed     : 0..BEATS*PHY_DEPTH;
  phy_queue     : array [0..PHY_DEPTH-1] of command_t;
  phy_count     : 0..PHY_DEPTH;
  phy_beat      : count_t;                         -- beats done of the head command
  phy_zero      : boolean;                         -- head PROGRAM got a zero-mask beat

  -- reset budget
  media_left    : 0..MEDIA_RESETS;
  core_left     : 0..CORE_RESETS;

  -- observers
  line_state    : array [1..LINE_COUNT] of line_state_t;
  applied       : array [1..LINE_COUNT] of applied_t;
  remap_applied : array [1..LINE_COUNT] of boolean;
  misread       : boolean;
  misframed     : boolean;
  unpulsed_remap: boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_slot(s: slot_t);
begin
  slot[s].phase := FREE;
  undefine slot[s].line;
  undefine slot[s].pulses;
  undefine slot[s].pending;
  undefine slot[s].remapped;
  undefine slot[s].remap_step;
  undefine slot[s].gen;
  undefine slot[s].beats;
end;

procedure clear_command_fifo();
begin
  cmd_count := 0;
  undefine cmd_fifo;
end;

procedure clear_write_fifo();
begin
  write_count := 0;
  undefine write_fifo;
end;

procedure clear_read_fifo();
begin
  read_count := 0;
  undefine read_fifo;
end;

procedure clear_read_order();
begin
  read_posted := 0;
  undefine read_order;
  credits := READ_DEPTH;
end;

procedure push_command(op: op_t; line: line_t; gen: boolean; remap: boolean);
begin
  cmd_fifo[cmd_count].op := op;
  cmd_fifo[cmd_count].line := line;
  if op = READ then
    cmd_fifo[cmd_count].gen := gen;
  else
    cmd_fifo[cmd_count].remap := remap;
  endif;
  cmd_count := cmd_count + 1;
end;

procedure pop_command();
begin
  for i: 0..CMD_DEPTH-2 do
    if i + 1 < cmd_count then
      cmd_fifo[i] := cmd_fifo[i+1];
    endif;
  endfor;
  undefine cmd_fifo[cmd_count-1];
  cmd_count := cmd_count - 1;
end;

procedure pop_write();
begin
  for i: 0..WRITE_DEPTH-2 do
    if i + 1 < write_count then
      write_fifo[i] := write_fifo[i+1];
    endif;
  endfor;
  undefine write_fifo[write_count-1];
  write_count := write_count - 1;
end;

procedure pop_read();
begin
  for i: 0..READ_DEPTH-2 do
    if i + 1 < read_count then
      read_fifo[i] := read_fifo[i+1];
    endif;
  endfor;
  undefine read_fifo[read_count-1];
  read_count := read_count - 1;
end;

procedure pop_phy();
begin
  for i: 0..PHY_DEPTH-2 do
    if i + 1 < phy_count then
      phy_queue[i] := phy_queue[i+1];
    endif;
  endfor;
  undefine phy_queue[phy_count-1];
  phy_count := phy_count - 1;
  phy_beat := 0;
  phy_zero := false;
end;

procedure retire(s: slot_t);
begin
  if line_state[slot[s].line] != ACTIVE then
    error "retire of a line that is not in the loop";
  endif;
  if slot[s].remapped & !remap_applied[slot[s].line] then
    unpulsed_remap := true;
  endif;
  line_state[slot[s].line] := RETIRED;
  clear_slot(s);
end;

-- A replay discards the step in flight and keeps only pulses a verify has seen.
procedure replay(s: slot_t);
begin
  if slot[s].phase != FREE then
    slot[s].phase := POST_READ;
    slot[s].pending := false;
    slot[s].beats := 0;
  endif;
end;

function program_owner_other(s: slot_t): boolean;
begin
  for o: slot_t do
    if o != s & slot[o].phase = PUSH_BEATS then
      return true;
    endif;
  endfor;
  return false;
end;

-- The core half accepts pushes only while both resets are off and the loop sees the link.
function link_open(): boolean;
begin
  return !core_reset & link_seen & sequencer != MEDIA_RESET;
end;

-- ============================================================================
-- Loop (core domain)
-- ============================================================================

ruleset s: slot_t do

  rule "admit line"
    !core_reset & slot[s].phase = FREE & next_line <= LINE_COUNT
  ==>
  begin
    slot[s].phase := POST_READ;
    slot[s].line := next_line;
    slot[s].pulses := 0;
    slot[s].pending := false;
    slot[s].remapped := false;
    slot[s].remap_step := false;
    slot[s].gen := false;
    slot[s].beats := 0;
    line_state[next_line] := ACTIVE;
    next_line := next_line + 1;
  end;

  rule "post verify READ"
    link_open() & slot[s].phase = POST_READ & cmd_count < CMD_DEPTH & credits >= BEATS
  ==>
  begin
    slot[s].gen := !slot[s].gen;
    push_command(READ, slot[s].line, slot[s].gen, false);
    credits := credits - BEATS;
    read_order[read_posted] := s;
    read_posted := read_posted + 1;
    slot[s].phase := WAIT_READ;
    slot[s].beats := 0;
  end;

  rule "post PROGRAM"
    link_open() & slot[s].phase = POST_PROGRAM & cmd_count < CMD_DEPTH & !program_owner_other(s)
  ==>
  begin
    push_command(PROGRAM, slot[s].line, false, slot[s].remap_step);
    slot[s].pending := true;
    slot[s].phase := PUSH_BEATS;
    slot[s].beats := 0;
  end;

  rule "push PROGRAM beat"
    link_open() & slot[s].phase = PUSH_BEATS & write_count < WRITE_DEPTH
  ==>
  begin
    write_fifo[write_count].line := slot[s].line;
    write_fifo[write_count].index := slot[s].beats;
    write_count := write_count + 1;
    slot[s].beats := slot[s].beats + 1;
    if slot[s].beats = BEATS then
      slot[s].phase := POST_READ;
      slot[s].beats := 0;
    endif;
  end;

  -- decisions after a completed verify
  rule "decide retire"
    !core_reset & slot[s].phase = DECIDE
  ==>
  begin
    retire(s);
  end;

  rule "decide PROGRAM"
    !core_reset & slot[s].phase = DECIDE & !slot[s].remap_step & !slot[s].remapped
      & slot[s].pulses < LIMIT
  ==>
  begin
    slot[s].phase := POST_PROGRAM;
  end;

  rule "decide remap"
    !core_reset & slot[s].phase = DECIDE & !slot[s].remap_step & !slot[s].remapped
      & slot[s].pulses = LIMIT
  ==>
  begin
    slot[s].remapped := true;
    slot[s].remap_step := true;
    slot[s].phase := POST_PROGRAM;
  end;

end;

-- Beats the sequencer pushed before it saw a core reset stay in the FIFO until it
-- clears its half, so the loop pops only while it sees the link up.
rule "pop readback beat"
  !core_reset & link_seen & read_count > 0
==>
var s: slot_t;
begin
  -- a beat with no READ posted is a burst that no verify asked for
  if read_posted = 0 then
    misread := true;
    pop_read();
    return;
  endif;
  s := read_order[0];
  if slot[s].phase != WAIT_READ then
    error "readback beat for a slot that is not waiting";
  endif;
  if read_fifo[0].line != slot[s].line | read_fifo[0].gen != slot[s].gen
     | read_fifo[0].index != slot[s].beats then
    misread := true;
  endif;
  pop_read();
  credits := credits + 1;
  slot[s].beats := slot[s].beats + 1;
  if slot[s].beats = BEATS then
    for i: 0..LINES-2 do
      if i + 1 < read_posted then
        read_order[i] := read_order[i+1];
      endif;
    endfor;
    undefine read_order[read_posted-1];
    read_posted := read_posted - 1;
    slot[s].beats := 0;
    if slot[s].pending then
      -- after a remap pulse this is the final verify, and retire is its only outcome
      slot[s].pulses := slot[s].pulses + 1;
      slot[s].pending := false;
      slot[s].remap_step := false;
      slot[s].phase := DECIDE;
    elsif slot[s].remap_step then
      -- replay READ of a remap step: send the remap pulse again
      slot[s].phase := POST_PROGRAM;
    else
      slot[s].phase := DECIDE;
    endif;
  endif;
end;

rule "loop sees link down"
  !core_reset & link_seen & !link_up
==>
begin
  link_seen := false;
  for s: slot_t do
    replay(s);
  endfor;
  clear_read_order();
end;

rule "loop sees link up"
  !core_reset & !link_seen & link_up
==>
begin
  link_seen := true;
end;

-- ============================================================================
-- Core reset alone
-- ============================================================================

rule "core reset asserted"
  !core_reset & core_left > 0
==>
begin
  core_left := core_left - 1;
  core_reset := true;
  for s: slot_t do
    if slot[s].phase != FREE then
      line_state[slot[s].line] := CLEARED;
    endif;
    clear_slot(s);
  endfor;
  clear_read_order();
  link_seen := false;
  -- core halves: the media side still sees the command and beat entries until it reacts
  clear_read_fifo();
end;

rule "media sees core reset"
  core_reset & sequencer = RUN
==>
begin
  sequencer := FLUSH;
  link_up := false;
end;

-- The reset is longer than its synchronizer into the media domain.
rule "core reset released"
  core_reset & sequencer != RUN
==>
begin
  core_reset := false;
end;

-- ============================================================================
-- Media sequencer and PHY (media domain)
-- ============================================================================

rule "sequencer sends command"
  sequencer = RUN & cmd_count > 0 & phy_count < PHY_DEPTH
==>
begin
  phy_queue[phy_count] := cmd_fifo[0];
  phy_count := phy_count + 1;
  if cmd_fifo[0].op = PROGRAM then
    write_owed := write_owed + BEATS;
  else
    read_owed := read_owed + BEATS;
  endif;
  pop_command();
end;

rule "PHY takes write beat"
  sequencer = RUN & write_owed > 0 & write_count > 0
    & phy_count > 0 & phy_queue[0].op = PROGRAM
==>
begin
  if write_fifo[0].line != phy_queue[0].line | write_fifo[0].index != phy_beat then
    misframed := true;
  endif;
  pop_write();
  write_owed := write_owed - 1;
  phy_beat := phy_beat + 1;
  if phy_beat = BEATS then
    if !phy_zero then
      applied[phy_queue[0].line] := applied[phy_queue[0].line] + 1;
      if phy_queue[0].remap then
        remap_applied[phy_queue[0].line] := true;
      endif;
    endif;
    pop_phy();
  endif;
end;

rule "PHY takes zero-mask beat"
  sequencer = FLUSH & write_owed > 0 & phy_count > 0 & phy_queue[0].op = PROGRAM
==>
begin
  write_owed := write_owed - 1;
  phy_zero := true;
  phy_beat := phy_beat + 1;
  if phy_beat = BEATS then
    pop_phy();
  endif;
end;

rule "PHY returns read beat"
  phy_count > 0 & phy_queue[0].op = READ
==>
begin
  if read_owed = 0 then
    error "read beat the sequencer does not expect";
  endif;
  read_owed := read_owed - 1;
  if sequencer = RUN then
    if read_count = READ_DEPTH then
      error "readback FIFO overrun";
    endif;
    read_fifo[read_count].line := phy_queue[0].line;
    read_fifo[read_count].gen := phy_queue[0].gen;
    read_fifo[read_count].index := phy_beat;
    read_count := read_count + 1;
  endif;
  phy_beat := phy_beat + 1;
  if phy_beat = BEATS then
    pop_phy();
  endif;
end;

rule "sequencer clears media halves"
  sequencer = FLUSH & write_owed = 0 & read_owed = 0
==>
begin
  clear_command_fifo();
  clear_write_fifo();
  clear_read_fifo();
  sequencer := HOLD;
end;

rule "link up after core reset"
  sequencer = HOLD & !core_reset
==>
begin
  sequencer := RUN;
  link_up := true;
end;

-- ============================================================================
-- Media reset alone
-- ============================================================================

rule "media reset asserted"
  sequencer != MEDIA_RESET & media_left > 0
==>
begin
  media_left := media_left - 1;
  sequencer := MEDIA_RESET;
  link_up := false;
  phy_count := 0;
  undefine phy_queue;
  phy_beat := 0;
  phy_zero := false;
  write_owed := 0;
  read_owed := 0;
  clear_command_fifo();
  clear_write_fifo();
  clear_read_fifo();
end;

-- The reset is longer than the loop's link_up synchronizer.
rule "media reset released"
  sequencer = MEDIA_RESET & !link_seen
==>
begin
  if core_reset then
    sequencer := HOLD;
  else
    sequencer := RUN;
    link_up := true;
  endif;
end;

rule "no further resets"
  media_left > 0 | core_left > 0
==>
begin
  media_left := 0;
  core_left := 0;
end;

rule "all lines finished"
  next_line = LINE_COUNT + 1 & forall s: slot_t do slot[s].phase = FREE endforall
==>
begin
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for s: slot_t do
    clear_slot(s);
  endfor;
  clear_read_order();
  next_line := 1;
  core_reset := false;
  link_seen := true;
  clear_command_fifo();
  clear_write_fifo();
  clear_read_fifo();
  sequencer := RUN;
  link_up := true;
  write_owed := 0;
  read_owed := 0;
  phy_count := 0;
  undefine phy_queue;
  phy_beat := 0;
  phy_zero := false;
  media_left := MEDIA_RESETS;
  core_left := CORE_RESETS;
  for l: 1..LINE_COUNT do
    line_state[l] := WAITING;
    applied[l] := 0;
    remap_applied[l] := false;
  endfor;
  misread := false;
  misframed := false;
  unpulsed_remap := false;
end;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "verify reads only its own burst"
  !misread;

invariant "PROGRAM bursts framed"
  !misframed;

invariant "pulse count only counts applied pulses"
  forall s: slot_t do
    slot[s].phase != FREE -> slot[s].pulses <= applied[slot[s].line]
  endforall;

invariant "remapped line verified after its remap pulse"
  !unpulsed_remap;

invariant "admitted line held by exactly one slot"
  forall l: 1..LINE_COUNT do
    (line_state[l] = ACTIVE ->
       exists s: slot_t do slot[s].phase != FREE & slot[s].line = l endexists)
  endforall
  & forall a: slot_t do forall b: slot_t do
      (a != b & slot[a].phase != FREE & slot[b].phase != FREE) -> slot[a].line != slot[b].line
    endforall endforall;

invariant "slots hold only active lines"
  forall s: slot_t do
    slot[s].phase != FREE -> line_state[slot[s].line] = ACTIVE
  endforall;
