const
  MAPPED : 3;
  QUORUM : MAPPED - 1;
  EPOCHS : 16;
  PERIOD : 2;                             -- marker row and one data row
  SEQUENCE : 4;
  WITHDRAW_LIMIT : 1;
  ERROR_OFFSETS : 4;

  -- Proposed changes, each false to reproduce the matching finding
  HOLD_UNDECIDED : true;
  RESYNC_BEATS_ARM : true;
  MARKER_BYPASS : true;

type
  epoch_t : 0..EPOCHS-1;
  offset_t : 0..ERROR_OFFSETS-1;
  sequence_t : 0..SEQUENCE-1;
  phase_t : 0..PERIOD-1;
  lane_t : scalarset(MAPPED + 1);
  logical_t : scalarset(MAPPED);
  map_t : array [logical_t] of lane_t;

  request_t : record
    valid : boolean;
    epoch : epoch_t;
    map : map_t;
  end;

  -- Lane words are tagged by the far end's map of the row and its sequence.
  row_t : record
    valid : boolean;
    marker : boolean;
    sequence : sequence_t;
    far_map : map_t;
    far_epoch : epoch_t;
    lane_epoch : array [lane_t] of epoch_t;
  end;

  decided_t : record
    row : row_t;
    valid : boolean;
    map : map_t;
    epoch : epoch_t;
    loss_allowed : boolean;
  end;

  output_t : record
    valid : boolean;
    sequence : sequence_t;
    epoch : epoch_t;
    lane : array [logical_t] of lane_t;   -- physical lane of each word
    owner : array [logical_t] of lane_t;  -- far end's lane for that word
    far_epoch : epoch_t;
  end;

  event_t : enum { NO_EVENT, COMMIT_EVENT, RESYNC_EVENT };

var
  -- FAR END
  far_epoch : epoch_t;
  far_map : map_t;
  far_held : request_t;
  far_phase : phase_t;
  far_sequence : sequence_t;
  report_epoch : epoch_t;                 -- fov_far_epoch
  report_map : map_t;                     -- fov_far_map

  -- PIPELINE REGISTERS
  read_data : row_t;
  compare : row_t;
  decision : decided_t;
  fec : output_t;

  -- CROSSBAR TABLES
  known : boolean;
  epoch : epoch_t;
  map : map_t;
  pending : request_t;
  hold : boolean;
  event : event_t;

  -- CONTROLLER AND INPUTS
  arm_input : request_t;
  disarm_input : boolean;
  outstanding : boolean;
  last_epoch : epoch_t;
  withdrawals : 0..WITHDRAW_LIMIT + 1;

  -- CHECKER
  last_valid : boolean;
  last_sequence : sequence_t;

function same_map(a : map_t; b : map_t) : boolean;
begin
  return forall k : logical_t do a[k] = b[k] endforall;
end;

function is_mapped(m : map_t; p : lane_t) : boolean;
begin
  return exists k : logical_t do m[k] = p endexists;
end;

function count_showing(row : row_t; m : map_t; e : epoch_t) : 0..MAPPED;
var n : 0..MAPPED;
begin
  n := 0;
  for k : logical_t do
    if row.lane_epoch[m[k]] = e then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function count_unknown(row : row_t) : 0..MAPPED;
var n : 0..MAPPED;
var seen : epoch_t;
begin
  n := 0;
  for k : logical_t do
    seen := row.lane_epoch[map[k]];
    if seen != epoch & !(pending.valid & seen = pending.epoch) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure clear_row(var row : row_t);
begin
  undefine row;
  row.valid := false;
end;

procedure clear_request(var request : request_t);
begin
  undefine request;
  request.valid := false;
end;

function shift(e : epoch_t; amount : epoch_t) : epoch_t;
begin
  return (e + EPOCHS - amount) % EPOCHS;
end;

procedure shift_row(var row : row_t; amount : epoch_t);
begin
  if row.valid then
    row.far_epoch := shift(row.far_epoch, amount);
    if row.marker then
      for p : lane_t do
        row.lane_epoch[p] := shift(row.lane_epoch[p], amount);
      endfor;
    endif;
  endif;
end;

