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
