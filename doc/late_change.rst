Coloane-SCRB failing device per rank
====================================

This document specifies the one late change to the signed-off block. The trial unit counts the corrections of each device position in each rank, marks a position that has been corrected 16 times as failing, reports it once to the RAS agent, and from then on tries the marked device first on every failing line of that rank. It amends *Coloane-SCRB specification* and *Coloane-SCRB interface*, whose text holds wherever this document says nothing else. The change is delivered as patches against the frozen tree, and nothing that can be seen at the ports changes for a rank with no marked position, except the failing-device event itself.

The block was built for this change. Every failing line carries its rank, address bits [33:32], and its slot into its trial context, the candidate queue takes a first candidate for each line, and the event format reserves code 0xC. The first candidate stays tied to 0, and the marks give the order of the candidates after it.

Function
--------

Correction counters
~~~~~~~~~~~~~~~~~~~

The trial unit keeps one correction counter for each of the 4 ranks and 10 device positions. A counter is 5 bits wide and stops at 16. It advances by one when the trial unit places the corrected release of a line of that rank whose rebuilt share is that device, which is the same instant at which the line's correction is passed to the correction records. A parity repair counts for device 9, and a line corrected by its MAC share counts for device 8.

Only corrected releases count. A line that is poisoned or abandoned does not count, so a line that is abandoned and corrected on a later pass counts once. A corrected release counts even when it transfers after the line's lock timeout and the scheduler discards the write-back, since the block cannot see that. The counters do not depend on the key ID, the region or the line address beyond its rank.

Marks
~~~~~

A position is marked for its rank when its counter stands at 16. The mark is the counter's top bit, so it needs no flip-flop of its own. The counter of a marked position no longer changes. Marks are used for the candidate order and the early decision described below, and only for lines of their own rank. Device 9 can be marked and reported, but its mark changes no order, since a parity repair is decided at the verdict.

Marks and counters are cleared only by reset. No configuration packet reads or clears them. The RAS agent is expected to spare the failing device and then reset the channel, which clears every mark.

Failing-device event
~~~~~~~~~~~~~~~~~~~~

The counter that reaches 16 sets the pending bit of its rank and position in the same cycle. A pending bit asks for one failing-device event and is cleared when that event enters the event queue. The event is therefore sent exactly once for each rank and position between two resets.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits of ``w_evt_data``
     - Field
     - Value
   * - [63:60]
     - code
     - 0xC, failing device
   * - [58:55]
     - device
     - position that reached 16 corrections, 0 to 9
   * - [33:32]
     - rank
     - rank of the lines that were corrected
   * - all others
     - zero
     -

Failing-device events are never dropped. A pending bit waits while the event queue is full, however long ``w_evt_ready`` is held low, and the trial unit never waits for it. When several bits are pending, the event of the lowest rank goes first, and within a rank the lowest device. The order among the sources of the event queue becomes the following, with the failing-device reports new in the second place.

#. Poison reports, lowest key ID first, with the cycle after each report left empty as before.
#. Failing-device reports, lowest rank and device first. A taken report is followed by one cycle in which no failing-device report is offered, while its pending bit clears.
#. Responses to configuration reads.
#. The events lost event.
#. The droppable events, in their order of the interface document.

A failing-device report thus never comes between two poison reports that are pending together, and a configuration read waits behind the failing-device reports as it waits behind poison reports. A failing-device event is not counted in the events lost count and never causes one.

The report is placed three cycles after the trial unit places the corrected release that brought the counter to 16. With ``w_evt_ready`` high, an empty queue and no poison report pending, ``w_evt_valid`` rises with the event two cycles after ``n_rel_valid`` rises with that release, and the event comes before the correction event of the same release, which the correction records hold back for their lookup. The release arbiter may offer the release later than that, so the bench must accept the event at any time after the 15th corrected release of the rank and device has transferred, and must see it offered no later than 2 cycles after the 16th is first offered, plus the time that the events already in the queue or ahead of it by the order above take to leave.

Candidate order
~~~~~~~~~~~~~~~

A failing line takes the marks of its rank as they stand at its handover from the check unit to the trial unit, and keeps them until it is decided. The marks are written into the line's trial context with its other fields, so a mark that is set while the line is in the trial unit applies only to later lines.

