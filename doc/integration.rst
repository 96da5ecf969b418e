Coloane-SCRB integration notes
==============================

Coloane-SCRB is delivered as a hard block for the strip beside one DDR5 channel's PHY. Twelve instances sit on the server I/O die, one for each channel, each between its channel's scheduler to the north and its data path to the south. This document states what the chip must provide and what the block's views contain. The ports and their protocols are specified in *Coloane-SCRB interface*, and the floorplan and the clock tree in *Coloane-SCRB physical design*.

Outline and placement
---------------------

The block is a rectangle with its long edges north and south, in R0 or MY only. It must not be turned by 90 degrees, because its SRAMs cannot be. Its pins lie on the die edge, M5 on the north and south edges and M4 on the east and west edges, in the order given by ``pin_order.csv`` in the hand-off folder. The die and core sizes of the present run are given in the README.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Ports
   * - north
     - clk at the middle, rst_n, and the scheduler's request, release, credit and configuration ports
   * - south
     - the data path's read return and write-back ports, each device's bits in its tenth of the edge
   * - west
     - the RAS agent's event port, scan_en and scan_in[7:0]
   * - east
     - scan_out[7:0]

Routing layers
--------------

The block uses M1 to M7 for signals, clocks and its own power grid. M8 and M9 belong to the chip. The chip may route over the block on M8 and M9 only.

Power
-----

The block's supply pins are its M7 straps, VDD and VSS, 0.544 um wide, in pairs every 2.7 um along the core. The chip must feed them from its M8 grid, which the block assumes to cross it as horizontal straps, VDD and VSS alternating every 10.8 um, with VDD centred at y = 10.8 + 21.6 k um and VSS at y = 21.6 + 21.6 k um in the block's coordinates, for every k inside the die. At each crossing of an M8 strap with an M7 strap of the same net the chip places a via stack from M8 to M7. These crossings are the feed points from which the block's static drop is computed (``signoff/coloane_scrb.feed.toml``, written by ``make feed-points``). There are 1,064 of them, 608 on VDD and 456 on VSS. A coarser M8 grid, or fewer vias, raises the block's drop above the figure in the README.

The specification allows at most 2% of static drop on each rail, counted from the feed points. The drop from the chip's bumps to the feed points is the chip's and comes on top. The SRAM powers used for the drop are those of the specification, 1.2 mW for each 64x64 register file, 2.4 mW for each key map and 1.5 mW for the other memories.

Clock and reset
---------------

clk is the only functional clock, at 943 ps. The chip's tree must deliver it to the clk pin at the middle of the north edge. The block's own tree is balanced to its mean arrival, and its port budgets count from that mean, so the chip must balance its registers at the block's ports to the block's mean clock arrival, not to the clk pin. The mean arrival and the insertion delay of the present run are given in the README. rst_n is synchronous and active low. Inside the block reset takes effect at the second clock edge after rst_n is sampled low and ends at the third edge after it is sampled high.

Figures of the signed-off block
-------------------------------

These figures come from the final database of run clean_10 and its sign-off run, which gave the figures of run clean_8. The SRAMs have typical timing views and their powers are the specification's, so every figure through them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Source
   * - clock insertion delay from the clk pin to the latest register, SS
     - 514.4 ps, late arrival (project target 550 ps)
     - ``make flow-clock-check``
   * - mean clock arrival at the registers, SS, TT and FF
     - 419.2 ps, 313.5 ps and 253.7 ps
     - sign-off
   * - worst port register offset from that mean, SS and FF
     - 35.2 ps and 35.6 ps (limit 47.15 ps), 595 port registers with the scan chains' ends
     - sign-off
   * - port budgets, counted from the mean arrival
     - ``s_*`` 380 ps, ``n_*`` 420 ps, ``w_*`` 500 ps of 943 ps
     - specification's limits
   * - power at the bench's workload, typical corner (estimate)
     - 124.3 mW, of it 104.8 mW in the SRAMs
     - sign-off
   * - static drop from the feed points, VDD and VSS (estimate)
     - 8.68 mV (1.24%) and 8.03 mV (1.15%)
     - sign-off

The own clock check reads each register's late arrival at SS on the flow's extraction, with the constraints' 5% late derate, and so finds a mean of 447.7 ps over the 11,496 clock pins and 514.4 ps at the latest register. Sign-off takes each register's latency midway between its early and late arrival, and the 28.5 ps between the two means is the derate. Taken sign-off's way on the flow's extraction of clean_4's final database, the mean equalled sign-off's figure, so the two extractions agree. The port budgets count from sign-off's mean.

Scan
----

The block has full scan in eight chains, from scan_in[c] on the west edge to scan_out[c] on the east edge. scan_en is high in shift, which is timed at 100 MHz (mode shift). Every chain inverts at each stage, since the kit's scan flip-flop has only an inverted output. In the block of run clean_10 the chains hold 11,480 flip-flops, eight chains of 1,435 stages, each inverting from scan_in to scan_out. The late change adds its 273 flip-flops, 34 or 35 to each chain. No chain ends on the first stage of the reset synchronizer.

Hand-off views
--------------

``make flow-handoff`` writes the views of the signed-off block into ``build/flow/handoff/base``, and ``make eco-handoff`` those of the block after the late change into ``build/flow/handoff/eco``. Both folders hold the same files.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``coloane_scrb.gds``
     - layout, with the kit's cells merged and the SRAMs as empty cells of their names
   * - ``coloane_scrb.lef``
     - abstract with pins and obstructions on M1 to M7
   * - ``coloane_scrb_slow.lib``, ``coloane_scrb_typ.lib``, ``coloane_scrb_fast.lib``
     - timing models at the slow, typical and fast corners, each written in a session of its own
   * - ``coloane_scrb.v``
     - the final netlist
   * - ``coloane_scrb_slow.spef``, ``coloane_scrb_typ.spef``, ``coloane_scrb_fast.spef``
     - extracted parasitics for each corner
   * - ``coloane_scrb_func.sdc``, ``coloane_scrb_shift.sdc``
     - the constraints of the two modes
   * - ``coloane_scrb.odb``
     - the routed database
   * - ``pin_order.csv``
     - every port with its edge, layer and position, edge by edge

The timing models are written by ``flow/scripts/timing_view.tcl`` from the functional constraints with scan_en held at 0 and without the inputs' driving cell, since write_timing_model would count that cell's delay into every arc. They are written from the routed database and its SPEF, one corner in each session, since with several corners loaded the fast view takes the slow clock-to-output and hides hold misses at the chip's level. The kit has one set of extraction rules, so the three SPEF files hold the same extraction, and only the cells' delays differ between the corners. The SRAMs have typical views only, so every arc through an SRAM is the same at the three corners and is an estimate.

Late change
-----------

The block after the late change keeps the outline, pins, pin order, macro placement and power grid of the signed-off block, and its timing budgets at the ports. Its ports gain nothing. The change adds the failing-device event (code 0xC) to the event port, as *Coloane-SCRB failing device per rank* specifies.

The changed block has no signed-off layout on the database of the present RTL, so it has no views for the chip's level. Run clean_10 signed off the block and was stopped before its late change, and the late change of run clean_9 missed setup, slew and capacitance on the flow's extraction (``runs/clean_9.rst``, ``runs/clean_10.rst``). The last changed database, of run late_5 on the RTL of 889629a, passed its [frozen] check and its sign-off (``runs/late_5.rst``).
