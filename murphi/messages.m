-- Two of each is the smallest size at which the requests of the ordering
-- rules meet. Time is not modelled, so a lock timeout or an abandon may come
-- at any point that the protocol allows.
const
  ENTRY_COUNT : 2;
  TAG_COUNT : 2;
  KEY_COUNT : 2;
  REGION_COUNT : 2;
  REGION_LINES : 2;
  CREDIT_MAX : 2;
  CREDIT_READY_MAX : 1;
  GRANT_MAX : 1;

  -- rules under test
  HOLD_LINE_IN_FLIGHT : true;
  KEY_PACKET_WAITS : true;
  REGION_PACKET_WAITS : true;
  SCHEDULER_DISCARDS_LATE : true;

type
  entry_index : scalarset(ENTRY_COUNT);
  tag_value : 0..TAG_COUNT - 1;
  key_id : scalarset(KEY_COUNT);
  region_index : scalarset(REGION_COUNT);
  line_offset : 0..REGION_LINES - 1;
  credit_count : 0..CREDIT_MAX;
  grant_count : 1..GRANT_MAX;
  unused_credits : 0..CREDIT_MAX + GRANT_MAX;

  -- a region's lines are taken to be the lines encrypted under its key
  line_address : record
    key : key_id;
    offset : line_offset;
  end;

  line_phase : enum { Idle, Requested, Reading, Repairing, Releasing };

  in_flight_entry : record
    phase : line_phase;
    tag : tag_value;
    line : line_address;
    pad_key : boolean;
    corrected : boolean;
  end;

  region_entry : record
    valid : boolean;
    key : key_id;
    cursor : line_offset;
  end;

  lock_phase : enum { Unused, Locked, Returned, TimedOut };

  tag_record : record
    phase : lock_phase;
    line : line_address;
    write_back_held : boolean;
    overwritten : boolean;
  end;

  configuration_operation : enum { KeyLoad, RegionAdd, RegionRemove };

  configuration_word : record
    operation : configuration_operation;
    key : key_id;
    region : region_index;
  end;

var
  entries : array [entry_index] of in_flight_entry;
  next_tag : tag_value;
  credits : credit_count;
  regions : array [region_index] of region_entry;
  key_valid : array [key_id] of boolean;
  key_map : array [key_id] of boolean;

  configuration_valid : boolean;
  configuration : configuration_word;
  grant_valid : boolean;
  grant : grant_count;

  records : array [tag_value] of tag_record;
  scheduler_unused : unused_credits;

function tag_in_use(tag : tag_value) : boolean;
begin
  return exists e : entry_index do
    entries[e].phase != Idle & entries[e].tag = tag
  end;
end;

function line_in_flight(key : key_id; offset : line_offset) : boolean;
begin
  return exists e : entry_index do
    entries[e].phase != Idle
    & entries[e].line.key = key & entries[e].line.offset = offset
  end;
end;

function key_in_flight(key : key_id) : boolean;
begin
  return exists e : entry_index do
    entries[e].phase != Idle & entries[e].line.key = key
  end;
end;

function any_in_flight() : boolean;
begin
  return exists e : entry_index do entries[e].phase != Idle end;
end;

function phase_taken(phase : line_phase) : boolean;
begin
  return exists e : entry_index do entries[e].phase = phase end;
end;

function region_packet_present() : boolean;
begin
  return configuration_valid
       & (configuration.operation = RegionAdd
          | configuration.operation = RegionRemove);
end;

function key_packet_present(key : key_id) : boolean;
begin
  return configuration_valid
       & configuration.operation = KeyLoad
       & configuration.key = key;
end;

function line_locked(line : line_address) : boolean;
begin
  return exists t : tag_value do
    (records[t].phase = Locked | records[t].phase = Returned)
    & records[t].line = line
  end;
end;

procedure clear_entry(var entry : in_flight_entry);
begin
  entry.phase := Idle;
  undefine entry.tag;
  undefine entry.line;
  undefine entry.pad_key;
  undefine entry.corrected;
end;

procedure clear_record(var held : tag_record);
begin
  held.phase := Unused;
  undefine held.line;
  held.write_back_held := false;
  held.overwritten := false;
end;

procedure take_configuration();
begin
  configuration_valid := false;
  undefine configuration;
