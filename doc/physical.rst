Coloane-SCRB physical design
============================

Coloane-SCRB is built flat on ASAP7 with OpenROAD-flow-scripts and the project's own hooks for the floorplan, the macros, the pins, the power grid, the taps and scan. This chapter gives the floorplan and its derivation, the power grid, the clocking plan and the flow settings, and the results of the flow through detailed placement. The units, the memories and the floorplan rules themselves are in the specification, *Coloane-SCRB specification*.

Floorplan
---------

The outline is a 5:1 rectangle with its long edges north and south. The core is sized by the flow from the synthesized netlist, so that the standard cells and the macros fill 54% of it:

   core area = (standard-cell area + macro area) / 0.54, core width = 5 x core height

The core height is rounded to a whole number of rows (0.27 um) and the width to the site width (0.054 um). The die adds 2.16 um to the north and south of the core, the smallest margin that is a multiple of both the row height and the M4 pitch (0.048 um), so that macros standing on the core edges have their pins on track. The east and west margins are five times that, 10.8 um, so that the die keeps the core's ratio.

.. list-table:: Floorplan of run place_2 (two lanes)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - standard cells at synthesis
     - 81,770 cells, 10,664.0 um2
   * - macro area (16 macros)
     - 7,612.4 um2
   * - core
     - 411.75 x 82.35 um (305 rows)
   * - die
     - 433.35 x 86.67 um, ratio 5.000
   * - starting utilization
     - 53.90%
   * - narrowest band between a north and a south macro
     - 21.10 um (region table over shares 1 and 2)

Macros
~~~~~~

Every macro stands in the south or the north row, in R0 or MY, and is found by its master and the index in its instance path, not by a typed list of names. The shares, the correction records and the north-row memories stand on the core edges. The two trial-state files stand with their tops level with the shares' tops, 11.2 um above the core edge, so that they lie across the chip's first VSS line on M8 at y = 21.6 um rather than below it (see Power grid). The rows beside a macro are cut 1.08 um from its sides, and those above and below it 1.35 um from its edges, which is its halo. The SRAM grid's halo is 1.0 um, and a row inside it would have rails without a via to M5 over the macro's width.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 12 36

   * - Memory
     - Master
     - Size (um)
     - Orientation
     - Place
   * - line buffer share d (10)
     - fakeregfile_64x64
     - 8.36 x 28
     - MY for d < 5, R0 else
     - south edge, centred in tenth d of the core width, pins toward the middle of the block
   * - correction records
     - fakeram_256x64
     - 16.72 x 42
     - MY
     - south edge, centred between shares 0 and 1
   * - trial state (2)
     - fakeregfile_32x46
     - 6.08 x 16.8
     - R0
     - south row between shares 6 and 7, with three equal channels, tops level with the shares' tops
   * - region table
     - fakeram7_64x256_wide
     - 46.8 x 33.25
     - R0
     - north edge, 10.8 um east of the correction records' column
   * - key map A and B
     - fakeram_256x128_wide
     - 84 x 16.72
     - R0
     - north edge over the middle, A west and B east, 4.32 um apart for the clock

A macro on the north edge stands over a south macro's column only with a band of at least 12 um between them. The tallest pairs set the core height that the floorplan needs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Column
     - Macros (um)
     - Core height for a 12 um band
   * - region table over a share
     - 33.25 + 28
     - 73.25 um
   * - region table over the correction records
     - 33.25 + 42
     - 87.25 um, not used
   * - key map over a share
     - 16.72 + 28
     - 56.72 um
   * - key map over the trial state
     - 16.72 + 16.8
     - 45.52 um

The region table is therefore kept out of the correction records' column and stands east of it, over shares 1 and 2 in the present floorplan. The records' pins face east and the table's face south, so the table stands 10.8 um clear of the records' column, and the cells that serve both pin rows do not meet in one corner. At 54% utilization the core is at least 73.25 um tall only while the standard cells cover at least 6,875 um2 (0.54 x 5 x 73.25^2 - 7,612), so the floorplan check repeats the band test on every run.