For a line whose rank has marked data positions (0 to 7), the marked data candidates are issued first, lowest position first. The line's other data candidates follow right behind them in natural order, lowest first. A line with the marks 2 and 6, for example, is issued as 2, 6, 0, 1, 3, 4, 5, 7. The line still takes its eight issue slots in the candidate queue, and those slots are the ones that the queue would give it without any mark. Only the order of the candidates within the line changes. A line whose marked candidates all miss therefore keeps the schedule of an unmarked line, is decided after all eight results as before, and every deadline and the F_max bound hold as derived in *Coloane-SCRB specification*. A line of a rank with no marked data position is issued 0 to 7 as before.

Decision
~~~~~~~~

Once every marked data candidate of a line has its result, the line is decided at once when exactly one of its marked candidates matches. The marked candidates are the marked data candidates and, when the MAC position is marked, candidate 8, whose result is known from the verdict. The line is then corrected with the matching device. Its candidates still queued are cancelled, and the results of its candidates still in the lanes are discarded when they come out. The round that was already assigned to the line when it is decided still runs, and the next line's candidates follow from the round after it.

When no marked candidate matches, or more than one does, the line waits for all its results, and the rule of the interface document decides over all nine candidates. Exactly one match corrects the line, and none or more than one poisons it.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Marked candidates that match
     - Outcome
   * - exactly one
     - corrected with that device, as soon as the marked data candidates are done
   * - none
     - usual rule over all nine candidates after all eight data results
   * - two or more
     - usual rule over all nine candidates, which then poisons, since two candidates match

A marked MAC position is accepted at the verdict. When the line's rank has the MAC position marked and no marked data position, and candidate 8 matches, the trial unit takes the line as corrected with device 8 at its handover, as it takes a parity repair, and the line never enters the lanes. When the rank also has marked data positions, candidate 8 waits for them as described above.

A parity repair, MAC match with a nonzero syndrome, is decided at the verdict as before, whatever the marks. A MAC mismatch with a zero syndrome is poisoned at the verdict as before.

Accepting a marked match skips the test that no other candidate matches, and it does so only for a device already known to fail in that rank. For another candidate to match as well, the rebuilt hash of a second share would have to equal the MAC, which for a random error has a chance of 2^-64. The bench shows the rule with a domain whose hash key is 1, where all nine candidates of a line with one bad share match, so that one marked device decides the line and two marked devices poison it.

Reset
~~~~~

Reset clears every counter, mark and pending bit, and the failing-device report that was offered. A pending report that had not entered the queue is lost with the queue's contents, and the position is reported again only once it has reached 16 corrections again. The internal reset, ``rst_n`` registered twice, clears them on the same edges as the rest of the block, so from the first transfer that the block takes after reset (in the cycle after edge 4 of the release, as *Coloane-SCRB interface* counts it) no line is ordered by a mark and the first correction counts one.

Interface changes
-----------------

The ports of the block do not change. The event table of *Coloane-SCRB interface* gains code 0xC as given above, which this version sends, and the failing-device report joins poison reports and configuration responses among the events that are never dropped. Nothing else at the ports changes. The failing-device report crosses from the trial unit to the domain and event unit on four new internal signals.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 56

   * - Signal
     - From
     - Width
     - Function
   * - ``device_report_valid``
     - trial unit
     - 1
     - A failing-device report is offered. Driven from a flip-flop.
   * - ``device_report_device``
     - trial unit
     - 4
     - Device of the offered report, from a flip-flop.
   * - ``device_report_rank``
     - trial unit
     - 2
     - Rank of the offered report, from a flip-flop.
   * - ``device_report_taken``
     - event unit
     - 1
     - The report enters the event queue in this cycle. Combinational, from the queue's fill level and the poison report search, as the poison report's own take.

The domain and event unit changes only in its push order, where one branch is added after the poison reports, and in these four ports. Its registers, clock gates and the queue are unchanged.

Design
------

