Run late_4: the change's global route rebuilt, and patch nets around a line-buffer share
=========================================================================================

late_4 took up where late_3 stopped, with ``repair_timing`` in the change on the routed block stopping on GRT-0703. It ran the stage ``eco-change`` seven more times on clean_5's signed-off database (``runs/clean_5.rst``), each time with the patched RTL of cff17e5 and the flow scripts as they then stood, and ran scratch sessions on a database written just before the change's global route. It also ran the post-route change of the signed-off block, without the late change, on clean_5's routed block up to its detailed route. Every session ran on the release clone's build folder, beside each other at two to eight threads.

Global route of the change
--------------------------

Up to late_3 the change started an incremental global route, made its edits and repairs while the router followed them, and ended the incremental route at the end. late_3's reruns stopped inside ``repair_timing`` with GRT-0703 while the router followed it. The first rerun of late_4 therefore started the incremental route only after every edit, and marked each net to route again by reconnecting one of its pins. The repair then finished, and the session stopped at the first estimate on the global route::

   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

A scratch session on a database written just before that point counted the nets with pins but no guide. All 3,753 of them were among the 5,417 nets marked, and after the incremental route ended all 3,753 still had none. An incremental route started after the edits, in a session that has not routed, saves no guide. How many guides the route up to clean_5, started before the edits, saved was not counted. clean_4's route met 302 new nets without one and gave them guides by a full global route, which takes 18 to 20 seconds on this block.

The change now removes the wires of the nets to route again and routes the whole block globally in one go. The detailed router routes only nets without wire, so every other net keeps its wires whatever its new guide says. Each later round that edits the block runs an incremental global route of its own, which after the full route keeps the guides of every net that the round does not touch. A full global route in every round, tried first, moved the detours of nets that the round had not touched, and the worst slack went from -28.8 ps to -73.7 ps in one round.

One estimator fault came with the new order. After the merged parasitics were read (extraction for kept nets, global-route estimate for the rest), the estimator still followed the global route, and the first hold buffer of a round stopped with EST-0104 (inconsistent parasitics state) after 1,000 EST-0026 warnings on pins that the old route lacked. The estimator is now set back to placement before the merged file is read, so that cells inserted in a round take placement estimates until the round's own global route.

Patch nets around a line-buffer share
-------------------------------------

With every net routed, the change's global route read -132.6 ps at 107 endpoints, where the repair on the legalized placement had passed every path with 100 ps of setup uncertainty on the registers that the new logic feeds. A scratch session compared the worst path on the two estimates, from ``u_device_marks/set_marks[0][2]`` to ``pending_candidate[5]``. The data path took 873.7 ps on the placement estimate and 1,033.9 ps on the global route, and almost all of the difference sat in five nets of the patch in the trial unit::

   net of                       placement  global route   stage delay
   u_device_marks/_3117_          8.7 fF      14.3 fF     21.3 -> 29.0 ps
   eco__17022_ (NAND2x1)          4.1 fF      12.3 fF     38.3 -> 85.3 ps
   eco__17025_ (OA211x2)          5.0 fF      10.9 fF     55.2 -> 67.8 ps
   eco__17026_ (OR3x1)            3.9 fF      11.1 fF     55.5 -> 94.6 ps
   eco__17027_ (OA211x2)          4.2 fF       4.4 fF     54.5 -> 76.9 ps

The net of ``eco__17022_`` has two pins, at x = 366.5 um and x = 350.3 um, both below y = 14 um. The share macro of line-buffer slice 8 stands between them, from x = 356.61 to 364.97 um and from y = 2.16 to 30.16 um. Its global route climbs on M6 and M7 to y = 33.6 um, around the macro's top, and comes back down, about 60 um of wire for a span of 20 um. The placement estimate draws a Steiner tree through the macro and sees none of it. Of the 2,988 nets that the patch's cells drive, 139 have pins on both sides of a south-row macro below its top. The sign-off of clean_5's change read a path of the same kind, from ``set_marks[0][4]`` to ``pending_candidate[5]``, at -152.3 ps on its extraction, so the detours are real, and the repair on placement estimates cannot see them.

Repair on the global route
--------------------------

Setup is now repaired once more after the full global route, with ``repair_timing`` on the global route of every net and 50 ps of setup uncertainty on the registers that the new logic feeds, as the stock flow repairs after its own global route. It found 15 endpoints and took them from -175.9 ps to -11.5 ps within its uncertainty, but the merged timing after it read -62.2 ps at 293 endpoints. The worst of them were no longer the change's paths but the reset tree, from ``u_reset_pipeline/reset_n`` through six buffers of 21 to 88 fF to ``u_domain_event/key_valid[27]``, whose nets the repair had touched. The four rounds then read -39.2, -38.2, -51.9 and -48.0 ps, with the set marks still at the head of the worst path.

