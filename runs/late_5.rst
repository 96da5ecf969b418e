Run late_5: the late change on clean_6's signed-off database
============================================================

late_5 applies the late change to the final database of run clean_6 (``runs/clean_6.rst``), the signed-off block of the RTL of commit 889629a. It ran ``make eco FLOW_CORES=13`` in the release clone at fa50c60 from 09:59:58, beside clean_6's results, and then ``make FLOW_VARIANT=eco eco-slew eco-finish`` at d2531e7 from 11:18:27. ``make eco-handoff eco-record``, the four own checks of the changed block and ``make eco-signoff`` followed at 12:19. Sign-off gave **SIGNOFF PASS for coloane_scrb_eco** (28 groups passed, 6 not applicable), with setup +9.8 ps at SS and hold +1.7 ps at FF.

Settings taken from late_4
--------------------------

late_4 (``runs/late_4.rst``) had read the change's worst path at +10.0 ps on its global route after the rounds and at -57.4 ps on the extraction after its route, 67 ps apart, where the repair on the global route allowed 20 ps for that spread. Its sign-off also failed slew at 31 to 39 pins a corner, the worst 364 ps at FF, at inputs of new cells that the global route had passed under 320 ps. fa50c60 changed three things for the flow variant eco only, so that the signed-off block's own change keeps the settings it was signed off with:

* The registers that new logic feeds take 100 ps of setup uncertainty, the constraints' 30 ps and 70 ps for the spread, in the repair on the global route and, new, while the rounds choose the slowest stages to resize.
* The rounds resize a driver from 260 ps of slew on, where the split of slow loads starts, in place of 320 ps.
* The swaps after the route take the cells of every path within 5 ps of failing setup, in up to six rounds, and look for slow pins at every cell input.

A copy of clean_6's last swap session, run once with the signed-off block's settings and the new script, wrote the same lines as the session that made the signed-off database, worst setup +5.2 ps and hold +2.6 ps.

The change and its route
------------------------