The change is one new module, ``device_marks``, instantiated in the trial unit as ``u_device_marks``. It holds every new flip-flop. The trial unit keeps its registers, clock gates and port registers by name, and its edits are at the module's connections.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 52

   * - Register in ``u_device_marks``
     - Count
     - Bits
     - Function
   * - ``count``
     - 40
     - 5
     - Correction counter of a rank and position, index 10 r + d. Bit 4 is the mark. Cleared by reset.
   * - ``pending``
     - 40
     - 1
     - Failing-device report pending, same index. Cleared by reset.
   * - ``report_valid``
     - 1
     - 1
     - Report offered to the event unit. Cleared by reset.
   * - ``report_rank``, ``report_device``
     - 1
     - 6
     - Fields of the offered report, the lowest pending index.
   * - ``set_marks``
     - 2
     - 9
     - Marks of positions 0 to 8 of the line in each of the two line sets, loaded when the set's context is read.
   * - ``set_epoch``
     - 2
     - 1
     - Toggles at each load of its set. Cleared by reset.
   * - ``pending_epoch``, ``current_epoch``, ``compare_epoch``
     - 3
     - 2
     - The epoch of the set whose candidate each lane holds, moved with the lane's set index.

That is 200 counter bits, 40 pending bits, 7 report bits, 18 bits of set marks and 8 epoch bits, 273 flip-flops, against the plan's room for about 240. The 33 beyond the plan are the report register, the set marks and the epochs, which the early decision and cancel need. All 273 are on the ungated clock with load enables. None belongs to an existing clock gate's enable. The counters in particular count on the ungated clock, since parity repairs and MAC acceptances arrive while the lanes and their gates are idle.

Synthesis of the module alone with Yosys, mapped to the ASAP7 LVT cells at the slow corner without DFFHQx4, gives 1,507 cells and 174 um2, of which the 273 flip-flops take 80 um2. That is about 5% of the trial unit's area and 1.6% of the block's, before scan replacement. The flow's own synthesis was not run on the change.

The module's connections in the trial unit are these.

* The counters watch the trial unit's outcome register (``outcome_valid``, ``outcome_kind``, ``outcome_device`` and ``outcome_address[33:32]``). A corrected outcome is exactly a corrected release.
* At the handover the module gives the rank's marks of positions 0 to 8, which go into bits [38:30] of the high trial-state word, and the MAC acceptance, which makes the line wait for its write-back as a parity repair does, with device 8.
* When the line load reads the context, the marks go to the set being loaded. The module gives each set's candidate order, position to device, which replaces the position in the candidate assignment. The first candidate is still added in front of it and is still 0.
* The module gives each set's early decision, which completes the set, and the mask of candidates that the decision counts, which is the marked candidates for an early decision and all nine otherwise.
* An early decision of the set that is being issued, with candidates still queued, moves the issue to the next set, as the issue of its last candidate would.
* A lane's result is written to its set only when the lane's epoch equals the set's, so a result of a cancelled line never lands in a later line of the same set.

Rates and bounds
----------------

The figures are for two lanes, F_max = 6, the bench's read latency of 116 cycles and partners that do not stall. They follow from the schedule of the RTL, cycle by cycle, and the runs on the patched tree agree with them within 0.2 cycles a line.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step of a failing line (cycles)
     - Unmarked
     - Marked
     - Note
   * - request to first beat (read latency)
     - 116
     - 116
     - bench
   * - three more beats
     - 3
     - 3
     -
   * - last beat to handover, no hash waiting
     - 14
     - 14
     - 25 with waiting
   * - handover to the set loaded
     - 5
     - 5
     -
   * - set loaded to decision
     - 38
     - 14
     - four rounds, or one round and the result
   * - decision to first write-back beat
     - 6
     - 6
     -
   * - four beats to the release transfer
     - 6
     - 6
     -
   * - release transfer to the next request
     - 3
     - 3
     - admission
   * - hold of one in-flight entry
     - 191
     - 167
     -
   * - cycles a line with 6 entries
     - 32.0
     - 27.8
     - the lanes' 32 or hold / F_max, whichever is longer

Before the mark the lanes limit a rank in which every line fails. Each line takes eight candidates on two lanes, four rounds of 8 cycles, so the lanes take a line every 32 cycles. At 116 cycles of latency a line's hold of 191 cycles would allow one every 31.8 cycles, so the lanes bind. After the 16th correction a line needs one round on the lanes for its marked candidate, and its decision comes while its second round, already assigned, runs. A marked line thus holds the lanes for two rounds, 16 cycles, and admission limits the rate. An in-flight entry is held for the read latency plus 51 cycles, 167 in all, and six entries give one line every 167 / 6 = 27.8 cycles, 13% fewer cycles than before. The clean-line figure of 24 cycles does not apply, since a failing line holds its entry 23 cycles longer than a clean one. In general the marked rate is (L + 51) / 6 for a read latency L of at least 45 cycles, below which the lanes' 16 cycles limit it.

