Run global_1: the change on the routed block judged on its global route, with its estimates kept
===============================================================================================

global_1 took the change on the routed block (``flow/scripts/eco.tcl``) through its incremental global route on two databases: clean_2's routed block, as the post-route change of the signed-off block, and route_3's final database, as the late change (stage ``eco-change``). The first was then routed and extracted. Its aim was to find why clean_2's change failed after routing although it had met timing on its estimates, and to mend what the global route shows before detailed routing starts.

Cause
-----

The change estimates every net from placement and then reads the extraction of the routed block without the nets that it edited, so that only those keep the estimate. OpenSTA's ``read_spef`` drops every estimated parasitic when it reads a file, so the edited and new nets had no wire at all, in the change's repair and in its report on the global route. A scratch session on clean_2's database showed it on one such net::

   estimate_parasitics -placement     Net u_sequencer/_00680_  Wire capacitance: 18.59-18.59
   read_spef (kept extraction)        Net u_sequencer/_00680_  Wire capacitance: 0.00

A clock net edited by the change was thus timed at its pins' load, and every new cell's net at none. Together with the detours that clean_2's record names, this explains why the change met timing on its estimates and failed hold by 99 ps after the route.

Fix
---

The estimate is now written as SPEF (``estimate_parasitics -spef_file``), the nets that the kept extraction lacks are copied from it into that extraction with its units converted (``flow/scripts/spef_with_estimates.py``), and the result is read once, in the repair on placement estimates and again on the global route. The script stops on any line that it cannot parse.

Timed so, the global route of the change still showed hold misses. They are now mended before detailed routing by delay buffers at the failing pins, up to three rounds, each in an incremental global route of its own, with a margin of 10 ps, the first percentile of the near-critical endpoints' spread between estimate and extraction in clean_2. ``repair_timing`` is not used there, since on the global route it stops with RSZ-0074 on nets that kept their wires. Reading each round's path ends before asking for setup slack avoids an assertion in ``get_property`` that the first try hit.

The post-route change on clean_2's routed block
-----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step (commit 2d6f5d5)
     - setup, worst
     - hold, worst
     - endpoints failing
   * - repair on placement estimates
     - +9.1 ps
     - +5.2 ps
     - 0
   * - global route of the change
     - +15.3 ps
     - -8.0 ps
     - 17 hold
   * - after round 1 (278 buffers)
     - +15.3 ps
     - -12.5 ps
     - 4 hold
   * - after round 2 (40 buffers)
     - +15.3 ps
     - +5.0 ps
     - 0
   * - after round 3 (5 buffers)
     - +15.3 ps
     - +10.0 ps
     - 0
   * - detailed route and extraction
     - +0.3 ps
     - +5.2 ps
     - 0

The change added 323 hold buffers on the global route and routed 1,412 nets again. The route ran in one session of 8 threads, 45 min 56 s, with 10,209, 1,425, 1,104, 18 and then no violations after its five passes, peak 30.9 GB. The swaps after it moved two drivers to SLVT and left setup at +0.3 ps and hold at +5.2 ps on the flow's extraction. The first trial of the rounds, before the fix, left out of the extraction every net to be routed again and still read them without wire. Its global route showed 56 hold endpoints at -53.6 ps, and its first round of buffers made the worst slack worse (-58.7 ps), on a net of 18.59 fF that it timed at its pins. That led to the cause.

The late change on route_3
--------------------------

Timed with the estimates kept, the late change's global route failed hold on the new device-mark registers behind their clock. Its 32 new leaves had each been hung on the parent of the nearest ungated leaf, and 27 of them came onto one net, ``clknet_5_5__leaf_clk_regs``, which then had 36 pins and 285 um of guides. Every change below was judged on the change's global route on route_3's final database:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Late change (commits 2d6f5d5 and d5aee97)
     - on the global route
     - after the hold rounds
     - hold buffers
   * - leaves on the nearest leaf's parent
     - hold -48.4 ps (171), setup -37.0 ps (3)
     - hold -36.2 ps (25), setup -37.0 ps (3)
     - 709
   * - new branch buffers, one level up
     - hold -42.5 ps (71), setup -77.4 ps (6)
     - hold -6.8 ps (7), setup -77.4 ps (6)
     - 332
   * - the same, clock nets held to M4 and up
     - setup -79.2 ps (6)
     - stopped
     -
   * - branches, leaves within 30 um and branches within 60 um
     - hold -42.5 ps (41), setup -44.7 ps (21)
     - hold met, setup -44.7 ps (47)
     - 304
   * - the same, new logic repaired at 70 ps of setup uncertainty
     - hold -42.5 ps (49), setup -12.9 ps (2)
     - hold +0.1 ps, setup -12.9 ps (2)
     - 310

With branches alone, nine registers 156 um apart shared one leaf and its clock came late, so the span limits followed. The remaining setup misses lie on new logic into ``pending_candidate`` and the event queue's ``w_evt_data``, which read up to 50 ps worse on the global route than on the placement estimates that the repair reads. The registers that new logic feeds (1,037 clock pins) therefore get 70 ps of setup uncertainty, the constraints' 30 ps and 40 more, while the change is repaired, and only then. ``read_sdc`` clears no constraint, so the pins' uncertainty is removed by ``unset_clock_uncertainty``. One trial left it in place, so that its global route read -52.9 ps, which is the uncertainty and not the route. Holding the edited clock nets to M4 and up, as the tree was routed, changed setup by 2 ps and was not kept.

Not run or not checked
----------------------

The late change was not routed in this run, since the whole-flow run clean_3 held the machine's memory for its detailed routes, and clean_3 routes it from its own signed-off database. The post-route change on clean_2 was not taken through the final stage or sign-off. Setup on the late change's global route stays at -12.9 ps on two endpoints, left to the route, whose setup has read better than the global route in every run so far.
