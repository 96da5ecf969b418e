Run clean_4: make signoff from a clean clone, insertion delay mended on the routed block
========================================================================================

clean_4 is ``make -k signoff FLOW_CORES=13 SIGNOFF_CORES=10`` on a clean clone of commit 5cdef37 with an empty ``build/`` on a new machine, started at 20:07. The clone was fast-forwarded four times while it ran, each time before the stage that reads the changed files: to 348315b at 20:43 during the global route (the change on the routed block mends the insertion delay), to fecd004 at 22:02 and 7dad69c at 22:21 during the route after the change (the frozen table's causes, one procedure for slow and late leaves with the same decisions), and to 6ee4d69 at 23:15 after the own checks (the clock check drops its copy of sign-off's port-skew check). No stage that had run before a fast-forward reads a file that it changed, so a clean run of 6ee4d69 makes the same databases.

Sign-off gave SIGNOFF PASS for coloane_scrb at 23:09 (28 groups passed, 6 not applicable), 3 h 2 min after the start, and the own checks ended at 23:14. This is the first uninterrupted ``make signoff`` whose sign-off passed. **coloane_scrb is signed off on the final database of clean_4.** The project's clock check, as it stood at 5cdef37, failed in the run on one port register at +47.2 ps from the mean on the flow's extraction, where sign-off's port skew passed at every corner. The check's insertion-delay part passed at 541.9 ps. Every other own check passed.

The late change did not run in the same make. Its patch needs the Python package python-sat, which the new machine lacked, so ``make eco-patch`` stopped with ``ModuleNotFoundError: No module named 'pysat'`` and the rest of ``signoff-eco`` failed behind it. The package was installed and ``make signoff-eco`` was started on the same tree at 23:18.

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time
     - Note
   * - synthesis, floorplan, placement, clock tree
     - 14 min
     - 81,888 cells
   * - global route with its repair
     - 27 min
     -
   * - detailed route
     - 63 min
     - 30,916 violations after pass 0, then 4,701, 3,584, 108, 10, 3, 3 and 0, as in clean_3; peak 34.2 GB; slower than clean_3's 51.5 min since a three-job bench run and probes shared the machine
   * - extraction and change on the routed block
     - 11 min
     - 596 port registers, 281 hold buffers on the global route, 1,464 nets routed again
   * - route after the change
     - 44 min
     - one attempt, 10,399, 1,401, 1,123, 20 and 0 violations; setup +11.3 ps and hold +2.8 ps on the flow's extraction
   * - swaps, final stage, views, feed points
     - 8 min
     - two drivers to SLVT
   * - sign-off and own checks side by side
     - 15 min and 20 min
     - SIGNOFF PASS at 23:09, own checks done at 23:14

Insertion delay
---------------

clean_3's latest registers, at 600.7 ps, were those of the trial unit's second set. A probe of the tree's database showed why. The tree builder had put ``clkbuf_3_4_0_u_trial_unit/g_set[1].set_clk`` at x = 349.6 um, beside a dummy load, while the seven leaf buffers it drives stand between x = 255 and 287 um. Every one of those leaves took a wire of about 80 um from it. On the tree's own estimate the branch ended at 502 ps, and routed it was nearly 100 ps later. The gate of that set also carried a levelling buffer that the tree step had added when its registers looked early.

Since 348315b the change on the routed block reads the extraction and mends the tree's latest leaves against a target of 530 ps, 20 ps under the check's 550 ps. A buffer above a leaf with a register later than the target moves to the middle of the leaf buffers it drives, where it stands more than 30 um from it, and its dummy loads go. A gate with such a leaf whose registers lie more than one levelling step (20 ps) after the mean loses one levelling buffer. In clean_4 it found::

   [INFO FLW-0946] gate u_line_buffer/g_slice\[5\].u_slice/u_read_clock_gate/u_icg: registers 60.1 ps after the mean, one levelling buffer goes
   [INFO FLW-0946] gate u_trial_unit/g_set\[0\].u_set_clock_gate/u_icg: registers 57.8 ps after the mean, one levelling buffer goes
   [INFO FLW-0946] gate u_trial_unit/g_set\[1\].u_set_clock_gate/u_icg: registers 48.0 ps after the mean, one levelling buffer goes
   [INFO FLW-0947] insertion target 530 ps: 2 clock buffers move to their leaves, 11 dummy loads go, 3 gates lose a levelling buffer
   [INFO FLW-0948] clkbuf_3_4_0_u_trial_unit\/g_set\[0\].set_clk moves from 310.3 21.9 to 268.4 21.8 um
   [INFO FLW-0948] clkbuf_3_4_0_u_trial_unit\/g_set\[1\].set_clk moves from 349.6 16.5 to 268.0 23.1 um