A failing line, counted from its last read beat to its release, takes 69 cycles unmarked and 45 marked when no other line is ahead of it. The worst case of *Coloane-SCRB specification*, 246 cycles, still holds for every line, marked or not, since no line takes more issue slots than before and a cancel only brings later lines forward. For a marked line that is decided by its mark, with every line ahead of it in the trial unit decided by a mark too, as with one dead device in a rank, the bound is

   25 + (F_max - 1) x 19 + 31 + R + W = 25 + 95 + 31 + 8 + 8 = 167 cycles

where 19 cycles is the most that one marked line ahead holds the trial unit. That is the longer of its two rounds on the lanes, 16 cycles, and its use of the line-buffer port, 3 cycles from the write-back's start to its offer, W = 8, four beats, one cycle to hand on the release and three in which the next line's load holds the port, 19 cycles in all. The 31 cycles are the marked line's own handover to release transfer. The bound is 79 cycles under the unmarked worst case and 89 under the lock timeout. It holds only while the lines ahead are decided by their marks. A marked line queued behind lines whose marked candidates miss, or behind lines of other ranks, has the unmarked bound of 246 cycles.

Layout change
-------------

The change is made on the signed-off database by ``make eco``, as the flow variant ``eco``, with the signed-off block's outline, pins, macros and power grid. No tool computes a functional patch, so the project derives it.

Patch
~~~~~

``make eco-synth`` synthesizes the changed RTL with the script and settings of the signed-off block. ``flow/scripts/eco_patch.py`` then compares that synthesis (gate) with the signed-off one (gold) over the modules whose RTL the change edits or adds, ``coloane_scrb``, ``trial_unit``, ``domain_event_unit`` and ``device_marks``. Every other instance keeps its layout and is seen only through its ports. Inside those modules every net gets a structural signature over registers, kept instances, macros, ports and constants, with buffers transparent. A register keeps its gold name, including the 41 whose synthesized names changed with the packing of arrays that are now ports of ``device_marks``.

A sink is a register input, an input of a kept instance or macro, or an output of the block. Where a sink's signature differs, its cone is rebuilt from the gate netlist, and every net of the cone that gold already carries is reused. Synthesis restructures unchanged logic from run to run, so two nets whose values agree over 3,584 simulated patterns are taken as equal too, but only once a SAT proof over both cones confirms it. Simulation alone is not enough. On route_3's database it let 679 registers differ from the changed synthesis in sign-off's equivalence check, and 649 of the 1,684 proofs that the patch asked for found the two nets different. A reused net is found in the routed netlist at its driver, since timing repair swaps the nets of like input pins.

Registers, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/late_change.tcl`` applies the patch first in the change's session and marks every net it edits for the router. A sink keeps the delay buffers that hold repair put in front of it, since the new value enters at the first buffer of the chain that serves that sink alone. Cells whose outputs then reach no load are removed, up their inputs.

The new registers become scan registers (SDFHx1). None of them is gated, so they hang on new leaf buffers of the ungated tree, at most 16 registers to a leaf and all within 30 um of each other. The new leaves hang on new branch buffers, at most eight leaves to a branch and within 60 um, each branch at the level of the parent of the nearest ungated leaf, so that a new register has as many buffers above it as an old one. A branch is not hung on the net above that parent, which the net's driver shares with the old branches. Each such driver gets one new feed buffer of the same cell, placed beside it and fed from its input, and the new branches of that net hang on the feed buffer. An old net of the tree then takes one input pin and no new wire. Hung on ``clknet_3_4_1_clk_regs`` itself, three branches took that net from 39 to about 56 fF once it was routed again, and the old registers below it launched about 20 ps later, which failed setup on their paths into the trial unit in late_5, clean_9 and the trials on clean_10's database. On route_3 this gave 38 leaves. With each leaf fed from the parent of the nearest ungated leaf, 27 leaves came onto one net, which its global route made 285 um long, and hold failed by 48 ps behind it (``runs/global_1.rst``). The 18 set marks of the new module are the exception. They launch its longest paths, about 26 stages through the patch to ``pending_candidate``, so they hang on leaves of their own, fed from the net two buffers above the nearest ungated leaf, two levels higher than the other new registers (``FLOW_LATE_EARLY_REGISTERS``, ``FLOW_LATE_EARLY_LEVELS``). One level higher, on the net that would feed a branch, their leaf on clean_10's database arrived at 393 ps at SS, after the 389 ps of the leaf that captures ``pending_candidate``, since that net already carried 39.6 fF. Two levels higher it arrived at 323 ps on the same database. On clean_6's database the other 255 new registers take 20 leaves under 9 branches (``runs/late_5.rst``). All new registers join the scan chains where each chain passes nearest them, 34 or 35 to a chain, which leaves one chain at 1,470 registers and seven at 1,469. Each new register takes its scan enable from the enable net of the nearest old register, with at most two new loads on one enable net (``FLOW_LATE_ENABLE_LOADS``). Taken from the register that each chain's new group follows, the enable gave one net 34 or 35 new loads, and those loads slewed at up to 367 ps after the route in run clean_9.

