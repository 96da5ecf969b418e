Run clean_2: make signoff from a clean clone, failing hold, port skew and slew behind detoured nets of the change on the routed block
=================================================================================================================================

clean_2 is ``make signoff FLOW_CORES=13 SIGNOFF_CORES=10`` on a clean clone of commit d19b6e2 with an empty ``build/``, started at 05:57. The clone was fast-forwarded twice while the first detailed route ran, to 6391b8b at 07:36 and to 2892514 at 08:02. Neither changed an input of a stage that had run or was running: they changed the late change's placement, its bench and pipeline patches, documents and, at 08:02, the rule of the change on the routed block for scan-enable nets, whose first session had by then run with the rule of d19b6e2. At 08:59 the run was stopped in the final stage, the flow was changed (ecb7932), the results from the change on the routed block on were removed, and the same ``make signoff`` was started again at 09:00 from the extraction. The sign-off run ended at 10:05 with SIGNOFF FAIL on slack, clocks and electrical. **coloane_scrb is not signed off by this run**, and the signed-off database stays route_3's.

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time
     - Note
   * - synthesis, floorplan, placement, clock tree
     - 17 min
     - 81,888 cells
   * - global route with its repair
     - 32.2 min
     - repair_timing 24.9 min, 2,148 hold endpoints, 307 buffers; four scratch sessions shared the machine
   * - detailed route
     - 58.5 min
     - 30,916 violations after pass 0, then 4,701, 3,584, 108, 10, 3, 3 and 0 (DRT-0199); peak 34.7 GB
   * - extraction and change on the routed block
     - 5 min
     - 95 port registers delayed, 24 leaves split, 0 endpoints failing on the estimates
   * - route after the change, first session (d19b6e2)
     - 60 min
     - three attempts in one session, DRT-1231 twice, stalled at 2,122 violations
   * - again from the extraction (ecb7932), to the route
     - 40 min
     - one attempt, 5,424 then 815 violations, 0 after its eighth pass
   * - swaps, final stage, views
     - 10 min
     -
   * - sign-off run and own checks
     - 15 min
     -

Without the stalled first route, the flow from the clean clone to the end of sign-off took 1 h 48 min up to the first detailed route and 1 h 5 min from the extraction on, 2 h 53 min in all. The 3.5-hour target is met in time but not with a PASS.

The route after the change
--------------------------

In the first session the route stopped with DRT-1231 on ``u_trial_unit/g_set[0].words[502]`` pin SE, a flop with no changed cell within a row of it, and again after two passes on ``syndrome_slice[2]`` pin SE in the check unit. The third attempt, in the same session, stood at 2,130 violations after four passes and then ran 26 passes of no work, ending at 2,122 (915 spacing, 707 shorts). The script went on to fill and extraction with them. Since ecb7932 every scan-enable net is routed again from the first attempt (259 nets), an attempt that stops with DRT-1231 lists its nets and the next runs in a new session, and the route fails if it leaves any violation. The second session routed in one attempt to no violation in 35 minutes.

Estimate against extraction
---------------------------

``scripts/slack_gap.py`` compared the endpoint slacks after the global-route repair, on the per-layer RC fitted to route_3, with those of the extraction after the first detailed route::

   hold estimate under 30 ps: 13484 endpoints, extraction minus estimate in ps: min -17.5 p1 -8.2 p5 -3.2 median -0.4 p95 10.7 max 38.5
   setup estimate under 30 ps: 55 endpoints, extraction minus estimate in ps: min -59.0 p1 -59.0 p5 -42.6 median 7.1 p95 16.6 max 23.1

The global-route hold margin of 10 ps covers the first percentile of near-critical endpoints, and the route left 12 hold and 9 setup endpoints failing before the change, which repaired all of them on its estimates. The margin was kept.

Failures
--------

Sign-off failed on four endpoints at FF and TT, all capture flops of ``s_wb_data``, on the slew of 17 to 20 pins, and on port skew::

   fail hold/func/FF: -0.099186 ns (at least 0), u_trial_unit/wb_beat_select[3]$_SDFFE_PP0P_/QN to u_trial_unit/s_wb_data[110]$_DFF_P_/D; 5 of 25059 endpoints miss
   fail port_skew/func/SS/clk: 0.17415 ns (at most 0.04715), u_trial_unit/s_wb_data[110]$_DFF_P_/CLK at 0.6244, mean 0.4502; 15 of 596 port registers over
   fail slew/func/SS: 20 pins over; worst u_trial_unit/_16340_/A2 0.8521 ns (at most 0.32)

The worst hold path at FF launches at 251.7 ps and is captured at 486.2 ps. Of that, 158.4 ps lie between the clock-tree buffer ``clkbuf_3_4_0_u_trial_unit/wb_data_clk`` and the output of ``eco_clock_split_17``, a leaf split that the change added, whose input transition is 389 ps. The net ``clknet_3_4_0_u_trial_unit/wb_data_clk`` spans 34 um between its pins, and its global route, held to M4 to M7 for clock nets, took 473 um of guides (44.5 fF, 8.1 kohm in the extraction). Other edited nets were sent round in the same way, two-pin nets of 23 to 86 um by 200 to 400 um, one of them behind the slew miss. The change had timed these nets on placement estimates, which showed no failure.

Fix and its check
-----------------

Edited clock nets may now use every signal layer, the incremental global route keeps 10% of each layer in reserve in place of 25%, and the change reports timing on that global route before the route (49487db and after). On clean_2's routed database the change then reported, before detailed routing::

   [INFO FLW-0932] global route of the change: 1 setup and 13 hold endpoints failing   (worst -7.1 setup, -13.5 hold)

against 6 hold endpoints at -107.2 ps that the route showed with the earlier rules. A second repair on the global route was tried and stopped with RSZ-0074 on a net that kept its wires and has no global route, so it is not in the flow, and the remaining misses are left to the swaps after the route, which clean_2 showed cannot mend 13 ps.

Not run or not checked
----------------------

The change with the new rules was not routed, so no routed database, sign-off figure or time comes from it. The own clock check failed with the sign-off run (insertion delay 663.9 ps, nine port registers over). The stalled route's 26 idle passes were not explained. The worst setup path at SS was not excerpted, since setup passed at every corner.

Later finding
-------------

The statement above that the change timed the edited nets on placement estimates does not hold. The change estimated every net from placement and then read the kept extraction, and OpenSTA's ``read_spef`` drops every estimated parasitic when it reads a file. The edited and new nets were therefore timed with no wire at all, both in the change's repair and in the report on its global route (``report_net`` on one such net: 18.59 fF of wire after the estimate, 0.00 after the extraction was read). The leaf split behind the hold miss was timed without its 44.5 fF. Since 2d6f5d5 the estimate is written as SPEF, its nets that the kept extraction lacks are added to that extraction (``flow/scripts/spef_with_estimates.py``), and the result is read once. The 13 hold endpoints quoted above for the global route were timed the same way and are superseded by the figures in the record of clean_3.
