const
  LANES: 2;
  PACKETS: 2;                -- per subframe
  SUBFRAMES: 2;              -- per frame
  TAGS: 4;                   -- frame tag modulo
  FRAMES: 8;                 -- true frame number modulo, for the checks only
  POSITIONS: 32;             -- FRAMES x SUBFRAMES x PACKETS
  CHANNEL: 2;                -- packets on the wire, receiver and elastic buffer
  DESKEW: 2;                 -- complete packets in the deskew FIFO
  WINDOW: 2;                 -- sensor lead over the sequencer, in positions

type
  lane_t: 0..LANES-1;
  frame_t: 0..FRAMES-1;
  sub_t: 0..SUBFRAMES-1;
  packet_index_t: 0..PACKETS-1;
  channel_count_t: 0..CHANNEL;
  deskew_count_t: 0..DESKEW;
  order_t: enum { BEHIND, EQUAL, AHEAD };
  mode_t: enum { RESYNC, RUN };
  fault_t: enum { NONE, BROKEN, LATE, REPEATED };

  position_t: record
    frame: frame_t;          -- the hardware sees only frame mod TAGS
    sub: sub_t;
    packet: packet_index_t;
  end;

  packet_t: record
    position: position_t;    -- also names the data that the packet carries
    good: boolean;           -- completes with a good CRC
    late: boolean;           -- completes after the release deadline
  end;

  accumulate_t: record
    busy: boolean;
    data: boolean;           -- words from a packet, else zeros
    source: position_t;      -- position of the packet whose words are used
  end;

var
  -- SENSOR AND LINK
  sensor: position_t;        -- next position that the sensor sends
  channel: array [lane_t] of array [0..CHANNEL-1] of packet_t;
  channel_count: array [lane_t] of channel_count_t;
  dead: array [lane_t] of boolean;

  -- LANE CORE SIDE
  deskew: array [lane_t] of array [0..DESKEW-1] of position_t;
  deskew_count: array [lane_t] of deskew_count_t;
  accumulate: array [lane_t] of accumulate_t;
  have: array [lane_t] of boolean;   -- seq_have as the sequencer sees it

  -- SEQUENCER
  mode: mode_t;
  expected: position_t;
  started: boolean;          -- the gap timer runs
  deadline: boolean;         -- the release deadline timer runs
  frame_open: boolean;       -- the frame of E has released a position
  released: position_t;      -- position of the slots in progress

  -- CHECKS
  done: array [lane_t] of array [sub_t] of array [packet_index_t] of boolean;
  clean: boolean;            -- no fault or reset so far
  lossy: boolean;            -- a position was zero-filled or a deskew FIFO overflowed
  moved: boolean;            -- the last step was a sequencer step

-- POSITIONS

function tag(p: position_t): 0..TAGS-1;
begin
  return p.frame % TAGS;
end;

function linear(p: position_t): 0..POSITIONS-1;
begin
  return (p.frame * SUBFRAMES + p.sub) * PACKETS + p.packet;
end;

function distance(a: position_t; b: position_t): 0..POSITIONS-1;
begin
  return (linear(a) + POSITIONS - linear(b)) % POSITIONS;
end;

function next_position(p: position_t): position_t;
var n: position_t;
begin
  n := p;
  if p.packet < PACKETS-1 then
    n.packet := p.packet + 1;
  else
    n.packet := 0;
    if p.sub < SUBFRAMES-1 then
      n.sub := p.sub + 1;
    else
      n.sub := 0;
      n.frame := (p.frame + 1) % FRAMES;
    endif;
  endif;
  return n;
end;

function last_of_frame(p: position_t): boolean;
begin
  return p.sub = SUBFRAMES-1 & p.packet = PACKETS-1;
end;

function frame_start(p: position_t): boolean;
begin
  return p.sub = 0 & p.packet = 0;
end;

-- The hardware comparison, on the tag and the in-frame index only.
function compare(head: position_t; e: position_t): order_t;
var difference: 0..TAGS-1;
var h: 0..SUBFRAMES*PACKETS-1;
var x: 0..SUBFRAMES*PACKETS-1;
begin
  difference := (tag(head) + TAGS - tag(e)) % TAGS;
  if difference = 0 then
    h := head.sub * PACKETS + head.packet;
    x := e.sub * PACKETS + e.packet;
    if h < x then
      return BEHIND;
    elsif h = x then
      return EQUAL;
    else
      return AHEAD;
    endif;
  elsif difference < TAGS / 2 then
    return AHEAD;
  else
    return BEHIND;
  endif;
end;

-- LANE STATE

function holds(l: lane_t): boolean;
begin
  if deskew_count[l] = 0 then
    return false;
  elsif mode = RESYNC then
    return frame_start(deskew[l][0]);
  else
    return compare(deskew[l][0], expected) != BEHIND;
  endif;
end;