Each new cell starts at the mean place of the placed cells it connects to. Every new cell joins the module that its name gives, so the new module's cells belong to ``u_device_marks`` inside the trial unit's module in the database as well. The new cells are then legalized with every unchanged cell locked. The change on the routed block then mends the clock tree, repairs slew, setup and hold, legalizes again, and routes again only the nets that the change touched, as ``make flow-eco`` does on the signed-off block. While setup is repaired, the 1,037 register clock pins that new logic feeds get 100 ps of setup uncertainty in place of the constraints' 30 ps, since on late_3 that logic read 50 to 53 ps worse on the change's global route than on the estimates of the legalized cells (``runs/late_3.rst``). The uncertainty is removed after the repair. Every net then takes a new global route, and setup is repaired once more on the global route of every net, with 100 ps of setup uncertainty on the same pins, and the nets that this repair edits keep its incremental global route, since 139 of the patch's 2,988 nets have pins on both sides of a line-buffer share and detour around it, which the placement estimates cannot see, and the routed paths of the change read 67 ps worse again than its global route in run late_4. The rounds on the global route choose their slowest stages with the same uncertainty and resize drivers from 260 ps of slew. After the route and the swaps, ``eco-slew`` reads the extraction and mends what is left past the swaps' aim of 300 ps and past the capacitance limit. Slow loads more than 60 um from the driver of a net with fewer than eight loads get a buffer halfway, a slow output port's driver and a net of few slow loads take the next drive strength, larger nets have their slow loads split behind new buffers, and a driver past its capacitance limit takes the next strength or, with none, gives its loads to a buffer beside it. The touched nets are routed again and the swaps run once more, and the stage repeats once if it routed anything. A round that changes nothing ends without a route.

Verification
------------

Each review finding is answered by a check that fails if the fault comes back. The reference model decides lines with marks and generates two new cases, ``failing`` and ``marks``, and the bench runs on them are written from this document.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Id
     - Requirement
     - Check
   * - E1
     - Marked candidates first, then the line's others in natural order. A marked match cancels the queued candidates and discards the results in flight. A miss keeps the unmarked schedule.
     - Case ``failing`` at the bench's latency of 116 cycles with F_max lines in flight. Every release transfers within 256 cycles of the line's last beat, every line has the outcome of ``lines_expect.hex``, and lines 40 to 43, whose marked candidate misses, are corrected with their own device.
   * - E2
     - Failing-line rate before and after the mark.
     - Case ``failing``. The bench prints ``FIGURE failing_cycles_per_line_before``, the mean spacing of the requests from the 7th request of the run to the last request before the failing-device event transfers, and ``FIGURE failing_cycles_per_line_after``, the same from the 7th request after that event to the last request of the run. Each window is cut to a whole number of turns of six requests. Expected 32.0 and 27.8, each within 0.5.
   * - E3
     - All marked data candidates go first. Exactly one marked match decides, otherwise the usual rule. Two marked devices that both match poison.
     - Case ``marks``, whose lines under hash key 1 match on all nine candidates. Those of rank 1 (marks 2 and 6) are poisoned, those of rank 3 (mark 4 alone) are corrected with device 4, those of rank 0 (mark 8 alone) are corrected with device 8 at the verdict, and those of rank 2 (marks 5 and 8) are poisoned, since a marked MAC is not accepted while a marked data candidate is queued. The order within a line is checked by the module's own bench, and at the ports only through the timing of E1.
   * - E4
     - New flip-flops in one module, for the layout ECO's scan conversion.
     - All 273 new flip-flops are in ``device_marks``, instance ``u_trial_unit.u_device_marks``, as synthesis of the module counts them. The module's own bench, eco/unit/device_marks_tb.sv, checks its function.
   * - E5
     - Existing registers, gates and port registers kept by name. New flops on the ungated clock or an existing gate of theirs. Parity repairs while the lanes idle count.
     - The patch renames and removes nothing in the trial unit. Case ``marks`` reports device 9 of rank 1 after 16 parity repairs, the first failing lines of the run, while the lanes idle.
   * - E6
     - About 240 flip-flops, count stated.
     - 273, as in the register table, counted by synthesis of the module.

