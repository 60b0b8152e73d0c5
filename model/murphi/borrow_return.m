-- Borrow and return handshake between the slice and the tag pipeline, one rule firing per clk edge.
--
-- We keep two borrowable banks (index 0 is the first borrowed, bank NUM_BANKS - 1, and index 1 the
-- next), one line per bank, a two-stage line command pipe and a two-stage metadata pipe. Left out:
-- the 16-cycle drain is "no earlier command of that bank still in the pipe", the 512 clears are one
-- step, slot moves are implied by the block's view of each bank, the ring and resets are absent, and
-- the tag pipeline's reads and writes stand for every line command.

const
  -- The tag pipeline takes a request only after it has seen w_bank_req low since its last
  -- acknowledge. Set to false to get the double-flush counterexample.
  SEEN_LOW_RULE : true;
  PIPE_DEPTH : 2;
  MD_DEPTH : 2;

type
  bank_t : 0..1;
  kind_t : enum { CMD_READ, CMD_WRITE, CMD_WRITEBACK };
  command_t : record
    bank : bank_t;
    kind : kind_t;
  end;
  view_t : enum { V_DATA, V_BORROWING, V_DRAIN, V_META, V_RETURNING };
  block_t : enum { B_IDLE, B_REQUEST, B_DRAIN, B_RETURN_DRAIN };
  mode_t : enum { M_DATA, M_FLUSH, M_LENT };
  choice_t : 0..5;

var
  -- port registers
  req : boolean;
  req_borrow : boolean;
  req_bank : bank_t;
  ack : boolean;
  ack_borrow : boolean;
  ack_bank : bank_t;

  -- block
  block : block_t;
  block_borrow : boolean;
  block_bank : bank_t;
  low_seen : boolean;
  view : array [bank_t] of view_t;
  md_pipe : array [0..MD_DEPTH - 1] of bank_t;

  -- tag pipeline
  tag_busy : boolean;
  tag_borrow : boolean;
  tag_bank : bank_t;
  seen_low : boolean;
  mode : array [bank_t] of mode_t;
  owes : array [bank_t] of boolean;
  command_pipe : array [0..PIPE_DEPTH - 1] of command_t;

  -- banks
  holds_dirty : array [bank_t] of boolean;

function commands_for(b : bank_t) : boolean;
begin
  for i : 0..PIPE_DEPTH - 1 do
    if !isundefined(command_pipe[i].bank) then
      if command_pipe[i].bank = b then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function metadata_for(b : bank_t) : boolean;
begin
  for i : 0..MD_DEPTH - 1 do
    if !isundefined(md_pipe[i]) then
      if md_pipe[i] = b then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function command_legal(choice : choice_t) : boolean;
begin
  if choice = 0 then
    return true;
  elsif choice = 5 then
    if !tag_busy then
      return false;
    endif;
    return tag_borrow & owes[tag_bank];
  else
    return mode[(choice - 1) % 2] = M_DATA;
  endif;
end;

function metadata_legal(choice : 0..2) : boolean;
begin
  return choice = 0 | view[choice - 1] = V_META;
end;

startstate
begin
  req := false;
  undefine req_borrow;
  undefine req_bank;
  ack := false;
  undefine ack_borrow;
  undefine ack_bank;
  block := B_IDLE;
  undefine block_borrow;
  undefine block_bank;
  low_seen := true;
  tag_busy := false;
  undefine tag_borrow;
  undefine tag_bank;
  seen_low := true;
  for b : bank_t do
    view[b] := V_DATA;
    mode[b] := M_DATA;
    owes[b] := false;
    holds_dirty[b] := false;
  endfor;
  undefine md_pipe;
  undefine command_pipe;
end;

ruleset command : choice_t; metadata : 0..2; tag_go : boolean; block_go : boolean; borrow_next : boolean do
rule "clock edge"
  command_legal(command) & metadata_legal(metadata)
==>
var
  sampled_req : boolean;
  sampled_req_borrow : boolean;
  sampled_req_bank : bank_t;
  sampled_ack : boolean;
  sampled_ack_borrow : boolean;
  sampled_ack_bank : bank_t;
  may_raise : boolean;
  next_ack : boolean;
  b : bank_t;