The key maps and the region table use wide views of the kit's fakeram_256x128 and fakeram7_64x256. A FinFET process cannot build a memory turned by 90 degrees, because its fins and gates run one way across the die, so only R0, R180, MX and MY are used. The kit's fakeram_256x128 is 84 um tall upright and does not fit the core, and its fakeram7_64x256 upright (46.8 um tall) cannot stand over any share with a 12 um band. The script ``flow/macros/make_wide_views.py`` reads the kit's LEF and Liberty at build time and writes the views under ``build/macros``. Each view keeps the capacity, pin names and directions of the kit's memory and transposes its outline. Its signal pins lie along the south edge on M5 at the kit's pitch, and its supply bars run across the full width on M4 at the kit's pitch, with the lowest bar left out so that the M5 straps over the macro end 0.3 um clear of the pin row. It obstructs M1 to M4 as the kit's memory does and allows no R90. Its Liberty is the kit's, with the cell renamed. No kit file is copied into the repository.

Pins
~~~~

Pins are placed by interface, each on a routing track at the die edge, M5 on the north and south edges and M4 on the east and west edges.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Ports
     - Edge
     - Place
   * - s_rd_data and s_wb_data of device d
     - south
     - in tenth d, beside the macros that stand there, read and write-back bits alternating
   * - s_rd_valid, s_rd_ready, s_rd_tag, s_wb_valid, s_wb_ready, s_wb_tag
     - south
     - in the middle, 0.384 um apart
   * - clk, rst_n
     - north
     - clk at the middle, in the gap between the key maps, rst_n 1.44 um west of it
   * - n_req, n_cfg, n_rel, n_crd
     - north
     - west of the region table, by the sequencer
   * - w_evt, scan_en
     - west
     - spread along the edge
   * - scan_in[c]
     - west
     - at the height of the middle of chain c's band
   * - scan_out[c]
     - east
     - at the same height as scan_in[c]

Power grid
----------

The block's supply pins are M7 straps. M8 and M9 belong to the chip, and routing uses M2 to M7.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 16 34

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
     - Note
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     - on every row boundary
   * - M5
     - straps
     - 0.12
     - 5.4
     - VDD and VSS 0.072 um apart, offset 0.3
   * - M6
     - straps
     - 0.288
     - 5.4
     - VDD and VSS 0.096 um apart, offset 2.497
   * - M6, south band
     - straps
     - 0.288
     - 5.4
     - eight more pairs at offset 5.197, between the first ones, up to y = 45.8 um
   * - M7
     - straps, block pins
     - 0.544
     - 2.7
     - VDD and VSS 0.544 um apart, offset 2.7
   * - M5 over SRAMs
     - macro grid
     - 0.12
     - 1.08
     - across the macros' M4 bars, connected to M4 and M6

The M6 pairs stand at least 1.4 um clear of the pin rows of the north-row memories at y = 51.26 um (region table) and 67.79 um (key maps). With a pair across a pin row, as at the first offset of 0.513 um, pdngen carried the SRAM grid's M5 straps down to the macro edge to meet it, beside the signal pins, and detailed routing could not clear the spacing there. The SRAM straps now end at their net's lowest M4 bar, 0.384 um (VDD) and 0.768 um (VSS) above the edge.

The chip's VSS lines on M8 lie at y = 21.6 um and every 21.6 um above, so the rows below the first line take their ground current sideways, and the trial-state files and shares 6 and 7 draw about 5.4 mW there. The M7 straps at 2.7 um and the extra M6 pairs of the south band carry that current to the nearest feed points. A strap of M7 0.544 um wide has about 0.74 ohm a micron, and signals use under 2% of M7. On a copy of eco_1's database with this grid drawn in, the project's IR check read about 9 mV on each rail in the rows, against 21.9 mV (VDD) and 43.2 mV (VSS) with the grid before (``runs/grid_1.rst``).

The vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um, since the stock arrays stand 34 nm apart and the kit's deck wants 45. Every SRAM has its own grid, so each of them is joined to the M6 straps through its own M5 straps. ``make flow-check``, which CI runs on the globally placed database, checks the grid of VDD and VSS and every fixed instance on it, the macros and tap cells, and checks that every macro's supply pins are on their nets. The other cells are left out there, since they do not stand on their rails before legalization. ``make flow-check-final`` checks every cell of the final database in the same way. The negative test fails the check on a copy with one share's VDD pin off its net and the VSS vias from M6 to M7 removed.

Taps are placed every 25 um in each row, which keeps every cell within 12.5 um of a tap, inside the kit's 30 um.

Clock tree
----------

clk enters at the middle of the north edge and goes down between the two key maps to the middle of the block. The clock gates are the RTL's own ICG cells and are kept through synthesis. The tree is built by OpenROAD's tree builder from BUFx12 buffers with the M5 wire model, since the platform's estimate for clock wires is nearly three times the resistance of M5. The project's hooks then change the built tree in four steps before timing repair.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Step
     - Work
   * - SRAM clock pins
     - Before the tree is built, the 28 clock pins of the 16 macros are taken off clk, so that the tree builder does not give them a macro tree of their own. After it, each SRAM gets a BUFx12 of its own beside its clock pins, fed from the net one level above the input of the nearest free leaf buffer. The SRAMs then clock about one buffer, 40 ps, ahead of the registers around them. That covers most of their 50 ps hold time on every input, at the cost of as much setup time on those inputs. An SRAM clock pin takes 25 fF, about fifty flip-flops' worth, so the pins are not hung on a tree net directly. Four of them on one net gave it 159 fF and 357 ps of slew, and every leaf below it came up to 100 ps late.
   * - clock gates
     - The tree builder leaves the branches behind clock gates up to 110 ps ahead of the free branches, which costs hold buffers on every path between them and moves port registers away from the mean arrival. Each gate gets BUFx4 buffers ahead of its clock pin, one for every 20 ps by which its flip-flops' mean arrival lies ahead of the free flip-flops' mean, in up to three rounds. The later clock at the gate also lengthens the window for its enable.
   * - port registers
     - Port budgets count from the mean clock arrival, so a register on a port path must lie near it (within 5% of the period in sign-off). The step works on whole leaves. A leaf with a port register more than 20 ps late has its leaf buffer moved up to the net above its parent, or, below a clock gate, the gate loses one of its levelling buffers, where that brings the leaf's port registers nearer the mean and none more than 20 ps early. A port register more than 20 ps early gets a BUFx4 ahead of its clock pin. The step runs in up to four rounds. Moving single registers up instead, as in run route_1, loaded the parent nets and left 77 registers up to 72 ps late.
   * - scan order
     - Chains stitched by location alone step between flip-flops of different leaf nets almost every time, and each such step needs hold buffers. Each chain keeps its flip-flops but visits them leaf by leaf, west to east by each leaf's mean position, so that most steps join two flip-flops of one leaf. Buffers that fed only the old scan inputs are removed.

The constraints are then read again with the tree built, so that the port budgets count from the tree's mean arrival, and setup and hold are repaired at both corners before a detailed placement. In the flow, and only there, scan_en keeps its hold checks but has no setup check at the functional period, since it changes only in scan shift, where mode shift times it at 10 ns.

Scan
----

After floorplanning, every DFFHQN flip-flop is made again as its scan twin SDFH of the same drive and flavour, with D, CLK and QN kept and SE on scan_en. OpenROAD's own scan replacement crashes on this kit. Until the chains are stitched each scan input hangs on its own flip-flop's output, so that the placer sees no tie net across the block. After a placement without the ports, the flip-flops are split into eight bands by height, equal within one flip-flop, and each band is chained west to east from scan_in[c] to a buffer that drives scan_out[c]. SDFHx1 has only QN, so each chain inverts at every stage. If a chain would end on the first stage of the reset pipeline, its last two flip-flops are swapped.

