const
  TIME_LAST : 1;
  DEPTH : 8;
  THRESHOLD : 6;
  STRICT_PASS : false;
  SINK_STALLS : true;

type
  Time : 0..TIME_LAST;
  Mark : 0..TIME_LAST + 1;
  Fill : 0..DEPTH;
  Input : 0..1;
  Burst : 0..2;
  Shape : 0..(TIME_LAST + 1) * (TIME_LAST + 4) / 2;

  Link : record
    count : Burst;
    time : array [0..1] of Time;
    mark : Mark;
  end;

  Queue : record
    count : Fill;
    time : array [0..DEPTH - 1] of Time;
  end;

var
  link : array [Input] of Link;
  floor : array [Input] of Mark;
  tile_ready : array [Input] of boolean;

  queue : array [Input] of Queue;
  mark : array [Input] of Mark;
  ready : array [Input] of boolean;

  last_out : Time;
  out_mark : Mark;
  held : array [Input] of 0..DEPTH + 2;

-- source shapes
-- shape 0 sends nothing, shapes 1 to TIME_LAST + 1 send one cluster, and the
-- rest send two as ordered pairs of times

function sends(shape : Shape) : Burst;
begin
  if shape = 0 then
    return 0;
  elsif shape <= TIME_LAST + 1 then
    return 1;
  else
    return 2;
  endif;
end;

function first_time(shape : Shape) : Time;
var
  rest : 0..(TIME_LAST + 1) * (TIME_LAST + 4) / 2;
begin
  if shape <= TIME_LAST + 1 then
    if shape = 0 then
      return 0;
    endif;
    return shape - 1;
  endif;
  rest := shape - TIME_LAST - 2;
  for a : Time do
    if rest <= TIME_LAST - a then
      return a;
    endif;
    rest := rest - (TIME_LAST + 1 - a);
  endfor;
  return 0;
end;

function second_time(shape : Shape) : Time;
var
  rest : 0..(TIME_LAST + 1) * (TIME_LAST + 4) / 2;
begin
  if shape <= TIME_LAST + 1 then
    return first_time(shape);
  endif;
  rest := shape - TIME_LAST - 2;
  for a : Time do
    if rest <= TIME_LAST - a then
      return a + rest;
    endif;
    rest := rest - (TIME_LAST + 1 - a);
  endfor;
  return 0;
end;

function allowed(i : Input; new_mark : Mark; shape : Shape) : boolean;
begin
  if new_mark < link[i].mark then
    return false;
  endif;
  if sends(shape) = 0 then
    return true;
  endif;
  return tile_ready[i] & first_time(shape) >= floor[i];
end;

-- pass rule

function front(i : Input; taken : Fill) : Mark;
begin
  if taken < queue[i].count then
    return queue[i].time[taken];
  endif;
  return mark[i];
end;

function eligible(i : Input; taken_own : Fill; taken_other : Fill) : boolean;
begin
  if taken_own >= queue[i].count then
    return false;
  endif;
  if STRICT_PASS then
    return queue[i].time[taken_own] < front(1 - i, taken_other);
  endif;
  return queue[i].time[taken_own] <= front(1 - i, taken_other);
end;

function smaller(a : Mark; b : Mark) : Mark;
begin
  if a < b then
    return a;
  endif;
  return b;
end;

function larger(a : Mark; b : Mark) : Mark;
begin
  if a > b then
    return a;
  endif;
  return b;
end;

-- time window
-- times are kept relative to the forwarded watermark, the oldest value still
-- live, so the short range behaves as an endless clock

procedure slide(shift : Mark);
begin
  if !isundefined(last_out) then
    if last_out < shift then
      undefine last_out;
    else
      last_out := last_out - shift;
    endif;
  endif;
  out_mark := out_mark - shift;
  for i : Input do
    link[i].mark := link[i].mark - shift;
    floor[i] := floor[i] - shift;
    mark[i] := mark[i] - shift;
    for k : Burst do
      if k < link[i].count then
        link[i].time[k] := link[i].time[k] - shift;
      endif;
    endfor;
    for k : Fill do
      if k < queue[i].count then
        queue[i].time[k] := queue[i].time[k] - shift;
      endif;
    endfor;
  endfor;