begin
  -- values during this cycle
  sampled_req := req;
  if req then
    sampled_req_borrow := req_borrow;
    sampled_req_bank := req_bank;
  endif;
  sampled_ack := ack;
  if ack then
    sampled_ack_borrow := ack_borrow;
    sampled_ack_bank := ack_bank;
  endif;
  may_raise := !req & low_seen;
  if !req then
    low_seen := true;
  endif;

  -- metadata operations leave their bank
  if !isundefined(md_pipe[MD_DEPTH - 1]) then
    b := md_pipe[MD_DEPTH - 1];
    assert view[b] = V_META | view[b] = V_RETURNING "metadata operation reaches a data bank";
  endif;
  for i := MD_DEPTH - 1 to 1 by -1 do
    undefine md_pipe[i];
    if !isundefined(md_pipe[i - 1]) then
      md_pipe[i] := md_pipe[i - 1];
    endif;
  endfor;
  undefine md_pipe[0];

  -- line commands reach their bank
  if !isundefined(command_pipe[PIPE_DEPTH - 1].bank) then
    b := command_pipe[PIPE_DEPTH - 1].bank;
    assert !metadata_for(b) & view[b] != V_META "line command meets metadata";
    if command_pipe[PIPE_DEPTH - 1].kind = CMD_WRITE then
      holds_dirty[b] := true;
    elsif command_pipe[PIPE_DEPTH - 1].kind = CMD_WRITEBACK then
      holds_dirty[b] := false;
    endif;
  endif;
  for i := PIPE_DEPTH - 1 to 1 by -1 do
    undefine command_pipe[i];
    if !isundefined(command_pipe[i - 1].bank) then
      command_pipe[i].bank := command_pipe[i - 1].bank;
      command_pipe[i].kind := command_pipe[i - 1].kind;
    endif;
  endfor;
  undefine command_pipe[0];

  -- tag pipeline command
  if command != 0 then
    if command = 5 then
      b := tag_bank;
      command_pipe[0].kind := CMD_WRITEBACK;
      owes[b] := false;
    else
      b := (command - 1) % 2;
      if command <= 2 then
        command_pipe[0].kind := CMD_READ;
      else
        command_pipe[0].kind := CMD_WRITE;
        owes[b] := true;
      endif;
    endif;
    command_pipe[0].bank := b;
    assert view[b] = V_DATA | view[b] = V_BORROWING
           | (view[b] = V_RETURNING & block = B_REQUEST & sampled_ack)
           "command of the tag pipeline to a borrowed bank";
  endif;

  -- tag pipeline handshake
  next_ack := false;
  if tag_busy then
    if tag_go & !(tag_borrow & owes[tag_bank]) then
      next_ack := true;
      ack_bank := tag_bank;
      ack_borrow := tag_borrow;
      if tag_borrow then
        mode[tag_bank] := M_LENT;
      else
        mode[tag_bank] := M_DATA;
      endif;
      tag_busy := false;
      undefine tag_bank;
      undefine tag_borrow;
      seen_low := false;
    endif;
  elsif sampled_req then
    if tag_go & (seen_low | !SEEN_LOW_RULE) then
      tag_busy := true;
      tag_bank := sampled_req_bank;
      tag_borrow := sampled_req_borrow;
      seen_low := false;
      if sampled_req_borrow & mode[sampled_req_bank] = M_DATA then
        mode[sampled_req_bank] := M_FLUSH;
      endif;
    endif;
  else
    seen_low := true;
  endif;
  ack := next_ack;
  if !next_ack then
    undefine ack_bank;
    undefine ack_borrow;
  endif;

  -- block
  switch block
  case B_REQUEST:
    if sampled_req then
      if sampled_ack then
        assert sampled_ack_bank = block_bank & sampled_ack_borrow = block_borrow
               "an acknowledge of an earlier request taken for a later one";
        req := false;
        undefine req_bank;
        undefine req_borrow;
        low_seen := false;
        if block_borrow then
          view[block_bank] := V_DRAIN;
          block := B_DRAIN;
        else
          view[block_bank] := V_DATA;
          block := B_IDLE;
          undefine block_bank;
          undefine block_borrow;
        endif;
      endif;
    elsif block_go & may_raise then
      req := true;
      req_bank := block_bank;
      req_borrow := block_borrow;
    endif;

  case B_DRAIN:
    if block_go & !commands_for(block_bank) then
      assert !holds_dirty[block_bank] "bank cleared while it holds dirty data of the tag pipeline";
      view[block_bank] := V_META;
      block := B_IDLE;
      undefine block_bank;
      undefine block_borrow;
    endif;

  case B_RETURN_DRAIN:
    if block_go & !metadata_for(block_bank) then
      block := B_REQUEST;
    endif;

  case B_IDLE:
    if block_go then
      if borrow_next then
        for c : bank_t do
          if isundefined(block_bank) & view[c] = V_DATA then
            block_bank := c;
            block_borrow := true;
            view[c] := V_BORROWING;
            block := B_REQUEST;
          endif;
        endfor;
      else
        for c := 1 to 0 by -1 do
          if isundefined(block_bank) & view[c] = V_META then
            block_bank := c;
            block_borrow := false;
            view[c] := V_RETURNING;
            block := B_RETURN_DRAIN;
          endif;
        endfor;
      endif;
    endif;
  endswitch;

  -- metadata operation of the block
  if metadata != 0 then
    b := metadata - 1;
    assert !commands_for(b) "metadata operation meets a line command";
    md_pipe[0] := b;
  endif;
end;
end;

invariant "the tag pipeline lends every bank the block uses"
  forall b : bank_t do
    (view[b] = V_DRAIN | view[b] = V_META) -> mode[b] = M_LENT
  end;

liveness "every borrow and return completes"
  block = B_IDLE;