Flow settings
-------------

The flow runs from ``flow/flow.mk``, one make target for each stage. Each target keeps its database in ``build/flow/results``, and a later target starts from the last database that is up to date. ``FORCE=1`` runs every stage up to the target again, synthesis included.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Target
     - Database
     - Work
   * - ``flow-views``
     - ``build/macros``
     - wide views of the two memories
   * - ``flow-synth``
     - ``1_synth.odb``
     - synthesis
   * - ``flow-floorplan``
     - ``2_1_floorplan.odb``
     - core size, pins, scan flip-flops
   * - ``flow-macros``
     - ``2_2_floorplan_macro.odb``
     - macro placement
   * - ``flow-taps``
     - ``2_3_floorplan_tapcell.odb``
     - taps and row ends
   * - ``flow-pdn``
     - ``2_4_floorplan_pdn.odb``
     - power grid
   * - ``flow-scan``
     - ``3_1_place_gp_skip_io.odb``
     - first placement, chain stitching
   * - ``flow-global-place``
     - ``3_3_place_gp.odb``
     - timing-driven global placement
   * - ``flow-resize``
     - ``3_4_place_resized.odb``
     - port buffers, slew and load repair
   * - ``flow-detail-place``
     - ``3_place.odb``
     - detailed placement
   * - ``flow-cts``
     - ``4_cts.odb``
     - clock tree, the project's changes to it, constraints read again, setup and hold repair
   * - ``flow-global-route``
     - ``5_1_grt.odb``
     - global route, repair with routed parasitics
   * - ``flow-detail-route``
     - ``5_2_route.odb``
     - detailed route
   * - ``flow-eco``
     - ``5_3_eco.odb``, ``5_3_fillcell.odb``
     - the engineering change on the routed block, fill cells and flavour swaps
   * - ``flow-final``
     - ``6_final.odb``, ``6_final.gds``
     - extraction, final reports, GDS
   * - ``flow-handoff``
     - ``build/flow/handoff``
     - abstract, timing views one corner at a time, pin order
   * - ``flow-check``, ``flow-check-final``
     -
     - floorplan and scan targets and supply connectivity on the globally placed or the final design
   * - ``flow-clock-check``
     -
     - insertion delay on the final design against the project's 550 ps target
   * - ``flow-timing``
     -
     - worst paths by unit at the slow corner
   * - ``flow-picture``
     -
     - a picture of a stage's database (FLOW_PICTURE_STAGE)

.. list-table:: Settings
   :header-rows: 1
   :widths: 18 36 46

   * - Stage
     - Setting
     - Reason
   * - synthesis
     - CORNER = WC, SYNTH_HIERARCHICAL = 1, SYNTH_MINIMUM_KEEP_SIZE = 0
     - maps at the slow corner and keeps every unit's name on its cells
   * - synthesis
     - ADDER_MAP_FILE empty, SYNTH_ARGS = -noabc
     - faster arithmetic at this size
   * - synthesis
     - DFFHQx4 and SLVT cells not used
     - DFFHQx4 has no scan twin, and SLVT comes in only through timing repair, which holds its share of the cells under 35%
   * - all
     - ASAP7_USE_VT = LVT SLVT, CORNERS = slow fast
     - LVT gives the flip-flops and clock buffers, and repair sees both corners with the macros' typical views in each
   * - floorplan
     - 54% utilization, 5:1, margins 2.16 and 10.8 um
     - as derived above
   * - routing layers
     - M2 to M7
     - M8 and M9 belong to the chip
   * - placement
     - PLACE_DENSITY = 0.60
     - leaves room for the hold buffers at the SRAM inputs
   * - timing
     - flow SDC with scan_en free, its setup checks dropped
     - the shift paths get hold repair, and sign-off's modes then hold scan_en by case analysis
   * - clock tree
     - CTS_BUF_LIST = BUFx12, set_wire_rc -clock on M5, SKIP_CTS_REPAIR_TIMING = 1 and the project's POST_CTS_TCL
     - the tree's own hooks run and the constraints are read again before repair
   * - clock tree
     - SETUP_SLACK_MARGIN = 10 ps, HOLD_SLACK_MARGIN = 15 ps, wire RC fitted to route_3's extraction
     - placement estimates are the roughest of the flow
   * - global route
     - SKIP_INCREMENTAL_REPAIR = 1, POST_GLOBAL_ROUTE_TCL with 8 ps of setup and 10 ps of hold margin
     - the budgets are read against the tree on global-route estimates before the repair, and 10 ps covers 99% of the near-critical hold endpoints' change to the extraction (route_3)
   * - detailed route
     - no bound on passes, a marker file after every pass
     - the block is routed once, to no violation

