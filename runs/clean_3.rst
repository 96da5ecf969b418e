Run clean_3: make signoff from a clean clone, port skew on the scan chains' ends, and a resume from the extraction
=================================================================================================================

clean_3 is ``make signoff FLOW_CORES=13 SIGNOFF_CORES=10`` on a clean clone of commit 2d6f5d5 with an empty ``build/``, started at 13:41. The clone was fast-forwarded to d5aee97 at 15:09, during the first detailed route. That commit changed the late change's clock leaves and repair, the post-route change's hooks for them and records. No input of a stage that had run changed, and the post-route change of the signed-off block does the same with both commits. The first detailed route was held for 8.5 minutes (14:26 to 14:34) while the route of run global_1 finished, since the two would not fit the machine's memory together.

The run reproduced clean_2 up to the extraction after the first detailed route: the same extraction file, byte for byte in size, and the same figures in every step of the change after it. Sign-off ended at 16:47 with SIGNOFF FAIL on clocks alone, all other groups passing. The cause was found and fixed (21b880e), the results from the change on the routed block on were removed, and ``make signoff-base`` with the same settings was started again at 17:41 from the extraction. Its sign-off ended at 19:10 with SIGNOFF PASS for coloane_scrb (28 groups passed, 6 not applicable). The project's own clock check failed on the insertion delay, 600.7 ps against its 550 ps target, and every other own check passed. **coloane_scrb is signed off by this run, on the final database of clean_3 after one resume from the extraction**, so that the uninterrupted clean run that the 3.5-hour target asks for is still owed.

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time
     - Note
   * - synthesis, floorplan, placement, clock tree
     - 15 min
     - 81,888 cells
   * - global route with its repair
     - 29.5 min
     -
   * - detailed route
     - 51.5 min
     - 60 min with the 8.5 min hold; 30,916 violations after pass 0, then 4,701, 3,584, 108, 10, 3, 3 and 0; peak 33.6 GB
   * - extraction and change on the routed block
     - 12 min
     - 580 port registers, 323 hold buffers on the global route, 1,412 nets routed again
   * - route after the change
     - 38 min
     - one attempt, 10,209, 1,425, 1,104, 18 and 0 violations
   * - swaps, final stage, views, sign-off and own checks
     - 32 min
     - sign-off FAIL on clocks
   * - again from the extraction (21b880e), change on the routed block
     - 15 min
     - 596 port registers, 359 hold buffers on the global route, 1,531 nets routed again
   * - route after the change
     - 49 min
     - one attempt, 10,344, 1,437, 1,131, 25 and 0 violations, peak 33.6 GB; setup +4.8 ps and hold +4.4 ps on the flow's extraction
   * - swaps, final stage, views, sign-off and own checks
     - 29 min
     - two drivers to SLVT; sign-off PASS at 19:10, own checks done at 19:14

From the clean clone to the extraction the run took 1 h 36 min without the hold. The first pass from the extraction to the end of sign-off took 1 h 22 min, the second 1 h 28 min to the end of sign-off. A run without the first sign-off would have taken about 3 h 4 min from the clean clone to the end of sign-off, within the 3.5-hour target, but this was not run in one piece.

Port skew on the chains' ends
-----------------------------

The first sign-off failed port skew at every corner on six port registers::

   fail port_skew/func/SS/clk: 0.055167 ns (at most 0.04715), u_trial_unit/g_lane[1].u_lane/u_multiplier/middle_product[39]$_DFF_P_/CLK at 0.5049, mean 0.4497; 6 of 596 port registers over
   fail port_skew/func/TT/clk: 0.052253 ns (at most 0.04715), ... 6 of 596 port registers over
   fail port_skew/func/FF/clk: 0.048982 ns (at most 0.04715), ... 6 of 596 port registers over

``middle_product[39]`` is the last register of a scan chain, whose output leaves through ``scan_out[3]``. Sign-off gives the scan ports budgets in functional mode as well (0 to 500 ps), so it counts 596 port registers. The change on the routed block and the own clock check counted only those of the ``s_``, ``n_``, ``w_`` ports and ``rst_n``, 580 of them, and so left the chains' first and last registers wherever the tree put them. Since 21b880e both count the scan inputs and outputs too. The tree step still mends only the data ports' registers, so in a clean run the chains' ends are first mended after routing.

