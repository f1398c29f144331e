const
  WORDS: 2;                  -- words per packet
  PACKETS: 2;                -- packets per subframe
  PIXELS: 4;                 -- WORDS x PACKETS
  SUBFRAMES: 2;              -- per frame
  FRAMES: 4;                 -- frame number modulo, for the checks only
  PAUSE_BUDGET: 2;           -- solve slots that may be held back per frame
  SLOT: 8;

type
  pixel_t: 0..PIXELS-1;
  word_t: 0..WORDS-1;
  packet_index_t: 0..PACKETS-1;
  sub_t: 0..SUBFRAMES-1;
  frame_t: 0..FRAMES-1;
  phase_t: 0..SLOT-1;
  pause_t: 0..PAUSE_BUDGET;
  kind_t: enum { UNKNOWN, ZERO, SUM, GARBAGE };

  -- A bank word as the checks see it: the sum of subframes 0 to count-1 of
  -- one frame, zero, or anything else.
  value_t: record
    kind: kind_t;
    frame: frame_t;
    count: 1..SUBFRAMES;
  end;

  accumulate_command_t: record
    valid: boolean;
    pixel: pixel_t;
    frame: frame_t;
    sub: sub_t;
  end;

  solve_command_t: record
    valid: boolean;
    pixel: pixel_t;
    frame: frame_t;
  end;

var
  phase: phase_t;

  -- BANK AND LANE PIPELINE
  bank: array [pixel_t] of value_t;
  accumulate: accumulate_command_t;    -- command of the slot in progress
  solve: solve_command_t;
  read_data: value_t;                  -- accumulate read, held to the write

  -- SEQUENCER: ACCUMULATE SIDE
  resync: boolean;                     -- waits for the next frame's subframe 0
  released: boolean;                   -- slots of a released position remain
  frame: frame_t;
  sub: sub_t;
  packet: packet_index_t;
  word: word_t;

  -- SEQUENCER: SOLVE SIDE
  solving: boolean;
  solve_start: boolean;                -- a solve pass starts in the next slot
  solve_frame: frame_t;
  solve_pixel: pixel_t;
  paused: pause_t;
  unread: array [pixel_t] of boolean;  -- clear interlock: sum not yet read

-- BANK VALUES

procedure set_zero(var v: value_t);
begin
  undefine v;
  v.kind := ZERO;
end;

function add_word(v: value_t; f: frame_t; s: sub_t): value_t;
var sum: value_t;
begin
  undefine sum;
  if s = 0 then
    sum.kind := SUM;
    sum.frame := f;
    sum.count := 1;
  elsif v.kind = SUM & v.frame = f & v.count = s then
    sum.kind := SUM;
    sum.frame := f;
    sum.count := s + 1;
  else
    sum.kind := GARBAGE;
  endif;
  return sum;
end;

-- SEQUENCER

procedure next_frame();
begin
  frame := (frame + 1) % FRAMES;
  sub := 0;
  packet := 0;
  word := 0;
end;

procedure issue_solve(hold: boolean);
begin
  undefine solve;
  solve.valid := false;
  if solve_start then
    solve_start := false;
    solving := true;
    solve_pixel := 0;
    paused := 0;
  endif;
  if solving & hold then
    paused := paused + 1;
  elsif solving then
    solve.valid := true;
    solve.pixel := solve_pixel;
    solve.frame := solve_frame;
    if solve_pixel = PIXELS-1 then
      solving := false;
      undefine solve_pixel;
      undefine solve_frame;
      undefine paused;
    else
      solve_pixel := solve_pixel + 1;
    endif;
  endif;
end;

