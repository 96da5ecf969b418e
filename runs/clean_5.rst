Run clean_5: release run, make signoff from a clean clone of one commit
======================================================================

clean_5 is ``make -k signoff FLOW_CORES=13 SIGNOFF_CORES=10`` on a clean clone of commit cff17e5 with an empty ``build/``, started at 02:57:52. Nothing in the clone changed while it ran. It builds the signed-off block, runs its sign-off and the project's own checks, then applies the late change to that database, builds its views, runs the own checks on it and its sign-off.

Sign-off gave SIGNOFF PASS for coloane_scrb at 06:41 (28 groups passed, 6 not applicable), 3 h 43 min after the start, and the own checks ended at 06:47:28, 3 h 50 min after the start. Every own check passed, each with its negative test. **coloane_scrb is signed off on the final database of clean_5.**

The run took 40 minutes longer than clean_4 for the same work. Up to the first detailed route it reproduced clean_4 line for line: the same logs apart from times and paths, and 30,916 violations after the router's pass 0. The router's first pass took 3 h 56 min of processor time against 3 h 8 min in clean_4, and placement and global route took as much longer, so the machine ran about a quarter slower than in clean_4. A scratch run of the late change's stage on clean_4's database and a scratch run of its final stage shared the machine with two threads from 03:00 to 03:25, during global placement and global route.

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time
     - Note
   * - synthesis, floorplan, placement, clock tree
     - 18 min
     - 81,888 cells
   * - global route with its repair
     - 39 min
     - the same log as clean_4's
   * - detailed route
     - 75 min
     - 30,916 violations after pass 0, then 4,701, 3,584, 108, 10, 3, 3 and 0, as in clean_3 and clean_4; peak 34.2 GB
   * - extraction and change on the routed block
     - 16 min
     - 596 port registers, 282 hold buffers in four rounds on the global route, no driver resized, 1,465 nets routed again
   * - route after the change
     - 48 min
     - one attempt, 10,309, 1,412, 1,109, 14 and 0 violations; setup +11.1 ps and hold +2.7 ps on the flow's extraction
   * - swaps, final stage, views, feed points
     - 10 min
     - two drivers to SLVT
   * - sign-off and own checks side by side
     - 17 min and 23 min
     - SIGNOFF PASS at 06:41, own checks done at 06:47

The change on the routed block made the same decisions as in clean_4, with the same port registers, leaves and levelling buffers. Since cff17e5 it mends the global route in up to four rounds, where clean_4 had three, and resizes slow drivers there. The signed-off block's change found no driver to resize, and its fourth round added one hold buffer, so it routed 1,465 nets again where clean_4 routed 1,464.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure (sign-off)
     - clean_4
     - clean_5
   * - setup WNS at SS, functional mode
     - +10.9 ps
     - +10.3 ps
   * - hold WNS at FF
     - +2.8 ps
     - +2.7 ps
   * - port skew at SS, 596 port registers
     - 44.5 ps, limit 47.15 ps
     - 44.5 ps, limit 47.15 ps
   * - clock-pin slew at TT
     - 43.7 ps, limit 60 ps
     - 43.7 ps, limit 60 ps
   * - worst data slew at SS
     - passed
     - 318.8 ps at ``u_trial_unit/_15251_/A``, limit 320 ps
   * - power at the workload, typical corner
     - 124.2 mW
     - 124.2 mW
   * - static drop, VDD and VSS
     - 1.24% (8.65 mV) and 1.12% (7.81 mV)
     - 1.24% (8.65 mV) and 1.12% (7.81 mV); own check 8.7 and 7.8 mV
   * - cells in the final database
     - 92,716, 493 in SLVT
     - 92,717, 493 in SLVT (0.5%)
   * - insertion delay, own check at SS
     - 541.9 ps
     - 541.8 ps
   * - mutants, coverage
     - 28 of 30, 19 of 20; 99.7% and 99.0%
     - the same

The worst setup path at SS runs, as in clean_4, from the port ``s_wb_ready`` to the enable of the write-back data's clock gate::

   Startpoint: s_wb_ready (input port clocked by clk)
   Endpoint: u_trial_unit/u_wb_data_clock_gate/u_icg (rising clock gating-check end-point clocked by clk)
                              0.3800    0.8527 ^ input external delay
     3    2.2191    0.0236    0.0457    0.9716 ^ input374/Y (BUFx2_ASAP7_75t_L)
     3    9.9945    0.1142    0.0611    1.0942 ^ u_trial_unit/_10286_/Y (INVx1_ASAP7_75t_SL)
                                        1.1009   data arrival time
                                        1.1112   data required time
                                        0.0103   slack (MET)

The worst hold path at FF is the same as in clean_4, from ``u_line_buffer/g_slice[0].u_slice/read_data[22]`` to ``u_trial_unit/g_set[1].words[22]``, at +2.7 ps.

``signoff run signoff/coloane_scrb.toml --release -j 6`` on the same tree and database, started at 06:51 beside the late change and ended at 07:20, gave SIGNOFF PASS for coloane_scrb with 29 groups passed, the record group among them, and frozen, antenna, rebuilt, levels and faults not applicable. Nothing was open.

Late change
-----------