Sign-off
--------

Sign-off's figures on the final database, with ``runs/signoff.csv`` written by its ``--record``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - first sign-off (16:47)
     - after the resume (19:10)
   * - verdict
     - FAIL, clocks
     - PASS
   * - setup WNS at SS
     - +2.5 ps
     - +7.9 ps
   * - hold WNS at FF
     - +5.3 ps
     - +5.0 ps
   * - port registers over 47.15 ps of the mean
     - 6 of 596, worst 55.2 ps at SS
     - none
   * - power at the workload, TT (estimate)
     - 124.2 mW
     - 124.2 mW, of it 104.8 mW in the SRAMs and 2.2 mW leakage
   * - static drop, VDD and VSS (estimate)
     - passed
     - 8.65 mV (1.24%) and 7.80 mV (1.11%)
   * - cells in the final database
     -
     - 92,786, 59.9% of the core
   * - wire
     - 711.5 mm
     - 711.5 mm

The worst setup path at SS is a gating check, from the input ``s_wb_ready`` through three gates to the enable of the write-back data clock gate::

   0.8565 ^ input external delay (380 ps after the launch clock at 476.5 ps)
   0.9298 ^ s_wb_ready (in)
   0.9756 ^ input374/Y (BUFx2_ASAP7_75t_L)
   1.0109 ^ u_trial_unit/_10284_/Y (OA211x2_ASAP7_75t_L)
   1.0377 v u_trial_unit/_10285_/Y (NOR2x1_ASAP7_75t_L)
   1.0988 ^ u_trial_unit/_10286_/Y (INVx1_ASAP7_75t_SL)
   1.1036 ^ u_trial_unit/u_wb_data_clock_gate/u_icg/ENA (ICGx1_ASAP7_75t_L)
   0.0079   slack (MET)

The worst hold path at FF runs from a line-buffer share to a trial set register through three hold buffers and a placement buffer::

   0.2546 ^ u_line_buffer/g_slice[3].u_slice/read_data[24]$_DFF_P_/CLK
   0.2892 ^ u_line_buffer/g_slice[3].u_slice/read_data[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.3025 ^ u_line_buffer/g_slice[3].u_slice/hold17683/Y (BUFx2_ASAP7_75t_L)
   0.3163 v hold17684/Y (BUFx2_ASAP7_75t_L)
   0.3343 v place8481/Y (BUFx2_ASAP7_75t_L)
   0.3718 v hold17685/Y (BUFx2_ASAP7_75t_L)
   0.3762 v u_trial_unit/g_set[1].words[216]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   0.0050   slack (MET)

The own clock check, ``make flow-clock-check``, read::

   flops 11463, clock arrival min 386.4 mean 477.4 max 600.7 ps
   FAIL insertion delay 600.7 ps, limit 550.0 ps
   port registers 596, worst +41.8 ps from the mean (u_sequencer/u_request/held[24]$_DFF_P_), limit 47.2 ps

The latest registers are those of the trial unit's second set. Their branch has a 48 ps levelling buffer (``clock_delay_111``) ahead of its clock gate, from the tree step's balancing of gated branches, and a leaf net of ``g_set[1].set_clk`` that takes 140 ps at SS. The 550 ps is the project's own target, not the specification's, and no fix was tried in this run.

Not run or not checked
----------------------

The run was not uninterrupted: it was held for 8.5 minutes during the first detailed route and resumed once from the extraction after a flow fix, so the 3.5-hour target is met only by adding the parts. The own clock check fails on the insertion delay. The tree step before routing does not count the chains' ends as port registers, so a clean run of 21b880e repeats the change's mending of them after routing, as this run did. The late change was not run on clean_3's database, since its stage of ``make signoff`` follows a passing ``signoff-base`` and the session ended first. The hand-off views of clean_3 were written by ``make flow-handoff`` but not read back into a second tool.