The module's own bench is run by eco/unit/run.sh on a patched tree. It checks that a counter reports once at its 16th correction and never again, that poisoned and abandoned outcomes do not count and parity repairs do, that held reports leave lowest rank and device first, the marks and MAC acceptance at the handover, the order 2, 6, 0, 1, 3, 4, 5, 7 for marks 2 and 6, the early decision for one, two and no marked matches, the cancel of queued candidates, the discard of a result from an earlier load of a set, and reset. The script then runs the bench on a copy of the module that sets the pending bit at the 15th correction and requires that run to fail.

The cases follow the rules of the testbench cases' description. Both set params[7], so with ``w_evt_ready`` held high the events of a run equal the model's as a multiset.

``failing``
   One region of 64 lines in rank 2 under key ID 0x3C with 192 credits, three passes. Device 3 reads zero on every line and takes no write (dead device mask 0x008), so every line is corrected with device 3, except lines 40 to 43, whose word c3 is zero and which instead have one bad share on devices 5, 0, 7 and 8. These four are corrected with their own device on the first pass, after the mark, and read clean afterwards. The run sends one failing-device event, 0xC180000200000000, device 3 of rank 2.

``marks``
   Eight regions of 64 lines with 1,024 credits, each walked twice in index order. Regions 0 to 3 are under key ID 0x51 with a random hash key. Region 0 in rank 1 starts with 16 lines with a bad parity share, then 16 with a bad device 2 and 16 with a bad device 6. Region 1 in rank 3 has 16 lines with a bad device 4, region 2 in rank 0 16 lines with a bad MAC share, and region 3 in rank 2 16 lines with a bad device 5 and 16 with a bad MAC share. Their first passes mark devices 9, 2 and 6 of rank 1, device 4 of rank 3, device 8 of rank 0 and devices 5 and 8 of rank 2, seven failing-device events. Regions 4 to 7 are under key ID 0x52, whose hash key is 1. Region 4 in rank 1 has four lines with a bad device 2 and one with a bad device 7, poisoned on both passes. Region 5 in rank 3 has four lines with a bad device 4, corrected with device 4. Region 6 in rank 0 has four lines with a bad MAC share, corrected with device 8 at the verdict. Region 7 in rank 2 has four lines with a bad MAC share and two with a bad device 5, poisoned on both passes. Without the marks the eight lines of regions 5 and 6 would be poisoned too. The faulty lines of regions 4 and 7 start at line 16, clear of the first lines of a region, which the block may read once more while it moves to the next region.

The existing runs ``dead`` and ``repeat`` use the case ``dead``, in which device 6 of rank 3 is corrected 192 times. On the patched tree that case's events include 0xC300000300000000, and the model's regenerated ``events.hex`` has it. The bench's event check, which now rejects code 0xC as never sent and its device and rank bits as outside the fields, must accept the failing-device event with the fields above and match it against the case's events.

Open points
-----------