end;

startstate "reset"
begin
  for i : Input do
    link[i].count := 0;
    undefine link[i].time;
    link[i].mark := 0;
    floor[i] := 0;
    tile_ready[i] := true;
    queue[i].count := 0;
    undefine queue[i].time;
    mark[i] := 0;
    ready[i] := true;
    held[i] := 0;
  endfor;
  undefine last_out;
  out_mark := 0;
end;

ruleset mark0 : Mark; shape0 : Shape; mark1 : Mark; shape1 : Shape; accept : boolean do
  rule "cycle"
    allowed(0, mark0, shape0) & allowed(1, mark1, shape1) & (SINK_STALLS | accept)
  ==>
  var
    taken : array [Input] of Fill;
    pick : Input;
    passing : boolean;
    time : Time;
    watermark : Mark;
    remain : Fill;
    count : 0..DEPTH + 2;
    new_mark : array [Input] of Mark;
    shape : array [Input] of Shape;
  begin
    new_mark[0] := mark0;
    new_mark[1] := mark1;
    shape[0] := shape0;
    shape[1] := shape1;

    -- node passes up to two
    for i : Input do
      taken[i] := 0;
    endfor;
    for k := 1 to 2 do
      passing := false;
      if accept then
        if eligible(0, taken[0], taken[1]) then
          pick := 0;
          passing := true;
        elsif eligible(1, taken[1], taken[0]) then
          pick := 1;
          passing := true;
        endif;
      endif;
      if passing then
        time := queue[pick].time[taken[pick]];
        if !isundefined(last_out) then
          assert time >= last_out "output order";
        endif;
        assert time >= out_mark "output below its watermark";
        last_out := time;
        taken[pick] := taken[pick] + 1;
        held[pick] := held[pick] - 1;
      endif;
    endfor;

    -- forwarded watermark
    watermark := smaller(smaller(mark[0], mark[1]), smaller(front(0, 0), front(1, 0)));
    assert watermark >= out_mark "watermark fell";
    out_mark := watermark;

    -- node queues take the link registers
    for i : Input do
      remain := queue[i].count - taken[i];
      count := remain + link[i].count;
      if count > DEPTH then
        error "node queue overflow";
      endif;
      if taken[i] > 0 then
        for k := 0 to DEPTH - 2 do
          if k < remain then
            queue[i].time[k] := queue[i].time[k + taken[i]];
          endif;
        endfor;
      endif;
      for k : Burst do
        if k < link[i].count then
          queue[i].time[remain + k] := link[i].time[k];
        endif;
      endfor;
      if count < queue[i].count then
        for k := count to queue[i].count - 1 do
          undefine queue[i].time[k];
        endfor;
      endif;
      queue[i].count := count;
      mark[i] := link[i].mark;
    endfor;

    -- ready loop
    for i : Input do
      tile_ready[i] := ready[i];
      ready[i] := DEPTH - queue[i].count >= THRESHOLD;
    endfor;

    -- tiles load their output registers
    for i : Input do
      link[i].count := sends(shape[i]);
      undefine link[i].time;
      if link[i].count >= 1 then
        link[i].time[0] := first_time(shape[i]);
        floor[i] := larger(floor[i], first_time(shape[i]));
      endif;
      if link[i].count = 2 then
        link[i].time[1] := second_time(shape[i]);
        floor[i] := larger(floor[i], second_time(shape[i]));
      endif;
      link[i].mark := new_mark[i];
      floor[i] := larger(floor[i], new_mark[i]);
      held[i] := held[i] + link[i].count;
    endfor;

    -- slide the window
    -- a range error here means some live value fell below the watermark
    if out_mark > 0 then
      slide(out_mark);
    endif;
  endrule;
endruleset;

invariant "cluster count"
  forall i : Input do
    held[i] = queue[i].count + link[i].count
  endforall;

invariant "full rate"
  forall i : Input do
    queue[i].count <= 2 -> ready[i]
  endforall;

-- an empty input is always released by its rising watermark, so the node
-- can only hang when both inputs hold clusters and neither head may pass
invariant "progress"
  queue[0].count > 0 & queue[1].count > 0 ->
    eligible(0, 0, 0) | eligible(1, 0, 0);
