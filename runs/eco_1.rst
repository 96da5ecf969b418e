Engineering change eco_1
========================

eco_1 mends route_2's routed block (RTL of commit b4cb116, flow of commit 3565ae2) with the engineering change of commit 5c6cbdc (``flow/scripts/eco.tcl``, ``flow/scripts/eco_clock.tcl``) and takes it to GDS again. The session ran on 11 threads. It ran the script in an earlier form, which read the constraints before the first extraction, wrote its database after the last, and swapped flavours in a session run by hand on that database. Commit 5c6cbdc mends the first two and makes the third a step of ``make flow-eco``.

Cause
-----

The whole sign-off run on route_2 failed on setup at SS (-19.7 ps), hold at FF (-27.9 ps on 194 endpoints), slew (88 to 103 pins over 320 ps), port registers up to 64.5 ps from the mean clock arrival and 25 flip-flop clock pins over 60 ps of slew at TT. The flow had repaired the block against its own estimates, which the routed wires had moved.

The session extracts the routed block itself. With the platform's via resistances on the cut layers, its worst slacks were those of the sign-off run to the tenth of a picosecond::

   routed
   worst slack max -19.7
   worst slack min -27.9
   tns max -134.2
   [INFO FLW-0932] routed: 17 setup and 334 hold endpoints failing

(The hold count includes scan-input paths, since the flow leaves scan_en free.)

Two faults of the clock tree stood behind the port and clock-pin misses. The 130 write-back data registers of the trial unit sit behind one clock gate, which the tree step had delayed by a BUFx4 to level it with the free branches. On the routed wires that branch came 41.0 to 67.7 ps after the mean of 439.9 ps. Some leaves, mostly behind clock gates, had loads far from their buffer: the worst, in line-buffer slice 0, drove a flip-flop 110 um away at 188 ps of slew at SS.

Fix
---

The session read the routed timing once and took every clock decision from it::

   [INFO FLW-0940] 580 port registers, mean arrival 439.9 ps
   [INFO FLW-0941] gate u_trial_unit/u_wb_data_clock_gate/u_icg: port registers +41.0 to +67.7 ps, moves up by 46.8 ps
   [INFO FLW-0943] 1 clock pins move up the tree, 97 port registers get a delay buffer, 17 leaves split

The write-back gate moved to the net above its levelling buffer, which was removed. 97 port registers more than 30 ps ahead of the mean got a BUFx4 at their clock pin. 14 of the 17 leaves were split. The other three were left, since all their loads or none lay beyond half the farthest one. With the edited nets estimated and the rest extracted, repair found 26 slew misses (25 buffers), 17 setup endpoints (one buffer, three cells swapped to SLVT) and 1,017 hold endpoints within the 8 ps margin, for which it inserted hold buffers in two passes::

   repaired
   worst slack max 6.6
   worst slack min 8.0
   [INFO FLW-0932] repaired: 0 setup and 0 hold endpoints failing

The first attempt kept the routed wires of the unchanged nets. Given that block, the router laid new wires over the old ones on every net, and the first pass stood at 1,264,819 markers when it was 30% through. The session now removes every signal wire and routes the whole block again from the guides.

Routing again
-------------

The whole block was routed again from the guides on 11 threads, in 2 hours 14 minutes with a peak of 35 GB. The count fell as in route_2::

   [INFO DRT-0199]   Number of violations = 29689.
   [INFO DRT-0199]   Number of violations = 4188.
   [INFO DRT-0199]   Number of violations = 2915.
   [INFO DRT-0199]   Number of violations = 103.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The antenna check found no violation. The whole session, extraction and fill included, took 2 hours 33 minutes. On the new wires four endpoints missed setup again, and the session's hold figure was wrong, since it had read the constraints before the first extraction (see below)::

   routed again
   worst slack max -13.5
   worst slack min -6.3
   [INFO FLW-0932] routed again: 4 setup and 5 hold endpoints failing

A sign-off run of the groups slack, clocks and electrical on this database (``--only``, own output folder, 14 minutes) passed clocks and electrical and gave setup -13.5 ps at SS on 5 endpoints (u_trial_unit/urgent_valid to outcome_key_id[7]) and hold -0.6 ps at FF on one, both as the session had computed with the constraints read after the extraction.

Flavour swap
------------

On that database ``flow/scripts/eco_swap.tcl`` turned the LVT cells of the five failing setup paths to SLVT, 35 cells, with no change to any wire::

   [INFO FLW-0950] flavour swap, round 0: 5 setup and 1 hold endpoints, 35 cells to SLVT, 0 to LVT
   [INFO FLW-0950] flavour swap, round 1: 0 setup and 1 hold endpoints, 0 cells to SLVT, 0 to LVT
   worst slack max 0.1
   worst slack min -0.6

