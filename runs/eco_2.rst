Full run eco_2
==============

eco_2 is one ``make signoff FLOW_CORES=13 SIGNOFF_CORES=10`` on a clean clone of commit d38b5b5 with an empty ``build/``. It takes the RTL of the freeze through synthesis, the new power grid of the study grid_1 (``runs/grid_1.rst``), placement, the clock tree, a first detailed route bounded to two passes, the engineering change on the routed block, the final stage and the hand-off views, and then runs the project's own checks beside the whole sign-off run. The commits after d38b5b5 change only checks, documents and comments.

Cause
-----

eco_1 left four things open: the database written after extraction failed routing, DRC and LVS; hold missed by 0.6 ps on one path after the second route; static IR drop read 3.13% on VDD and 6.17% on VSS against 2%; and ``make signoff`` had never run in one piece, since its stages took about 7 hours.

Fix
---

The engineering change now writes its databases before the extraction and swaps flavours in a session of its own. Its setup and hold margins rose from 5 and 8 ps to 12 and 15 ps, since eco_1's second route had moved paths by up to 20.1 ps of setup and 14.3 ps of hold. The power grid is variant v18m of grid_1, with the trial-state files raised level with the shares' tops and no rows within 1.35 um above or below a memory. The first detailed route stops after two passes, because the change removes every signal wire and routes the block again, and the own checks run beside the sign-off run.

Flow
----

The global route had no overflow. M7, now with straps every 2.7 um, carried 1.56% of its resources in signals::

   M5                   808725        101864           12.60%             0 /  0 /  0
   M6                   575329        148985           25.90%             0 /  0 /  0
   M7                   415247          6481            1.56%             0 /  0 /  0
   Total               4396336       1195332           27.19%             0 /  0 /  0

The first detailed route left 29,810 violations after pass 0 (34 minutes) and 4,117 after pass 1 (39 minutes), with a peak of 33.5 GB. On its extraction the change found::

   routed
   worst slack max -17.6
   worst slack min -19.0
   [INFO FLW-0932] routed: 26 setup and 101 hold endpoints failing
   [INFO FLW-0940] 580 port registers, mean arrival 478.3 ps
   [INFO FLW-0943] 0 clock pins move up the tree, 14 port registers get a delay buffer, 16 leaves split

Repair then inserted 37 buffers for 42 slew misses, mended 99 setup endpoints within the 12 ps margin (8 buffers, 25 cells to SLVT, two clones) and 2,084 hold endpoints within the 15 ps margin with 2,562 hold buffers::

   repaired
   worst slack max 12.4
   worst slack min 15.0
   [INFO FLW-0932] repaired: 0 setup and 0 hold endpoints failing

The block was routed again from the guides, 84,987 nets, in 2 hours 11 minutes on 13 threads with a peak of 35.9 GB. The count fell in eight passes, 30,218, 4,313, 3,062, 67, 5, 3, 3 and 0. On the new wires::

   routed again
   worst slack max -1.2
   worst slack min -2.1
   [INFO FLW-0932] routed again: 1 setup and 4 hold endpoints failing

The flavour swap turned 10 cells of the setup path to SLVT, which left setup at +3.8 ps and hold at -2.1 ps on four endpoints, which a swap cannot mend. The second route moved hold by up to 17.1 ps against the repair's estimate, more than the 15 ps margin. The estimate came from a first route of two passes, whose extraction is rougher than that of route_2's nine.

The final stage took 7 minutes, the two hand-off timing views 3 minutes. The own checks ran beside the whole sign-off run. They all passed, and each negative test failed its broken input as intended:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Check
     - Result
     - Detail
   * - ``make flow-check-final``
     - pass
     - outline 5:1, starting utilization 53.94%, SLVT 484 of 89,571 cells (0.5%)
   * - ``make flow-clock-check``, negative
     - pass, pass
     - insertion 533.7 ps (limit 550), mean 476.8 ps, 580 port registers within 29.7 ps of it (limit 47.2 ps)
   * - ``make scan-flush``, negative
     - pass, pass
     - eight chains of 1,430 or 1,431 flops on ``6_final.v``; the broken copy fails on chains 3 and 6
   * - ``make four-state``, negative
     - pass, pass
     -
   * - ``make ir-check``, negative
     - pass, pass
     - standard cells 18.9 mW at the workload activity, SRAMs at the required figures; worst drop 8.7 mV on VDD and 7.0 mV on VSS, 1.24% and 1.00% of 0.70 V; eco_1 read 21.9 and 43.2 mV

Sign-off
--------

The whole sign-off run (``signoff run signoff/coloane_scrb.toml -j 10 --record``) took about 30 minutes::

   SIGNOFF FAIL coloane_scrb (not signed off): 22 passed; failed: routing, drc, lvs; open: power, ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail pending/*: nothing fails under the pending row coloane_scrb:routing: remove the row
   fail hold/func/FF: -0.002063 ns (at least 0), u_check_unit/g_assembly[1].u_assembly_buffer/key[34]$_DFF_P_/QN to u_check_unit/key_register[5]$_DFF_P_/SI; 4 of 25059 endpoints miss, by 0.005552 ns in all

Routing, DRC and LVS failed only because their pending rows from eco_1 had nothing left to excuse: the router's checker, the deck and LVS found no fault on eco_2's database. The rows are removed. Setup passed at every corner with +3.8 ps at SS. Hold misses by 2.1 ps at FF on four scan-input endpoints in both modes. Power and IR drop stop on the locked macro names as before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - eco_1
     - eco_2
   * - setup WNS at SS (ps)
     - +0.06
     - +3.8
   * - hold WNS at FF (ps), endpoints failing
     - -0.6, 1
     - -2.1, 4
   * - routing, drc, lvs
     - fail
     - no fault found
   * - static IR drop, VDD and VSS (mV, own check)
     - 21.9, 43.2
     - 8.7, 7.0
   * - cells at synthesis, in the final database
     - 81,990, 88,777
     - 81,888, 89,571
   * - wire length (um)
     - 684,830
     - 692,770

Not done
--------

Hold misses by 2.1 ps on four endpoints; a hold buffer each and an incremental route would mend them, which the change does not yet do. ``DETAILED_ROUTE_END_ITERATION = 1`` gives two passes, not one, so a bound of 0 may save another 39 minutes, which has not been tried. The whole run took 5 hours 22 minutes, longer than the six-hour session budget allows with margin for recording.

Times
-----

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Time
     - Threads
   * - synthesis
     - 5 minutes
     - 1
   * - floorplan, placement and scan stitching
     - 15 minutes
     - 13
   * - clock tree
     - 6 minutes
     - 13
   * - global route
     - 15 minutes
     - 13
   * - first detailed route, two passes
     - 1 hour 20 minutes
     - 13
   * - engineering change with its detailed route, and flavour swap
     - 2 hours 33 minutes
     - 13
   * - final stage, hand-off views, feed points
     - 14 minutes
     - 13
   * - own checks beside the whole sign-off run
     - 35 minutes
     - 10 and 4
   * - all of ``make signoff``
     - 5 hours 22 minutes
     - 13
