Routed run route_1
==================

route_1 is the first run of Coloane-SCRB to GDS, from RTL commit fd29a92 with the flow of commit 60acbe2 (6 threads up to global route, 12 for detailed routing). It took the synthesized netlist of 81,766 cells through the clock tree of cts_3 (``runs/cts_1.rst``), global and detailed routing on M2 to M7, extraction and GDS.

Clock tree and global route
---------------------------

The tree's hooks levelled the gated branches in three rounds, moved 61 port registers up a level and delayed 69, and reordered the eight chains by leaf. Repair after the tree fixed one setup endpoint and inserted 5,005 hold buffers at 2,406 endpoints, and left setup at -0.2 ps and hold at +9.0 ps with placement parasitics. Global routing had no overflow and used 24.9% of the routing resources (41.9% on M2). Repair there fixed 12 setup endpoints and inserted 649 hold buffers at 396 endpoints, at a margin of 3 ps.

Detailed routing
----------------

Detailed routing did not converge. The router's own count fell from 28,760 after the first pass to 275 after the fourth and then stayed near 188 for every later pass::

   [INFO DRT-0199]   Number of violations = 188.
   Viol/Layer          M5     V5     M6
   CutSpcTbl            0     33      0
   Metal Spacing       76      0      0
   Short               57     11     11

Every one of them lies on the pin rows of the three wide views, at y = 51.3 um (region table) and y = 67.8 um (key maps), between a signal route to a memory pin and a VDD or VSS strap of the SRAM grid::

   violation type: Metal Spacing
   	srcs: net:u_pad_engine/key_read_data\[78\] net:VDD
   	bbox = (153.0120, 67.7900) - (153.0720, 67.8860) on Layer M5

The SRAM grid's VDD straps over key map A run from 84.40 um down to 67.79 um, the macro's lower edge, where the pins stand (rd_out[78] spans 67.79 to 67.89 um at x = 153.07 um, 0.06 um from the strap at 152.89 to 153.01 um). The VSS straps end at 68.56 um. So the straps of one net reach the pin row, because the wide views keep a supply bar of that net at their lower edge, and the router cannot leave the pins without crossing them. The fix is to leave both nets' lowest bars out of the wide views, or to stop the macro grid's straps 0.3 um above the pin row, and it needs a new power grid and a new placement.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5 to 11
   * - violations after the pass
     - 28,760
     - 4,505
     - 3,226
     - 275
     - 198 to 188
   * - time (min)
     - 35.6
     - 42.8
     - 28.9
     - 17.2
     - 1 to 3 each
