Restructured flow, run route_3
==============================

route_3 is the first run of the restructured flow. Slew, setup and hold are repaired before detailed routing, the block is routed once to no violation, and the change on the routed block routes only the nets that it touches. Synthesis and placement ran on commit c2ad935, the clock tree and global route on the flow of commit e3ff9e7, and the change on the routed block on commit fe90ce3, all in one build folder on 13 threads. Its figures come from that folder and from the whole sign-off run on its final database.

Cause
-----

eco_2 took 5 hours 22 minutes. Its first detailed route, bounded to two passes, served only the extraction on which the change then repaired slew, setup and hold. The change removed every signal wire and routed the block again in 2 hours 11 minutes. Its second route moved hold by up to 17.1 ps against a 15 ps margin, and four scan-input endpoints missed by up to 2.1 ps at FF.

Fix
---

The clock-tree step reads the port budgets again after balancing and port mending, and repairs with margins of 10 ps (setup) and 15 ps (hold) on placement estimates. Global route skips the flow's own repair. Its finishing hook reads the budgets against the tree on global-route estimates, then repairs slew, setup with 8 ps and hold with 10 ps. Detailed routing runs to no violation. The change on the routed block extracts in a session of its own, so that its database keeps the router's wires. It mends the clock tree on the extraction, repairs slew, setup and hold with 5 ps margins, puts a delay buffer ahead of any endpoint that hold repair leaves (RSZ-0064), and removes the wires only of nets whose pins changed or whose cells moved before an incremental global and detailed route.

Two attempts failed on the way and are kept in the scripts as comments. Mending the clock tree on global-route estimates left the estimator inconsistent, and every repair after it stopped with EST-0104, so the mending runs only on the extraction. The first incremental route stopped in its third pass with DRT-1231 on the scan-enable pin of a register beside a new hold buffer, a net that kept its wires. The change now removes such a net's wires as well and routes again.

Detailed route
--------------

The single route took 52.8 minutes to no violation, with a peak of 33.4 GB. Pass 0 left 31,147 violations in 14 minutes, pass 1 left 4,698 in 15.5 minutes, and the rest took 23 minutes. Pass 0 by rule and layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    345      0    174      0    172      0     19      0
   EOL                  0   1635      0    345      0    202      0     17      0      8      0      0
   Metal Spacing       80    767      0   1558      0    448      0    121      0     38      0     21
   Recheck             22   4589      0   3177      0   1103      0    262      0     92      0      5
   Short                0   3105    123    725     12    472     20    107     38    332      7      8
   eolKeepOut           0   8763      0   1219      0    921      0     68      0     27      0      0

Sixty per cent of them lie on M2 and a quarter on M3, and the end-of-line keep-out alone gives 8,763 on M2. The router writes its first marker file after pass 1. ``scripts/drc_summary.py`` places those 4,698 markers against the macros' outlines::

   by place
      4538   96.6%  among standard cells
        59    1.3%  within 2.0 um of fakeregfile_64x64
        32    0.7%  within 2.0 um of fakeram_256x128_wide
        24    0.5%  within 2.0 um of fakeregfile_32x46
        18    0.4%  over fakeregfile_64x64
        15    0.3%  within 2.0 um of fakeram7_64x256_wide
        10    0.2%  over fakeregfile_32x46
         2    0.0%  over fakeram7_64x256_wide

The wide views' pin rows and the M5 and M6 straps over the memories hold under 4% of them. Along the die, the columns from 130 to 303 um hold 64%, with 958 in the column from 173 to 217 um, where the pad engine's S-boxes and the check unit meet below the two key maps. The violations therefore come from pin access and end-of-line spacing among densely placed standard cells on M2 and M3, not from the memories or the grid. The first passes are the price of the cell density in the middle third of the core, which a lower placement density there or a smaller M2 and M3 capacity in global routing would address; neither was tried in this run.

Estimates against the extraction
--------------------------------

The finishing hook of global route writes every register data pin's setup and hold slack, and the change writes them again on the first extraction. ``scripts/slack_compare.py`` gives the difference, extraction minus estimate, over endpoints within 50 ps of zero::

   setup      182  mean   +3.0  1st  -57.7  5th  -34.6  median   +4.3  95th  +20.8  99th  +26.6  worst  -72.1  best  +26.7
   hold     18273  mean   -0.6  1st  -11.5  5th   -6.4  median   -0.5  95th   +3.8  99th   +8.6  worst  -24.4  best  +21.9