The constraints are ``constraints/func.sdc`` (clk at 943 ps, scan_en held at 0) and ``constraints/shift.sdc`` (clk at 10 ns, scan_en timed). The flow reads ``func.sdc`` with scan_en left free.

Results
-------

The flow was run through detailed placement on the RTL as listed in ``design.json``, with eight of the machine's cores. The figures below are those of the first run, place_1, at three lanes. The run at two lanes that the design now uses, place_2, is recorded with its figures and its comparison with place_1 in the runs folder. The figures rest on the SRAMs' typical-only views and on placement parasitics with ideal clocks, so they are estimates, and hold is not judged before the clock tree is built.

.. list-table:: Run times
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Database
     - Time (min:s)
   * - synthesis (Yosys)
     - ``1_2_yosys.v``
     - 6:16
   * - netlist to database
     - ``1_synth.odb``
     - 0:25
   * - floorplan, pins, scan flip-flops
     - ``2_1_floorplan.odb``
     - 0:38
   * - macros, taps, power grid
     - ``2_4_floorplan_pdn.odb``
     - 1:04
   * - first placement and chain stitching
     - ``3_1_place_gp_skip_io.odb``
     - 2:04
   * - timing-driven global placement
     - ``3_3_place_gp.odb``
     - 17:11
   * - port buffers and repair
     - ``3_4_place_resized.odb``
     - 1:33
   * - detailed placement
     - ``3_place.odb``
     - 2:20

.. list-table:: Placed design
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - cell and macro area after placement
     - 20,591 um2, 57% of the core
   * - SLVT cells
     - 21,066 of 90,141 (23.4%), limit 35%
   * - scan flip-flops
     - 11,675 in 8 chains of 1,459 or 1,460
   * - largest legalization move
     - 18.4 um, 0.2 um on average
   * - setup WNS, slow corner, mode func
     - +73.8 ps, no failing endpoint
   * - setup WNS, fast corner, mode func
     - +238.3 ps
   * - supply nets
     - VDD and VSS each in one piece, every macro connected

The worst setup paths between units at the slow corner are listed below, from ``make flow-timing``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - From, to
     - Slack (ps)
     - Path
   * - trial unit, line buffer
     - 73.8
     - write-back queue to the read_pending flip-flop of slice 1, with about 220 ps of buffered wire across the block
   * - north ports, domain and event unit
     - 88.1
     - n_cfg_valid to the command register
   * - check unit, trial unit
     - 92.6
     - failing-line queue to the write-back queue
   * - south ports, trial unit
     - 93.9
     - s_wb_ready to the write-back beat select
   * - trial unit, trial unit
     - 111.6
     - round step to a lane's word register
   * - domain and event unit, pad engine
     - 128.9
     - command register to the AES state

The wide views were tried in OpenROAD on the placed design with ``make flow-view-trial``. Pin access found an access point for every macro pin, a global route on M2 to M7 had no overflow (23% of the resources used, 41% on M2), and every loaded pin of the two wide views lies in a route guide of its net. Two outputs of the region table, rd_out[254] and rd_out[255], drive nothing.

