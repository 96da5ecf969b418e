diff --git a/murphi/model.mk b/murphi/model.mk
index a08566d..2b485c7 100644
--- a/murphi/model.mk
+++ b/murphi/model.mk
@@ -2,8 +2,15 @@ MODEL_BUILD := build/murphi
 MODEL_THREADS := 2
 MODEL_TIME_LIMIT := 300
 
-# one verifier run: name, model, sed edit of the model, assertion the run must
-# fail with (empty when the run must pass)
+# edits shared by the marked-line runs of the pipeline model
+MARKED := s/^  MARKED_LINES : false;/  MARKED_LINES : true;/
+ADMISSION := s/^  ADMISSION_RUN : false;/  ADMISSION_RUN : true;/
+SCENARIOS_UP_TO_2 := s/^  SCENARIO_LAST : 7;/  SCENARIO_LAST : 2;/
+SCENARIO_2_ONLY := s/^  SCENARIO_FIRST : 0;/  SCENARIO_FIRST : 2;/; $(SCENARIOS_UP_TO_2)
+SPANNING := s/^  MARKED_CANDIDATES : 6;/  MARKED_CANDIDATES : 5;/; s/^  MARKED_ADMISSION_TIMEOUT : 39;/  MARKED_ADMISSION_TIMEOUT : 36;/
+
+# one verifier run: name, model, sed edit of the model, assertion or invariant
+# the run must fail with (empty when the run must pass)
 define model_check
 	sed -e '$(3)' murphi/$(2).m > $(MODEL_BUILD)/$(1).m
 	@if [ -n '$(3)' ] && cmp -s murphi/$(2).m $(MODEL_BUILD)/$(1).m; then \
@@ -20,7 +27,7 @@ define model_check
 	    echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).log" >&2; exit 1; fi; \
 	  echo "model $(1): pass, $$(grep -o '[0-9]* states' $(MODEL_BUILD)/$(1).log | tail -1)"; \
 	else \
-	  if [ $$status -eq 0 ] || ! grep -q 'failed: .*: $(4)$$' $(MODEL_BUILD)/$(1).log; then \
+	  if [ $$status -eq 0 ] || ! grep -q -e 'failed: .*: $(4)$$' -e 'invariant "$(4)" failed$$' $(MODEL_BUILD)/$(1).log; then \
 	    echo "model $(1): FAIL, expected '$(4)', see $(MODEL_BUILD)/$(1).log" >&2; exit 1; fi; \
 	  echo "model $(1): fails as expected with '$(4)'"; \
 	fi
@@ -46,3 +53,17 @@ model:
 	$(call model_check,pipeline_late_abandon,pipeline,s/- 2 \* (RELEASE_STALL + 1);/- 2 * (RELEASE_STALL + 1) + 1;/,release after the lock timeout)
 	$(call model_check,pipeline_abandon_offered,pipeline,s/^  ABANDON_ON_OFFER : true;/  ABANDON_ON_OFFER : false;/,offered write-back withdrawn)
 	$(call model_check,pipeline_clean_limit,pipeline,s/^  CLEAN_LIMIT : 8;/  CLEAN_LIMIT : 6;/,clean release offered late)
