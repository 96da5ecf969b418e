Run place_1: first placement at three lanes
===========================================

The first run took the full RTL, with ``TRIAL_LANES`` = 3, from synthesis through detailed placement on the designed floorplan, at the real clock of 943 ps. Its purpose was to size the floorplan from a real synthesis, try the wide memory views in a trial global route, and see where the long paths are.

The flow sized the core from the synthesized cell area and placed every macro and pin by query. The trial global route on M2 to M7 found an access point for every pin of the wide key map and region table views and had no overflow. Placed timing met the clock with margin, so no RTL change was needed for timing. The cell count was the finding: 92,900 cells against the plan's 47,000, which decided the move to two lanes (see ``place_2``).

Report lines
------------

::

   core size: utilization 0.5395
   [INFO IFP-0102] Core area:                        36167.512 um^2
   [INFO GPL-0106] Timing-driven: worst slack -1.5106566e-10
   chain 0 length 1460 ... chain 7 length 1459

The worst slack printed during timing-driven global placement is the placer's own estimate before repair. The placed figures below come from the timing report after detailed placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells at synthesis
     - 92,900 (11,958.5 um2)
   * - core, die
     - 425.25 x 85.05 um, 446.85 x 89.37 um
   * - starting utilization
     - 54.11%
   * - utilization after placement
     - 57% (20,591 um2 of cells and macros)
   * - setup WNS, slow corner
     - +73.8 ps
   * - setup WNS, fast corner
     - +238.3 ps
   * - SLVT share
     - 23.4% of cells
   * - scan flip-flops, chains
     - 11,675 in 8 chains of 1,459 and 1,460

Worst paths at the slow corner:

.. list-table::
   :header-rows: 1

   * - From and to
     - Slack (ps)
   * - trial unit write-back queue to line buffer slice 1
     - 73.8
   * - ``n_cfg_valid`` to the domain and event unit
     - 88.1
   * - check unit failing-line queue to the trial unit
     - 92.6
   * - ``s_wb_ready`` to the trial unit's beat select
     - 93.9

What was not checked
--------------------

Timing used placement parasitics, ideal clocks and the typical-only SRAM views derated by 10%, so it is an estimate. No clock tree, routing or hold repair was run. The RTL was a snapshot taken before the abandon fix and the line-buffer write-mask change.