The patch, the new leaves and the scan stitching gave the figures of earlier runs. 3,280 cells were added, 273 of them registers, and 1,006 cells left without a load were removed. The new registers hang on 22 new leaves under 9 new branches, two of the leaves one level higher for the 18 set marks, and the chains hold 1,466 and 1,465 registers. The split of slow loads put 21 buffers on 18 nets and resized 3 drivers.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Step (flow's timing)
     - Setup
     - Hold
     - Setup endpoints failing
   * - repaired on placement estimates
     - +5.1 ps
     - +5.0 ps
     - 0
   * - global route of the change
     - -41.5 ps
     - -11.4 ps
     - 327
   * - setup repaired on the global route
     - -36.0 ps
     - -14.4 ps
     - 327
   * - after round 1, 2, 3
     - -26.7, -19.5, -15.6 ps
     - -31.8, -22.1, -12.3 ps
     - 133, 49, 8
   * - after round 4
     - -12.1 ps
     - -2.5 ps
     - 8
   * - extraction after the route
     - -48.3 ps
     - -6.0 ps
     - 441
   * - after the swaps
     - +1.9 ps
     - +1.8 ps
     - 0

The rounds added 416 hold buffers and resized 30 drivers, and 4,116 cells were added, resized or moved and 5,665 nets routed again. With the late paths read at 100 ps of uncertainty, few of the slowest stages that the rounds chose were on the change's paths. The eight endpoints left after round 4 were the signed-off block's own paths below the branch buffer ``clkbuf_3_4_1_clk_regs``. Its net took the new branch ``clkbuf_late_branch_7``, a leaf for set marks and the leaf ``clkbuf_leaf_204_clk_regs``, which the clock step moved up for its port registers, so that it drove 16 buffers through 59 fF at 71.8 ps and 77 ps of slew. The launch of ``u_check_unit/u_failing_queue/_1487_`` to ``u_trial_unit/line_stamp[2][7]`` arrived late by that much (-12.1 ps), and the capture of ``s_rd_data[28]`` at ``beat_data[28]`` too (hold -2.5 ps)::

   59.0   77.2   71.8  352.4 ^ clkbuf_3_4_1_clk_regs/Y (BUFx12_ASAP7_75t_L)
   21.2   35.6   71.2  423.6 ^ clkbuf_5_17__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
   11.1   21.3   38.8  462.4 ^ clkbuf_leaf_203_clk_regs/Y (BUFx12_ASAP7_75t_L)

The route ran six passes, 17,412, 3,261, 2,627, 436, 37 and 0 violations, in 41 min 7 s at a peak of 34.1 GB, and for the first time after a change it met no DRT-1231. The swaps took 149 cells to SLVT in six rounds. The clock climb then took ``clkbuf_3_4_1_clk_regs`` to SLVT, which moved the worst hold from -4.3 to -0.2 ps and setup from -4.9 to +1.9 ps, and ``clkbuf_3_4_0_clk_regs`` above it, which brought hold to +1.8 ps::

   [INFO FLW-0955] clock buffer clkbuf_3_4_1_clk_regs, level 1: 50 to 12 endpoints within 2.0 ps, worst -4.3 to -0.2 ps, setup -4.9 to 1.9 ps, to SLVT
   [INFO FLW-0955] clock buffer clkbuf_3_4_0_clk_regs, level 2: 12 to 2 endpoints within 2.0 ps, worst -0.2 to 1.8 ps, setup 1.9 to 1.9 ps, to SLVT

Slew after the route
--------------------

The swap session still reported five pins over the limit, all on one net of the patch, at 325.7 to 328.4 ps. ``wire17032``, a BUFx24 in SLVT at (237, 40) um, drove 28 loads between x = 263 and 330 um through 36 fF of wire, so that no flavour swap could help the far loads. The new stage ``eco-slew`` (d2531e7) reads the extraction, splits every net with a load slower than the swaps' aim of 300 ps behind buffers at the centres of groups of at most eight loads, legalizes the new buffers with every other cell locked, and routes the touched nets again. Here it put four BUFx4 on that net and routed five nets again. Its first route attempt stopped in pass 0 with DRT-1231 on the scan-enable pin of ``u_domain_event/g_stage_key[3].u_stage_key_word/held[17]``, and the second, with that net's wires removed, ran 356, 209, 208 and 0 violations in 29 min 43 s. The swaps after it took 2 cells and ``clkbuf_5_18__f_clk_regs`` to SLVT and left +9.8 ps of setup and +1.7 ps of hold, with no pin over the slew limit. The final stage ended at 12:18, 2 h 18 min after the start.

Sign-off
--------

::

   SIGNOFF PASS coloane_scrb_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   pass setup/func/SS: 0.009831 ns (at least 0), u_reset_pipeline/reset_n$_DFF_P_/QN to u_domain_event/key_valid[113]$_SDFFE_PN0P_/D
   pass hold/func/FF: 0.001723 ns (at least 0), u_check_unit/buffer_write_data[78]$_DFF_P_/QN to u_line_buffer/g_slice[4].u_slice/u_share/u_macro/wdata_in[62]
   pass slew/func/SS: 0 pins over; worst u_trial_unit/u_device_marks/set_marks[0][3]$_DFFE_PP_/SE 0.2979 ns (at most 0.32)
   pass port_skew/func/FF/clk: 0.044495 ns (at most 0.04715), u_check_unit/beat_data[38]$_DFF_P_/CLK at 0.2866, mean 0.2421; 0 of 596 port registers over

The lock group is not applicable, since the sign-off of the changed block runs from the patched tree under ``build/``, which has no lock beside it. The own checks passed beside it: the scan flush on all eight chains, the four-state simulation of the final netlist, the floorplan check and the clock check.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off of coloane_scrb_eco
     - late_4 (clean_5's database)
     - late_5 (clean_6's database)
   * - Setup at SS
     - -5.3 ps, 1 endpoint
     - +9.8 ps
   * - Hold at FF
     - met
     - +1.7 ps
   * - Slew
     - 31 to 39 pins over at each corner, worst 364 ps at FF
     - met, worst 297.9 ps at SS
   * - Port skew, worst corner
     - met
     - 44.5 ps of 47.15 ps at FF
   * - Clock-pin slew at TT
     - met
     - 41.4 ps
   * - Power at TT, IR drop
     - not compared
     - 124.3 mW, 8.65 mV (1.24%) on VDD
   * - Cells of the changed RTL's synthesis, SLVT share
     - not compared
     - 84,376, 952 of 91,736 placed cells (1.0%)
   * - Latest flip-flop's clock (own check)
     - 524.6 ps
     - 480.5 ps
   * - Groups failed
     - slack, electrical
     - none

The signed-off block with these scripts
---------------------------------------

fa50c60 and d2531e7 also edit scripts that the signed-off block's own flow runs: the swap step reads its margin, rounds and pins from settings whose defaults are the old values, and the change on the routed block sources its procedures from ``eco_procs.tcl``. ``make -k signoff-base FLOW_CORES=13`` ran from a clean clone of d2531e7 at 12:01. Its databases from synthesis to global route (``1_synth.odb`` to ``5_1_grt.odb``) are byte for byte those of clean_6, and the synthesized netlist differs only in the source paths of its attributes. Its detailed route was killed by the kernel for memory 21 minutes in, when the release run of coloane_scrb_eco started beside it. Started again alone at 13:27 with ``make flow-detail-route FLOW_CORES=13``, it ran 29,924, 4,417, 3,083, 147 and 0 violations in 55 min 44 s and wrote a ``5_2_route.odb`` byte for byte equal to clean_6's. The change on the routed block, run with the clone's scripts from clean_6's routed database, wrote a database byte for byte equal to clean_6's ``5_3_eco_global.odb`` and a log that differs only in the clone's paths. The swap step with the new script, run on a copy of clean_6's last route with the signed-off block's settings, wrote the lines of the session that made the signed-off database (see above). The route after the change, whose script is unchanged, and the final stage were not run again.

Release run
-----------

``signoff run signoff/coloane_scrb_eco.toml --release`` on the same database, from the patched tree, gave::

   SIGNOFF PASS coloane_scrb_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

.. image:: late_5.png

The changed block after the route, cells coloured by unit (``make flow-picture FLOW_VARIANT=eco FLOW_PICTURE_STAGE=6_final``).

What failed or was not checked
------------------------------

* ``make eco`` at fa50c60 ended with slew over the limit at five pins. The stage that mended it came after the run had started, so no single ``make eco`` has run through ``eco-slew``. The stages that ran are those that ``make eco`` at d2531e7 runs, in the same order, each once.
* ``eco-slew`` does not route every scan-enable net again, as the change on the routed block does, and its route met DRT-1231 on such a pin once, which cost 12 minutes.
* The 441 endpoints that failed on the extraction after the route, worst -48.3 ps, were mended by the swaps and were not sorted by cause. Each of the six setup rounds of the swaps also took 2 cells back to LVT for hold, which was not traced.
* The release run of coloane_scrb_eco overlapped the rebuild of the signed-off block, whose detailed route the kernel then killed for memory, and the rebuild was taken on only through that detailed route. No single ``make signoff`` has run at d2531e7.
* Hold at FF is +1.7 ps, port skew at FF 44.5 ps of 47.15 ps. Both pass, with less margin than the signed-off block (+2.6 ps and 37.0 ps).
* The new branch and leaves on ``clknet_3_4_1_clk_regs`` slowed every branch below it. The flow mended the paths by the swaps, and the late change does not yet keep a branch net's load where it was.