+
+	$(call model_check,pipeline_marks,pipeline,$(MARKED); $(SCENARIOS_UP_TO_2),)
+	$(call model_check,pipeline_marks_rules,pipeline,$(MARKED); s/^  SCENARIO_FIRST : 0;/  SCENARIO_FIRST : 3;/; s/^  SCENARIO_LAST : 7;/  SCENARIO_LAST : 5;/,)
+	$(call model_check,pipeline_marks_mac,pipeline,$(MARKED); s/^  SCENARIO_FIRST : 0;/  SCENARIO_FIRST : 6;/,)
+	$(call model_check,pipeline_marks_admission,pipeline,$(MARKED); $(SCENARIOS_UP_TO_2); $(ADMISSION),)
+	$(call model_check,pipeline_marks_admission_short,pipeline,$(MARKED); $(SCENARIOS_UP_TO_2); $(ADMISSION); s/^  MARKED_ADMISSION_TIMEOUT : 39;/  MARKED_ADMISSION_TIMEOUT : 38;/,no line is abandoned in the admission run)
+	$(call model_check,pipeline_marked_bound,pipeline,$(MARKED); $(SCENARIO_2_ONLY); $(ADMISSION); s/^  MARKED_ADMISSION_TIMEOUT : 39;/  MARKED_ADMISSION_TIMEOUT : 27;/,)
+	$(call model_check,pipeline_marked_bound_short,pipeline,$(MARKED); $(SCENARIO_2_ONLY); $(ADMISSION); s/^  MARKED_ADMISSION_TIMEOUT : 39;/  MARKED_ADMISSION_TIMEOUT : 26;/,no line is abandoned in the admission run)
+	$(call model_check,pipeline_marks_late_abandon,pipeline,$(MARKED); $(SCENARIOS_UP_TO_2); s/- 2 \* (RELEASE_STALL + 1);/- 2 * (RELEASE_STALL + 1) + 2;/,release after the lock timeout)
+	$(call model_check,pipeline_marks_stale_result,pipeline,$(MARKED); $(SCENARIOS_UP_TO_2); s/^  DISCARD_BY_EPOCH : true;/  DISCARD_BY_EPOCH : false;/,discarded lane result in the verdict of a later line)
+	$(call model_check,pipeline_marks_cancel,pipeline,$(MARKED); $(SCENARIOS_UP_TO_2); /^            issue_set := 1 - decided;/d,issue of a later line delayed)
+	$(call model_check,pipeline_marks_second_verdict,pipeline,$(MARKED); $(SCENARIOS_UP_TO_2); /^          clear_set(decided);/d,a line without exactly one verdict)
+	$(call model_check,pipeline_marks_spanning,pipeline,$(MARKED); $(SCENARIOS_UP_TO_2); $(ADMISSION); $(SPANNING),no line is abandoned in the admission run)
+	$(call model_check,pipeline_marks_spanning_older_first,pipeline,$(MARKED); $(SCENARIOS_UP_TO_2); $(ADMISSION); $(SPANNING); s/^  OLDER_SET_FIRST : false;/  OLDER_SET_FIRST : true;/,)
diff --git a/murphi/pipeline.m b/murphi/pipeline.m
index 3467d37..500499f 100644
--- a/murphi/pipeline.m
+++ b/murphi/pipeline.m
@@ -1,36 +1,64 @@
 -- scaled from the specification as given in Protocol models, Pipeline model
 const
+  -- The marked-line runs follow the trial unit as built, with its two line
+  -- sets, rounds and line load. Six candidates on two lanes take three rounds
+  -- a line, so that a line decided by its mark has candidates to cancel as
+  -- with eight candidates on two lanes. A round of three cycles keeps the
+  -- order within the trial unit's round, results written, then the decision,
+  -- then the next round assigned, and lets a set be loaded again before the
+  -- results of the round that ran on its decision come out.
+  MARKED_LINES : false;
+  MARKED_CANDIDATES : 6;
+  SCENARIO_FIRST : 0;
+  SCENARIO_LAST : 7;
+  FIRST_CHOICE : MARKED_LINES ? 3 : 0;
+  LAST_CHOICE : MARKED_LINES ? 3 + SCENARIO_LAST - SCENARIO_FIRST : 4;
+
   ENTRY_COUNT : 3;
   BEATS : 2;
   HASH_CYCLES : 2;
-  CANDIDATES : 3;
+  CANDIDATES : MARKED_LINES ? MARKED_CANDIDATES : 3;
   LANES : 2;
   ISSUE_CYCLES : 2;