end;

startstate
begin
  for e : entry_index do
    clear_entry(entries[e]);
  end;
  next_tag := 0;
  credits := 0;
  for r : region_index do
    regions[r].valid := false;
    undefine regions[r].key;
    undefine regions[r].cursor;
  end;
  for k : key_id do
    key_valid[k] := false;
    undefine key_map[k];
  end;
  configuration_valid := false;
  undefine configuration;
  grant_valid := false;
  undefine grant;
  for t : tag_value do
    clear_record(records[t]);
  end;
  scheduler_unused := 0;
end;

-- read issue

ruleset r : region_index; e : entry_index do
  rule "issue read"
    entries[e].phase = Idle
    & !phase_taken(Requested)
    & credits > 0
    & regions[r].valid
    & key_valid[regions[r].key]
    & !key_packet_present(regions[r].key)
    & !region_packet_present()
    & !(HOLD_LINE_IN_FLIGHT
        & line_in_flight(regions[r].key, regions[r].cursor))
  ==>
  var
    tag : tag_value;
  begin
    tag := next_tag;
    while tag_in_use(tag) do
      tag := (tag + 1) % TAG_COUNT;
    end;
    entries[e].phase := Requested;
    entries[e].tag := tag;
    entries[e].line.key := regions[r].key;
    entries[e].line.offset := regions[r].cursor;
    entries[e].pad_key := key_map[regions[r].key];
    next_tag := (tag + 1) % TAG_COUNT;
    credits := credits - 1;
    regions[r].cursor := (regions[r].cursor + 1) % REGION_LINES;
  end;
end;

-- request transfer

ruleset e : entry_index do
  rule "request transfer"
    entries[e].phase = Requested
  ==>
  begin
    alias entry : entries[e]; held : records[entry.tag] do
      assert scheduler_unused > 0 "read request without a credit";
      assert held.phase = Unused "read request with a tag still held";
      assert !line_locked(entry.line) "second lock on a locked line";
      scheduler_unused := scheduler_unused - 1;
      held.phase := Locked;
      held.line := entry.line;
      entry.phase := Reading;
    end;
  end;
end;

-- read return

-- A clean line and a line poisoned at the verdict both go straight to their
-- release, so one choice covers both.
ruleset t : tag_value; repairable : boolean do
  rule "read return"
    records[t].phase = Locked
  ==>
  var
    found : boolean;
  begin
    records[t].phase := Returned;
    found := false;
    for e : entry_index do
      alias entry : entries[e] do
        if entry.phase = Reading & entry.tag = t then
          found := true;
          assert key_map[entry.line.key] = entry.pad_key
            "line hashed under two keys";
          undefine entry.pad_key;
          if repairable then
            entry.phase := Repairing;
          else
            entry.phase := Releasing;
            entry.corrected := false;
          end;
        end;
      end;
    end;
    assert found "read return for a tag that awaits no data";
  end;
end;

-- A return for a tag that awaits no data is accepted and dropped. A line
-- awaits data only from the transfer of its request, so a stray beat with
-- the tag of a request still offered is dropped as well.
ruleset t : tag_value do
  rule "stray return"
    records[t].phase != Locked
  ==>
  begin
    assert !(exists e : entry_index do
               entries[e].phase = Reading & entries[e].tag = t
             end)
      "stray return taken as the data of a line";
  end;
end;

-- A line that is poisoned after its trial and one that is abandoned before
-- its write-back send the same message, a release without a write-back.
ruleset e : entry_index do
  rule "poison or abandon"
    entries[e].phase = Repairing
  ==>
  begin
    entries[e].phase := Releasing;
    entries[e].corrected := false;
  end;

  rule "write-back transfer"
    entries[e].phase = Repairing
  ==>
  begin
    alias entry : entries[e]; held : records[entry.tag] do
      assert held.phase = Returned | held.phase = TimedOut
        "write-back for a tag that has no data out";
      assert !held.write_back_held "second write-back for one tag";
      held.write_back_held := true;
      entry.phase := Releasing;
      entry.corrected := true;
    end;
  end;
end;

-- lock release