The 10 ps hold margin at global route covers 99% of the near-critical hold endpoints, and the change mends the rest. Setup is estimated well on average, but a few long paths to the memories lose up to 72 ps. The clock-tree mending on the extraction then delayed 75 port registers, which cost hold on their inputs.

``scripts/rc_fit.py`` fits per-layer wire resistance and capacitance to the extraction over the 21,278 routed nets of 5 um and more, with one average cut resistance:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Layer
     - R fitted (ohm/um)
     - R platform (ohm/um)
     - C fitted (fF/um)
     - C platform (fF/um)
   * - M2
     - 29.9
     - 46.2
     - 0.173
     - 0.185
   * - M3
     - 31.4
     - 36.3
     - 0.169
     - 0.154
   * - M4
     - 17.7
     - 20.3
     - 0.197
     - 0.189
   * - M5
     - 18.0
     - 19.3
     - 0.179
     - 0.172
   * - M6
     - 11.5
     - 11.9
     - 0.196
     - 0.176
   * - M7
     - 10.9
     - 12.5
     - 0.197
     - 0.147

The average cut comes out at 17.6 ohm. The fitted capacitance of a net lies within -13% and +17% of its extraction for 80% of the nets (median -1.8%). The fit is in ``flow/scripts/layer_rc.tcl`` and replaces the platform's values from the clock tree on in later runs. route_3's clock tree and global route used the platform's values, and its change used the fit only for the estimates of the nets it edited.

Change on the routed block
--------------------------

On the first extraction the change found::

   routed
   worst slack max -42.1
   worst slack min -29.2
   [INFO FLW-0932] routed: 9 setup and 56 hold endpoints failing
   [INFO FLW-0940] 580 port registers, mean arrival 487.1 ps
   [INFO FLW-0943] 3 clock pins move up the tree, 75 port registers get a delay buffer, 17 leaves split

After the clock mending (setup -7.4 ps, hold -57.2 ps on 192 endpoints) it inserted 53 buffers for 57 slew misses, mended 7 setup endpoints (one buffer, 12 cells to SLVT) and 350 hold endpoints with 423 hold buffers, and reached +6.1 ps of setup and +5.0 ps of hold. 577 cells were added, resized or moved, and 1,082 nets lost their wires.

The incremental route went over the whole die in its first two passes (9.5 and 10 minutes, 3,340 and 725 violations) and stopped in its third with DRT-1231 on ``u_domain_event/u_correction_records/record_valid[4]`` pin SE, on the scan-enable branch net10261, which had kept its wires. The second attempt, with that net's wires removed too, left 702 markers from its fourth pass to its thirtieth. 465 of them lie between clock-gate output nets, which carry the tree's non-default rule, and the supply rails on M1 and M2, most on nets that the change did not touch. Sign-off's routing check, which holds such nets to the technology LEF's spacing, found no fault on the final database. The whole change took 61 minutes, 35 of them in the second attempt.

The flavour swap then found one hold endpoint at -0.6 ps. The first sign-off run on that database failed on two data pins at 327.1 ps of slew against 320 ps (``u_trial_unit/g_set[0]`` and ``g_set[1].words[477]``) and on hold at FF, -1.2 ps on two endpoints from ``s_rd_data[108]``, whose port register is clocked 53 ps after the reference register of the input budget. The swap session was extended and run again on the same filled database: the driver of the slow pins went to SLVT, and seven capture leaf buffers went to SLVT where no other hold endpoint got worse::

   [INFO FLW-0951] 1 drivers of slow data pins, 1 to SLVT
   [INFO FLW-0953] leaf clkbuf_leaf_211_clk_regs to SLVT: 11 to 8 endpoints within 2.0 ps, worst -0.6 to 0.2 ps
   worst slack max 7.1
   worst slack min 0.8

Sign-off
--------