+  ROUND_CYCLES : 3;
   DECISION_CYCLES : 1;
-  WRITE_BACK_STALL : 2;
-  RELEASE_STALL : 2;
+  WRITE_BACK_STALL : MARKED_LINES ? 1 : 2;
+  RELEASE_STALL : MARKED_LINES ? 1 : 2;
   CLEAN_LIMIT : 8;
 
   -- The admission run takes the lock timeout from the admission bound and
   -- requires that no line is abandoned. The default run shortens it so that
   -- lines are abandoned and the abandon age itself is tested.
   ADMISSION_RUN : false;
-  LOCK_TIMEOUT : ADMISSION_RUN ? 27 : 20;
+  -- The marked-line admission timeout is the smallest at which no line is
+  -- abandoned with lines of scenarios 0 to 2, as the run one cycle shorter
+  -- shows.
+  MARKED_TIMEOUT : 33;
+  MARKED_ADMISSION_TIMEOUT : 39;
+  LOCK_TIMEOUT : MARKED_LINES
+                 ? (ADMISSION_RUN ? MARKED_ADMISSION_TIMEOUT : MARKED_TIMEOUT)
+                 : (ADMISSION_RUN ? 27 : 20);
   ABANDON_AGE : LOCK_TIMEOUT - WRITE_BACK_STALL - BEATS
                 - 2 * (RELEASE_STALL + 1);
 
   -- rules under test
   OLDEST_FIRST : true;
   ABANDON_ON_OFFER : true;
+  DISCARD_BY_EPOCH : true;
+  OLDER_SET_FIRST : false;
 
 type
   entry_index : 0..ENTRY_COUNT - 1;
   queue_count : 0..ENTRY_COUNT;
   lane_index : 0..LANES - 1;
   age_value : 0..LOCK_TIMEOUT;
+  set_index : 0..1;
+  candidate_count : 0..CANDIDATES;
+  match_count : 0..2;
+  scenario_index : 0..(MARKED_LINES ? 7 : 0);
 
   line_kind : enum { Clean, PoisonAtOnce, ParityRepair, TrialCorrected,
-                     TrialPoisoned };
+                     TrialPoisoned, Trial };
   line_phase : enum { Waiting, Reading, Assembled, Hashing, InTrial,
                       Deciding, WriteBackQueued, WriteBackOffered,
                       ReleaseQueued, ReleaseOffered };
@@ -44,6 +72,9 @@ type
     running : 0..LANES;
     countdown : 1..DECISION_CYCLES;
     abandoned : boolean;
+    scenario : scenario_index;
+    generation : boolean;
+    verdicts : 0..2;
   end;
 
   entry_queue : record
@@ -57,6 +88,26 @@ type
     left : 1..ISSUE_CYCLES;
   end;
 
+  -- A set holds the line that the lanes work on. Its epoch toggles at each
+  -- load, and the owner and generation are kept only to check the results.
+  line_set : record
+    loaded : boolean;
+    owner : entry_index;
+    generation : boolean;
+    scenario : scenario_index;
+    issued : candidate_count;
+    done : candidate_count;
+    epoch : boolean;
+    foreign : boolean;
+  end;
+
+  lane_work : record
+    active : boolean;
+    set : set_index;
+    epoch : boolean;
+    owner : entry_index;
+  end;
+
 var
   entries : array [entry_index] of in_flight_entry;
   candidate_queue : entry_queue;
@@ -77,6 +128,20 @@ var
   release_owner : entry_index;
   release_stall : 0..RELEASE_STALL;
 
+  load_queue : entry_queue;
+  sets : array [set_index] of line_set;
+  load_set : set_index;
+  issue_set : set_index;
+  round_running : boolean;
+  round_step : 0..ROUND_CYCLES - 1;
+  round_work : array [lane_index] of lane_work;
+  result_work : array [lane_index] of lane_work;
+
+  -- events of the last edge, for the covers
+  cancelled : boolean;
+  discarded_after_load : boolean;
+  two_marked_poisoned : boolean;
+
 -- queues
 
 procedure push(var queue : entry_queue; entry : entry_index);
