Run clean_8: the base level of the RTL of 364ac20 signed off by make signoff
============================================================================

clean_8 lays out the RTL of commit 364ac20, which mends the deadline miss sent with the fields of a later pass, with the region table 10.8 um east of the correction records' column (1bd8e62, ``runs/clean_7.rst``). It started as ``make -k signoff FLOW_CORES=13 SIGNOFF_CORES=10`` on a clean clone of 1bd8e62 with an empty ``build/`` at 17:35:15. The clone did not change while it ran. Sign-off gave **SIGNOFF PASS for coloane_scrb at 20:24:57** (28 groups passed, 6 not applicable), 2 h 50 min after the start, and every own check passed beside it by 20:29:33. The run then went on to the late change, whose change on the routed block crashed in OpenROAD at 20:41 (see the last section). ``make signoff`` ended with status 2 at 20:42:05, and coloane_scrb_eco has no sign-off from this run.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Stage
     - Ended
     - Note
   * - synthesis to the tree
     - 17:47:35
     - 82,225 cells at synthesis
   * - global route
     - 17:59:13
     - no overflow after 7 extra iterations, setup +8.5 ps and hold -0.5 ps on the flow's estimate, 11 min 29 s
   * - detailed route
     - 18:48:21
     - 31,008 violations after pass 0, then 4,529, 3,650, 153, 14, 1, 1 and 0; 49 min, peak 34.3 GB
   * - change on the routed block
     - 19:01:47
     - 595 port registers, 72 port delay buffers, 32 leaves split, 384 hold buffers and 2 drivers resized; 811 cells added, resized or moved, 1,726 nets routed again
   * - route after the change
     - 20:03:39
     - attempt 1 stopped with DRT-1231 on ``u_domain_event/u_hash_key_square/held[29]$_DFF_P_/D`` after 25 min, attempt 2 routed to no violation in 32 min (1,182 violations after pass 0, then 35, 3, 1, 1 and 0)
   * - swaps, final stage, views
     - 20:10:57
     - setup +16.1 ps and hold +4.3 ps on the flow's extraction
   * - sign-off with the own checks beside it
     - 20:29:33
     - SIGNOFF PASS at 20:24:57

The swaps found no setup endpoint and six hold endpoints within their margin, and took two leaves and one branch buffer of one trial-state set's gated tree to SLVT::

   [INFO FLW-0953] leaf clkbuf_leaf_3_u_trial_unit\/g_set\[0\].set_clk to SLVT: 10 to 4 endpoints within 2.0 ps, worst -1.9 to -1.1 ps
   [INFO FLW-0953] leaf clkbuf_leaf_64_u_trial_unit\/g_set\[0\].set_clk to SLVT: 4 to 1 endpoints within 2.0 ps, worst -1.1 to 1.3 ps
   [INFO FLW-0955] clock buffer clkbuf_3_2_0_u_trial_unit\/g_set\[0\].set_clk, level 1: 1 to 0 endpoints within 2.0 ps, worst 1.3 to 4.3 ps, setup 16.1 to 16.1 ps, to SLVT
   worst slack max 16.1
   worst slack min 4.3

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - clean_6 (RTL of 889629a)
     - clean_8
   * - setup WNS at SS
     - +5.2 ps
     - +16.1 ps
   * - hold WNS at FF
     - +2.6 ps
     - +4.3 ps
   * - worst slew
     - 285.7 ps at SS
     - 285.6 ps at SS
   * - port registers at the mean clock arrival
     - 37.0 ps at SS
     - 35.6 ps at FF, 35.2 ps at SS, of 47.15 ps
   * - clock-pin slew at TT
     - 41.3 ps
     - 43.3 ps
   * - power at the workload, typical corner
     - 123.5 mW
     - 124.3 mW, 2.2 mW of it leakage
   * - static drop, worst rail
     - 8.65 mV (1.24%)
     - 8.68 mV (1.24%)
   * - cells at synthesis, placed
     - 81,819, 88,697
     - 82,225, 91,096
   * - SLVT cells
     - 615 (0.7%)
     - 576 (0.6%)
   * - wire
     - 687,170 um
     - 696,476 um
   * - mutants, coverage
     - 28 of 30, 19 of 20; 99.7% and 99.0%
     - the same

The worst hold path at FF runs along a scan chain of the trial unit, from ``g_set[1].words[335]`` to the scan input of ``g_set[0].words[216]``. The worst setup path at SS is inside the pad engine's state.

The own checks passed: the four-state simulation on the RTL and on the final netlist, the scan flush (eight chains of 1,435), the floorplan check (starting utilization 54.05%, SLVT 576 of 91,096 cells), the supply check of every cell, the clock check (514.4 ps against 550 ps) and the IR check (8.7 mV on VDD, 1.25%, and 8.0 mV on VSS, 1.15%), each with its negative test.

The layout picture (``runs/clean_8.png``) is drawn from the final database by ``make flow-picture``'s script.

What failed or was not checked
------------------------------

* The late change started on this database at 20:29:34. Its patch added 3,393 cells, 273 of them registers, and removed 999, and its new registers took 19 new leaves under 6 new branches and 34 or 35 places in each chain. The clock tree was then mended on the mixed parasitics, which left 2,050 setup endpoints failing, worst -1,115.2 ps, since the new nets had no wire yet. The first ``repair_timing -setup`` of ``eco.tcl``, on placement estimates, took the worst slack from -369.2 ps to +5.2 ps, and hold repair followed. Every net then took a new global route, which read 272 setup endpoints failing. The second ``repair_timing -setup``, on that global route, brought the worst slack from -190.4 ps to -22.1 ps in about 430 iterations and then crashed::

     Signal 11 received
     12# rsz::Resizer::stitchTrees(...)
     13# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
     14# rsz::BaseMove::estimatedSlackOK(...)
     15# rsz::UnbufferMove::doMove(sta::Path const*, float)
     16# rsz::RepairSetup::repairEndpoint(sta::Pin*, sta::Delay, float)

  The route, the slew stage, the views and the record of the late change then failed for want of its database, and its own checks and sign-off did not run. coloane_scrb_eco has no sign-off on the RTL of 364ac20, and no single ``make signoff`` has yet given SIGNOFF PASS at both levels. The crash was not reproduced alone, and no way round it (such as ``-skip_buffer_removal`` on the late change's repair) has been tried. The late change's patches apply to the mended tree, and ``signoff run signoff/coloane_scrb_eco.toml --only lock,design,bench,mutants,coverage`` on the patched tree of 1bd8e62 passed design, bench (15 of 15), coverage and mutants, with the same three survivors, with the lock not applicable from that tree.
* ``signoff run --release`` was not run on clean_8's database.
* The route after the change stopped once with DRT-1231, as every such route before late_5 did, and its second attempt cost 32 minutes.
* Hold at FF is +4.3 ps, at the low end of the 4 to 6 ps that flat timing at a chip's level can take off a block's hold.