* A line whose rank has a marked device and whose bad share is another device is corrected with the marked device whenever the marked candidate matches too. For a random error this has a chance of 2^-64 per line, but for a degenerate hash key, as H = 1 in the bench, it writes back a wrong share that then reads as consistent. The cases keep such lines out.
* The flip-flop count is 273 against the plan's room for about 240.
* The bound of 167 cycles for marked lines is shown by the pipeline model only for its lanes part. The pacing by the line-buffer port, 19 cycles a line, is not reached at the model's sizes and rests on the derivation. At four lanes that port would pace marked lines more slowly than the lanes, so the bound is stated for the two lanes that are built.
* The unchanged bound of 246 cycles for marked ranks is shown at the model's sizes for rounds that do not span two lines, without parity repairs and clean lines.
* When a round spans two lines, as eight candidates on three lanes do, the model finds an older line abandoned at a lock timeout that unmarked lines alone never reach, since the trial unit decides set 0 first (see Pipeline model below). The built block, with two lanes, is not affected. A build with more lanes needs the set loaded first decided first.
* Three mutants survive on the patched tree, all outside ``device_marks`` and the same three that survive on the signed-off design: the reset of ``pad_ready`` in the in-flight table, the reset of ``read_pending`` in a line-buffer slice and the reset state of ``lookup_state`` in the correction records.
* The part ``positions`` sees a fault that keeps a stale rank in the event only at the first event of each rank, since the events of one rank's region share their rank. A mutant on the rank of another position could survive.

Runs
----

Bench, mutants and coverage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-tree`` was run in the repository, and sign-off's lock, design, bench, mutants and coverage groups were run with ``signoff/coloane_scrb_eco.toml`` from the root of the patched tree. All five pass. Every one of the twelve runs passes, with the seven parts of the change inside ``dead``, ``double``, ``single``, ``overflow`` and ``reset``. The mutants group caught 28 of the 30 mutants drawn over all modules and 19 of the 20 in control logic, against bars of 26 and 14.

The part ``positions`` of ``single`` marks all 40 positions. Its case holds one region of 64 lines a rank, in which lines 12 to 51 each have one bad share, four lines to a device. Every device is listed as dead, so that no write-back reaches the store and each of four passes corrects the same lines again. Each position then takes exactly 16 corrections, with its event in the last pass, and rank r starts at device 4r, so that two events in a row never name the same device. The part checks that every position has 16 corrected releases and exactly one event, and that each event follows its own position's 16th write-back and at least 15 corrected releases, which fails for a counter that other ranks or positions move. Before the part was added, five mutants of ``device_marks`` survived, each on a rank and position that no run marked. Each of the five fails ``single`` by hand on a mutated copy of the module, and sign-off's draw now lists all five as caught by ``single``. ``single`` grew from 31,342 to 61,355 simulated cycles, and the event table of the bench from 512 to 1,024 entries, since the case has 680 events.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Figure
     - Goal
     - Patched tree
   * - bench_failing_cycles_per_line_before (``dead``, part ``ranks``)
     - 31.5 to 32.5
     - 31.92
   * - bench_failing_cycles_per_line_after
     - 27.3 to 28.3
     - 27.71
   * - bench_unmarked_failing_cycles_per_line
     - 31.5 to 32.5
     - 32
   * - bench_marked_cycles_per_line
     - 27.3 to 28.3
     - 27.52
   * - bench_unmarked_repair_cycles
     - at least 69
     - 69
   * - bench_marked_repair_cycles
     - at most 45
     - 45
   * - bench_marked_worst_repair_cycles
     - at most 167
     - 49
   * - bench_failing_report_cycles
     - at most 2
     - 2
   * - bench_cycles_per_line (``workload``)
     - at most 24
     - 22.86

Pipeline model
~~~~~~~~~~~~~~

The patch ``eco/pipeline.patch`` extends the pipeline model of *Coloane-SCRB protocol models* on the patched tree, and ``make model`` there runs it. The model follows marked lines through the trial unit as built, with its two line sets, rounds in which all lanes start together, the line load and the line-buffer port that the load shares with the write-back. The lower complete set is decided first. A set decides early once its marked data results are in and exactly one marked candidate matches, the cancel moves the issue to the next set, and a per-set epoch bit that toggles at each load discards lane results that come out after their set was loaded again. The marked-line runs have three lines in flight, two lanes, six data candidates, rounds of three cycles and lines for trial only. They leave out clean, poisoned-at-once and parity-repair lines, the acceptance of a marked MAC at the verdict, the order of a line's other candidates, and full-size latencies.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Run
     - States
     - Result
   * - ``pipeline_marks`` (one or two marked devices, a marked miss)
     - 5,171,204
     - pass, every release within the lock timeout
   * - ``pipeline_marks_rules`` (both marked candidates match, which poisons)
     - 5,207,686
     - pass
   * - ``pipeline_marks_mac`` (marked MAC with data)
     - 1,134,382
     - pass
   * - ``pipeline_marks_admission`` at a lock timeout of 39
     - 5,604,128
     - pass, no line abandoned
   * - ``pipeline_marked_bound`` at 27, every line decided by its mark
     - 84,294
     - pass, no line abandoned
   * - ``pipeline_marks_spanning``, five candidates so that rounds span two lines
     - not given
     - fails at 36, the unmarked bound of that configuration, as the run expects
   * - ``pipeline_marks_spanning_older_first``, the same with the set loaded first decided first
     - 4,648,850
     - pass

