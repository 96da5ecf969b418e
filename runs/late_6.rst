Run late_6: the late change on clean_10's database, clock feeds and repair route
=================================================================================

late_6 is a series of trials of the late change on copies of clean_10's final database (``runs/clean_10.rst``), which is the signed-off block of the RTL of 364ac20 and equals clean_8's and clean_9's. Each trial is a clone of its own with the change's synthesis and patch taken from clean_10's trial of 1dcf20b, which the later commits do not touch, and ``make FLOW_VARIANT=eco eco-extract eco-change`` on 2 or 13 threads. The trials were judged on the change's global route, and trial g was taken on through its route, swaps, slew stage, final stage and sign-off. None of them is a ``make signoff``.

Causes and fixes
----------------

clean_10's trial had left the change at -35.0 ps on its global route, and clean_9's route at -29.3 ps after its swaps. Three causes were found in the trials, each mended in the late change alone. The block's own flow does not read the changed settings, and its change on the routed block keeps its full global route.

* The set marks' early leaves hung on ``clknet_3_5_1_clk_regs``, one level above the other new leaves, and arrived at 393 ps, after the 389 ps of the capture leaf of ``pending_candidate``. Two levels up, on ``clknet_3_5_0_clk_regs`` (2a055dc, ``FLOW_LATE_EARLY_LEVELS``), they arrived at 323 ps.
* After the setup repair on the global route, the repaired nets lost their wires and the whole block took a new global route. That route moved the detours of the change's nets. In trial e the repair ended at +2.5 ps with the late paths' 100 ps of uncertainty, and the full route then read -94.9 ps without it. The late change now keeps the repair's incremental global route (b715dce, ``FLOW_ECO_REPAIR_FULL_ROUTE``).
* The new branches hung on the net above the parent of the nearest old leaf. Three of them on ``clknet_3_4_1_clk_regs`` took its load from 39.1 fF in the signed-off block to 56.5 fF on trial f's global route, so that the old registers below it launched about 20 ps later. The path from ``u_check_unit/u_failing_queue/_1487_`` to ``u_trial_unit/line_stamp[5][7]``, +38.4 ps in the signed-off block, then read -19.6 ps. This is the path that late_5 and clean_9 also named. Each tree buffer whose net would take new branches now gets a feed buffer of the same cell beside it, fed from its input, and the branches hang on that (f8c1f64). The old net takes one input pin and no new wire.

