-- Metadata read-modify-write in one bank with the scheduler's issue rules, one rule firing per clk edge.
--
-- One bank with two lines. A line's value is a version counter that every write-back advances, and
-- each operation carries the version that issue order says it must read. Left out: other banks (they
-- only take issue cycles away), queue depths behind the two heads, entry contents, ECC and clears.

const
  -- An operation is held while one on the same line was issued two cycles earlier.
  SAME_LINE_RULE : true;
  -- A bank takes no operation one cycle after one it took.
  NEXT_CYCLE_RULE : true;
  -- A bank takes no operation three cycles after one it took.
  THIRD_CYCLE_RULE : true;
  VERSIONS : 4;

type
  line_t : 0..1;
  version_t : 0..VERSIONS - 1;
  request_t : record
    line : line_t;
    writes : boolean;
  end;
  operation_t : record
    line : line_t;
    writes : boolean;
    expect : version_t;
    seen : version_t;
  end;

var
  lookup_head : request_t;
  update_head : request_t;
  issue : operation_t;
  stage : array [0..3] of operation_t;
  sram : array [line_t] of version_t;
  issued : array [line_t] of version_t;

-- stage[0] is the bank request register (edge r), stage[1] holds the SRAM output (r + 1), stage[2]
-- the raw line register (r + 2) and stage[3] the response register (r + 3); the write-back is r + 4.
-- The scheduler runs after the shift, so stage[k] then holds the operation issued k + 1 cycles earlier.

function eligible(request : request_t) : boolean;
begin
  if NEXT_CYCLE_RULE & !isundefined(stage[0].line) then
    return false;
  endif;
  if THIRD_CYCLE_RULE & !isundefined(stage[2].line) then
    return false;
  endif;
  if SAME_LINE_RULE & !isundefined(stage[1].line) then
    if stage[1].line = request.line then
      return false;
    endif;
  endif;
  return true;
end;

procedure move(var target : operation_t; source : operation_t);
begin
  undefine target;
  if !isundefined(source.line) then
    target.line := source.line;
    target.writes := source.writes;
    target.expect := source.expect;
    if !isundefined(source.seen) then
      target.seen := source.seen;
    endif;
  endif;
end;

procedure take(request : request_t);
begin
  issue.line := request.line;
  issue.writes := request.writes;
  issue.expect := issued[request.line];
  if request.writes then
    issued[request.line] := (issued[request.line] + 1) % VERSIONS;
  endif;
end;

startstate
begin
  undefine lookup_head;
  undefine update_head;
  undefine issue;
  undefine stage;
  for l : line_t do
    sram[l] := 0;
    issued[l] := 0;
  endfor;
end;

-- A new lookup (1 to 4: line and whether it will move an entry) or update (1 to 2: line) may
-- reach an empty queue head in any cycle.
ruleset lookup_arrival : 0..4; update_arrival : 0..2 do
rule "clock edge"
var
  reading : boolean;
  writing : boolean;
  lookup_taken : boolean;
begin
  reading := !isundefined(stage[0].line);
  writing := false;
  if !isundefined(stage[3].line) then
    writing := stage[3].writes;
  endif;
  assert !(reading & writing) "SRAM read and write-back in one cycle";

  -- write-back of the operation in the response register
  if writing then
    assert sram[stage[3].line] = stage[3].expect "write-back out of issue order";
    sram[stage[3].line] := (stage[3].seen + 1) % VERSIONS;
  endif;

  -- SRAM read of the operation in the request register
  if reading then
    stage[0].seen := sram[stage[0].line];
    assert stage[0].seen = stage[0].expect "read of a stale line";
  endif;

  move(stage[3], stage[2]);
  move(stage[2], stage[1]);
  move(stage[1], stage[0]);
  move(stage[0], issue);
  undefine issue;

  -- scheduler: lookups ahead of updates
  lookup_taken := false;
  if !isundefined(lookup_head.line) then
    if eligible(lookup_head) then
      take(lookup_head);
      undefine lookup_head;
      lookup_taken := true;
    endif;
  endif;
  if !lookup_taken & !isundefined(update_head.line) then
    if eligible(update_head) then
      take(update_head);
      undefine update_head;
    endif;
  endif;

  -- new work
  if isundefined(lookup_head.line) & lookup_arrival != 0 then
    lookup_head.line := (lookup_arrival - 1) / 2;
    lookup_head.writes := (lookup_arrival - 1) % 2 = 1;
  endif;
  if isundefined(update_head.line) & update_arrival != 0 then
    update_head.line := update_arrival - 1;
    update_head.writes := true;
  endif;
end;
end;

liveness "a waiting lookup is issued"
  isundefined(lookup_head.line);

liveness "a waiting update is issued"
  isundefined(update_head.line);
