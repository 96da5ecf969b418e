Run clean_9: make signoff at both levels, with the late change past the repair crash
=====================================================================================

clean_9 is ``make -k signoff FLOW_CORES=13 SIGNOFF_CORES=10`` on a clean clone of commit 1373fcb with an empty ``build/``, started at 21:07:19. The clone did not change while it ran. 1373fcb lays out the RTL of 364ac20 with the floorplan of 1bd8e62, as clean_8 did, and differs from clean_8's commit only in the late change's setup repair on the global route, which now leaves out buffer removal for the flow variant eco (``FLOW_ECO_GLOBAL_BUFFER_REMOVAL``). OpenROAD had died with signal 11 in that move in clean_8 (``runs/clean_8.rst``).

Sign-off gave **SIGNOFF PASS for coloane_scrb at 23:58:45**, 2 h 51 min after the start, and every own check passed beside it by 00:04:53. The late change then ran without a crash through its change on the routed block, its route, its swaps and its slew stage. It had ended its fill stage and was writing the final report of coloane_scrb_eco when the machine that ran it was shut down at about 02:30, so the late change has no sign-off verdict from this run. Its databases and logs under ``build/`` went with the machine. The figures below were read from the logs while the run went on.

Signed-off block
----------------

The flow of coloane_scrb is the one that clean_8 ran, and it repeated clean_8 exactly at 13 threads. The final database ``6_final.odb`` is byte for byte clean_8's, the route met the same 31,008, 4,529, 3,650, 153, 14, 1, 1 and 0 violations in 46 min 29 s at a peak of 34.0 GB, and the route after the change stopped once with DRT-1231 on the same pin (``u_domain_event/u_hash_key_square/held[29]$_DFF_P_/D``) and routed to no violation in its second attempt of 33 min 40 s. The sign-off run wrote the figures that clean_8 had written to ``runs/signoff.csv``, so that file did not change.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Stage
     - Ended
     - Note
   * - synthesis to the tree
     - 21:20:28
     - 82,225 cells at synthesis
   * - global route
     - 21:32:09
     - no overflow
   * - detailed route
     - 22:21:41
     - 46 min 29 s, peak 34.0 GB
   * - change on the routed block
     - 22:35:24
     - 811 cells added, resized or moved, 384 hold buffers, 1,726 nets routed again
   * - route after the change
     - 23:38:04
     - attempt 1 stopped with DRT-1231 at 22:59, attempt 2 in 33 min 40 s
   * - swaps, final stage, views
     - 23:45:56
     - setup +16.1 ps and hold +4.3 ps on the flow's extraction
   * - sign-off with the own checks beside it
     - 00:04:53
     - SIGNOFF PASS at 23:58:45

The sign-off figures are clean_8's: setup +16.1 ps at SS, hold +4.3 ps at FF, worst slew 285.6 ps at SS, port registers within 35.6 ps of the mean arrival at FF, power 124.3 mW and a static drop of 8.68 mV (1.24%). The own checks passed: the four-state simulation on the RTL and the final netlist, the scan flush of eight chains of 1,435, the floorplan check, the supply check, the clock check and the IR check, each with its negative test.

Late change
-----------

