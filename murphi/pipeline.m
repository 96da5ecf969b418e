-- scaled from the specification as given in Protocol models, Pipeline model
const
  ENTRY_COUNT : 3;
  BEATS : 2;
  HASH_CYCLES : 2;
  CANDIDATES : 3;
  LANES : 2;
  ISSUE_CYCLES : 2;
  DECISION_CYCLES : 1;
  WRITE_BACK_STALL : 2;
  RELEASE_STALL : 2;
  CLEAN_LIMIT : 8;

  -- The admission run takes the lock timeout from the admission bound and
  -- requires that no line is abandoned. The default run shortens it so that
  -- lines are abandoned and the abandon age itself is tested.
  ADMISSION_RUN : false;
  LOCK_TIMEOUT : ADMISSION_RUN ? 27 : 20;
  ABANDON_AGE : LOCK_TIMEOUT - WRITE_BACK_STALL - BEATS
                - 2 * (RELEASE_STALL + 1);

  -- rules under test
  OLDEST_FIRST : true;
  ABANDON_ON_OFFER : true;

type
  entry_index : 0..ENTRY_COUNT - 1;
  queue_count : 0..ENTRY_COUNT;
  lane_index : 0..LANES - 1;
  age_value : 0..LOCK_TIMEOUT;

  line_kind : enum { Clean, PoisonAtOnce, ParityRepair, TrialCorrected,
                     TrialPoisoned };
  line_phase : enum { Waiting, Reading, Assembled, Hashing, InTrial,
                      Deciding, WriteBackQueued, WriteBackOffered,
                      ReleaseQueued, ReleaseOffered };

  in_flight_entry : record
    phase : line_phase;
    kind : line_kind;
    age : age_value;
    beats_left : 1..BEATS - 1;
    pending : 0..CANDIDATES;
    running : 0..LANES;
    countdown : 1..DECISION_CYCLES;
    abandoned : boolean;
  end;

  entry_queue : record
    count : queue_count;
    slot : array [entry_index] of entry_index;
  end;

  lane_state : record
    busy : boolean;
    owner : entry_index;
    left : 1..ISSUE_CYCLES;
  end;

var
  entries : array [entry_index] of in_flight_entry;
  candidate_queue : entry_queue;
  write_back_queue : entry_queue;
  release_queue : entry_queue;
  lanes : array [lane_index] of lane_state;

  hash_busy : boolean;
  hash_owner : entry_index;
  hash_left : 1..HASH_CYCLES;

  write_back_valid : boolean;
  write_back_owner : entry_index;
  write_back_beats : 0..BEATS - 1;
  write_back_stall : 0..WRITE_BACK_STALL;

  release_valid : boolean;
  release_owner : entry_index;
  release_stall : 0..RELEASE_STALL;

-- queues

procedure push(var queue : entry_queue; entry : entry_index);
begin
  queue.slot[queue.count] := entry;
  queue.count := queue.count + 1;
end;

