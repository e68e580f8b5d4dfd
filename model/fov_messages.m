const
  MAPPED : 4;
  QUORUM : MAPPED - 1;
  EPOCHS : 16;
  ACKS_IN_FLIGHT : 1;
  WITHDRAW_LIMIT : 1;

  -- Proposed changes, each false to reproduce the matching finding
  HOLD_UNDECIDED : true;
  SKIP_WITHDRAWN_EPOCH : true;
  LATE_COMMIT_COUNTS : true;
  EXTRA_ACK_IGNORED : true;

type
  epoch_t : 0..EPOCHS-1;
  lane_t : scalarset(MAPPED + 1);
  logical_t : scalarset(MAPPED);
  map_t : array [logical_t] of lane_t;

  request_t : record
    valid : boolean;
    epoch : epoch_t;
    map : map_t;
  end;

  row_t : record
    epoch : epoch_t;
    map : map_t;
  end;

  event_t : enum { NO_EVENT, COMMIT_EVENT, RESYNC_EVENT };

var
  -- FAR END
  far_epoch : epoch_t;
  far_map : map_t;
  far_held : request_t;
  far_ack_owed : boolean;
  report_epoch : epoch_t;                 -- fov_far_epoch
  report_map : map_t;                     -- fov_far_map

  -- CHANNELS
  row_sent : boolean;
  row : row_t;
  acks : 0..ACKS_IN_FLIGHT;
  event : event_t;                        -- crossbar to controller

  -- CROSSBAR
  known : boolean;
  epoch : epoch_t;
  map : map_t;
  pending : request_t;
  group : array [lane_t] of boolean;

  -- CONTROLLER
  request : request_t;
  ack_seen : boolean;
  commit_seen : boolean;
  timed_out : boolean;
  last_epoch : epoch_t;                   -- no core reset
  withdrawals : 0..WITHDRAW_LIMIT + 1;

-- MAP FUNCTIONS

function is_mapped(m : map_t; p : lane_t) : boolean;
begin
  return exists k : logical_t do m[k] = p endexists;
end;

function same_map(a : map_t; b : map_t) : boolean;
begin
  return forall k : logical_t do a[k] = b[k] endforall;
end;

function injective(m : map_t) : boolean;
begin
  return forall j : logical_t do forall k : logical_t do
    j = k | m[j] != m[k] endforall endforall;
end;

-- A lane outside the group is not read, so it shows no marker.
function shows(p : lane_t; e : epoch_t;
               error_lane : lane_t; error_epoch : epoch_t) : boolean;
begin
  if !group[p] then
    return false;
  elsif p = error_lane then
    return error_epoch = e;
  else
    return row.epoch = e;
  endif;
end;

function count_showing(m : map_t; e : epoch_t;
                       error_lane : lane_t; error_epoch : epoch_t) : 0..MAPPED;
var n : 0..MAPPED;
begin
  n := 0;
  for k : logical_t do
    if shows(m[k], e, error_lane, error_epoch) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function count_unknown(error_lane : lane_t;
                       error_epoch : epoch_t) : 0..MAPPED;
var n : 0..MAPPED;
var seen : epoch_t;
begin
  n := 0;
  for k : logical_t do
    if group[map[k]] then
      seen := row.epoch;
      if map[k] = error_lane then
        seen := error_epoch;
      endif;
      if seen != epoch & !(pending.valid & seen = pending.epoch) then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- Epochs are only compared and incremented, so every epoch is kept relative
-- to the far end's one. This is an exact reduction by a factor of EPOCHS.
procedure shift_epochs();
var shift : epoch_t;
begin
  shift := far_epoch;
  far_epoch := 0;
  report_epoch := (report_epoch + EPOCHS - shift) % EPOCHS;
  last_epoch := (last_epoch + EPOCHS - shift) % EPOCHS;
  if row_sent then
    row.epoch := (row.epoch + EPOCHS - shift) % EPOCHS;
  endif;
  if known then
    epoch := (epoch + EPOCHS - shift) % EPOCHS;
  endif;
  if pending.valid then
    pending.epoch := (pending.epoch + EPOCHS - shift) % EPOCHS;
  endif;
  if request.valid then
    request.epoch := (request.epoch + EPOCHS - shift) % EPOCHS;
  endif;
end;

-- CONTROLLER PROCEDURES

procedure end_request();
begin
  request.valid := false;
  undefine request.epoch;
  undefine request.map;
  ack_seen := false;
  commit_seen := false;
  timed_out := false;
end;

procedure disarm();
begin
  pending.valid := false;
  undefine pending.epoch;
  undefine pending.map;
end;

procedure count_withdrawal();
begin
  if withdrawals <= WITHDRAW_LIMIT then
    withdrawals := withdrawals + 1;
  endif;
end;

function next_epoch() : epoch_t;
var e : epoch_t;
begin
  if !SKIP_WITHDRAWN_EPOCH then
    return (epoch + 1) % EPOCHS;
  endif;
  e := (last_epoch + 1) % EPOCHS;
  if e = epoch then
    e := (e + 1) % EPOCHS;
  endif;
  return e;
end;

-- MARKER ROW AT THE CROSSBAR