@@ -156,6 +221,8 @@ begin
   undefine entries[entry].running;
   undefine entries[entry].countdown;
   undefine entries[entry].abandoned;
+  undefine entries[entry].scenario;
+  undefine entries[entry].verdicts;
 end;
 
 -- Failing releases go first, the one nearest its lock timeout first, and
@@ -184,6 +251,133 @@ begin
   return choice;
 end;
 
+-- marked lines
+
+-- A scenario gives a line's marks and which of its candidates match. Its
+-- marked data candidates take its first issue positions, so they are done
+-- once that many of its results are in.
+--
+--   scenario  marked data  marked MAC  candidate 8  marked data  other data
+--                                       matches      that match   that match
+--   0         0            no          no           0            1
+--   1         0            no          no           0            0
+--   2         1            no          no           1            0
+--   3         2            no          no           1            0
+--   4         2            no          no           2            0
+--   5         1            no          no           0            1
+--   6         1            yes         yes          0            0
+--   7         1            yes         yes          1            0
+
+function marked_data(scenario : scenario_index) : match_count;
+begin
+  switch scenario
+  case 0, 1: return 0;
+  case 3, 4: return 2;
+  else return 1;
+  end;
+end;
+
+function marked_mac_match(scenario : scenario_index) : boolean;
+begin
+  return scenario = 6 | scenario = 7;
+end;
+
+function marked_data_matches(scenario : scenario_index) : match_count;
+begin
+  switch scenario
+  case 2, 3, 7: return 1;
+  case 4: return 2;
+  else return 0;
+  end;
+end;
+
+function other_matches(scenario : scenario_index) : match_count;
+begin
+  if scenario = 0 | scenario = 5 then
+    return 1;
+  end;
+  return 0;
+end;
+
+function marked_matches(scenario : scenario_index) : 0..3;
+begin
+  return marked_data_matches(scenario)
+         + (marked_mac_match(scenario) ? 1 : 0);
+end;
+
+function decided_early(s : set_index) : boolean;
+begin
+  return sets[s].loaded
+         & sets[s].done >= marked_data(sets[s].scenario)
+         & marked_matches(sets[s].scenario) = 1;
+end;
+
+function set_complete(s : set_index) : boolean;
+begin
+  return sets[s].loaded & (sets[s].done = CANDIDATES | decided_early(s));
+end;
+
+function set_remaining(s : set_index) : candidate_count;
+begin
+  if sets[s].loaded then
+    return CANDIDATES - sets[s].issued;
+  end;
+  return 0;
+end;
+
+-- the line is open from its verdict until its write-back is offered
+function line_open(e : entry_index) : boolean;
+begin
+  return entries[e].phase = InTrial | entries[e].phase = Deciding
+         | entries[e].phase = WriteBackQueued;
+end;
+
+procedure clear_set(s : set_index);
+begin
+  sets[s].loaded := false;
+  undefine sets[s].owner;
+  undefine sets[s].generation;
+  undefine sets[s].scenario;
+  undefine sets[s].issued;
+  undefine sets[s].done;
+  undefine sets[s].foreign;
+end;
+
+procedure clear_work(var work : lane_work);
+begin
+  work.active := false;
+  undefine work.set;
+  undefine work.epoch;
+  undefine work.owner;
+end;
+
+procedure assign_work(var work : lane_work; s : set_index);
+begin
+  work.active := true;
+  work.set := s;
+  work.epoch := sets[s].epoch;
+  work.owner := sets[s].owner;
+  sets[s].issued := sets[s].issued + 1;
+end;
+
+-- A new return takes one of the kinds decided at the verdict or, with
+-- marked lines, a trial line of one of the scenarios of the run.
+function line_kind_of(line : FIRST_CHOICE..LAST_CHOICE) : line_kind;
+begin
+  switch line
+  case 0: return Clean;
+  case 1: return PoisonAtOnce;
+  case 2: return ParityRepair;
+  else
+    if MARKED_LINES then
+      return Trial;
+    elsif line = 3 then
+      return TrialCorrected;
+    end;
+    return TrialPoisoned;
+  end;
+end;
+
 startstate
 begin
   for e : entry_index do