The final stage, the hand-off views, the feed points, the project's own checks and the whole sign-off run then ran as ``make signoff FLOW_CORES=13 SIGNOFF_CORES=10`` on the same build folder::

   SIGNOFF PASS coloane_scrb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst setup path at SS, mode func, +7.1 ps::

   Startpoint: u_check_unit/u_failing_queue/_1487_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_trial_unit/line_stamp[5][7]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
       0.4493 ^ u_check_unit/u_failing_queue/_1487_/CLK (SDFHx1_ASAP7_75t_L)
       1.2863 ^ u_trial_unit/_17289_/Y (XNOR2x2_ASAP7_75t_SL)
       1.3154 ^ u_trial_unit/line_stamp[5][7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
       1.3433 ^ u_trial_unit/line_stamp[5][7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       1.3225   data required time
       0.0071   slack (MET)

Worst hold path at FF, mode func, +0.8 ps, a scan input behind four hold buffers::

   Startpoint: u_sequencer/u_inflight_table/g_entry[1].pad[17]$_DFF_P_
   Endpoint: u_check_unit/u_failing_queue/entries[1][76]$_DFFE_PP_
       0.2492 ^ u_sequencer/u_inflight_table/g_entry[1].pad[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.2776 v u_sequencer/u_inflight_table/g_entry[1].pad[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       0.3188 v u_check_unit/u_failing_queue/entries[1][76]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
       0.0008   slack (MET)

Power ran on the bench's workload at 943 ps and IR drop at that power, fed at the 608 VDD and 456 VSS feed points where the chip's M8 grid crosses the block's M7 straps. Sign-off's drop agrees with the project's own check to within 0.01% of the supply on both rails. The worst point of each rail is the same, at the trial-state files' supply pins, which the own check reads as terminals of the memories on M1 and sign-off as the nearest node of the grid.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - sign-off
     - ``make ir-check``
   * - power (mW), of it SRAMs
     - 123.8, 104.8
     - 18.9 standard cells, SRAMs at the required figures
   * - static IR drop on VDD
     - 8.65 mV, 1.24% at ``u_trial_state_low``
     - 8.7 mV, 1.24% at ``u_trial_state_low``
   * - static IR drop on VSS
     - 6.96 mV, 1.00% near ``u_trial_state_high``
     - 7.0 mV, 1.00% at ``u_trial_state_high``

Sign-off counts the memories' power from their Liberty views together with the required figures, and says that power and drop are estimates for that reason. Leakage is 2.2 mW at the typical corner.

The own checks, run beside it, all passed, and each negative test failed its broken input as intended. The clock check found an insertion delay of 542.6 ps (limit 550 ps) and the 580 port registers within 32.9 ps of the mean arrival of 484.4 ps (limit 47.2 ps). The floorplan check found 53.94% starting utilization and 492 of 90,325 cells in SLVT (0.5%). The scan flush passed on all eight chains of the final netlist, and the four-state simulation passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - eco_2
     - route_3
   * - setup WNS at SS (ps)
     - +3.8
     - +7.1
   * - hold WNS at FF (ps), endpoints failing
     - -2.1, 4
     - +0.8, 0
   * - routing, drc, lvs
     - no fault found
     - no fault found
   * - power and ir groups
     - stopped on the locked names
     - pass, 123.8 mW, 1.24% and 1.00%
   * - sign-off verdict
     - FAIL
     - PASS
   * - cells at synthesis, in the final database
     - 81,888, 89,571
     - 81,888, 90,325
   * - wire length (um)
     - 692,770
     - 699,787
   * - detailed routing (minutes)
     - 80 + 131
     - 53 + 61 (incremental)

Times
-----

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Minutes
     - Threads
   * - synthesis
     - 2
     - 1
   * - floorplan, placement and scan stitching
     - 7
     - 13
   * - clock tree and its repair
     - 3
     - 13
   * - global route and its repair
     - 13
     - 13
   * - detailed route, to no violation
     - 53
     - 13
   * - extraction for the change
     - 4
     - 13
   * - change on the routed block, with its incremental route (one restart)
     - 61
     - 13
   * - flavour swaps
     - 3
     - 13
   * - final stage, hand-off views, feed points
     - 10
     - 13
   * - own checks beside the whole sign-off run
     - 21
     - 10

The steps add up to about 3 hours without the waits between them. Without the restart of the incremental route they would come to about 2 hours 40 minutes.

Not done
--------

route_3 is not one ``make signoff`` from a clean checkout. Its stages ran one at a time in one build folder while the flow was being changed, two of them twice (the global route after two script faults, and the change after a script fault), and the swap session ran a second time after the first sign-off run. The figures above are from the second sign-off run on the final database. A clean run on the committed flow, which also uses the fitted wire RC from the clock tree on, has not been made, so the 3.5-hour target is not yet shown.

The clock tree is not mended on global-route estimates (EST-0104). The incremental route spends its first two passes on the whole die, and its later passes never clear the markers on clock-gate nets with a non-default rule, so it runs to its bound of 30. The router's first marker file comes after pass 1, so the places of pass 0's violations were not counted. Neither a lower placement density in the middle of the core nor a smaller M2 and M3 capacity in global routing was tried against them.