The early sign-off run (``signoff run --early`` on the globally placed ``3_3_place_gp.odb`` since route_3, on ``3_place.odb`` before) passed lock, placement (taps), exceptions, constrained and sdc, once the clock port, rst_n, the test ports and mode shift were given port entries in the sign-off configuration. The floorplan check passes on the placed design, and its negative test (``make flow-check-negative``) fails it as intended on a copy of the settings with M9 as the top layer and 60% utilization, and on a copy of the design with the key maps turned R90, the region table lowered off the core edge and one trial-state file lowered 2 um below the shares' tops.

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

Run route_2 took the RTL of commit b4cb116 to GDS (``runs/route_2.rst``). Run route_1 before it stopped in detailed routing at the pin rows of the wide views (``runs/route_1.rst``). The figures after the tree and at global route rest on the flow's own estimates, so they are estimates. Those of the routed block are from the whole sign-off run on route_2's final database.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - route_1
     - route_2
   * - flip-flop clock arrival after the tree's hooks, slow corner, placement parasitics
     - 407 to 535 ps
     - 389 to 484 ps
   * - hold buffers after the tree, at global route
     - 5,005 and 649
     - 4,270 and 1,092
   * - setup and hold WNS after the tree, slow corner, placement parasitics
     - -0.2 ps and +9.0 ps
     - +3.4 ps and +8.8 ps
   * - global route
     - no overflow, 24.9% of resources, 42.1% of M2
     - no overflow, 25.4% of resources, 42.5% of M2
   * - detailed route
     - 148 violations after 13 passes, stopped
     - no violation after 9 passes, 2 h 8 min on 13 threads
   * - flip-flop clock arrival, routed, slow corner
     - not routed
     - 367 to 508 ps, mean 440 ps

With routed parasitics the port registers lie further from the mean arrival than the placement estimate showed, and up to 150 of them are beyond the 5% window, worst at the trial unit's write-back data registers.

Engineering change after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flow-eco`` mends the routed block in two OpenROAD sessions, which also place the fill cells and so stand in for the flow's fill stage. The first (``flow/scripts/eco.tcl``) starts from ``5_2_route.odb`` and writes the routed database ``5_3_eco.odb``, the filled one ``5_3_filled.odb`` and their extraction ``5_3_eco.spef``. The second (``flow/scripts/eco_swap.tcl``) swaps flavours and writes ``5_3_fillcell.odb``, from which the flow's final stage goes on.

The session first extracts the routed block with the kit's extraction rules. The technology LEF gives the cuts no resistance, so the cut layers get the platform's via values first (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7). With them the session's worst slacks equal those of the sign-off run on route_2 to the tenth of a picosecond.

The clock tree is then mended on those parasitics (``flow/scripts/eco_clock.tcl``). Every decision is taken from the routed timing before the first edit. The port registers are those on the paths of the ``s_``, ``n_`` and ``w_`` ports, ``rst_n`` and the scan ports, since sign-off gives the scan ports budgets in functional mode too and so counts the chains' first and last registers (596 in run clean_3). The tree step before routing counts only the first four kinds.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Step
     - Work
   * - late branches
     - Port registers are judged against the mean that the step will leave once its levelling buffers are gone (see insertion delay below), which it works out first. A clock gate whose port registers lie more than 30 ps after that mean moves its clock pin up the tree, by as many nets as bring them inside the window without taking the earliest more than 40 ps ahead. The flow reads late arrivals, about 6% longer than the midway arrivals that sign-off's limit of 47.15 ps applies to, so 40 ps leaves about 10 ps for the route. Levelling buffers left without a load are removed. A late leaf outside such a branch moves its leaf buffer up instead.
   * - early registers
     - A port register more than 30 ps ahead of the mean gets a BUFx4 ahead of its clock pin, about 20 ps at the slow corner.
   * - clock-pin slew
     - A leaf with more than 50 ps of slew at a flip-flop clock pin at the slow corner is split. The loads further from the leaf buffer than half the farthest load move to a new BUFx12 at their centre, fed from the net that feeds the leaf buffer.
   * - insertion delay
     - The project's clock check holds the latest flip-flop to 550 ps at SS, and the step works against 530 ps to leave room for the incremental route. A buffer that feeds a leaf with a flip-flop later than that moves to the middle of the leaf buffers it drives where it stands more than 30 um from it, and the tree builder's dummy loads on its net are removed. The tree builder places the buffers of a gated branch at the middle of the branch's sinks, and in run clean_3 the buffer above seven leaves of the trial unit's second set stood 80 um east of them. A clock gate with such a leaf below it whose flip-flops lie more than 20 ps after the mean arrival, one levelling step, loses one of its levelling buffers.