procedure issue_accumulate(release: boolean);
var pixel: pixel_t;
begin
  undefine accumulate;
  accumulate.valid := false;
  if !released & release then
    released := true;
    word := 0;
    resync := false;
  endif;
  if released then
    pixel := packet * WORDS + word;
    -- The interlock looks at the table as the slot starts, so an accumulate
    -- never shares a slot with the solver read of its own pixel.
    if !unread[pixel] then
      accumulate.valid := true;
      accumulate.pixel := pixel;
      accumulate.frame := frame;
      accumulate.sub := sub;
      if word < WORDS-1 then
        word := word + 1;
      else
        released := false;
        word := 0;
        if packet < PACKETS-1 then
          packet := packet + 1;
        elsif sub < SUBFRAMES-1 then
          packet := 0;
          sub := sub + 1;
        else
          if solving | solve_start then
            error "a solve pass starts before the previous one ends";
          endif;
          solve_start := true;
          solve_frame := frame;
          for p: pixel_t do
            unread[p] := true;
          endfor;
          next_frame();
        endif;
      endif;
    endif;
  endif;
end;

-- The sequencer decides each slot as it starts: whether the lanes release
-- the expected position, whether a solve slot is held back for the merge,
-- and whether the gap timeout aborts the frame being accumulated.
ruleset release: boolean; hold: boolean; abort: boolean do
  rule "slot starts"
    phase = 0
    & (release -> !released & !abort)
    & (hold -> (solving | solve_start) & (solving -> paused < PAUSE_BUDGET) & (solve_start -> PAUSE_BUDGET > 0))
    & (abort -> !resync & !released)
  ==>
  begin
    -- An abort leaves the interlock and the running solve pass alone. Only a
    -- core reset returns the interlock to "read", because it also ends the pass.
    if abort then
      resync := true;
      next_frame();
    endif;
    issue_solve(hold);
    issue_accumulate(release);
    if solve.valid then
      unread[solve.pixel] := false;
    endif;
    phase := 1;
  end;
endruleset;

-- LANE AND BANK, ONE CYCLE PER STEP

rule "cycle"
  phase != 0
==>
begin
  switch phase
  case 1:
    if accumulate.valid then
      read_data := bank[accumulate.pixel];
    endif;
  case 3:
    if solve.valid then
      if bank[solve.pixel].kind != SUM | bank[solve.pixel].frame != solve.frame | bank[solve.pixel].count != SUBFRAMES then
        error "solver reads an incomplete or foreign sum";
      endif;
    endif;
  case 5:
    if accumulate.valid then
      bank[accumulate.pixel] := add_word(read_data, accumulate.frame, accumulate.sub);
      undefine read_data;
    endif;
  case 7:
    if solve.valid then
      set_zero(bank[solve.pixel]);
    endif;
  endswitch;
  phase := (phase + 1) % SLOT;
  if phase = 0 then
    undefine accumulate;
    accumulate.valid := false;
    undefine solve;
    solve.valid := false;
  endif;
end;

-- The reset kills the slot in progress and leaves the bank as it is. The
-- interlock returns to "read" and the next frame starts at its subframe 0.
rule "core reset"
  true
==>
begin
  phase := 0;
  undefine accumulate;
  accumulate.valid := false;
  undefine solve;
  solve.valid := false;
  undefine read_data;
  resync := true;
  released := false;
  next_frame();
  solving := false;
  solve_start := false;
  undefine solve_frame;
  undefine solve_pixel;
  undefine paused;
  for p: pixel_t do
    unread[p] := false;
  endfor;
end;

startstate
begin
  phase := 0;
  for p: pixel_t do
    undefine bank[p];
    bank[p].kind := UNKNOWN;
    unread[p] := false;
  endfor;
  undefine accumulate;
  accumulate.valid := false;
  undefine solve;
  solve.valid := false;
  undefine read_data;
  resync := true;
  released := false;
  frame := 0;
  sub := 0;
  packet := 0;
  word := 0;
  solving := false;
  solve_start := false;
  undefine solve_frame;
  undefine solve_pixel;
  undefine paused;
end;

-- PROPERTIES

invariant "no word is added to a stale sum or follows a cleared subframe 0"
  forall p: pixel_t do
    bank[p].kind != GARBAGE
  endforall;

liveness "every solve pass ends"
  !solving & !solve_start;

liveness "every released position is accumulated"
  !released;