The late change started at 00:04:53 on the database just signed off. Its patch, clock leaves, scan stitching and first repairs repeated clean_8's: 3,393 cells added, 273 of them registers, 999 removed, 6 new branches and 19 new leaves. The setup repair on the global route, which had crashed in clean_8 at about iteration 430, now ran to its end without buffer removal::

   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
       final |       2 |     560 |      104 |      0 |    89 |    +0.1% |  -10.715 |      -35.8 |      -15.2 |      4 | u_trial_unit/pending_candidate\[2\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 560 instances: 125 up, 0 up match, 0 down, 435 VT

The repair reads the late paths at 100 ps of uncertainty, so its -10.7 ps stands for about +60 ps at the constraints' 30 ps. Once the repaired nets had taken a new global route, the flow read -128.6 ps. The four hold rounds on incremental global routes brought that to -43.8 ps with 19 setup endpoints failing and no hold endpoint, against late_5's -12.1 ps with 8. The worst path launches from ``clkbuf_leaf_202_clk_regs``, below ``clkbuf_5_17__f_clk_regs`` and ``clkbuf_3_4_1_clk_regs``. The late change hangs three new branches (``clkbuf_late_branch_2`` to ``_4``, at x = 187 to 193 um) on ``clknet_3_4_1_clk_regs``, whose other loads lie between x = 201 and 272 um, so that its driver sees 56.9 fF at 68 ps of slew and the net's far end, ``clkbuf_5_17__f_clk_regs`` at x = 255 um, arrives 122.6 ps after it. The launch came 147 ps later than the capture through ``clkbuf_3_7_1_clk_regs``::

   60.4  334.6 ^ clkbuf_3_4_1_clk_regs/Y (BUFx12_ASAP7_75t_L)
  122.6  457.3 ^ clkbuf_5_17__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
   54.1  511.3 ^ clkbuf_leaf_202_clk_regs/Y (BUFx12_ASAP7_75t_L)
   ...
                      -43.8   slack (VIOLATED)

This is the branch load that late_5 recorded as an open item, here larger.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Stage
     - Ended
     - Note
   * - synthesis of the changed RTL, extraction
     - 00:08:16
     -
   * - change on the routed block
     - 00:29:07
     - 4,416 cells added, resized or moved, 548 hold buffers, 6,012 nets to route again
   * - route after the change
     - 01:29:56
     - 20,988 violations after pass 0, then 4,606, 4,024, 613, 139 and down to 0 in 17 passes, 55 min 41 s, peak 34.7 GB, no DRT-1231
   * - swaps
     - 01:34:16
     - setup -74.0 to -29.3 ps, hold -12.5 to +2.4 ps, 62 setup endpoints left
   * - slew stage
     - 02:13:22
     - 4 nets past 300 ps, 24 buffers and 1 driver, 28 nets routed again; attempt 1 stopped with DRT-1231 on the scan-enable pin of ``u_trial_unit/g_set[1].key_square[44]``, attempt 2 routed to no violation in 26 min 49 s (520, 286, 275, 5, 1, 1 and 0 violations), and the swaps ran again
   * - final stage, views, record
     - not reached
     - fill ended at 02:13:41 and the final report was running at 02:17 when the machine was shut down
   * - sign-off with the own checks beside it
     - not reached
     - not run

After the route the extraction read 470 setup and 82 hold endpoints failing. The swaps took 287 cells to SLVT in six rounds, and then the leaves and branch buffers above the hold endpoints, among them ``clkbuf_3_4_1_clk_regs`` and ``clkbuf_3_4_0_clk_regs``. Setup stayed at -29.3 ps with 62 endpoints, since round 5 found no cell left to swap. The swap session also read slews up to 367 ps at inputs of ``u_trial_unit/u_device_marks``, the worst at the scan-enable pin of ``set_marks[0][14]``, and the slew stage split ``net18985`` (101 loads in 16 groups) and ``net18986`` (58 loads in 8 groups). It left ``u_trial_unit/u_device_marks/net19004``, whose driver is already a BUFx24 in SLVT.

After the slew stage the flow's extraction still read setup at -29.3 ps (total -75.7 ps) and hold at +2.4 ps. The slowest pins were the scan-enable pin of ``u_trial_unit/u_device_marks/set_marks[0][14]`` at 367.4 ps and the A1 pins of ``u_domain_event/eco__08675_`` and ``eco__08662_`` at 365.2 ps, against the limit of 320 ps, and ``u_trial_unit/_16081_/Y`` drove 27.97 fF against its limit of 23.04 fF. The run did not reach its sign-off, but with these figures the sign-off of coloane_scrb_eco would have failed on setup, slew and capacitance.

Two causes are plain from the scripts and the logs. The late change gives each chain's new registers the scan-enable net of the old register that they follow, so that each of eight enable nets takes 34 or 35 new loads. The worst slow pin after the route was one of those loads. It also hangs each new branch on the net above the parent of the nearest old leaf, however many branches that net already carries, so that three of the six branches came onto ``clknet_3_4_1_clk_regs`` and made the launch of the worst path late. The capacitance miss and the slew at ``u_domain_event`` were not sorted by cause.

What failed or was not checked
------------------------------

* The late change has no sign-off verdict. The run was cut short in its final stage by the shutdown of the machine, and the flow's own figures after the slew stage (setup -29.3 ps, slew 367.4 ps, 27.97 fF on a 23.04 fF limit) miss the limits.
* The design is therefore not signed off by this run: coloane_scrb passes, and the run at both levels is incomplete and would have failed at its second level.
* The whole run took 2 h 51 min to the sign-off of coloane_scrb and 5 h 10 min to the final stage of the late change, against the target of 3.5 hours for ``make signoff``.
* The logs and databases are lost. The figures of the late change in this record were read from its logs during the run, and none of them was read again afterwards.
* The scan-enable loads, the new branches on one clock net, the capacitance miss and the slews at ``u_domain_event`` are open on this commit.