An edited net has lost its extracted parasitics. The extraction without the edited nets (``flow/scripts/spef_without.py``) and the placement estimate of the nets it lacks (``flow/scripts/spef_with_estimates.py``) are merged into one file and read once, since OpenSTA's ``read_spef`` drops every estimated parasitic. Up to run clean_2 the estimate came first and the extraction after it, so that the edited nets were timed with no wire (``runs/global_1.rst``). Slew, setup and hold are then repaired at both corners with margins of 10% of the slew limit, 5 ps and 5 ps, and an endpoint that hold repair leaves (RSZ-0064) gets a BUFx2 ahead of its pin. The extraction runs in a session of its own (``flow/scripts/eco_extract.tcl``), since it rewrites the router's wires in memory and drops their patches; eco_1, which extracted and routed in one session, failed routing, DRC and LVS on that account.

Legalization moves only the new and resized cells, since every cell that kept its master and place is locked around it. Only the nets whose pins changed, those on a cell that was added, resized or moved, and every scan-enable net lose their wires. Every net of the block then takes a new global route, with 10% of each layer held in reserve, and edited clock nets may use every signal layer. The global route takes about 20 seconds, and the detailed router later routes the nets without wire and leaves the kept nets' wires in place unless a violation makes it rip one up. Of 20,000 kept nets compared before and after the route of the block's own change in run clean_10, 93 changed their wire length. The router's first passes still cover the whole die, so the route takes about as long as the first route of the block. Up to run clean_5 an incremental global route served here. Started after the edits, in a session that had not routed before, it saved a guide for none of the 3,753 new nets that it had been told of (run late_4). Started before them, it left 302 new nets of the late change without a guide in run clean_4, and it stopped ``repair_timing`` with GRT-0703 (no segment connects to the pin position) in run late_3. The change is then timed with the nets to route again on their global route and every other net as extracted.

Before any setup repair, the loads that the extraction still shows past 260 ps at SS after ``repair_design`` are mended. ``repair_design`` reads a routed net's wire from its estimate, and in run clean_6 it left a BUFx24 to 66 loads whose far loads read 388 ps at SS and 434 ps at FF on the extraction. A net of eight loads or more has its loads parted by place into groups of at most eight, each behind a BUFx4 at its centre, and a smaller net takes the next drive strength of its driver. The limit of 260 ps leaves room for the fast corner, which read 12% more slew than the slow one on such nets.