The set marks launch the new logic's longest paths, about 26 stages through the patch to ``pending_candidate``, and their new leaves stood one branch below ``clkbuf_3_5_1_clk_regs``, as deep as the capture leaf. The change now hangs the registers named in ``FLOW_LATE_EARLY_REGISTERS`` (the 18 set marks) on leaves of their own fed from the net that would feed a branch, one level higher. Their clock then arrived at 416.6 ps where it had been at 448.7 ps. With the set marks taken out, the other 255 new registers fell into 17 leaves under 6 branches where all 273 had taken 35 leaves under 7, since the leaf groups are halved at the median until they fit. That run read -140.5 ps on its first global route, -85.7 ps after the repair on the global route, then -80.3 and -59.5 ps, the worst path now from the signed-off ``issue_set`` register through the patch, and after the third round +10.0 ps with no setup or hold endpoint failing.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - full route, rounds on full routes
     - incremental rounds
     - and early leaves for the set marks
   * - Worst setup on the first global route
     - -132.6 ps, 107 endpoints
     - -132.6 ps, 107 endpoints
     - -140.5 ps, 33 endpoints
   * - After the repair on the global route
     - -62.2 ps, 293 endpoints
     - -62.2 ps, 293 endpoints
     - -85.7 ps, 57 endpoints
   * - After the rounds
     - -72.4 ps, 6 endpoints
     - -48.0 ps, 4 endpoints
     - +10.0 ps, none
   * - Hold on the global route after the rounds
     - +7.7 ps
     - +10.0 ps
     - +10.0 ps
   * - Cells added, resized or moved, nets to route again
     - not counted
     - 3,977 and 5,381
     - 3,953 and 5,361

The post-route change of the signed-off block, run with the full global route and rounds on full routes, read +14.6 ps of setup and -5.0 ps of hold on its global route, and +14.9 ps and +10.1 ps after four rounds with 325 hold buffers. It added, resized or moved 657 cells and routed 1,475 nets again, against 1,465 in clean_5. Its detailed route ran 10,626 and 1,583 violations after its first two passes and then stopped with DRT-1231 on ``u_trial_unit/g_lane[1].u_lane/u_multiplier/low_product[26]$_DFF_P_/D``, the pin on which the late change's route stopped in clean_4 and clean_5. The second attempt was stopped by hand in its second pass to free the machine for the change's route.

Route and sign-off
------------------

The third variant's database was routed by ``make eco-route`` and taken through ``eco-finish``, ``eco-handoff``, ``eco-record`` and ``eco-signoff``, with the own checks beside the sign-off run. The route met no net without a guide. Its first attempt ran 19,196 and 3,899 violations after its first two passes, against 10,309 and 1,412 in clean_5, and then stopped with DRT-1231 on ``low_product[26]/D`` of lane 1's multiplier, as in clean_4, clean_5 and the post-route change above. The second attempt, with that net's wires removed, ran 19,196, 3,889, 3,225, 451, 1, 1 and 0 violations in 42 min 54 s, at a peak of 35.1 GB::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:23:03, elapsed time = 00:42:54, memory = 30757.86 (MB), peak = 35070.79 (MB)

On the flow's extraction after the route, setup read -57.4 ps where the global route had read +10.0 ps, so the 20 ps that ``FLOW_LATE_GLOBAL_UNCERTAINTY`` holds for that spread is short by about 47 ps. The flavour swap then moved 158 cells to SLVT in three rounds and left -5.3 ps. Sign-off of coloane_scrb_eco then read::

   fail setup/func/SS: -0.005293 ns (at least 0), u_trial_unit/u_device_marks/set_marks[0][4]$_DFFE_PP_/QN to u_trial_unit/pending_candidate[5]$_DFFE_PP_/D; 1 of 25614 endpoints miss
   fail slew/func/SS: 39 pins over; worst u_domain_event/eco__06489_/A2 0.3565 ns (at most 0.32), u_trial_unit/u_device_marks/_3239_/A 0.3498 ns (at most 0.32)
   fail slew/func/FF: 34 pins over; worst u_trial_unit/u_device_marks/_2962_/A 0.364 ns (at most 0.32), u_trial_unit/u_device_marks/_2561_/A 0.364 ns (at most 0.32)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off of coloane_scrb_eco
     - clean_5 (cff17e5)
     - late_4
   * - Setup at SS
     - -152.3 ps, 90 endpoints
     - -5.3 ps, 1 endpoint
   * - Slew
     - 149 pins over, worst 570 ps at scan-enable pins
     - 31 to 39 pins over at each corner, worst 364 ps at FF
   * - Port skew at SS
     - ``held[24]`` 48.2 ps of 47.15 ps
     - passed
   * - Groups failed
     - slack, clocks, electrical (25 passed)
     - slack, electrical (26 passed)

Every own check of the changed block passed: the scan flush on all eight chains of 1,465 registers, the four-state simulation, the floorplan check and the clock check, which read the latest flip-flop at 524.6 ps of the 550 ps allowed. **coloane_scrb_eco is not signed off.**

.. image:: late_4.png

The changed block after the route, cells coloured by unit (``make flow-picture`` on the eco variant's final database).

What failed or was not checked
------------------------------

* Setup misses by 5.3 ps on one path from the set marks, and the extraction reads the change's paths about 67 ps worse than its global route. The repair on the global route holds only 20 ps for that spread. Raising it, or placing the patch's cells so that their nets do not cross a line-buffer share, has not been tried.
* Slew is over its limit at 31 to 39 pins at each corner, at inputs of the new module's cells and at one patched cell in the domain-event unit. The flow's swaps and its rounds on the global route did not see them, and why has not been traced.
* The early leaves of the set marks changed how the other new registers were grouped, from 35 leaves to 17. Hold, port skew and insertion delay passed in sign-off and the clock check with that grouping, but no run compared the two groupings otherwise.
* Every route after a change so far has stopped with DRT-1231 on ``low_product[26]/D`` of lane 1's multiplier, and each restart costs one more pass 0, about 35 minutes here.
* The post-route change of the signed-off block was routed only up to that DRT-1231, and with the rounds on full global routes. With the rounds on incremental routes, as committed, it has run neither to its global route nor through its route.
* The first pass of the changed block's route left 19,196 violations against 10,309 in clean_5. They were not sorted.
* The release run of coloane_scrb_eco was not made, and the late change was routed only on clean_5's database.