function head_is_expected(l: lane_t): boolean;
begin
  return deskew_count[l] > 0 & compare(deskew[l][0], expected) = EQUAL;
end;

-- A good packet still on its way that will make the lane hold E, unless a
-- fault marked it late.
function arriving(l: lane_t): boolean;
begin
  for i: 0..CHANNEL-1 do
    if i < channel_count[l] then
      if channel[l][i].good & !channel[l][i].late & compare(channel[l][i].position, expected) != BEHIND then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure pop_deskew(l: lane_t);
begin
  for i: 0..DESKEW-2 do
    if i + 1 < deskew_count[l] then
      deskew[l][i] := deskew[l][i+1];
    endif;
  endfor;
  undefine deskew[l][deskew_count[l]-1];
  deskew_count[l] := deskew_count[l] - 1;
end;

procedure remove_channel(l: lane_t; index: 0..CHANNEL-1);
begin
  for i: 0..CHANNEL-2 do
    if i >= index & i + 1 < channel_count[l] then
      channel[l][i] := channel[l][i+1];
    endif;
  endfor;
  undefine channel[l][channel_count[l]-1];
  channel_count[l] := channel_count[l] - 1;
end;

procedure flush_channel(l: lane_t);
begin
  undefine channel[l];
  channel_count[l] := 0;
end;

-- Heads behind E (in resync, heads not at subframe 0, packet 0) go at once.
procedure settle();
begin
  for l: lane_t do
    while deskew_count[l] > 0 & !holds(l) do
      pop_deskew(l);
    end;
  endfor;
end;

procedure clear_done();
begin
  for l: lane_t do
    for s: sub_t do
      for p: packet_index_t do
        done[l][s][p] := false;
      endfor;
    endfor;
  endfor;
end;

procedure forget_have();
begin
  for l: lane_t do
    have[l] := false;
  endfor;
  deadline := false;
end;

procedure enter_resync();
begin
  forget_have();
  mode := RESYNC;
  undefine expected;
  started := false;
  frame_open := false;
  clear_done();
  settle();
end;

-- SENSOR AND LINK FAULTS

-- One packet per step to every running lane, and a fault hits at most one
-- lane's copy. A lost packet still takes its time on the wire, so it is sent
-- as a broken packet (a CRC failure, a bad length or a lost SOP), which the
-- receiver discards like any other.
ruleset fault: fault_t; victim: lane_t do
  rule "sensor sends a packet"
    (fault = NONE -> victim = 0)
    & (mode = RUN -> distance(sensor, expected) < WINDOW)
    & (mode = RESYNC -> !exists l: lane_t do holds(l) endexists)
    & forall l: lane_t do dead[l] | channel_count[l] + (l = victim & fault = REPEATED ? 1 : 0) < CHANNEL endforall
  ==>
  begin
    for l: lane_t do
      if !dead[l] then
        channel[l][channel_count[l]].position := sensor;
        channel[l][channel_count[l]].good := !(l = victim & fault = BROKEN);
        channel[l][channel_count[l]].late := l = victim & fault = LATE;
        channel_count[l] := channel_count[l] + 1;
        if l = victim & fault = REPEATED then
          channel[l][channel_count[l]] := channel[l][channel_count[l]-1];
          channel_count[l] := channel_count[l] + 1;
        endif;
      endif;
    endfor;
    if fault != NONE then
      clean := false;
    endif;
    sensor := next_position(sensor);
    moved := false;
  end;
endruleset;

ruleset l: lane_t do

  -- Only neighbours swap, so a packet cannot be held back again and again.
  rule "packets reordered"
    channel_count[l] = 2 & channel[l][1].position = next_position(channel[l][0].position)
  ==>
  var first: packet_t;
  begin
    first := channel[l][0];
    channel[l][0] := channel[l][1];
    channel[l][1] := first;
    clean := false;
    moved := false;
  end;

  -- A receiver reset loses the packets in flight and the lane carries on.
  rule "receiver reset"
    !dead[l]
  ==>
  begin
    flush_channel(l);
    clean := false;
    moved := false;
  end;

  -- A stopped lane never returns, so progress cannot lean on it.
  rule "lane stops"
    !dead[l]
  ==>
  begin
    dead[l] := true;
    flush_channel(l);
    clean := false;
    moved := false;
  end;

    -- seq_have trails the lane by a few cycles.
  rule "seq_have follows"
    mode = RUN & have[l] != holds(l)
  ==>
  begin
    have[l] := holds(l);
    moved := false;
  end;

  -- RECEIVER TO DESKEW FIFO

  rule "packet completes"
    channel_count[l] > 0
  ==>
  var arrival: packet_t;
  begin
    arrival := channel[l][0];
    remove_channel(l, 0);
    if !arrival.good then
      -- discarded and counted as a CRC error
    elsif deskew_count[l] = DESKEW then
      lossy := true;
    else
      deskew[l][deskew_count[l]] := arrival.position;
      deskew_count[l] := deskew_count[l] + 1;
    endif;
    settle();
    moved := false;
  end;

