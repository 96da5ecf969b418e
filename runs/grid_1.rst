Power grid study grid_1
=======================

grid_1 searched for a power grid that meets the 2% static IR-drop limit per rail. Each variant redrew the grid of a copy of eco_1's final database (``pdngen -ripup`` and a new grid script), wrote the feed points again with ``scripts/feed_points.tcl`` and ran the project's IR check (``scripts/ir_check.tcl``) on eco_1's parasitics and workload activity at 41.7 mW. The signal wiring of the copies was left as it was, so the variants were judged for IR drop only, not for routing. The chosen grid went into the flow at commit 3f9dffb and was first routed in run eco_2.

Cause
-----

eco_1 read 21.9 mV on VDD (3.13% of 0.70 V) and 43.2 mV on VSS (6.17%), worst at the trial-state register files and next at the other memories. Three causes stood out in the voltage maps.

The chip's VSS lines on M8 lie at y = 21.6 um and every 21.6 um above, so the south row below the first line has no VSS feed of its own. The four memories between shares 6 and 8 (the two trial-state files and shares 6 and 7, about 5.4 mW) sent their ground current along M7 straps 10.8 um apart, at about 0.74 ohm a micron for a strap 0.544 um wide.

Rows within the SRAM grid's 1.0 um halo above and below a memory had rails without a via to M5 over the memory's width. The row under the region table, at y = 50.2 to 51.26 um, held a clock buffer and fillers at 13 to 16 mV.

The solver puts each SRAM's current into one node, on the M4 bar nearest the macro's centre. That sharpens the peak at the memory itself but does not explain the standard cells beside it.

Variants
--------

The figures are the worst drop in mV. Where two are given, the second excludes the row under the region table, which the row halo removes from the flow. The variants with moved memories (marked m) excluded the cells that the move left under a memory, which a placement would not keep.

.. list-table::
   :header-rows: 1
   :widths: 10 60 15 15

   * - Variant
     - Grid
     - VDD
     - VSS
   * - v0
     - eco_1's grid
     - 21.9
     - 43.2
   * - v1
     - SRAM M5 pitch 2.16 to 1.08 um
     - 20.0
     - 40.1
   * - v2
     - SRAM M5 width 0.12 to 0.312 um
     - 18.2
     - 38.9
   * - v3
     - M7 pitch 10.8 to 5.4 um
     - 16.4
     - 30.7
   * - v5
     - v3 and core M5 pitch 2.7 um
     - 14.6
     - 29.7
   * - v6
     - v5 and SRAM M5 pitch 1.08 um
     - 14.0
     - 27.0
   * - v7
     - v5 and M6 pitch 2.7 um
     - 13.8, 10.2
     - 21.3
   * - v8
     - v7 and an SRAM halo of 0.3 um
     - 13.8
     - 21.3
   * - v10
     - v7 and M7 pitch 2.7 um
     - 13.7, 7.9
     - 15.9
   * - v11
     - v10 and core M5 pitch 1.35 um
     - 12.3
     - 15.6
   * - v12
     - v10 and SRAM M5 pitch 1.08 um
     - 6.6
     - 13.9
   * - v13
     - v12 with core M5 back at 5.4 um
     - 7.7
     - 14.1
   * - v14
     - v13 with M6 0.544 um wide at 5.4 um instead of 2.7 um
     - 7.9
     - 17.9
   * - v16m
     - eco_1's grid, trial-state files raised 11.2 um
     - 27.7
     - 21.3
   * - v15m
     - v12's grid, trial-state files raised
     - 8.7
     - 7.0
   * - v17m
     - M7 2.7 um, SRAM M5 1.08 um, trial-state files raised, M5 and M6 as in eco_1
     - 11.9
     - 9.6
   * - v18m
     - v17m and eight more M6 pairs in the south band
     - 8.8
     - 8.0

Raising the trial-state files alone (v16m) halved the VSS drop and raised the VDD drop, since the files then stood across the first VSS line but the VDD current still ran down the few M7 straps. The doubling of M6 over the whole core (v7) helped VSS most, but a pair across the pin rows of the north-row memories had drawn the SRAM straps down beside their pins in an earlier run, so v18m keeps the extra pairs in the south band, up to y = 45.8 um.

Fix
---

The flow now draws v18m: M7 straps at 2.7 um, eight extra M6 pairs in the south band, SRAM straps at 1.08 um, the trial-state files with their tops level with the shares' tops, and no rows within 1.35 um above or below a memory. M7 carried 1.45% of eco_1's signal wiring, so the fourfold straps cost the router little.

What was not checked
--------------------

The variants were not routed, and their figures come from eco_1's wires and activity with cells that stood where the new rows are cut. The first routed result of the grid is run eco_2.