-- Epochs are only compared and incremented, so every epoch is kept relative
-- to the far end's one.
procedure shift_epochs();
var amount : epoch_t;
begin
  amount := far_epoch;
  far_epoch := 0;
  report_epoch := shift(report_epoch, amount);
  last_epoch := shift(last_epoch, amount);
  shift_row(read_data, amount);
  shift_row(compare, amount);
  shift_row(decision.row, amount);
  if decision.row.valid & decision.valid then
    decision.epoch := shift(decision.epoch, amount);
  endif;
  if fec.valid then
    fec.epoch := shift(fec.epoch, amount);
    fec.far_epoch := shift(fec.far_epoch, amount);
  endif;
  if known then
    epoch := shift(epoch, amount);
  endif;
  if pending.valid then
    pending.epoch := shift(pending.epoch, amount);
  endif;
  if arm_input.valid then
    arm_input.epoch := shift(arm_input.epoch, amount);
  endif;
end;

-- MAP DECISION STAGE

procedure decide(row : row_t; var out : decided_t);
var decided : boolean;
var was_known : boolean;
var take_map : map_t;
var take_epoch : epoch_t;
begin
  undefine out;
  out.row := row;
  out.loss_allowed := false;
  if !row.valid then
    out.valid := false;
    return;
  endif;

  if row.marker then
    decided := false;
    was_known := known;
    if known then
      take_map := map;
      take_epoch := epoch;
    endif;

    if !known then
      if count_showing(row, report_map, report_epoch) >= QUORUM then
        known := true;
        epoch := report_epoch;
        map := report_map;
        decided := true;
      endif;

    elsif pending.valid &
          count_showing(row, pending.map, pending.epoch) >= QUORUM then
      epoch := pending.epoch;
      map := pending.map;
      clear_request(pending);
      event := COMMIT_EVENT;
      decided := true;

    elsif count_showing(row, map, epoch) >= QUORUM then
      decided := true;

    elsif count_unknown(row) >= QUORUM then
      known := false;
      undefine epoch;
      undefine map;
      clear_request(pending);
      event := RESYNC_EVENT;
    endif;

    hold := HOLD_UNDECIDED & !decided;
    out.loss_allowed := !decided;

    if known & (MARKER_BYPASS | !was_known) then
      take_map := map;
      take_epoch := epoch;
    endif;
    out.valid := known & !hold;
    if out.valid then
      out.map := take_map;
      out.epoch := take_epoch;
    endif;
  else
    out.loss_allowed := !known | hold;
    out.valid := known & !hold;
    if out.valid then
      out.map := map;
      out.epoch := epoch;
    endif;
  endif;
end;

-- SELECT STAGE

procedure select(d : decided_t);
begin
  undefine fec;
  fec.valid := d.row.valid & d.valid;
  if fec.valid then
    fec.sequence := d.row.sequence;
    fec.epoch := d.epoch;
    fec.far_epoch := d.row.far_epoch;
    for k : logical_t do
      fec.lane[k] := d.map[k];
      fec.owner[k] := d.row.far_map[k];
    endfor;
  endif;

  if d.row.valid then
    if fec.valid then
      for k : logical_t do
        assert fec.lane[k] = fec.owner[k]
          "logical lane taken from a lane that does not carry it";
      endfor;
      assert fec.epoch = fec.far_epoch "row carries another epoch";
      if last_valid then
        assert fec.sequence = (last_sequence + 1) % SEQUENCE
          "row lost or repeated";
      endif;
      last_sequence := fec.sequence;
      last_valid := true;
    else
      assert !last_valid | d.loss_allowed "row dropped across a commit";
      last_valid := false;
      undefine last_sequence;
    endif;
  endif;
end;

startstate
  var used : array [lane_t] of boolean;
  var done : boolean;
begin
  for p : lane_t do
    used[p] := false;
  endfor;
  for k : logical_t do
    done := false;
    for p : lane_t do
      if !done & !used[p] then
        far_map[k] := p;
        used[p] := true;
        done := true;
      endif;
    endfor;
  endfor;

  far_epoch := 0;
  clear_request(far_held);
  far_phase := 0;
  far_sequence := 0;
  report_epoch := 0;
  report_map := far_map;

  clear_row(read_data);
  clear_row(compare);
  undefine decision;
  decision.row.valid := false;
  undefine fec;
  fec.valid := false;

  known := false;
  clear_request(pending);
  hold := false;
  event := NO_EVENT;

  clear_request(arm_input);
  disarm_input := false;
  outstanding := false;
  last_epoch := 0;
  withdrawals := 0;
  last_valid := false;
