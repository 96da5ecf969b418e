Routed run route_1
==================

route_1 is the first run of Coloane-SCRB towards GDS, from RTL commit fd29a92 with the flow of commit 60acbe2 (6 threads up to global route, 12 for detailed routing). It took the synthesized netlist of 81,766 cells through the clock tree of cts_3 (``runs/cts_1.rst``) and global routing on M2 to M7. Detailed routing did not converge and was stopped, so the run has no final database, no GDS and no sign-off run.

Clock tree and global route
---------------------------

The tree's hooks levelled the gated branches in three rounds, moved 61 port registers up a level and delayed 69, and reordered the eight chains by leaf. Repair after the tree fixed one setup endpoint and inserted 5,005 hold buffers at 2,406 endpoints, and left setup at -0.2 ps and hold at +9.0 ps with placement parasitics. Global routing had no overflow and used 24.9% of the routing resources (41.9% on M2). Repair there fixed 12 setup endpoints and inserted 649 hold buffers at 396 endpoints, at a margin of 3 ps.

The project's clock check on the tree's database (placement parasitics, slow corner) found the flip-flops' clock arrival between 390.3 and 512.8 ps, mean 440.0 ps, within the plan's 550 ps of insertion delay. It failed on 77 of the 580 port registers, all in the event queue at the west edge, up to +72.2 ps from the mean against 47.2 ps::

   FAIL port register u_domain_event/u_event_queue/occupancy[0]$_SDFF_PN0_ at +68.3 ps from the mean
   port registers 580, worst +71.0 ps from the mean (u_domain_event/u_event_queue/w_evt_data[42]$_DFFE_PP_), limit 47.2 ps

Their leaf buffer (clkbuf_leaf_297_clk_regs) hangs on clknet_5_2_0_clk_regs, which carried 47 loads after the first of the two port-register steps had moved late registers of that corner up onto it. The moves slowed the parent net and every leaf below it, so the second step found these registers later still, with no closer net above them. Moving a register up is therefore limited by the parent's load, and a group of late registers needs a buffer of its own on the parent net instead. A trial on the same placement gave each group of late port registers a BUFx12 of its own, fed from the first net up the tree that arrives 40 ps ahead of the mean. It left 32 registers beyond the window instead of 77, but the worst stayed at +73.7 ps (u_trial_unit/s_wb_tag[0] and the check unit's beat registers, behind clock gates), so it was not taken into the flow. The late registers behind clock gates need their gate's levelling buffers taken out, which the trial did not reach.

Detailed routing
----------------

Detailed routing did not converge. The router's own count fell from 28,760 after the first pass to 275 after the fourth, stayed at 188 to 198 for the next five and was 148 after the thirteenth, when the run was stopped. The later passes took 3 to 4 minutes each, so the remaining 51 of the router's 64 would have taken about three hours more. The count after the ninth pass::

   [INFO DRT-0199]   Number of violations = 188.
   Viol/Layer          M5     V5     M6
   CutSpcTbl            0     33      0
   Metal Spacing       76      0      0
   Short               57     11     11

Every one of them lies on the pin rows of the three wide views, at y = 51.3 um (region table) and y = 67.8 um (key maps), between a signal route to a memory pin and a VDD or VSS strap of the SRAM grid::

   violation type: Metal Spacing
   	srcs: net:u_pad_engine/key_read_data\[78\] net:VDD
   	bbox = (153.0120, 67.7900) - (153.0720, 67.8860) on Layer M5

The SRAM grid's VDD straps over key map A run from 84.40 um down to 67.79 um, the macro's lower edge, where the pins stand (rd_out[78] spans 67.79 to 67.89 um at x = 153.07 um, 0.06 um from the strap at 152.89 to 153.01 um). The VSS straps there end at 68.56 um, the lowest VSS bar. Over the region table it is the other way round, VSS reaching the edge and VDD ending at 0.25 um. A power grid built again on the floorplan of route_1 gives the same ends with and without -grid_over_boundary, so pdngen carries one net's straps to the macro's edge although that net's lowest bar is 0.38 um above it. The M6 and V5 markers lie at the same pin rows, where core-grid M6 straps and their vias to M5 meet the routes from the pins. The straps of both layers must stop short of the pin rows, for example by cutting them back after pdngen. That change needs a new power grid and a new placement and has not been made.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5 to 13
   * - violations after the pass
     - 28,760
     - 4,505
     - 3,226
     - 275
     - 198 falling to 148
   * - time (min)
     - 35.6
     - 42.8
     - 28.9
     - 17.2
     - 1 to 4 each

Checks on the global-routed database
------------------------------------

With no final database, parts of sign-off were run on the global-routed one through a scratch configuration that names it (``--only size,equiv,rtl,structure,crossings``, then ``gatesim``, then ``placement,macros,grid``). Timing, routing, antennas, power, IR drop, DRC and LVS need the routed database and were not run.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Check
     - Result
     - Detail
   * - equiv
     - pass
     - the global-routed netlist equals the synthesized one, with scan_en at 0
   * - gatesim
     - pass
     - 24 of 24 runs, on both netlists
   * - structure, crossings
     - pass
     -
   * - rtl
     - fail
     - 13 registers of the trial unit's age matrix and two trial-state read addresses are not paired with the RTL, since Yosys named the matrix's flip-flops by 32-bit word
   * - size
     - fail
     - only because of a pending row under which nothing failed, now moved to a key of the project's own
   * - placement, macros
     - pass
     -
   * - grid
     - fail
     - 1,348 supply pins of cells added by repair at global route are on no net, which the flow's final stage connects

The scan flush passed on the global-routed netlist (93,455 cells), all eight chains of 1,430 at the right length and polarity, in 3 minutes 39 seconds. The floorplan check passed on the same database once it followed hold-buffer strings of more than eight buffers on the chains.