The trials
----------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Change on the routed block (setup at SS, flow's timing)
     - e: early leaves two levels up
     - f: e and the incremental route
     - g: f and the feed buffers
     - h: g with 20 ps of repair margin
   * - repaired on placement estimates
     - +5.0 ps
     - +5.0 ps
     - +5.5 ps
     - +20.2 ps
   * - global route of the change
     - -98.3 ps, 78 endpoints
     - -98.3 ps, 78 endpoints
     - -81.9 ps, 99 endpoints
     - -66.0 ps, 78 endpoints
   * - setup repaired on the global route
     - -94.9 ps, 299 endpoints
     - -14.4 ps, 21 endpoints
     - -20.4 ps, 42 endpoints
     - stopped with GRT-0232 (congestion) in the repair
   * - after rounds 1 to 4
     - -68.1, -67.1, -15.4, -9.1 ps
     - -19.6, -22.4, -21.2, -25.0 ps
     - +9.5, +4.3, +1.5, +3.0 ps
     -
   * - endpoints failing after the rounds
     - 11 setup, 0 hold
     - 16 setup, 0 hold
     - 0 setup, 0 hold
     -

Trial e ran on 2 threads and trial f on 13, and their logs agree to the global route of the change, where their scripts begin to differ. Trial g added 111 hold buffers and resized 68 drivers in its rounds, and 4,090 cells were added, resized or moved and 5,442 nets routed again. Its feed buffers stand beside ``clkbuf_3_1_1_clk_regs``, ``clkbuf_3_4_1_clk_regs`` and ``clkbuf_3_5_1_clk_regs``, and its early leaves hang on ``clknet_3_5_0_clk_regs``::

   [INFO FLW-0969] late change: clkbuf_late_feed_1 beside clkbuf_3_4_1_clk_regs
   [INFO FLW-0966] late change: early leaf clkbuf_late_17 on clknet_3_5_0_clk_regs
   [INFO FLW-0932] global route, hold round 4: 0 setup and 0 hold endpoints failing

Trial e's route was stopped after three passes (21,859, 4,511 and 3,752 violations) once trial g was ready.

Trial g after its global route
------------------------------

Trial g ran ``eco-route`` and ``eco-slew`` on 13 threads from 09:54:46, then ``eco-finish``, ``make eco-tree eco-handoff eco-record``, the four own checks of the changed block and ``make eco-signoff``.

The route after the change met no DRT-1231. It ran 30 passes, 22,299, 4,790, 3,977, 654, 62 and 27 violations, then 19 for four passes in one spot over the line-buffer share ``g_slice[8]`` at x = 358 to 365 um, y = 4 to 6 um on M5 and M6, and reached no violation only in its 30th pass, the last that ``FLOW_ECO_ROUTE_END_ITERATION`` then allowed. It took 63 min 58 s at a peak of 34.1 GB. 10421f7 raises the limit to the router's 64 passes, which does not change the passes before the last.

The flow's extraction after the route read setup at -102.3 ps with 329 endpoints failing (total -8,458.8 ps) and hold at +3.6 ps. Every one of the 40 worst paths runs from the internal reset register ``u_reset_pipeline/reset_n``, beside that spot, through a chain of five BUFx24 that the change's ``repair_design`` had built on placement estimates, into registers of the domain unit. Its far loads slewed at up to 407.5 ps, where the rounds on the global route, which flag every driver of a touched net past 260 ps, had flagged none of these buffers::

   63.9   20.8   50.7  604.5 v wire18988/Y (BUFx24_ASAP7_75t_L)
   58.9   32.6  153.9  758.4 v wire18987/Y (BUFx24_ASAP7_75t_L)
   87.7   49.1  129.8  888.1 v load_slew18986/Y (BUFx24_ASAP7_75t_L)
   62.4   40.1   85.8  973.9 v load_slew18985/Y (BUFx24_ASAP7_75t_L)
   54.0   27.1  105.8 1079.7 v wire18984/Y (BUFx24_ASAP7_75t_L)
    6.2   37.3  212.4 1292.1 v u_domain_event/eco__08804_/Y (AND2x6_ASAP7_75t_SL)
                     -102.3   slack (VIOLATED)

The swaps took 150 cells to SLVT in three rounds and left -34.2 ps with 8 endpoints, since their third round found no cell left to swap. The slew stage then split three nets behind 24 buffers, two of them the nets driven by ``wire18984`` and ``wire18987`` in that chain, gave two drivers the next strength and routed 31 nets again. Its first attempt stopped with DRT-1231 on three scan-enable pins after five minutes, and the second ran 758, 285, 274 and 0 violations in 29 min 34 s. The flow's extraction then read setup at +9.6 ps and hold at +2.8 ps with no endpoint failing.

Two items were left. The patch ties two gates of the domain unit at x = 63 um, ``eco__08660_`` and ``eco__08673_``, to ``buffer_write_slot[2]``, whose driver stands at x = 247 um. That net carries 60.2 fF of wire, and the slew stage had only given its driver the next strength twice. And ``u_trial_unit/_16081_``, an AOI21x1 of the signed-off block and the largest of its kind, drives 17 loads of the patch and one old load through 24.6 fF against its limit of 23.04 fF. The slew stage had no cell to give it. Sign-off read both::

   SIGNOFF FAIL coloane_scrb_eco (not signed off): 27 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record
   pass setup/func/SS: 0.009603 ns (at least 0), u_pad_engine/state[20]$_DFF_P_/QN to u_pad_engine/state[36]$_SDFF_PP0_/D
   pass port_skew/func/SS/clk: 0.047126 ns (at most 0.04715), u_check_unit/beat_data[62]$_DFF_P_/CLK at 0.468, mean 0.4209; 0 of 595 port registers over
   fail slew/func/SS: 2 pins over; worst u_domain_event/eco__08660_/A1 0.4619 ns (at most 0.32), u_domain_event/eco__08673_/A1 0.4617 ns (at most 0.32)
   fail capacitance/func/FF: 1 pins over; worst u_trial_unit/_16081_/Y 26.45 fF (at most 23.04)

Every other group passed, among them drc (no violation of the deck's 258 rules), lvs, routing, frozen (no change outside the listed cells) and clocks, with setup +9.6 ps at SS, hold +2.8 ps at FF, 94,128 placed cells, 125.1 mW and an IR drop of 8.68 mV (1.24%). The port skew at SS passed by 0.02 ps. Of the own checks, the scan flush of eight chains (1,470 and 7 x 1,469), the four-state simulation of the final netlist and the clock check (latest register 517.7 ps of 550 ps) passed. The floorplan check failed, since the trial's clone had the signed-off block's results but not its reports, where that check reads the floorplan's core size.

0841f18 mends both items in ``eco-slew``. Slow loads more than 60 um from the driver of a net with fewer than eight loads get a buffer halfway between the two, and a driver past its capacitance limit that has no stronger cell gives its loads to a buffer beside it. The stage also runs a second round when the first one routed something. Run on a copy of trial g's final database, the stage put the two far loads behind one buffer and the 18 loads of ``_16081_`` behind another, and found nothing else.

Trial g2: the mended slew stage
-------------------------------

Trial g2 is a copy of trial g's databases after its first slew stage, on which ``make FLOW_VARIANT=eco eco-slew`` of 0841f18 ran from 12:14:32, followed by ``eco-finish``, the views, the four own checks and ``make eco-signoff``. It shows the mended slew stage on trial g's route, not the whole stage of a run: in a run of 0841f18 its first round would make these edits together with those of trial g's slew stage, and route once.

Its first round put the two far loads behind a buffer halfway, gave the driver of ``buffer_write_slot[2]`` the next strength and put the 18 loads of ``_16081_`` behind a buffer, 3 cells and 5 nets, and its route ran 306, 204, 3 and 0 violations in 33 min 32 s with no DRT-1231. The extraction then read setup +9.6 ps and hold +3.3 ps. Its second round found only two output ports over the swaps' aim of 300 ps, ``s_wb_data[14]`` at 324.2 ps and ``s_wb_data[11]`` at 315.6 ps, which the split of slow loads leaves alone, changed nothing and still wrote its list, so that a route of the whole block with nothing to route started. That route was stopped, and the final stage ran from the state before it. bb7e249 ends such a round without a route and gives a slow output port's driver the next strength. Run on this state, the stage took both ports' BUFx2 drivers to BUFx3.

Sign-off then passed the electrical group and failed on the port skew at SS alone, by 0.16 ps::

   SIGNOFF FAIL coloane_scrb_eco (not signed off): 27 passed; failed: clocks; not applicable: lock, antenna, rebuilt, levels, faults, record
   pass setup/func/SS: 0.009607 ns (at least 0), u_pad_engine/state[20]$_DFF_P_/QN to u_pad_engine/state[36]$_SDFF_PP0_/D
   pass hold/func/FF: 0.003263 ns (at least 0), u_trial_unit/s_wb_data[108]$_DFF_P_/QN to u_trial_unit/wb_syndrome[31]$_DFFE_PP_/SI
   pass slew/func/SS: 0 pins over; worst u_trial_unit/u_device_marks/count[48]$_SDFFE_PN0P_/SE 0.2972 ns (at most 0.32)
   pass capacitance/func/FF: 0 pins over; worst u_check_unit/_4950_/Y 16.84 fF (at most 23.04)
   fail port_skew/func/SS/clk: 0.047313 ns (at most 0.04715), u_check_unit/beat_data[62]$_DFF_P_/CLK at 0.4682, mean 0.4209; 1 of 595 port registers over

The own checks all passed beside it: the scan flush of the eight chains, the four-state simulation of the final netlist, the floorplan check (with the signed-off block's reports linked into the clone this time) and the clock check, latest register 517.7 ps of 550 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sign-off of coloane_scrb_eco
     - late_5 (clean_6's database)
     - trial g
     - trial g2
   * - Setup at SS
     - +9.8 ps
     - +9.6 ps
     - +9.6 ps
   * - Hold at FF
     - +1.7 ps
     - +2.8 ps
     - +3.3 ps
   * - Slew, worst
     - 297.9 ps at SS
     - 461.9 ps at SS, 2 pins over
     - 297.2 ps at SS
   * - Capacitance, worst
     - met
     - 26.45 fF of 23.04 fF at FF
     - 16.84 fF
   * - Port skew, worst corner
     - 44.5 ps at FF
     - 47.13 ps at SS
     - 47.31 ps at SS, over 47.15 ps
   * - Placed cells, power at TT, IR drop
     - 91,736, 124.3 mW, 8.65 mV
     - 94,128, 125.1 mW, 8.68 mV
     - 94,130, 125.1 mW, 8.68 mV
   * - Groups failed
     - none
     - electrical
     - clocks

``beat_data[62]``, a register of the south data port, hangs below ``clkbuf_3_4_1_clk_regs``, ``clkbuf_5_17__f_clk_regs`` and ``clkbuf_leaf_277_clk_regs``. The net of ``clkbuf_3_4_1_clk_regs`` carries 44.9 fF after the late change against 39.1 fF in the signed-off block, although the new branches no longer hang on it. Trial g's global route had read 48.8 fF there. The clock step of the change on the routed block put it there. It moved the leaf ``clkbuf_leaf_257_clk_regs``, whose port registers it read 32.5 to 32.8 ps late, up onto that net, and hung ``port_clock_delay_36`` on the net of ``clkbuf_5_17__f_clk_regs`` above ``beat_data[62]``'s leaf, so that the other registers below both nets came later. In the signed-off block the first net drives 10 buffers, and after the late change 11. Nothing in the late change's stages after its route mends port skew.

.. image:: late_6.png

Trial g2's final database, cells coloured by unit (``make flow-picture FLOW_VARIANT=eco FLOW_PICTURE_STAGE=6_final``).

What failed or was not checked
------------------------------

* None of these trials is a ``make signoff``, and the design is not signed off. The trials ran in clones of their own, from copies of clean_10's databases and of the synthesis and patch of its trial of 1dcf20b, and trial g2 ran the slew stage of 0841f18 on trial g's route.
* Trial g2 failed sign-off on the port skew at SS by 0.16 ps at ``u_check_unit/beat_data[62]``, and trial g passed it by 0.02 ps. The late change has no step that mends port skew after its route, and its clock step moves a port-register leaf up onto a net without reading what that does to the other registers below the net.
* The output-port step and the end of an empty round (bb7e249) were run on trial g2's state up to their global route only, not routed or signed off.
* The route after the change reached no violation only in its 30th pass, in one spot over a line-buffer share. With the same input a run of these commits repeats it, but a small change elsewhere may leave violations after 64 passes, where the flow stops.
* The change's global route read +3.0 ps, and the extraction after the route -102.3 ps, on reset nets that the change's ``repair_design`` had built on placement estimates. The slew stage mended them after the route at the cost of a second route. The global route's estimate of those nets was not compared with their extraction.
* Trial h, with 20 ps of setup margin in the change's repairs, stopped with GRT-0232 in the repair on the global route. Higher margins were not tried.
* The seeded net of the block's own change (``FLOW_ECO_REROUTE_NETS``) and the new order of ``make signoff`` have not been run. A ``make signoff`` of 2a055dc was started at 08:55 and stopped in synthesis at 09:01, when trial e's global route read -94.9 ps after the repair. Its late change would also have stopped at the clash of two procedures named ``find_iterm``, which trial f met at 09:06 (mended in 3c1b4a7).
* At the pace of these trials a whole ``make signoff`` of bb7e249 takes about 6 h 55 min on this machine, about 3 h 20 min for coloane_scrb to its views and about 3 h 10 min for the late change with one slew round.