end;

-- CLOCK EDGE

-- A marker error shows the epoch before or one of the two after the sent
-- one, which covers the current, pending and skipped epochs. Offset 1 is no
-- error.
ruleset row_in : boolean; error_lane : lane_t; error_offset : offset_t do
  rule "core clock"
    (row_in & far_phase = 0) | error_offset = 1
  ==>
  var next_read : row_t;
  var next_decision : decided_t;
  begin
    -- Controller sees last cycle's event
    if event = COMMIT_EVENT then
      outstanding := false;
      withdrawals := 0;
    elsif event = RESYNC_EVENT & outstanding then
      outstanding := false;
      if withdrawals <= WITHDRAW_LIMIT then
        withdrawals := withdrawals + 1;
      endif;
    endif;
    event := NO_EVENT;

    -- Read data register input
    clear_row(next_read);
    if row_in then
      next_read.valid := true;
      next_read.marker := far_phase = 0;
      next_read.sequence := far_sequence;
      next_read.far_map := far_map;
      next_read.far_epoch := far_epoch;
      if next_read.marker then
        for p : lane_t do
          next_read.lane_epoch[p] := far_epoch;
        endfor;
        next_read.lane_epoch[error_lane] :=
          (far_epoch + EPOCHS - 1 + error_offset) % EPOCHS;
      endif;
      far_phase := (far_phase + 1) % PERIOD;
      far_sequence := (far_sequence + 1) % SEQUENCE;
    endif;

    -- Stages, output first
    select(decision);
    decide(compare, next_decision);
    decision := next_decision;
    compare := read_data;
    read_data := next_read;

    -- Table writes from the controller
    if disarm_input then
      clear_request(pending);
    endif;
    if arm_input.valid & (known | !RESYNC_BEATS_ARM) then
      pending := arm_input;
    endif;
    clear_request(arm_input);
    disarm_input := false;
  end;
end;

-- CONTROLLER

ruleset k : logical_t; spare : lane_t do
  rule "arm with a failover request"
    !outstanding & known & event = NO_EVENT & !is_mapped(map, spare) &
    !arm_input.valid & !disarm_input & withdrawals <= WITHDRAW_LIMIT
  ==>
  begin
    arm_input.valid := true;
    arm_input.epoch := (last_epoch + 1) % EPOCHS;
    if arm_input.epoch = epoch then
      arm_input.epoch := (arm_input.epoch + 1) % EPOCHS;
    endif;
    arm_input.map := map;
    arm_input.map[k] := spare;
    last_epoch := arm_input.epoch;
    outstanding := true;
  end;
end;

rule "cancel"
  outstanding & !arm_input.valid & !disarm_input
==>
begin
  disarm_input := true;
  outstanding := false;
  if withdrawals <= WITHDRAW_LIMIT then
    withdrawals := withdrawals + 1;
  endif;
end;

-- FAR END

rule "far end accepts the armed request"
  pending.valid & !far_held.valid &
  !(far_epoch = pending.epoch & same_map(far_map, pending.map))
==>
begin
  far_held := pending;
end;

rule "far end commits before a marker row"
  far_held.valid & far_phase = 0 &
  report_epoch = far_epoch & same_map(report_map, far_map)
==>
begin
  far_epoch := far_held.epoch;
  far_map := far_held.map;
  clear_request(far_held);
  shift_epochs();
end;

rule "far end abandons its request"
  far_held.valid
==>
begin
  clear_request(far_held);
end;

rule "fov_far follows the far end"
  report_epoch != far_epoch | !same_map(report_map, far_map)
==>
begin
  report_epoch := far_epoch;
  report_map := far_map;
end;

-- PROPERTIES

invariant "no pending map while the map is unknown"
  !known -> !pending.valid;

invariant "output lanes are one to one"
  fec.valid ->
    forall j : logical_t do forall k : logical_t do
      j = k | fec.lane[j] != fec.lane[k] endforall endforall;