The final database then gave::

   flops 11463, clock arrival min 386.6 mean 472.0 max 541.9 ps
   pass insertion delay 541.9 ps, limit 550.0 ps

The own check's port registers
------------------------------

The clock check at 5cdef37 also held the 596 port registers to 5% of the period from the mean arrival, on the flow's extraction at SS. It failed on one::

   FAIL port register u_sequencer/u_request/held[24]$_DFF_P_ at +47.2 ps from the mean

Sign-off's port skew check, on its own extraction, passed the same register::

   pass port_skew/func/SS/clk: 0.044493 ns (at most 0.04715), u_sequencer/u_request/held[24]$_DFF_P_/CLK at 0.487, mean 0.4425; 0 of 596 port registers over

That part of the own check repeated a check that sign-off makes, which the project does not write. Since 6ee4d69 the own check holds only the insertion delay, which sign-off does not bound, and its negative test clocks the register behind ``s_rd_ready`` through eight more buffers, about 160 ps late. Run again on clean_4's final database, the check passed at 541.9 ps and the broken copy failed at 609.8 ps. That rerun is outside the make, on the same database.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure (sign-off)
     - clean_3 after its resume
     - clean_4
   * - setup WNS at SS, functional mode
     - +7.9 ps
     - +10.9 ps
   * - hold WNS at FF
     - +5.0 ps
     - +2.8 ps
   * - port skew at SS, 596 port registers
     - passed
     - 44.5 ps, limit 47.15 ps
   * - clock-pin slew at TT
     - passed
     - 43.7 ps, limit 60 ps
   * - power at the workload, typical corner
     - 124.2 mW
     - 124.2 mW, 104.8 mW in the SRAMs, 2.2 mW leakage
   * - static drop, VDD and VSS
     - 1.24% and 1.11%
     - 1.24% (8.65 mV) and 1.12% (7.81 mV); own check 8.7 and 7.8 mV
   * - cells in the final database
     - 92,786
     - 92,716, 493 in SLVT (0.5%)
   * - utilization of the core
     - 59.9%
     - 59.9%
   * - insertion delay, own check at SS
     - 600.7 ps
     - 541.9 ps
   * - mutants, coverage
     - 28 of 30, 19 of 20; 99.7% and 99.0%
     - the same

The worst setup path at SS runs from the port ``s_wb_ready`` to the enable of the write-back data's clock gate::

   Startpoint: s_wb_ready (input port clocked by clk)
   Endpoint: u_trial_unit/u_wb_data_clock_gate/u_icg (rising clock gating-check end-point clocked by clk)
        0.3800    0.8523 ^ input external delay
        0.0457    0.9713 ^ input374/Y (BUFx2_ASAP7_75t_L)
        0.0608    1.0936 ^ u_trial_unit/_10286_/Y (INVx1_ASAP7_75t_SL)
                  1.1004   data arrival time
                  1.1112   data required time
                  0.0109   slack (MET)

The worst hold path at FF runs from a line-buffer read register into the trial unit's second set, through four hold buffers::

   Startpoint: u_line_buffer/g_slice[0].u_slice/read_data[22]$_DFF_P_
   Endpoint: u_trial_unit/g_set[1].words[22]$_DFF_P_
        0.0009    0.2550 ^ u_line_buffer/g_slice[0].u_slice/read_data[22]$_DFF_P_/CLK
        0.0188    0.3433 v hold17942/Y (BUFx2_ASAP7_75t_L)
                  0.3457   data arrival time
        0.0020    0.3364 ^ u_trial_unit/g_set[1].words[22]$_DFF_P_/CLK
                  0.3429   data required time
                  0.0028   slack (MET)

Late change
-----------