procedure remove_at(var queue : entry_queue; position : entry_index);
begin
  for i : entry_index do
    if i >= position & i + 1 < queue.count then
      queue.slot[i] := queue.slot[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.slot[queue.count];
end;

procedure remove_entry(var queue : entry_queue; entry : entry_index);
var
  position : queue_count;
begin
  position := ENTRY_COUNT;
  for i : entry_index do
    if i < queue.count & position = ENTRY_COUNT then
      if queue.slot[i] = entry then
        position := i;
      end;
    end;
  end;
  if position != ENTRY_COUNT then
    remove_at(queue, position);
  end;
end;

procedure clear_queue(var queue : entry_queue);
begin
  queue.count := 0;
  undefine queue.slot;
end;

-- entries

function failing(kind : line_kind) : boolean;
begin
  return kind != Clean;
end;

function assembly_count() : queue_count;
var
  count : queue_count;
begin
  count := 0;
  for e : entry_index do
    if entries[e].phase = Reading | entries[e].phase = Assembled
       | entries[e].phase = Hashing then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure enter_release(entry : entry_index);
begin
  entries[entry].phase := ReleaseQueued;
  push(release_queue, entry);
end;

procedure free_entry(entry : entry_index);
begin
  entries[entry].phase := Waiting;
  undefine entries[entry].kind;
  undefine entries[entry].age;
  undefine entries[entry].beats_left;
  undefine entries[entry].pending;
  undefine entries[entry].running;
  undefine entries[entry].countdown;
  undefine entries[entry].abandoned;
end;

-- Failing releases go first, the one nearest its lock timeout first, and
-- clean releases follow in the order of arrival.
function next_release(waiting : queue_count) : queue_count;
var
  choice : queue_count;
begin
  choice := ENTRY_COUNT;
  for i : entry_index do
    if i < waiting then
      if choice = ENTRY_COUNT then
        choice := i;
      else
        alias best : entries[release_queue.slot[choice]];
              candidate : entries[release_queue.slot[i]] do
          if failing(candidate.kind)
             & (!failing(best.kind)
                | (OLDEST_FIRST & candidate.age > best.age)) then
            choice := i;
          end;
        end;
      end;
    end;
  end;
  return choice;
end;

startstate
begin
  for e : entry_index do
    free_entry(e);
  end;
  clear_queue(candidate_queue);
  clear_queue(write_back_queue);
  clear_queue(release_queue);
  for l : lane_index do
    lanes[l].busy := false;
    undefine lanes[l].owner;
    undefine lanes[l].left;
  end;
  hash_busy := false;
  undefine hash_owner;
  undefine hash_left;
  write_back_valid := false;
  undefine write_back_owner;
  undefine write_back_beats;
  write_back_stall := 0;
  release_valid := false;
  undefine release_owner;
  release_stall := 0;
end;

-- One firing of this rule is one rising edge of clk. Every register is
-- computed from the state before the edge, so a line that enters a queue at
-- an edge leaves it at the next edge at the earliest.
--
-- The partners choose at each edge whether a line starts its return, what
-- its data gives, and both ready inputs within their rules. A ready input is
-- held high while nothing is offered, because a low ready there would only
-- use up the partner's own stall allowance.

ruleset start : 0..ENTRY_COUNT; kind : line_kind;
        write_back_ready : boolean; release_ready : boolean do
  rule "clock edge"
    (start = ENTRY_COUNT -> kind = Clean)
    & (start != ENTRY_COUNT ->
         entries[start].phase = Waiting
         & !(exists e : entry_index do entries[e].phase = Reading end)
         & assembly_count() < 2)
    & (!write_back_ready ->
         write_back_valid & write_back_beats = 0
         & write_back_stall < WRITE_BACK_STALL)
    & (!release_ready -> release_valid & release_stall < RELEASE_STALL)
  ==>
  var
    release_waiting : queue_count;
    write_back_waiting : queue_count;
    release_blocked : boolean;
    write_back_kept : boolean;
    write_back_kept_owner : entry_index;
    release_kept : boolean;
    release_kept_owner : entry_index;
    hash_done : boolean;
    finished : entry_index;
    choice : queue_count;
    loaded : boolean;
  begin
    release_waiting := release_queue.count;
    write_back_waiting := write_back_queue.count;
    release_blocked := release_valid & !release_ready;
    write_back_kept := write_back_valid
                       & !(write_back_ready & write_back_beats = BEATS - 1);
    if write_back_kept then
      write_back_kept_owner := write_back_owner;
    end;
    release_kept := release_blocked;
    if release_kept then
      release_kept_owner := release_owner;
    end;

    -- ages
    for e : entry_index do
      alias entry : entries[e] do
        if !isundefined(entry.age) then
          if entry.kind = Clean then
            if entry.phase != ReleaseOffered & !release_blocked then
              entry.age := entry.age + 1;
            end;
          else
            assert entry.age < LOCK_TIMEOUT "release after the lock timeout";
            entry.age := entry.age + 1;
          end;
        end;
      end;
    end;

    -- release transfer
    if release_valid then
      if release_ready then
        free_entry(release_owner);
        release_valid := false;
        undefine release_owner;
        release_stall := 0;
      else
        release_stall := release_stall + 1;
      end;
    end;

    -- write-back beats
    if write_back_valid then
      if write_back_ready then
        if write_back_beats = BEATS - 1 then
          enter_release(write_back_owner);
          write_back_valid := false;
          undefine write_back_owner;
          undefine write_back_beats;
        else
          write_back_beats := write_back_beats + 1;
        end;
        write_back_stall := 0;
      else
        write_back_stall := write_back_stall + 1;
      end;
    end;

    -- check unit
    hash_done := false;
    if hash_busy then
      if hash_left = 1 then
        hash_done := true;
        finished := hash_owner;
        hash_busy := false;
        undefine hash_owner;
        undefine hash_left;
      else
        hash_left := hash_left - 1;
      end;
    end;
    if !hash_busy then
      for e : entry_index do
        if !hash_busy & entries[e].phase = Assembled then
          hash_busy := true;
          hash_owner := e;
          hash_left := HASH_CYCLES;
          entries[e].phase := Hashing;
        end;
      end;
    end;

    -- read beats
    for e : entry_index do
      alias entry : entries[e] do
        if entry.phase = Reading then
          if entry.beats_left = 1 then
            entry.phase := Assembled;
            undefine entry.beats_left;
            if failing(entry.kind) then
              entry.age := 0;
            end;
          else
            entry.beats_left := entry.beats_left - 1;
          end;
        end;
      end;
    end;

    -- trial lanes
    for l : lane_index do
      alias lane : lanes[l] do
        if lane.busy then
          if lane.left = 1 then
            lane.busy := false;
            if !isundefined(lane.owner) then
              entries[lane.owner].running := entries[lane.owner].running - 1;
            end;
            undefine lane.owner;
            undefine lane.left;
          else
            lane.left := lane.left - 1;
          end;
        end;
        if !lane.busy & candidate_queue.count > 0 then
          alias head : entries[candidate_queue.slot[0]] do
            lane.busy := true;
            lane.owner := candidate_queue.slot[0];
            lane.left := ISSUE_CYCLES;
            head.pending := head.pending - 1;
            head.running := head.running + 1;
            if head.pending = 0 then
              remove_at(candidate_queue, 0);
            end;
          end;
        end;
      end;
    end;

    -- decision and rebuild
    for e : entry_index do
      alias entry : entries[e] do
        if entry.phase = Deciding then
          if entry.countdown = 1 then
            undefine entry.countdown;
            if entry.kind = TrialCorrected then
              entry.phase := WriteBackQueued;
              push(write_back_queue, e);
            else
              enter_release(e);
            end;
          else
            entry.countdown := entry.countdown - 1;
          end;
        elsif entry.phase = InTrial then
          if entry.pending = 0 & entry.running = 0 then
            entry.phase := Deciding;
            undefine entry.pending;
            undefine entry.running;
            entry.countdown := DECISION_CYCLES;
          end;
        end;
      end;
    end;

    -- verdict
    if hash_done then
      alias entry : entries[finished] do
        switch entry.kind
        case Clean, PoisonAtOnce:
          enter_release(finished);
        case ParityRepair:
          entry.phase := WriteBackQueued;
          push(write_back_queue, finished);
        case TrialCorrected, TrialPoisoned:
          entry.phase := InTrial;
          entry.pending := CANDIDATES;
          entry.running := 0;
          push(candidate_queue, finished);
        end;
      end;
    end;

    -- write-back offer
    loaded := false;
    if !write_back_valid & write_back_waiting > 0 then
      if entries[write_back_queue.slot[0]].age <= ABANDON_AGE then
        loaded := true;
        write_back_valid := true;
        write_back_owner := write_back_queue.slot[0];
        write_back_beats := 0;
        write_back_stall := 0;
        entries[write_back_owner].phase := WriteBackOffered;
        remove_at(write_back_queue, 0);
      end;
    end;

    -- abandon
    for e : entry_index do
      alias entry : entries[e] do
        if entry.phase != Waiting & !isundefined(entry.age) then
          if failing(entry.kind) & entry.age >= ABANDON_AGE
             & (entry.phase = InTrial | entry.phase = Deciding
                | entry.phase = WriteBackQueued
                | (!ABANDON_ON_OFFER & entry.phase = WriteBackOffered
                   & !loaded & write_back_beats = 0)) then
            remove_entry(candidate_queue, e);
            remove_entry(write_back_queue, e);
            for l : lane_index do
              if lanes[l].busy & !isundefined(lanes[l].owner) then
                if lanes[l].owner = e then
                  undefine lanes[l].owner;
                end;
              end;
            end;
            if entry.phase = WriteBackOffered then
              write_back_valid := false;
              undefine write_back_owner;
              undefine write_back_beats;
              write_back_stall := 0;
            end;
            undefine entry.pending;
            undefine entry.running;
            undefine entry.countdown;
            entry.abandoned := true;
            enter_release(e);
          end;
        end;
      end;
    end;

    -- release offer
    if !release_valid then
      choice := next_release(release_waiting);
      if choice != ENTRY_COUNT then
        release_valid := true;
        release_owner := release_queue.slot[choice];
        release_stall := 0;
        remove_at(release_queue, choice);
        alias entry : entries[release_owner] do
          if entry.kind = Clean then
            assert entry.age <= CLEAN_LIMIT "clean release offered late";
          end;
          entry.phase := ReleaseOffered;
        end;
      end;
    end;

    -- new return
    if start != ENTRY_COUNT then
      alias entry : entries[start] do
        entry.phase := Reading;
        entry.kind := kind;
        entry.beats_left := BEATS - 1;
        entry.abandoned := false;
        if kind = Clean then
          entry.age := 0;
        end;
      end;
    end;

    -- handshake rules on the block's outputs
    if write_back_kept then
      assert write_back_valid & write_back_owner = write_back_kept_owner
        "offered write-back withdrawn";
    end;
    if release_kept then
      assert release_valid & release_owner = release_kept_owner
        "offered release withdrawn";
    end;
  end;
end;

invariant "at most two lines in the assembly buffers"
  assembly_count() <= 2;

invariant "lanes work only for lines in trial"
  forall l : lane_index do
    lanes[l].busy & !isundefined(lanes[l].owner)
      -> entries[lanes[l].owner].phase = InTrial
  end;

invariant "no line is abandoned in the admission run"
  ADMISSION_RUN ->
    forall e : entry_index do
      entries[e].phase != Waiting -> !entries[e].abandoned
    end;

liveness "every line can be released"
  forall e : entry_index do entries[e].phase = Waiting end;

-- The covers show that the short timeout is reached. They hold trivially in
-- the admission run.

cover "a line is abandoned"
  ADMISSION_RUN
  | exists e : entry_index do
      entries[e].phase = ReleaseQueued & entries[e].abandoned
    end;

cover "a failing release transfers at the lock timeout"
  ADMISSION_RUN
  | (release_valid & failing(entries[release_owner].kind)
     & entries[release_owner].age = LOCK_TIMEOUT - 1);

cover "two releases wait behind the offered one"
  release_valid & release_queue.count = 2;