endruleset;

-- SEQUENCER

rule "adopt the lowest lane's tag"
  mode = RESYNC & exists l: lane_t do holds(l) endexists
==>
var chosen: boolean;
begin
  chosen := false;
  for l: lane_t do
    if !chosen & holds(l) then
      expected := deskew[l][0];
      chosen := true;
    endif;
  endfor;
  mode := RUN;
  settle();
  moved := true;
end;

rule "deadline timer starts"
  mode = RUN & !deadline & exists l: lane_t do have[l] endexists
==>
begin
  deadline := true;
  moved := false;
end;

-- The deadline fires only where every lane that lacks E has no good packet
-- on its way for it, because 150 core cycles cover 12 words of skew. A
-- packet marked late stands for a lane that misses the deadline.
-- The decision takes the head out of the deskew FIFO. Left there, it would be
-- behind the new E and be discarded while its words are still being added.
rule "release"
  mode = RUN
  & !accumulate[0].busy
  & (forall l: lane_t do have[l] endforall
     | deadline & forall l: lane_t do holds(l) | !arriving(l) endforall)
==>
begin
  for l: lane_t do
    accumulate[l].busy := true;
    if head_is_expected(l) then
      accumulate[l].data := true;
      accumulate[l].source := deskew[l][0];
      pop_deskew(l);
    else
      accumulate[l].data := false;
      undefine accumulate[l].source;
      lossy := true;
    endif;
  endfor;
  if frame_start(expected) then
    for l: lane_t do
      for s: sub_t do
        for p: packet_index_t do
          if done[l][s][p] then
            error "frame starts with positions already accumulated";
          endif;
        endfor;
      endfor;
    endfor;
  endif;
  released := expected;
  expected := next_position(expected);
  started := true;
  frame_open := !last_of_frame(released);
  -- seq_have still answers for the old seq_pos until the lane has taken the
  -- new one, so the sequencer drops it here and waits for a fresh answer.
  forget_have();
  settle();
  moved := true;
end;

rule "accumulate slots done"
  accumulate[0].busy
==>
begin
  for l: lane_t do
    if done[l][released.sub][released.packet] then
      error "position accumulated twice";
    endif;
    done[l][released.sub][released.packet] := true;
    if accumulate[l].data & accumulate[l].source != released then
      error "packet data used at another position";
    endif;
  endfor;
  if last_of_frame(released) then
    for l: lane_t do
      for s: sub_t do
        for p: packet_index_t do
          if !done[l][s][p] then
            error "solve pass starts with a position never accumulated";
          endif;
        endfor;
      endfor;
    endfor;
    clear_done();
  endif;
  undefine accumulate;
  for l: lane_t do
    accumulate[l].busy := false;
  endfor;
  undefine released;
  moved := false;
end;

-- The gap timeout fires only where no lane holds E and no good packet is on
-- its way, because 2,048 core cycles are about six packet times.
rule "gap timeout aborts the frame"
  mode = RUN & started & frame_open & !accumulate[0].busy
  & forall l: lane_t do !holds(l) & !arriving(l) endforall
==>
begin
  enter_resync();
  moved := true;
end;

-- Between frames the same timeout only returns to resync. No frame has lost
-- anything, so no abort is counted, and a sensor that restarts with another
-- tag is still picked up.
rule "gap timeout between frames"
  mode = RUN & started & !frame_open & !accumulate[0].busy
  & forall l: lane_t do !holds(l) & !arriving(l) endforall
==>
begin
  enter_resync();
  moved := true;
end;

rule "core reset"
  true
==>
begin
  for l: lane_t do
    flush_channel(l);
    undefine deskew[l];
    deskew_count[l] := 0;
  endfor;
  undefine accumulate;
  for l: lane_t do
    accumulate[l].busy := false;
  endfor;
  undefine released;
  enter_resync();
  clean := false;
  moved := false;
end;

startstate
begin
  sensor.frame := 0;
  sensor.sub := 0;
  sensor.packet := 0;
  for l: lane_t do
    undefine channel[l];
    channel_count[l] := 0;
    dead[l] := false;
    have[l] := false;
    undefine deskew[l];
    deskew_count[l] := 0;
    undefine accumulate[l];
    accumulate[l].busy := false;
  endfor;
  undefine released;
  clean := true;
  lossy := false;
  moved := false;
  enter_resync();
end;

-- PROPERTIES

invariant "a run without faults fills no position"
  clean -> !lossy;

invariant "the deadline timer runs only while a lane holds E"
  deadline -> exists l: lane_t do holds(l) endexists;

liveness "the sequencer always moves on unless every lane has stopped"
  moved | forall l: lane_t do dead[l] endforall;
