Routed run route_2
==================

route_2 takes the RTL of commit b4cb116 (the trial unit's age matrix declared packed) from synthesis towards GDS with the power grid of commit 57d8be0 and the clock hooks of commit fbc9431. Synthesis through placement ran on 12 threads, detailed routing on 13. Synthesis gave 81,990 cells and the same outline as route_1 (die 433.35 x 86.67 um, core 411.75 x 82.35 um, starting utilization 53.93%).

Power grid at the pin rows
--------------------------

route_1's detailed routing stuck at the pin rows of the key maps and the region table. The core grid's M6 pairs stood across both rows (VDD from -0.077 to +0.211 um about the key maps' lower edge, VSS from -0.131 to +0.157 um about the region table's), and pdngen drew the SRAM grid's M5 straps of that net down to the macro edge to meet them, 0.06 um beside the signal pins. The M6 offset moved from 0.513 to 2.497 um, 31 tracks, so that every pair stands at least 1.4 um clear of both rows. On the new grid the SRAM straps end at their net's lowest M4 bar, and no M6 strap or V5 via lies within 1.4 um of a pin row::

   u_pad_engine/u_key_map_a/u_macro VDD M5 0.384 16.608 x39
   u_pad_engine/u_key_map_a/u_macro VSS M5 0.768 16.224 x39
   u_sequencer/u_region_table/u_macro VDD M5 0.384 32.736 x22
   u_sequencer/u_region_table/u_macro VSS M5 0.768 33.12 x22

(strap ends in um above the macro's lower edge, from a query of the pdn database).

Clock tree
----------

The first tree on the new placement, with route_1's hooks, ended with hold at -92.8 ps after repair, and 630 hold buffers could not mend it. The worst path ran from a register behind an event-queue clock gate, clocked at 384 ps, to a scan input clocked at 583 ps::

   51  159.1  188.4   59.8  404.4 ^ clkbuf_5_2_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
              356.9  108.3  512.6 ^ clkbuf_leaf_12_clk_regs/A (BUFx12_ASAP7_75t_L)
    5    5.3   30.0   69.5  582.1 ^ clkbuf_leaf_12_clk_regs/Y (BUFx12_ASAP7_75t_L)
                                  -92.8   slack (VIOLATED)

The net clknet_5_2_0_clk_regs carried 159 fF. Four of its loads were the clock pins of two line-buffer shares, 25 fF each, hung there by the SRAM step, and the port-register step had moved more registers onto it. Its slew of 357 ps made every leaf below it up to 100 ps late. A second trial with the new port-register step alone (whole leaves moved, no registers) left the SRAM pins where they were and still ended at -60.1 ps of hold, with 53 port registers beyond the window and a latest flip-flop at 558.5 ps.

The fix gives each SRAM a BUFx12 of its own beside its clock pins, fed from the net one level above the nearest leaf buffer's input, and mends late port registers by leaf. With both, the port-register step found one late leaf, and repair after the tree met setup and hold with placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (slow corner, placement parasitics)
     - route_1's hooks
     - new port step only
     - route_2
   * - flip-flop clock arrival, min to max (ps)
     - not measured
     - 402.2 to 558.5
     - 389.3 to 484.3
   * - port registers beyond 47.2 ps of the mean
     - not measured
     - 53, worst +106.4 ps
     - 0, worst +21.3 ps
   * - hold endpoints before repair
     - 3,060
     - 2,927
     - 2,432
   * - setup and hold WNS after repair (ps)
     - -0.07 and -92.8
     - -0.08 and -60.1
     - +3.4 and +8.8
   * - cell area added by hold repair
     - 2.4%
     - 2.3%
     - 1.6% (4,270 buffers)

Global route
------------

Global routing had no overflow at 25.4% usage (M2 42.5%, M3 34.0%, M6 27.7%). Repair there inserted 1,092 hold buffers at a margin of 3 ps and ended at +3.0 ps of hold with its own estimates. The antenna check after global routing found no violation.

On the global-routed database the sign-off groups size, equiv, rtl, structure, crossings, placement and macros passed (through a scratch configuration that names that database). The rtl check now pairs every register, so its pending row is gone.

Detailed routing
----------------

The first pass took 33.5 minutes on 13 threads and left 28,825 violations, as many as in route_1, most of them eolKeepOut and shorts on M2 and M3 in the standard-cell rows::

   [INFO DRT-0199]   Number of violations = 28825.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   2941    124    619     15    339     28     90     22    139      4      4
   eolKeepOut           0   8109      0   1057      0    776      0     75      0     21      0      9

The count then fell quickly, unlike route_1's, and the ninth pass left none. No violation stood at the memories' pin rows after the second pass. The last six, from the fourth pass on, were M3 and M4 spacings of 1 to 15 nm between signal wires and the landing pads of the power grid's via stacks in the standard-cell rows, which the router's stubborn-tiles pass cleared::

   violation type: Metal Spacing
   	srcs: net:u_pad_engine/u_key_round/g_sbox\[0\].u_sbox/_0089_ net:VSS
   	bbox = (151.5450, 51.8560) - (151.5600, 51.8570) on Layer M3

The antenna check after detailed routing found no violation, so the post-route antenna repair changed nothing. The stage took 2 hours 8 minutes on 13 threads, with a peak of 33 GB.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5 to 8
     - 9
   * - violations after the pass, route_1
     - 28,760
     - 4,505
     - 3,226
     - 275
     - 198 to 188
     - 188
   * - violations after the pass, route_2
     - 28,825
     - 4,029
     - 3,069
     - 78
     - 10 to 6
     - 0
   * - time (min), route_2
     - 33.5
     - 36.9
     - 26.6
     - 13.9
     - 0.2 to 1.2 each
     - 6.2

Final stage and own checks
--------------------------

Fill, extraction, the final report and the GDS merge took 9 minutes 18 seconds. The project's own checks on the final database and netlist gave:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Check
     - Result
     - Detail
   * - ``make flow-check-final``
     - pass
     - outline, 53.93% starting utilization, SLVT 522 of 87,450 cells (0.6%), pin sides and order, orientations, eight chains of 1,430 or 1,431
   * - ``make scan-flush``, ``make scan-flush-negative``
     - pass
     - all eight chains return the pattern at their length and polarity on ``6_final.v`` (182 s); the broken copy fails on chains 3 and 6
   * - ``make flow-clock-check``
     - fail
     - insertion 507.6 ps (limit 550), but 150 of 580 port registers beyond 47.2 ps of the mean of 439.9 ps, worst u_trial_unit/s_wb_data[114] at +67.7 ps
   * - ``make flow-clock-check-negative``
     - pass
     - the copy with one port register clocked late fails
   * - ``make four-state``
     - fail, then pass
     - Icarus could not compile the packed age matrix's two-index bit assignment (commit b4cb116); the assignment is now written for the whole row, and the simulation and its negative test pass

With the SPEF, the write-back data registers of the trial unit come about 50 to 68 ps after the mean, where placement parasitics had put every port register within 21.3 ps of it. The step that mends port registers had only the placement estimate to work with. Which of the routed clock nets account for the difference has not been traced yet.

Sign-off
--------

The whole sign-off run (``signoff run signoff/coloane_scrb.toml -j 10 --record``) on the final database took 28 minutes 31 seconds. It failed, with 22 checks passed and 6 failed::

   SIGNOFF FAIL coloane_scrb (not signed off): 22 passed; failed: routing, power, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failures by class are below. Every one stands as a row in ``signoff/pending`` with its figure, apart from routing, whose only failure was the stale pending row of route_1, now removed.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Class
     - Failures
   * - timing, slack
     - setup at SS -19.7 ps on 17 of 25,059 endpoints (u_trial_unit/u_poison_queue to outcome_address[33]); hold at FF -27.9 ps on 194 endpoints (0.907 ns in all), at TT -8.5 ps on 3, at SS -0.8 ps on 1; both modes alike, since the failing paths are functional ones
   * - timing, clocks
     - port registers up to 64.5 ps from the mean against 47.15 ps (130 of 596 at SS, 150 at TT and FF), worst at u_trial_unit/s_wb_data; clock-pin slew at TT up to 180.6 ps against 60 ps on 25 of 11,447 pins (worst u_line_buffer slice 0)
   * - electrical
     - slew over 320 ps on 88 pins at SS, 70 at TT and 103 at FF, worst u_trial_unit/_11085_/B at 394.2 ps; capacitance and fanout pass
   * - power, IR drop
     - neither ran: the locked [power] macro_mw names the kit masters fakeram_256x128 and fakeram7_64x256, and the layout holds their wide views under their own names
   * - routing
     - only the pending row of route_1, under which nothing now fails

Passed: lock, placement, size, structure, grid, design, bench, crossings, equiv, coverage, parasitics, macros, corners, lvs, exceptions, constrained, sdc, gatesim (24 of 24 runs on both netlists), drc (258 rules, no marker), mutants, rtl and goals. Antenna is not applicable, since the kit has no antenna rules. ``runs/signoff.csv`` holds the run's 16 main figures.

Not done
--------

No ECO was run. The hold misses at FF, the setup misses, the slew misses and the port-register offsets all need one on the routed database, with sign-off's parasitics read for each corner. The hand-off views (``make flow-handoff``) were not written, and static IR drop is not measured by any check. After the RTL change for Icarus, equiv, rtl, the bench, mutants and coverage were run again on the same final netlist; the layout itself comes from the RTL of commit b4cb116, which differs from the present RTL in the text of that one assignment.