@@ -207,6 +401,29 @@ begin
   release_valid := false;
   undefine release_owner;
   release_stall := 0;
+  clear_queue(load_queue);
+  for s : set_index do
+    clear_set(s);
+    if MARKED_LINES then
+      sets[s].epoch := false;
+    end;
+  end;
+  load_set := 0;
+  issue_set := 0;
+  round_running := false;
+  round_step := 0;
+  for l : lane_index do
+    clear_work(round_work[l]);
+    clear_work(result_work[l]);
+  end;
+  for e : entry_index do
+    if MARKED_LINES then
+      entries[e].generation := false;
+    end;
+  end;
+  cancelled := false;
+  discarded_after_load := false;
+  two_marked_poisoned := false;
 end;
 
 -- One firing of this rule is one rising edge of clk. Every register is
@@ -218,12 +435,16 @@ end;
 -- held high while nothing is offered, because a low ready there would only
 -- use up the partner's own stall allowance.
 
-ruleset start : 0..ENTRY_COUNT; kind : line_kind;
+ruleset start : 0..ENTRY_COUNT; line : FIRST_CHOICE..LAST_CHOICE;
         write_back_ready : boolean; release_ready : boolean do
   rule "clock edge"
-    (start = ENTRY_COUNT -> kind = Clean)
+    (start = ENTRY_COUNT -> line = FIRST_CHOICE)
     & (start != ENTRY_COUNT ->
          entries[start].phase = Waiting
+         & (MARKED_LINES ->
+              forall e : entry_index do
+                e < start -> entries[e].phase != Waiting
+              end)
          & !(exists e : entry_index do entries[e].phase = Reading end)
          & assembly_count() < 2)
     & (!write_back_ready ->
@@ -243,7 +464,14 @@ ruleset start : 0..ENTRY_COUNT; kind : line_kind;
     finished : entry_index;
     choice : queue_count;
     loaded : boolean;
+    write_back_busy : boolean;
+    load_wants_port : boolean;
+    decided : 0..2;
+    corrected : boolean;
+    remaining : candidate_count;
+    kind : line_kind;
   begin
+    kind := line_kind_of(line);
     release_waiting := release_queue.count;
     write_back_waiting := write_back_queue.count;
     release_blocked := release_valid & !release_ready;
@@ -256,6 +484,11 @@ ruleset start : 0..ENTRY_COUNT; kind : line_kind;
     if release_kept then
       release_kept_owner := release_owner;
     end;
+    write_back_busy := write_back_valid;
+    load_wants_port := load_queue.count > 0 & !sets[load_set].loaded;
+    cancelled := false;
+    discarded_after_load := false;
+    two_marked_poisoned := false;
 
     -- ages
     for e : entry_index do
@@ -276,6 +509,11 @@ ruleset start : 0..ENTRY_COUNT; kind : line_kind;
     -- release transfer
     if release_valid then
       if release_ready then
+        if MARKED_LINES then
+          assert entries[release_owner].abandoned
+                 | entries[release_owner].verdicts = 1
+            "a line without exactly one verdict";
+        end;
         free_entry(release_owner);
         release_valid := false;
         undefine release_owner;
@@ -388,7 +626,7 @@ ruleset start : 0..ENTRY_COUNT; kind : line_kind;
           else
             entry.countdown := entry.countdown - 1;
           end;
-        elsif entry.phase = InTrial then
+        elsif entry.phase = InTrial & !MARKED_LINES then
           if entry.pending = 0 & entry.running = 0 then
             entry.phase := Deciding;
             undefine entry.pending;
@@ -399,6 +637,126 @@ ruleset start : 0..ENTRY_COUNT; kind : line_kind;
       end;
     end;
 
+    -- line sets
+    if MARKED_LINES then
+
+      -- decision, the lower set first
+      decided := 2;
+      for s : set_index do
+        if decided = 2 & set_complete(s) then
+          decided := s;
+        end;
+      end;
+      if OLDER_SET_FIRST & set_complete(load_set) then
+        decided := load_set;
+      end;
+      if decided != 2 then
+        alias set : sets[decided] do
+          assert !set.foreign
+            "discarded lane result in the verdict of a later line";
+          if decided_early(decided) then
+            corrected := true;
+          else
+            corrected := marked_data_matches(set.scenario)
+                         + other_matches(set.scenario)
+                         + (marked_mac_match(set.scenario) ? 1 : 0) = 1;
+            two_marked_poisoned := marked_matches(set.scenario) >= 2;
+          end;
+
+          -- The queued candidates are cancelled by moving the issue on.
+          if decided = issue_set & set_remaining(decided) >= 1 then
+            cancelled := true;
+            issue_set := 1 - decided;
+          end;
+
+          if line_open(set.owner)
+             & entries[set.owner].generation = set.generation then
+            alias entry : entries[set.owner] do
+              assert entry.verdicts = 0 "a line without exactly one verdict";
+              entry.verdicts := 1;
+              entry.kind := corrected ? TrialCorrected : TrialPoisoned;
+              entry.phase := Deciding;
+              entry.countdown := DECISION_CYCLES;
+            end;
+          end;
+          clear_set(decided);
+        end;
+      end;
+
+      -- results
+      for l : lane_index do
+        alias work : result_work[l] do
+          if work.active then
+            alias set : sets[work.set] do
+              if set.loaded then
+                if work.epoch = set.epoch | !DISCARD_BY_EPOCH then
+                  if work.owner != set.owner then
+                    set.foreign := true;
+                  end;
+                  if set.done < CANDIDATES then
+                    set.done := set.done + 1;
+                  end;
+                else
+                  discarded_after_load := true;
+                end;
+              end;
+            end;
+            clear_work(work);
+          end;
+        end;
+      end;
+
+      -- The next round is assigned after this edge's decision, as the trial
+      -- unit decides in the third cycle of its round and assigns in the
+      -- seventh.
+      if round_running & round_step < ROUND_CYCLES - 1 then
+        round_step := round_step + 1;
+      else
+        for l : lane_index do
+          result_work[l] := round_work[l];
+          clear_work(round_work[l]);
+        end;
+        remaining := set_remaining(issue_set);
+        if remaining != 0 then
+          for l : lane_index do
+            if l < remaining then
+              assign_work(round_work[l], issue_set);
+            elsif sets[1 - issue_set].loaded then
+              assign_work(round_work[l], 1 - issue_set);
+            end;
+          end;
+          if sets[issue_set].issued = CANDIDATES then
+            issue_set := 1 - issue_set;
+          end;
+        end;
+        round_running := exists l : lane_index do round_work[l].active end;
+        round_step := 0;
+
+        -- no lane idles while a loaded line waits
+        if !forall l : lane_index do round_work[l].active end then
+          assert forall s : set_index do set_remaining(s) = 0 end
+            "issue of a later line delayed";
+        end;
+      end;
+
+      -- line load
+      if load_wants_port & !write_back_busy then
+        alias set : sets[load_set] do
+          set.loaded := true;
+          set.owner := load_queue.slot[0];
+          set.generation := entries[set.owner].generation;
+          set.scenario := entries[set.owner].scenario;
+          undefine entries[set.owner].scenario;
+          set.issued := 0;
+          set.done := 0;
+          set.foreign := false;
+          set.epoch := !set.epoch;
+        end;
+        remove_at(load_queue, 0);
+        load_set := 1 - load_set;
+      end;
+    end;
+
     -- verdict
     if hash_done then
       alias entry : entries[finished] do
@@ -413,13 +771,20 @@ ruleset start : 0..ENTRY_COUNT; kind : line_kind;
           entry.pending := CANDIDATES;
           entry.running := 0;
           push(candidate_queue, finished);
+        case Trial:
+          entry.phase := InTrial;
+          push(load_queue, finished);
+        end;
+        if MARKED_LINES & entry.kind != Trial then
+          entry.verdicts := 1;
         end;
       end;
     end;
 
     -- write-back offer
     loaded := false;
-    if !write_back_valid & write_back_waiting > 0 then
+    if !write_back_valid & write_back_waiting > 0
+       & !(MARKED_LINES & load_wants_port) then
       if entries[write_back_queue.slot[0]].age <= ABANDON_AGE then
         loaded := true;
         write_back_valid := true;
@@ -441,6 +806,7 @@ ruleset start : 0..ENTRY_COUNT; kind : line_kind;
                 | (!ABANDON_ON_OFFER & entry.phase = WriteBackOffered
                    & !loaded & write_back_beats = 0)) then
             remove_entry(candidate_queue, e);