``make signoff-eco FLOW_CORES=13 SIGNOFF_CORES=10`` started at 23:18 on the same tree and build, after python-sat was installed. The patch and the change on the routed block ran as designed::

   [INFO FLW-0956] late change: 3303 cells added, 273 of them registers
   [INFO FLW-0957] late change: 983 cells without loads removed
   [INFO FLW-0964] late change: 7 new branches
   [INFO FLW-0961] late change: 35 new leaves
   [INFO FLW-0947] insertion target 530 ps: 0 clock buffers move to their leaves, 0 dummy loads go, 1 gates lose a levelling buffer
   [INFO FLW-0965] late change: 1037 register clock pins fed by new logic at 70 ps of setup uncertainty
   [INFO FLW-0932] repaired: 0 setup and 0 hold endpoints failing
   [INFO FLW-0932] global route of the change: 2 setup and 49 hold endpoints failing
   [INFO FLW-0932] global route, hold round 3: 2 setup and 0 hold endpoints failing
   [INFO FLW-0945] 219 hold buffers added on the global route
   [INFO FLW-0930] 3917 cells added, resized or moved, 5190 nets to route again

The two setup endpoints on the change's global route are ``u_trial_unit/pending_candidate[4]`` and ``[5]``, at -46.6 ps and -30.5 ps. Both lie behind ``u_trial_unit/_16163_``, an AO21x1 of the signed-off block that the patch left driving 22 loads. On the global route its net carries 28.3 fF and its output slews at 350 ps, beyond the 320 ps limit, while the placement estimates that the repair read had passed it. Slew is not repaired on the global route, where ``repair_design`` and ``repair_timing`` meet RSZ-0074.

The route after the change took 55 minutes, from 18,226 violations after its first pass to none, and then stopped with FLW-0933, nets left unrouted, before it wrote its database. 302 nets that the late change had made or edited before the incremental global route started had neither wire nor guide after it, so the router never saw them. Reconnecting a pin of each in a new incremental round gave them no guide either. A full global route of the whole block, 23 seconds, gave every one of them a guide. Since fdd548e the route stage does that when it finds such nets, and fails if any remain. The route stage and everything after it were run again from the change's database at 00:48 on fdd548e, with ``make FLOW_VARIANT=eco eco-route eco-finish`` and then the remaining steps of ``signoff-eco`` by hand in the same order, since ``make signoff-eco`` would have repeated the patch and the change.

The second route ran for 44 minutes, down to 3,133 violations in its third pass, and then stopped with DRT-1231 on ``u_trial_unit/g_lane[1].u_lane/u_multiplier/low_product[26]/D``, a pin that has no access point. The stage listed its net, and its second attempt, which removes that net's wires too, started at 01:21 in a new session. It stood at 18,528 violations after its first pass and about 10,000 in its second at 01:50, when the run was stopped, so the late change has no routed database from clean_4. Its views, [frozen] figures, spare-room record, own checks and sign-off were not run on clean_4, nor was the release run of coloane_scrb_eco.

Release run
-----------

``signoff run signoff/coloane_scrb.toml --release -j 8`` on the same tree and database, started at 23:17 and ended at 23:34, gave SIGNOFF PASS for coloane_scrb with 29 groups passed, the record group among them, and frozen, antenna, rebuilt, levels and faults not applicable. Nothing was open.

What failed or was not checked
------------------------------

* The change's global route left one hold endpoint at -12.6 ps after its three rounds of buffers, the input ``s_rd_data[33]`` into ``u_check_unit/beat_data[33]``, whose capture clock arrived about 59 ps after the mean at FF on that estimate. The route and extraction after it met hold, and sign-off did not name it.
* Hold at FF is +2.8 ps, less than clean_3's +5.0 ps, and under the 4 to 6 ps that flat timing at a top level can take off a block's hold.
* The tree step before routing still counts only the data ports' registers. The change on the routed block mends the scan chains' ends.
* The detailed route's time is not comparable with clean_3's, since other work shared the machine.
* The run's own clock check was the version at 5cdef37 and failed; the passing figures of the present check come from a rerun on the same database.
* The late change's setup misses on its global route, -46.6 ps and -30.5 ps at ``pending_candidate[4]`` and ``[5]`` behind an AO21x1 at 350 ps of slew, were not repaired. The route after the change ends with flavour swaps on failing setup paths, but whether they would have closed these was not seen. Slew repair of the patch's edited nets on the global route, or a larger slew margin on them in the repair on placement estimates, is the fix that the next run needs.
* Why the incremental global route gave 302 of the late change's nets no guide was not found. The full global route in the route stage works around it.