Setup is then repaired once more, with ``repair_timing`` on the global route of every net, as the stock flow does after its global route. For this repair the kept nets are read on their global route rather than as extracted, and the registers that the late change's logic feeds take 100 ps of setup uncertainty. Run late_4 read the change's worst path 67 ps worse on the extraction after its route than on the global route after its rounds, and the constraints already hold 30 ps. The nets that the repair touches lose their wires, and the block takes a new global route. The late change keeps the repair's incremental global route instead, since a full route after it moved the detours of the change's nets. On a copy of clean_10's database its worst path went from +2.5 ps at the repair's 100 ps of uncertainty to -94.9 ps without it after the full route. The change is then mended in up to four rounds, each with an incremental global route of its own, which after the full route keeps the guides of every net that the round does not touch. In each round a driver takes the next drive strength of its function and threshold flavour if a pin of a net to route again slews past 320 ps, or if it is the slowest stage of a path with less than 10 ps of setup slack, and a hold endpoint within 10 ps of failing gets a BUFx2 ahead of its pin. Both are chosen before either is made, since a timing query after a cell's master is swapped there stops with EST-0104. The parasitics estimator is left on placement estimates while the rounds edit, since an inserted buffer stopped with EST-0104 after EST-0026 while it followed the global route. ``repair_design`` and ``repair_timing`` are not used in the rounds, since on the merged parasitics they stop with RSZ-0074 on nets that kept their wires. The resizing was added after the late change of run clean_4 missed setup by 46.6 ps on its global route behind an AO21x1 that slewed at 350 ps, which the placement estimates had passed. Read on that global route, the next drive strength for it and two inverters that also slewed past the limit turned the miss into 2.1 ps of slack and left no slew violation. The detailed route keeps every other wire and runs in a session of its own (``flow/scripts/eco_route.tcl``). A net without wire that still has no guide gets one from a full global route of the block first, since the router never sees it otherwise. The late change's route in run clean_4 met 302 such nets. If it stops with DRT-1231, it lists the nets of the pins, and the next attempt, in a new session, removes their wires too, at most five attempts. The route after the block's own change stopped so in runs clean_8, clean_9 and clean_10, each time on the D pin of ``held[29]`` in the hash key square and after 24 to 36 minutes, and its second attempt routed clean. The block repeats exactly at 13 threads, so that net now loses its wires before the first attempt (``FLOW_ECO_REROUTE_NETS``), which starts the route from the state of that second attempt. It fails if it leaves any violation. The session then writes the routed block, places the fill cells, writes the filled block and only then extracts it once more.

The second session (``flow/scripts/eco_swap.tcl``) swaps threshold flavours in place, which needs no new wire, since the two flavours of a cell share footprint and pins. It moves failing setup paths to SLVT and failing hold paths to LVT, gives an SLVT driver to data pins within 20 ps of the slew limit, and moves the capture leaf buffer of a hold endpoint within 2 ps of failing to SLVT where no other hold endpoint gets worse and no setup endpoint fails by it. The leaf is the buffer on the clock net of the endpoint's cell, a register or a memory. An endpoint still within 2 ps then tries the buffers up to three levels above its leaf in the same way. Sign-off's own extraction read slew about 7 ps and hold about 1 ps worse than the flow's on route_3, which these margins cover.

The late change runs these steps as the flow variant eco, and the flow settings differ from the signed-off block's own change only where the variant sets them at the end of ``flow/config.mk``. In its rounds the paths of the late change are read with their 100 ps of uncertainty while the slowest stages are chosen, and drivers are resized from 260 ps of slew rather than 320 ps. Run late_4's extraction read up to 364 ps at FF at inputs of new cells that its global route had passed under 320 ps, about 14% more, and 260 ps is where the split of slow loads starts as well. Its swaps after the route take the cells of every path within 5 ps of failing setup in up to six rounds, and look for slow pins at every cell input, not only at register data pins.

The table gives the sign-off figures of route_2 and of its engineering change eco_1 (``runs/eco_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (sign-off)
     - route_2
     - eco_1
   * - setup WNS at SS
     - -19.7 ps, 17 endpoints
     - +0.06 ps, none failing
   * - hold WNS at FF
     - -27.9 ps, 194 endpoints
     - -0.6 ps, 1 endpoint
   * - port registers beyond 47.15 ps of the mean, worst corner
     - 150 of 596
     - none
   * - flip-flop clock pins over 60 ps of slew at TT
     - 25
     - none
   * - pins over the 320 ps slew limit
     - 88 at SS, 103 at FF
     - none
   * - cells in the final database
     - 87,450
     - 88,777
   * - clock arrival at SS, own check
     - 367 to 508 ps, mean 440 ps
     - 367 to 503 ps, mean 438.5 ps

The constraints are read again after each new set of parasitics, since the port budgets count from the mean clock arrival that they find when they are read. Read before the extraction, they take the mean of a tree without wires. In one such session the input budget of s_rd_tag counted from 206 ps at FF, while the register it feeds was clocked at 280 ps.
