Run clean_10: make signoff at both levels, stopped after coloane_scrb
======================================================================

clean_10 is ``make -k signoff FLOW_CORES=13 SIGNOFF_CORES=10`` on a clean clone of commit 1dcf20b with an empty ``build/``, started at 03:05:39. The clone did not change while it ran. 1dcf20b lays out the RTL of 364ac20 with the floorplan of 1bd8e62, as clean_8 and clean_9 did. It differs from clean_9's commit only in the late change, which the base flow does not read. Each new register now takes its scan enable from the nearest old register, with at most two new loads on one enable net, and ``eco-slew`` also gives a driver past its capacitance limit on the extraction the next drive strength.

Sign-off gave **SIGNOFF PASS for coloane_scrb at 07:26:54**, 4 h 21 min after the start, and every own check passed beside it by 07:35:16. The run was then stopped at 07:37, in the synthesis of the changed RTL. This machine took about 1.5 times as long as clean_9's for every stage, so the late change would have needed about 3.5 hours more. Its stages were run instead from the same commit on a copy of the signed-off database, as described below, and they are not part of a ``make signoff``.

Signed-off block
----------------

The flow of coloane_scrb repeated clean_8 and clean_9 at 13 threads. The first route met the same 31,008, 4,529, 3,650, 153, 14, 1, 1 and 0 violations, the change on the routed block added, resized or moved the same 811 cells with 384 hold buffers and routed the same 1,726 nets again, and the route after it stopped with DRT-1231 on the same pin (``u_domain_event/u_hash_key_square/held[29]$_DFF_P_/D``) in its third pass and routed to no violation in a second attempt. The sign-off run wrote the figures of clean_8 to ``runs/signoff.csv``, and the layout picture drawn from the final database by ``make flow-picture`` is ``runs/clean_8.png`` byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - Stage
     - Ended
     - clean_9
     - clean_10
   * - synthesis to the tree
     - 03:23:43
     - 13 min
     - 18 min
   * - global route with its repairs
     - 03:45:46
     - 12 min
     - 22 min
   * - detailed route
     - 05:00:07
     - 50 min
     - 74 min, of it 69 min 57 s routing at a peak of 34.0 GB
   * - change on the routed block
     - 05:20:07
     - 14 min
     - 20 min
   * - route after the change
     - 06:55:26
     - 63 min
     - 95 min, attempt 1 stopped with DRT-1231 at 05:56, attempt 2 in 52 min 36 s
   * - swaps, final stage, views
     - 07:07:12
     - 8 min
     - 12 min
   * - sign-off with the own checks beside it
     - 07:35:16
     - 19 min
     - 28 min, SIGNOFF PASS at 07:26:54

The sign-off figures are clean_8's: setup +16.1 ps at SS, hold +4.3 ps at FF, power 124.3 mW. The own checks passed: the four-state simulation on the RTL and the final netlist, the scan flush of eight chains of 1,435, the floorplan check (starting utilization 54.05%, SLVT 576 of 91,096 cells), the supply check, the clock check (514.4 ps against 550 ps) and the IR check (8.7 mV on VDD, 1.25%), each with its negative test.

Late change
-----------

The late change's stages ran from commit 1dcf20b, in a clone of its own, on a copy of clean_10's final database and netlist: the functional patch from the two syntheses, ``make FLOW_VARIANT=eco eco-extract eco-change`` from 07:00:53 on 2 threads beside the sign-off run, and ``eco-route`` on 13 threads from 07:37:14, after the run had been stopped. The patch, the new leaves and branches and the scan stitching repeated clean_9's, with 3,393 cells added, 273 of them registers, 999 removed, 19 new leaves under 6 branches and one chain of 1,470 registers and seven of 1,469. The new registers' scan enables now spread over the old enable nets. On the tree database of the same commit the change gave 139 enable nets new loads, at most two each, where clean_9 gave eight nets 34 or 35 each.

The global route of the change and the rounds on it read better than in clean_9, though not clean:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Change on the routed block, on its global route
     - clean_9 (1373fcb)
     - clean_10's database (1dcf20b)
   * - after the setup repair on the global route
     - -128.6 ps
     - -50.7 ps, 309 endpoints
   * - after four rounds of hold buffers and resizing
     - -43.8 ps, 19 endpoints
     - -35.0 ps, 14 endpoints
   * - hold buffers in the rounds
     - 548
     - 147, with 74 drivers resized
   * - cells added, resized or moved, nets to route again
     - 4,416 and 6,012
     - 4,062 and 5,400

The worst path after the rounds runs from the set marks to ``u_trial_unit/pending_candidate``, the longest of the new logic. The set marks hang on new leaves one level higher so that they launch early. Here the leaf ``clkbuf_late_17`` hangs on ``clknet_3_5_1_clk_regs``, which carries 39.6 fF at 53.7 ps of slew, and its registers' clock came at 393.2 ps, 4 ps after the capture leaf's, so the set marks gained nothing::

   39.6   53.7   61.9  335.9 ^ clkbuf_3_5_1_clk_regs/Y (BUFx12_ASAP7_75t_L)
    6.6   18.4   57.3  393.2 ^ clkbuf_late_17/Y (BUFx12_ASAP7_75t_L)
   ...
   17.5   30.6   57.9 1297.6 ^ clkbuf_5_21__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
    7.9   17.8   34.6 1332.2 ^ clkbuf_leaf_241_clk_regs/Y (BUFx12_ASAP7_75t_L)
                      -34.3   slack (VIOLATED)

The route after this change was started at 07:37:14 on 13 threads. By 08:19 it had met 22,016, 4,588 and 3,961 violations after its first three passes, against clean_9's 20,988, 4,606 and 4,024, and it was stopped there. This record therefore has no figure of the late change after its global route.

Two probes were run beside it and not kept. Hanging at most one new buffer on each net of the signed-off tree put four of the new branches on delay-chain nets and on a level-1 net, and on the placement estimates of the tree database 7,376 old clock pins then moved by more than 5 ps (worst +22.2 ps) and the new leaves spread from 236 to 416 ps, against 302 pins (worst +9.7 ps) and 383 to 399 ps with the nearest net. Holding the clock nets that the change edits to M4 and above (``FLOW_ECO_MIN_CLOCK_LAYER``) left -51.7 ps with 6 endpoints after the four rounds on the same database.

What failed or was not checked
------------------------------

* The design is not signed off by this run. coloane_scrb passes, and the late change was not reached by ``make signoff``.
* The whole run would take about 8 hours on this machine, against the target of 3.5 hours. coloane_scrb alone took 4 h 21 min.
* The late change's figures come from its stages on a copy of the signed-off database, run from the same commit but outside ``make signoff``, with the change on the routed block on 2 threads. They were not signed off.
* The late change's route, swaps, slew stage, final stage and sign-off were not run to their end on this commit. Whether the spread scan enables remove clean_9's slow scan-enable pins after the route is not known.
* The new logic's longest paths, from the set marks to ``pending_candidate``, missed by 35.0 ps on the change's global route, and the set marks' leaves arrive no earlier than the capture.
* The two probes were single runs, judged on placement estimates or on the change's global route and not after a route.