With marked and unmarked lines mixed, no line is abandoned at a lock timeout of 39 cycles, the smallest at which none is abandoned with unmarked lines alone, so at the model's sizes marks raise no line's worst case. With every line decided by its mark, no line is abandoned at 27 cycles and one is at 26. The 12 cycles between the two are one round less for each of the two lines ahead and two rounds less for the line itself. A set can be loaded again before the results of the round that ran on its decision come out, and the epoch compare keeps those results out of the later line's verdict. Every run also checks that no lane idles at a round's assignment while a loaded line has candidates to issue, and that every line receives exactly one verdict.

Each property is seen to fail on an edited copy of the model, as the existing runs do: the abandon age two cycles late (release after the lock timeout), the admission run at 38 and the marked bound at 26 (a line abandoned), no epoch compare (a discarded result in a later verdict), an issue not moved on at the cancel (a later line's issue delayed), and a decided set left loaded (a line without exactly one verdict).

In the spanning run the older unmarked line's last candidate and the younger marked line's marked candidate finish in the same round. Set 0, which holds the younger line, is decided first and takes the write-back, and the older line waits for it and then one more edge for the next line's load, and is abandoned at age 29. Deciding the set loaded first passes. With eight candidates on two lanes a round never spans two lines. ``make model`` takes about 12 minutes on two threads on the patched tree, against about 2 on the signed-off tree, and every run above gave the result shown there on a fresh patched tree of commit 2892514.

Layout change on the signed-off database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change has no signed-off layout on the database of the present RTL. In run clean_9 it ran through its route and slew stage and then still missed setup, slew and capacitance on the flow's extraction, and in run clean_10 its stages ran on a copy of the signed-off database outside ``make signoff`` (``runs/clean_9.rst``, ``runs/clean_10.rst``). In the trials of run late_6 on such copies it met setup and hold in sign-off, +9.6 ps at SS and +3.3 ps at FF, and last failed only on the port skew at SS, 47.31 ps against 47.15 ps at one register of the south data port (``runs/late_6.rst``). The last signed-off layout of the change is run late_5, which applied it to clean_6's database of the RTL of 889629a and signed it off (``runs/late_5.rst``). In late_5 the patch added 3,280 cells, 273 of them registers, and removed 1,006 cells that no longer reached a load. The new registers hang on 22 new leaves under 9 new branches, and the chains hold 1,466 and 1,465 registers. In the change on the routed block 4,116 cells were added, resized or moved, 416 of them hold buffers, and 5,665 nets were routed again. The route after it ran to no violation without DRT-1231. The swaps that end it took 149 cells and two clock buffers to SLVT. One net of the patch still slewed at up to 328 ps at its far loads on the extraction, and ``eco-slew`` split it behind four buffers and routed five nets again.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Sign-off of coloane_scrb_eco, run late_5
     - Figure
   * - Verdict
     - SIGNOFF PASS, 28 groups passed, 6 not applicable
   * - Setup at SS
     - +9.8 ps
   * - Hold at FF
     - +1.7 ps
   * - Worst slew
     - 297.9 ps of 320 ps at SS
   * - Port registers at the mean clock arrival
     - 44.5 ps of 47.15 ps at FF
   * - Power at TT, IR drop on VDD
     - 124.3 mW, 8.65 mV (1.24%)
   * - Latest flip-flop's clock at SS (own check)
     - 480.5 ps of 550 ps

The new branch and leaves share their parent nets with the signed-off tree. On ``clknet_3_4_1_clk_regs`` they brought the load to 16 buffers and 59 fF, which made every branch below it later, and the paths of the signed-off block there missed by up to 12.1 ps of setup and 2.5 ps of hold until the swaps took that buffer and the one above it to SLVT. The runs before late_5, on the databases of route_3, clean_4 and clean_5, are recorded in ``runs/late_1.rst`` to ``runs/late_4.rst``, ``runs/clean_4.rst`` and ``runs/clean_5.rst``.