The late change started at 06:48 in the same make, on the database just signed off. The patch and the change on the routed block made the same decisions as in clean_4 up to the global route::

   [INFO FLW-0956] late change: 3303 cells added, 273 of them registers
   [INFO FLW-0957] late change: 983 cells without loads removed
   [INFO FLW-0964] late change: 7 new branches
   [INFO FLW-0961] late change: 35 new leaves
   [INFO FLW-0947] insertion target 530 ps: 0 clock buffers move to their leaves, 0 dummy loads go, 1 gates lose a levelling buffer
   [INFO FLW-0965] late change: 1037 register clock pins fed by new logic at 70 ps of setup uncertainty
   [INFO FLW-0932] repaired: 0 setup and 0 hold endpoints failing
   [INFO FLW-0932] global route of the change: 3 setup and 42 hold endpoints failing
   [INFO FLW-0932] global route, hold round 1: 2 setup and 9 hold endpoints failing
   [INFO FLW-0932] global route, hold round 2: 1 setup and 1 hold endpoints failing
   [INFO FLW-0932] global route, hold round 3: 1 setup and 0 hold endpoints failing
   [INFO FLW-0932] global route, hold round 4: 1 setup and 0 hold endpoints failing
   [INFO FLW-0945] 209 hold buffers added and 9 drivers resized on the global route
   [INFO FLW-0930] 3879 cells added, resized or moved, 5181 nets to route again

The resizing on the global route took the worst setup slack from -51.2 ps to -11.4 ps and left no slew violation. It resized ``u_trial_unit/_16163_``, the AO21x1 behind clean_4's misses, and five other drivers in the first round, and then one driver a round on the path that remained. That path runs 20 stages from ``u_device_marks/set_marks[0][12]`` through the new module's mark compare to ``u_trial_unit/pending_candidate[2]``. Its largest stages are already at the strongest drive of their function (an AO21x2 at 72 ps with 11.8 fF). The rounds took the slack to -29.4, -12.6, -19.6 and -11.4 ps. The third round's OR4x1 to OR4x2 made the path slower, which the global route's new wires or the legalizer's moves of the resized cells may explain; which of the two was not examined. Resizing alone does not close such a path on the global route. The route after the change ends with flavour swaps to SLVT on the paths that still fail on the extraction.

The route after the change started at 07:11. Its first attempt reached its third pass and stopped at 07:44 with DRT-1231 on ``u_trial_unit/g_lane[1].u_lane/u_multiplier/low_product[26]$_DFF_P_/D``, the pin that stopped clean_4's second route. The second attempt, which removed that net's wires, routed to no violation at 08:24 (18,406 violations after pass 0, then 3,847, 3,242, 418, down to 0). The flow's extraction then showed::

   [INFO FLW-0932] routed again: 5 setup and 0 hold endpoints failing
   worst slack max -100.9
   [INFO FLW-0950] flavour swap, round 0: 5 setup and 0 hold endpoints, 35 cells to SLVT, 0 to LVT
   worst slack max 10.9
   worst slack min 3.3

The change's record found 3,862 cells added, 983 removed by the patch, 3 removed by repair, 9 moved and 15 resized in place, and the change's region of 15,378 um2 of rows went from 45.3% to 43.0% free (308.6 um2 added). Sign-off of coloane_scrb_eco ended at about 08:46::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 149 pins over; worst u_trial_unit/u_device_marks/current_epoch[0]$_DFFE_PP_/SE 0.5699 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.15232 ns (at least 0), u_trial_unit/u_device_marks/set_marks[0][4]$_DFFE_PP_/QN to u_trial_unit/pending_candidate[5]$_DFFE_PP_/D; 90 of 25614 endpoints miss, by 1.697 ns in all
   FAIL  clocks       9 of 10 items passed
           fail port_skew/func/SS/clk: 0.048176 ns (at most 0.04715), u_sequencer/u_request/held[24]$_DFF_P_/CLK at 0.488, mean 0.4399; 1 of 596 port registers over
   PASS  frozen       5 of 5 items passed
   PASS  goals        17 of 17 items passed
   SIGNOFF FAIL coloane_scrb_eco (not signed off): 25 passed; failed: slack, clocks, electrical

Of the own checks on the changed block, the scan flush (eight chains of 1,465), the four-state simulation and the clock check (523.7 ps) passed. The floorplan check failed on its starting-utilization item, since it reads the floorplan's core-size report, which the flow variant eco never writes, as it starts from the routed block. That is a fault of the make target, not of the layout. The release run of coloane_scrb_eco was not made.

What failed or was not checked
------------------------------

* ``make signoff`` took 3 h 43 min to SIGNOFF PASS of coloane_scrb, over the 3.5 hours the flow is to take. The same stages took 3 h 2 min in clean_4.
* coloane_scrb_eco is not signed off: setup at SS misses by 152.3 ps at 90 endpoints in the new module's paths to ``pending_candidate``, 149 pins slew past 320 ps, the worst the new epoch registers' scan-enable pins at 570 ps, and port skew at SS misses by 1.0 ps at ``held[24]``. The flow's own timing after the change read +10.9 ps of setup. The cause of the gap was not traced. The flow checks slew after the route only on register data pins in functional mode, where scan_en is held constant, so a slow scan-enable net goes unseen there.
* The mean clock arrival fell by 2.6 ps with the change, which moved ``held[24]`` over the port-skew limit. The change's clock mending did not act on it.
* ``make eco-floorplan-check`` needs the base block's core-size report; the target does not give it.
* DRT-1231 stopped the late change's route on the same pin in clean_4 and clean_5, 33 minutes in, and each attempt reroutes the whole die's first passes. Removing the wires of the nets on cells that abut changed cells before the first attempt was not tried.
* Hold at FF is +2.7 ps, under the 4 to 6 ps that flat timing at a chip's level can take off a block's hold.
* The run was stopped after the late change's sign-off, at the end of the working session. Release 1.0 is not declared.