procedure marker_row(error_lane : lane_t; error_epoch : epoch_t);
var decided : boolean;
var valid : boolean;
begin
  decided := false;
  if !known then
    if count_showing(report_map, report_epoch, error_lane, error_epoch)
                     >= QUORUM then
      known := true;
      epoch := report_epoch;
      map := report_map;
      decided := true;
    endif;

  elsif pending.valid &
        count_showing(pending.map, pending.epoch, error_lane,
                      error_epoch) >= QUORUM then
    assert row.epoch = pending.epoch & same_map(row.map, pending.map)
      "first row of the new epoch uses another map";
    epoch := pending.epoch;
    map := pending.map;
    disarm();
    event := COMMIT_EVENT;
    decided := true;

  elsif count_showing(map, epoch, error_lane, error_epoch)
                      >= QUORUM then
    decided := true;

  elsif count_unknown(error_lane, error_epoch) >= QUORUM then
    known := false;
    undefine epoch;
    undefine map;
    disarm();
    event := RESYNC_EVENT;
  endif;

  valid := known & (decided | !HOLD_UNDECIDED) &
           forall k : logical_t do group[map[k]] endforall;
  if valid then
    assert epoch = row.epoch & same_map(map, row.map)
      "valid output row taken with another map than the far end sent";
  endif;

  row_sent := false;
  undefine row;
end;

startstate
  var used : array [lane_t] of boolean;
  var done : boolean;
begin
  for p : lane_t do
    used[p] := false;
    group[p] := true;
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
  far_held.valid := false;
  far_ack_owed := false;
  report_epoch := 0;
  report_map := far_map;
  row_sent := false;
  acks := 0;
  event := NO_EVENT;

  known := false;
  pending.valid := false;
  request.valid := false;
  ack_seen := false;
  commit_seen := false;
  timed_out := false;
  last_epoch := 0;
  withdrawals := 0;
end;

-- FAR END

rule "far end sends a marker row"
  !row_sent
==>
begin
  row.epoch := far_epoch;
  row.map := far_map;
  row_sent := true;
end;

rule "far end accepts the request"
  request.valid &
  !(far_held.valid & far_held.epoch = request.epoch &
    same_map(far_held.map, request.map)) &
  !(far_epoch = request.epoch & same_map(far_map, request.map))
==>
begin
  far_held := request;
  far_ack_owed := true;
end;

rule "far end acknowledges"
  far_ack_owed & acks < ACKS_IN_FLIGHT
==>
begin
  far_ack_owed := false;
  acks := acks + 1;
end;

-- fov_far lags the far end by at most one commit, because commits are many
-- marker periods apart.
rule "far end commits its held request"
  far_held.valid & report_epoch = far_epoch & same_map(report_map, far_map)
==>
begin
  far_epoch := far_held.epoch;
  far_map := far_held.map;
  far_held.valid := false;
  undefine far_held.epoch;
  undefine far_held.map;
  shift_epochs();
end;

rule "far end abandons its held request"
  far_held.valid
==>
begin
  far_held.valid := false;
  undefine far_held.epoch;
  undefine far_held.map;
end;

rule "fov_far follows the far end"
  report_epoch != far_epoch | !same_map(report_map, far_map)
==>
begin
  report_epoch := far_epoch;
  report_map := far_map;
end;

-- LANES AND GROUP

-- A mapped lane that leaves starts a realign, which only stops the output,
-- so one lane out at a time covers the cases that decide a map.
ruleset p : lane_t do
  rule "lane leaves the group"
    forall q : lane_t do group[q] endforall
  ==>
  begin
    group[p] := false;
  end;

  rule "lane rejoins the group"
    !group[p]
  ==>
  begin
    group[p] := true;
  end;
end;

-- Any one lane of the row may carry any epoch, the vacated lane included.
-- An error epoch equal to the sent one is the row without an error.
ruleset error_lane : lane_t; error_epoch : epoch_t do
  rule "marker row"
    row_sent & event = NO_EVENT
  ==>
  begin
    marker_row(error_lane, error_epoch);
  end;
end;

-- CONTROLLER

ruleset k : logical_t; spare : lane_t do
  rule "scoring pass or force moves a mapped lane to the spare"
    !request.valid & known & !is_mapped(map, spare) & group[spare] &
    event = NO_EVENT & withdrawals <= WITHDRAW_LIMIT
  ==>
  begin
    request.valid := true;
    request.epoch := next_epoch();
    request.map := map;
    request.map[k] := spare;
    assert injective(request.map) "request maps two fields to one lane";
    last_epoch := request.epoch;
    pending := request;
  end;
end;

rule "crossbar event"
  event != NO_EVENT
==>
begin
  if event = COMMIT_EVENT then
    withdrawals := 0;
    if request.valid then
      commit_seen := true;
      if ack_seen | timed_out then
        end_request();
      endif;
    else
      assert LATE_COMMIT_COUNTS "commit with no request outstanding";
    endif;
  else
    if request.valid then
      end_request();
      count_withdrawal();
    endif;
  endif;
  event := NO_EVENT;
end;

rule "acknowledge"
  acks > 0
==>
begin
  acks := acks - 1;
  if request.valid then
    if ack_seen then
      assert EXTRA_ACK_IGNORED "second acknowledge for one request";
    else
      ack_seen := true;
      if commit_seen then
        end_request();
      endif;
    endif;
  endif;
end;

rule "timeout"
  request.valid & !timed_out
==>
begin
  if commit_seen then
    end_request();
  else
    timed_out := true;
  endif;
end;

rule "software cancel"
  request.valid
==>
begin
  end_request();
  disarm();
  count_withdrawal();
end;

rule "core reset"
begin
  if request.valid then
    count_withdrawal();
  endif;
  end_request();
  disarm();
  known := false;
  undefine epoch;
  undefine map;
  event := NO_EVENT;
end;

-- PROPERTIES

invariant "armed crossbar matches the request"
  request.valid & !commit_seen & event = NO_EVENT ->
    pending.valid & pending.epoch = request.epoch &
    same_map(pending.map, request.map);

invariant "no pending map while the map is unknown"
  !known -> !pending.valid;

invariant "maps stay one to one"
  injective(far_map) & (!known | injective(map));