The remaining hold miss runs from u_trial_unit g_set[1].words[321] through one hold buffer to the SI pin of word_select[1], all LVT. Mending it needs a buffer and two nets routed again.

Constraints read too early
--------------------------

The port budgets in ``constraints/func.sdc`` count from the mean clock arrival that the constraints find when they are read. The session read them before its first extraction, so its port budgets counted from a tree without wires (206 ps at FF for the input budget of s_rd_tag, whose register is clocked at 280 ps). Its repair of port paths therefore worked against wrong budgets. The input path of s_rd_tag[2], for one, gained two hold buffers in the session. ``flow/scripts/eco.tcl`` now reads the constraints again after each set of parasitics. The database of eco_1 comes from the earlier order, and the script as it now stands has not been run in one piece.

Final stage and own checks
--------------------------

The flow's final stage ran on the swapped database in 9 minutes. The project's own checks on the final database and netlist took 27 minutes in all:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Check
     - Result
     - Detail
   * - ``make flow-check-final``
     - pass
     - outline, 53.93% starting utilization, SLVT 560 of 88,777 cells (0.6%), eight chains of 1,430 or 1,431
   * - ``make flow-clock-check``, negative
     - pass, pass
     - insertion 503.1 ps (limit 550), mean 438.5 ps, 580 port registers within 28.7 ps of it (limit 47.2 ps); route_2 read +67.7 ps
   * - ``make scan-flush``, negative
     - pass, pass
     - all eight chains on ``6_final.v``; the broken copy fails
   * - ``make four-state``, negative
     - pass, pass
     -
   * - ``make ir-check``, negative
     - fail, pass
     - 41.7 mW at the workload activity (standard cells 18.9 mW, SRAMs 22.8 mW at the required figures); worst drop 21.9 mV on VDD and 43.2 mV on VSS, 3.13% and 6.17% of 0.70 V, at the trial-state register files; the copy fed at one point a net fails

The hand-off views were written one corner a session, with the parasitics read before the constraints. The slow view gives s_wb_valid a clock-to-output of 612 ps at the smallest load, the fast view 356 ps.

Sign-off
--------

The whole sign-off run (``signoff run signoff/coloane_scrb.toml -j 10 --record``) took 35 minutes::

   SIGNOFF FAIL coloane_scrb (not signed off): 22 passed; failed: routing, drc, lvs; open: power, ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route_2
     - eco_1
   * - setup WNS at SS, TT, FF (ps)
     - -19.7, +120.1, +178.9
     - +0.06, +128.1, +186.2
   * - hold WNS at FF, TT, SS (ps)
     - -27.9, -8.5, -0.8
     - -0.6, +3.2, +7.5
   * - hold endpoints failing at FF
     - 194
     - 1
   * - clocks (port registers, clock-pin slew)
     - fail
     - pass
   * - electrical (slew over 320 ps)
     - fail, up to 103 pins
     - pass
   * - routing, drc, lvs
     - pass
     - fail
   * - cells in the final database
     - 87,450
     - 88,777

The failures of routing, drc and lvs have one cause. The session wrote its database after ``extract_parasitics``, which rewrote the router's wires in memory and dropped the router's patches. The router had ended with no violation, yet on the written database its checker found 36,467 markers (corner spacing on M2 to M6, end-of-line keep-out on M4), the deck found 25,542 judged markers (23,173 of them V1.M2.EN.2, enclosure of V1 by M2) and seven M2 pieces did not reach the GDS, where the stream-out joined short path ends::

   Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), first point 1392804,173268)

``flow/scripts/eco.tcl`` now writes the routed and the filled database before the extraction, and the flavour swap runs in a session of its own (``flow/scripts/eco_swap.tcl``) that reads the extraction and extracts nothing. Power and IR drop stop on the locked macro names as before. Every failure stands as a row in ``signoff/pending``.

Not done
--------

The mended script has not been run, so no clean database comes from it yet, and the repair of port paths in eco_1 worked against budgets from a tree without wires. The hold miss of 0.6 ps needs a buffer, which means routing again. Static IR drop is over the limit at every SRAM, most at the two trial-state register files, and needs a stronger grid over the memories and so a new floorplan and route. The own check's solver puts each SRAM's current into one node a net, which sharpens the peak at the macro; standard cells beside the trial-state register files still read up to 39.8 mV on VSS, and 1,510 of 304,022 pins (0.5%) have no activity from the workload run, which the check does not name. The netlist of the layout comes from the RTL of commit b4cb116; the present RTL differs in the text of one assignment, and equiv and rtl pass between them.