ruleset e : entry_index do
  rule "release transfer"
    entries[e].phase = Releasing
  ==>
  begin
    alias entry : entries[e]; held : records[entry.tag] do
      assert held.phase = Returned | held.phase = TimedOut
        "release for a tag that has no data out";
      if entry.corrected then
        assert held.write_back_held "corrected release without a write-back";
        if held.phase = Returned | !SCHEDULER_DISCARDS_LATE then
          assert !held.overwritten
            "write-back committed over a later host write";
        end;
      else
        assert !held.write_back_held "write-back without a corrected release";
      end;
      clear_record(held);
      clear_entry(entry);
    end;
  end;
end;

-- lock timeout

ruleset t : tag_value do
  rule "lock timeout"
    records[t].phase = Returned
  ==>
  begin
    records[t].phase := TimedOut;
  end;

  rule "host write to a line whose lock timed out"
    records[t].phase = TimedOut & !records[t].overwritten
  ==>
  begin
    records[t].overwritten := true;
  end;
end;

-- credits

-- The scheduler may grant more than the block can hold, so that only
-- n_crd_ready keeps the count in range.
ruleset count : grant_count do
  rule "offer credit grant"
    !grant_valid
    & scheduler_unused + count <= CREDIT_MAX + GRANT_MAX
  ==>
  begin
    grant_valid := true;
    grant := count;
    scheduler_unused := scheduler_unused + count;
  end;
end;

rule "credit grant transfer"
  grant_valid & credits <= CREDIT_READY_MAX
==>
begin
  assert credits + grant <= CREDIT_MAX "credit count overflow";
  credits := credits + grant;
  grant_valid := false;
  undefine grant;
end;

-- configuration words

ruleset k : key_id do
  rule "offer key load"
    !configuration_valid
  ==>
  begin
    configuration_valid := true;
    configuration.operation := KeyLoad;
    configuration.key := k;
    undefine configuration.region;
  end;
end;

ruleset r : region_index; k : key_id do
  rule "offer region add"
    !configuration_valid
  ==>
  begin
    configuration_valid := true;
    configuration.operation := RegionAdd;
    configuration.key := k;
    configuration.region := r;
  end;
end;

ruleset r : region_index do
  rule "offer region remove"
    !configuration_valid
  ==>
  begin
    configuration_valid := true;
    configuration.operation := RegionRemove;
    undefine configuration.key;
    configuration.region := r;
  end;
end;

-- Every load is taken to bring a new key, so that a line that sees both the
-- old and the new key is caught.
rule "apply key load"
  configuration_valid & configuration.operation = KeyLoad
  & !(KEY_PACKET_WAITS & key_in_flight(configuration.key))
==>
begin
  alias key : configuration.key do
    assert !key_in_flight(key) "key load with a line of that key in flight";
    if isundefined(key_map[key]) then
      key_map[key] := false;
    else
      key_map[key] := !key_map[key];
    end;
    key_valid[key] := true;
  end;
  take_configuration();
end;

rule "apply region add"
  configuration_valid & configuration.operation = RegionAdd
  & !(REGION_PACKET_WAITS & any_in_flight())
==>
begin
  assert !any_in_flight() "region changed with a line in flight";
  alias region : regions[configuration.region] do
    region.valid := true;
    region.key := configuration.key;
    region.cursor := 0;
  end;
  take_configuration();
end;

rule "apply region remove"
  configuration_valid & configuration.operation = RegionRemove
  & !(REGION_PACKET_WAITS & any_in_flight())
==>
begin
  assert !any_in_flight() "region changed with a line in flight";
  alias region : regions[configuration.region] do
    region.valid := false;
    undefine region.key;
    undefine region.cursor;
  end;
  take_configuration();
end;

-- properties

invariant "a line in flight belongs to a valid key"
  forall e : entry_index do
    entries[e].phase != Idle -> key_valid[entries[e].line.key]
  end;

invariant "a held tag belongs to its line in flight"
  forall t : tag_value do
    records[t].phase != Unused ->
      exists e : entry_index do
        entries[e].phase != Idle & entries[e].tag = t
        & entries[e].line = records[t].line
      end
  end;

invariant "credits counted alike on both sides"
  scheduler_unused
    = credits + (grant_valid ? grant : 0) + (phase_taken(Requested) ? 1 : 0);

liveness "every line in flight can be released"
  !any_in_flight();

liveness "every configuration word can be applied"
  !configuration_valid;