+            remove_entry(load_queue, e);
             remove_entry(write_back_queue, e);
             for l : lane_index do
               if lanes[l].busy & !isundefined(lanes[l].owner) then
@@ -492,6 +858,31 @@ ruleset start : 0..ENTRY_COUNT; kind : line_kind;
         if kind = Clean then
           entry.age := 0;
         end;
+        if MARKED_LINES then
+          entry.generation := !entry.generation;
+          entry.verdicts := 0;
+          if kind = Trial then
+            entry.scenario := SCENARIO_FIRST + line - 3;
+          end;
+        end;
+      end;
+    end;
+
+    -- Epochs and generations are only compared, so one that no work refers
+    -- to is set back to false, which keeps the state space small.
+    if MARKED_LINES then
+      for s : set_index do
+        if !exists l : lane_index do
+             (round_work[l].active & round_work[l].set = s)
+             | (result_work[l].active & result_work[l].set = s)
+           end then
+          sets[s].epoch := false;
+        end;
+      end;
+      for e : entry_index do
+        if !exists s : set_index do sets[s].loaded & sets[s].owner = e end then
+          entries[e].generation := false;
+        end;
       end;
     end;
 
@@ -526,7 +917,9 @@ liveness "every line can be released"
   forall e : entry_index do entries[e].phase = Waiting end;
 
 -- The covers show that the short timeout is reached. They hold trivially in
--- the admission run.
+-- the admission run. The marked-line runs return only lines for trial, which
+-- leave the abandon age one cycle of margin, so the two covers on releases
+-- hold trivially there.
 
 cover "a line is abandoned"
   ADMISSION_RUN
@@ -535,9 +928,18 @@ cover "a line is abandoned"
     end;
 
 cover "a failing release transfers at the lock timeout"
-  ADMISSION_RUN
+  ADMISSION_RUN | MARKED_LINES
   | (release_valid & failing(entries[release_owner].kind)
      & entries[release_owner].age = LOCK_TIMEOUT - 1);
 
 cover "two releases wait behind the offered one"
-  release_valid & release_queue.count = 2;
+  MARKED_LINES | (release_valid & release_queue.count = 2);
+
+cover "a line is decided by its mark with candidates cancelled"
+  !MARKED_LINES | cancelled;
+
+cover "a result is discarded after its set is loaded again"
+  !MARKED_LINES | discarded_after_load;
+
+cover "two marked matches poison a line"
+  !MARKED_LINES | SCENARIO_LAST < 4 | two_marked_poisoned;
