Run clean_7: the global route of the RTL of 364ac20 does not converge
=====================================================================

clean_7 was to lay out the RTL of commit 364ac20, which mends the deadline miss sent with the fields of a later pass, and sign off both levels in one run. It started as ``make -k signoff FLOW_CORES=13 SIGNOFF_CORES=10`` on a clean clone of 16b8d64 with an empty ``build/`` at 15:28:13. The netlist that the floorplan read held 82,220 instances against clean_6's 81,814, and synthesis reported 18,128.3 um2 of cell area against 18,086.9 um2. The global route did not converge, and the run was stopped at 16:34 in its fifth round of extra iterations. No later stage ran.

Global route
------------

The flow's global route runs 30 extra iterations to remove overflow and, while overflow stays, takes the routing rule off the most congested clock net and runs 30 more. clean_6 needed five extra iterations. clean_7 ran five rounds of 30 and took the rules off five gated-clock nets of the sequencer and the event unit::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_sequencer\/u_request\/load_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_sequencer\/u_working_times\/load_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_domain_event\/u_correction_records\/outcome_clk

The congestion reports that the route writes every five iterations counted 826, 476, 641, 544 and 3,019 congested cells in the last full round. A global route of the tree's database alone, with three extra iterations and congestion allowed, ended with a total overflow of 1,456, most of it on M4 (490) and M6 (610). Binned by 20 um, all but 13 of the overflow lay between x = 40 and 80 um: 419 over the correction records (x 43.6 to 60.3 um, y 2.2 to 44.2 um), 414 at y 40 to 60 um east of them, and the rest over the records' column further up. The nets there are the event unit's and the sequencer's, and the signals between them.

Cause
-----

The correction records (fakeram_256x64, MY) have their pins on their east edge, and the region table's wide view has its pins along its south edge at y = 51.26 um. With the table 1.08 um east of the records' column, the two pin rows met in one corner at about x = 61 um, y = 44 to 51 um, and the cells that serve both memories crowded the 7 um between the records' top and the table's bottom. Global placement saw the same spot and gave up on its routability target in both runs, but clean_7 ended worse than clean_6 on its own estimate:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Global placement
     - clean_6
     - clean_7
     - table at 10.8 um
   * - weighted routing congestion
     - 1.165
     - 1.211
     - 1.178
   * - overflowed tiles
     - 3.23%
     - 5.42%
     - 3.51%
   * - half-perimeter wire length
     - 483.9 mm
     - 512.2 mm
     - not read

The RTL of 364ac20 adds 32 registers to the sequencer. clean_6's floorplan was therefore close to its limit at that corner, and a small change to the netlist moved the placement over it.

Fix
---

Two settings were tried first, each as a whole ``make signoff`` from its own clone and stopped at the global route:

* A placement density of 0.56 instead of 0.60. Placement's own estimate was worse (1.256), and the global route left 201, 201, 214 and 165 congested cells after 5 to 20 iterations and 243 in its second round, all at x = 50 to 70 um and y = 40 to 60 um. It was stopped.
* One site of padding on either side of every cell of the event unit and the sequencer, set before global placement. Global placement pads cells only by its own global setting, and this run's placement equalled clean_7's to the last figure. It was stopped at the tree.

The region table now stands 10.8 um east of the records' column (``FLOW_REGION_GAP``, 1bd8e62), over shares 1 and 2, so that the two pin rows no longer share a corner. The narrowest band between a north and a south macro stays 21.10 um. Two runs of ``make flow-global-route FLOW_CORES=13`` side by side, one with each density, tested it:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - After the global route stage
     - clean_6
     - table at 10.8 um
     - and density 0.56
   * - extra iterations to no overflow
     - 5
     - 7
     - 8
   * - usage, M2 and total
     - 43.25%, 27.22%
     - 43.22%, 27.51%
     - not read
   * - worst setup slack (flow's estimate)
     - +7.2 ps
     - +8.5 ps
     - +8.5 ps
   * - worst hold slack (flow's estimate)
     - -3.6 ps
     - -0.5 ps
     - -11.4 ps
   * - stage time
     - 10 min 19 s
     - 15 min 42 s, beside the other
     - 11 min 12 s, beside the other

The density stays at 0.60. The floorplan check and its negative tests, and ``signoff run --early``, passed on the globally placed database of the run with the table at 10.8 um.

What failed or was not checked
------------------------------

* No stage after the global route ran at 16b8d64, and neither level has a sign-off of the RTL of 364ac20 from this run. ``make signoff`` at 1bd8e62 follows in run clean_8.
* The experiments at the table's new place ran only to the global route. Their detailed route, timing after it and sign-off were not run.
* The overflow was read from a global route of the tree's database with three extra iterations, and from the congestion reports of the flow's route. The congestion map was not drawn.
