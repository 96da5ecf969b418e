# Coloane-SCRB

Coloane-SCRB is the integrity-checking patrol scrubber of one DDR5 channel. It walks the channel's protected regions against their revisit deadlines, reads each line through the scheduler, checks the line's GF(2^64) MAC without decrypting it, rebuilds a single bad device share from parity and writes it back, and reports corrections and poisoned key domains to the RAS agent. It is one flat block on ASAP7 with one clock of 943 ps (1.06 GHz at the slow corner), 16 SRAM macros and two trial lanes.

![Coloane-SCRB after runs clean_8 to clean_10, cells coloured by unit](runs/clean_8.png)

The routed block of runs clean_8 to clean_10, whose databases give this picture byte for byte, 433.35 x 86.67 um, with each standard cell coloured by its top-level unit and the memories outlined. The ten line-buffer shares (1 to 7, 10 to 12), the correction records and the trial-state files (8, 9) stand in the south row, the region table and the two key maps on the north edge. Data comes in from the south through the check unit, meets the key maps and the pad engine in the middle, and the trial unit rebuilds shares towards the east before its write-backs leave south.

**Coloane-SCRB is not signed off.** The requirements sign the design off when one `make signoff` from a clean checkout gives SIGNOFF PASS at both levels, coloane_scrb and coloane_scrb_eco, with every own check passing. No run has done that for the present tree, and `signoff/pending` lists what is missing.

**coloane_scrb passes sign-off.** Run clean_10 (`runs/clean_10.rst`) ran `make signoff` from a clean clone of commit 1dcf20b, unchanged while it ran. Its sign-off of coloane_scrb gives SIGNOFF PASS (28 groups passed, 6 not applicable), with setup +16.1 ps at SS and hold +4.3 ps at FF, 4 h 21 min after the start, and every own check of the project passed beside it. Runs clean_8, clean_9 and clean_10 laid out the same database at 13 threads and wrote the same sign-off figures, and clean_10's machine took about 1.5 times as long as clean_9's for each stage. The database lays out the RTL of commit 364ac20 with the region table 10.8 um east of the correction records' column. With the table 1.08 um from that column, the global route of this RTL did not converge (run clean_7, `runs/clean_7.rst`). `signoff run --release` was not run on this database. The block's own flow has changed since 1dcf20b only where it should give the same database sooner, by starting the route after its change from the input of the second attempt that clean_8 to clean_10 needed. No run of the present tree has shown that yet.

**coloane_scrb_eco is not signed off.** The late change has not been run to its sign-off inside a `make signoff` on the present tree. Its stages were run as trials on copies of clean_10's signed-off database (run late_6, `runs/late_6.rst`). Commits 2a055dc to f8c1f64 hang the set marks' early leaves two levels up, keep the incremental global route of the change's setup repair, and give new branches a feed buffer of their own beside the tree buffer whose net they would have loaded. With them the change's global route ended its rounds at +3.0 ps with no setup or hold endpoint failing, against -35.0 ps for 1dcf20b. Trial g of f8c1f64 was routed, repaired and signed off on that copy. Its sign-off passed every group but electrical, with setup +9.6 ps at SS and hold +2.8 ps at FF, and failed on two far loads of one net that slewed at 462 ps and on one driver at 26.45 fF against 23.04 fF. Commit 0841f18 mends both in the late change's slew stage. Run on trial g's route, that stage cleared them, and sign-off then passed every group but clocks, with setup +9.6 ps, hold +3.3 ps and the port skew at SS 47.31 ps against 47.15 ps at one register of the south data port (trial g2). Nothing in the late change mends port skew after its route yet. The late change was last signed off in run late_5 on clean_6's database, which laid out the RTL of 889629a and is no longer the delivered design (`runs/late_5.rst`).

**RTL freeze.** The RTL is frozen at commit fd29a92. From there on, each RTL change names in its commit message the report, review finding or failing test that calls for it. Commit 889629a is such a change: a correction event raised in the cycle in which the one before it left its wait was sent twice and the one before lost without a count, and a reset lost the worst revisit time of the region being walked. The bench's overflow and reset runs check both and fail without the mend. Commit 364ac20 is another: a deadline miss that waited in the event unit was sent with the region and revisit time of a later pass that did not miss, since the sequencer loaded both fields at every pass end. The regions run checks it and fails without the mend. The late change (failing device per rank) is specified in `doc/late_change.rst` and kept as patches in `eco/`, which `make eco-tree` applies to a copy of the tree. The patches apply to the mended tree, and its bench, mutant and coverage groups pass there.

## Targets and results

Layout, power and timing figures of coloane_scrb come from the final database of run clean_10 (RTL of 364ac20, flow of 1dcf20b) and its sign-off run, whose figures are in `runs/signoff.csv` and equal clean_8's. Bench, mutant and coverage figures are from the same sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 24 cycles per clean line | 22.86 | bench `workload`, latency 116 cycles |
| Clean verdict | within 32 cycles of the first beat | 22 worst over all runs | bench, all runs |
| Failing line written back or poisoned | within 256 cycles of the last beat | 256 worst over all runs | bench, all runs (`abandon`) |
| Failing-line rate, every line failing | follows from the lanes | 32 cycles per line | bench `dead` |
| Clock, setup at SS with 5% OCV and 30 ps uncertainty | 943 ps | +16.1 ps | clean_10, sign-off |
| Hold with 8 ps uncertainty | met at every corner | +4.3 ps at FF | clean_10, sign-off |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met, worst slew 285.6 ps of 320 ps at SS | clean_10, sign-off |
| Standard cells | about 47,000 estimated; about 82,000 planned at two lanes (specification, Size) | 82,225 at synthesis, 91,096 placed in the final database | clean_10 |
| Outline | 5:1, long edges north and south, die 37,550 to 37,560 um2 | die 433.35 x 86.67 um (37,558 um2), core 411.75 x 82.35 um (33,908 um2) | clean_10, sign-off goal |
| Starting utilization | 54% | 54.05% | clean_10, `make flow-check-final` |
| SLVT share | at most 35% of cells | 0.6% (576 of 91,096 cells) | clean_10, `make flow-check-final` |
| Routing layers | M1 to M7 | M2 to M7 | clean_10, sign-off |
| Routing, DRC, LVS | no violation | none found | clean_10, sign-off |
| Antennas | no violation | none found by the flow's check; sign-off has no antenna rules for the kit | clean_10 |
| Port registers at the mean clock arrival | within 5% of the period (47.2 ps) | met in sign-off at every corner, 595 port registers, worst 35.6 ps at FF | clean_10, sign-off |
| Clock insertion delay | at most 550 ps (project target) | 514.4 ps at SS, late arrival on the flow's extraction | clean_10, `make flow-clock-check` |
| Clock-pin slew at TT | at most 60 ps | 43.3 ps | clean_10, sign-off |
| Power at the workload, 943 ps, typical corner | at least 95% of pins annotated | 124.3 mW, of it 2.2 mW leakage, with the SRAMs counted from their Liberty and required figures (an estimate) | clean_10, sign-off |
| Static IR drop | at most 2% per rail | sign-off 8.68 mV (1.24% of 0.70 V) on the worse rail; own check 8.7 mV on VDD and 8.0 mV on VSS | clean_10, sign-off and `make ir-check` |
| Scan | 8 chains, balanced, none ending on a synchronizer | 8 chains of 1,435, flush passes on the final netlist | clean_10, `make scan-flush` |
| Equivalence, gate-level bench | netlists equal the RTL | equiv and rtl pass, gatesim 24 of 24 on both netlists | clean_10, sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 19 of 20, three survivors | clean_10, sign-off |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.0% of branches | clean_10, sign-off; in CI |
| `make signoff` time | at most 3.5 hours on 13 threads | not met: 2 h 51 min (clean_9) and 4 h 21 min (clean_10) to SIGNOFF PASS of coloane_scrb alone; no run has reached the sign-off of coloane_scrb_eco, whose stages took about 3 h 10 min in late_6 | clean_9, clean_10, late_6 |
| CI time | about 20 minutes | 13 minutes (790 s) on 8 threads beside a 6-thread sign-off run | `.ci/run` on a clean clone of 88c1e1a |

The changed block, coloane_scrb_eco, is judged against the same targets. It has no passing sign-off on the present tree. The figures of trials g and g2 on clean_10's database are in `runs/late_6.rst`, and those of run late_5, on clean_6's database of the RTL of 889629a, in `runs/late_5.rst`.

## Open items

`signoff/pending` lists the sign-off of coloane_scrb_eco, which is missing on the present tree, the one run at both levels and the time of `make signoff`. These remain open:

- No single `make signoff` has given SIGNOFF PASS at both levels. coloane_scrb passes in clean_8, clean_9 and clean_10. The late change has not been signed off since late_5, and in late_6 its trials on clean_10's database failed sign-off first on slew and capacitance (trial g) and then on port skew alone (trial g2). The whole run takes about 7 hours on clean_10's machine at the pace of late_6, of which about 3 h 20 min go to coloane_scrb and its views and about 3 h 10 min to the late change, against the target of 3.5 hours. Each incremental route takes about as long as the block's first route.
- The late change's clock now keeps the signed-off tree's nets as they were, apart from one input pin on each net that feeds a new branch buffer or early leaf. The set marks' leaves hang two levels above the other new leaves, and each tree buffer whose net would have taken new branches gets a feed buffer of its own beside it (`runs/late_6.rst`). Their effect on the old registers' arrivals was read on the change's global route only. The clock step of the change on the routed block still moves port-register leaves up onto nets of the tree without reading what that does to the other registers below them. In trial g2 it loaded `clknet_3_4_1_clk_regs` that way, and `u_check_unit/beat_data[62]` below it came 47.31 ps after the mean at SS, over the limit of 47.15 ps.
- The tree step before routing still counts only the data ports' registers as port registers. The change on the routed block counts the scan chains' ends too and mends them there.
- Hold at FF is +4.3 ps in sign-off, at the low end of the 4 to 6 ps that flat timing at a chip's level can take off a block's hold.
- The change on the routed block and the late change had timed their edited and new nets without wire up to clean_2, since `read_spef` drops the estimates (`runs/global_1.rst`). Both now read one merged file. Since late_4 every net takes a new global route once the edits are made, and setup is repaired once more on that route. Loads that the extraction shows past 260 ps after `repair_design` are split behind new buffers or get a stronger driver (clean_6). Slow drivers then take the next drive strength and hold misses get delay buffers, in up to four rounds on incremental global routes, by the project's own script, since `repair_design` and `repair_timing` stop there with RSZ-0074 on the merged parasitics. The resizing changes only a driver's strength, never its threshold flavour or the netlist. The late change uses settings of its own there, set for the flow variant eco in `flow/config.mk`, and after its route and swaps `make eco` splits loads that still slew past 300 ps on the extraction and routes them again (`eco-slew`, late_5). Since 0841f18 and bb7e249 that stage also puts far loads of a net with few loads behind a buffer halfway, puts the loads of a driver past its capacitance limit that has no stronger cell behind a buffer, gives a slow output port's driver the next strength, and runs a second round when the first one routed anything (late_6).
- The incremental route of a change spends its first passes on the whole die, so it takes about as long as the block's first route whatever the size of the change. Every route after the block's own change from clean_8 to clean_10 stopped once with DRT-1231 on the data input of `u_domain_event/u_hash_key_square/held[29]` and routed clean in a second attempt. Since 2a055dc that net loses its wires before the first attempt (`FLOW_ECO_REROUTE_NETS`), which gives the input of that second attempt. This has not yet been seen in a run. The routes of the late change's slew stage stop once on scan-enable pins (in late_6 on three, after five minutes), since that stage does not route every scan-enable net again as the change does.
- The swaps after the route take the capture leaf of a hold endpoint, and the buffers up to three levels above it, to SLVT where that does not cost setup. In clean_8 it took two leaves and one branch buffer of a trial-state set's gated tree to SLVT. In late_5 it took three buffers of the tree to SLVT, among them the branch buffer whose net the late change had loaded with a new branch and two leaves, which had cost the signed-off block's paths below it up to 12.1 ps of setup and 2.5 ps of hold. Since f8c1f64 a new branch no longer loads that net (see above).
- In route_3, 60% of the first route's 31,147 pass-0 violations were end-of-line and spacing markers on M2 among densely placed cells in the middle third of the core, not at the memories' pin rows or straps. clean_3's, clean_4's and clean_5's first routes had 30,916 each, clean_6's 29,924 and clean_8's 31,008, and they were not sorted. No placement or global-route setting was tried against them.
- Sign-off counts the SRAMs' power from their Liberty views and the required figures, so power and drop are estimates. The SRAM views are typical only, so timing through them is an estimate too, at every corner of the hand-off views.
- Three mutants survive on the frozen tree (2 of the 30, 1 of the 20 in control), each argued as equivalent in the specification's Verification section. On the patched tree the same three survive (28 of 30, 19 of 20).
- The late change was last signed off on clean_6's database (late_5), whose stages ran from two commits, fa50c60 for `make eco` and d2531e7 for the slew stage that followed. The 441 endpoints that missed on the extraction after its route, worst -48.3 ps, were mended by the swaps and not sorted by cause. The pipeline model of the patched tree (`make model` there) passes its marked-line runs and shows an older line abandoned when rounds span two lines, which the two built lanes never do.
- The hand-off views are written by `make flow-handoff` and `make eco-handoff`, but they were not read back into a second tool. The three SPEF files of a view hold the same extraction, since the kit has one set of extraction rules.

## Using the repository

The tools the project needs are the sign-off command `signoff` (the project's sign-off, of which only SIGNOFF PASS counts; no project file writes or repeats its checks), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in read_slang), Verilator, Icarus Verilog, KLayout and Python 3. The late change's patch also needs the Python package python-sat (`pip install python-sat`). `make model` also needs the Murphi model checker rumur (`apt-get install rumur`).

The test command is `make test`, which CI runs through `.ci/run`. It runs the reference model's self-tests, checks that the generated bench cases are up to date, runs `signoff run signoff/coloane_scrb.toml --only lock,design,bench,mutants,coverage`, runs the four-state simulation and its negative test, takes the flow from synthesis through global placement with the scan chains stitched, runs the floorplan and scan target check and the supply check of the grid and its fixed instances with their negative tests on that database, and runs `signoff run --early` on it. It took 13 minutes (790 s) on 8 threads from a clean clone of commit 88c1e1a with an empty HOME, beside a 6-thread sign-off run.

`make signoff` takes the flow from a clean checkout through GDS and the hand-off views, writes the feed points, and then runs the project's own checks on the final database and netlist (four-state simulation, scan flush, floorplan and scan targets, supply connectivity, insertion delay, static IR drop, each with its negative test) beside the whole `signoff run signoff/coloane_scrb.toml --record`, with the checks' output in `build/own_checks.log`. At the same time the late change is synthesized and applied to that database as the flow variant eco, up to its global route, with the sign-off run's output in `build/signoff_base.log`. Once that sign-off run and the own checks have ended, the late change is routed, repaired and finished, its views and placement exceptions are written, and `make signoff` runs the own checks on the changed block and `signoff run signoff/coloane_scrb_eco.toml`, which copies the figures that the first run recorded. The late change's routes wait for the first sign-off run, since a route beside a sign-off run was killed for memory in late_5. The flow repairs slew, setup and hold after the clock tree and after global route, routes once to no violation, and then makes a small change on the routed block (`make flow-eco`) that extracts, mends the clock tree and the remaining timing, and routes only the nets it touched. Its steps and their times are in `runs/clean_9.rst` and `runs/clean_10.rst`.

| Command | What it does |
|---|---|
| `make cases` | regenerates the bench cases in `tests/cases` from the reference model |
| `make model-test` | the reference model's self-tests |
| `make bench` | `signoff run --only lock,design,bench` |
| `make function` | the same with mutants and coverage |
| `make model` | the two Murphi protocol models (outside CI) |
| `make four-state`, `make four-state-negative` | the four-state simulation after reset (Icarus), and the same on a copy with one reset removed, which must fail |
| `make four-state-netlist`, `make four-state-netlist-negative` | the same simulation on the final netlist with the kit's cell models, and on a copy whose w_evt_valid register never resets, which must fail |
| `make flow-synth` ... `make flow-final` | the flow, one target for each stage, each keeping its database under `build/flow` |
| `make flow-eco` | the change on the routed block: extraction, clock tree, slew, setup and hold on extracted parasitics, an incremental route of the touched nets, fill cells and flavour swaps |
| `make flow-handoff` | GDS, LEF, timing views at the slow, typical and fast corners, netlist, SPEF for each corner, SDC of each mode and pin order in `build/flow/handoff/base` |
| `make flow-check`, `make flow-check-final` | holds the globally placed or final design and the flow settings to the floorplan and scan targets, and checks the supply grid with every macro's supply pins; on the final design the supply connectivity of every cell |
| `make flow-picture`, `make flow-picture-negative` | a picture of a stage with the cells coloured by unit, and a check that it refuses a missing or unplaced database |
| `make eco-tree` | copies the tracked files to `build/eco/tree` and applies the late change's patches |
| `make eco-synth`, `make eco-patch` | synthesizes the changed RTL as the flow variant eco, and derives the functional patch of the routed block from the two syntheses (`flow/scripts/eco_patch.py`) |
| `make eco` | the late change on the signed-off database: patch, new leaves and scan stitching, repair in both modes, incremental route, fill, swaps, the split of loads that still slew too slowly with its route, final stage and GDS, as the flow variant eco |
| `make eco-handoff`, `make eco-record` | the changed block's hand-off views in `build/flow/handoff/eco`, and its [frozen] table with the figures of the cells it added, removed and moved and the spare room it used |
| `make eco-scan-flush`, `make eco-four-state`, `make eco-floorplan-check`, `make eco-clock-check` | the project's own checks on the changed database and netlist |
| `make eco-signoff` | `signoff run signoff/coloane_scrb_eco.toml` from the root of the patched tree |
| `make flow-clock-check`, `make flow-clock-check-negative` | insertion delay on the final design against the project's 550 ps target, and the same on a copy with one register clocked about 160 ps late, which must fail |
| `make scan-flush`, `make scan-flush-negative` | shifts a pattern through every chain of the final netlist, and the same on a copy with two chains broken |
| `make feed-points` | writes the feed points of the power grid for sign-off |
| `make ir-check`, `make ir-check-negative` | static IR drop of the final database at the workload activity of the final netlist (gate-level run of the bench's workload case), fed at the feed points; the negative test must fail with one feed point a net, with no activity file and with the dump read at the wrong scope |
| `make early` | `signoff run --early` on the globally placed database |
| `make signoff` | all of the above from a clean checkout, then the whole sign-off run of coloane_scrb beside the late change up to its global route, and then the rest of the late change, its views, own checks and sign-off run of coloane_scrb_eco |

`build/` holds every result and is not committed. It may be a link to a folder elsewhere.

## Documents

- `doc/specification.rst`: the design, its units, budgets, memories, floorplan, clocking and size.
- `doc/interface.rst`: ports, packets, registers, events and the rules at every port, enough to verify from.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/physical.rst`: floorplan derivation, power grid, clock tree and flow settings.
- `doc/integration.rst`: what the chip must provide (power feed, clock, placement) and the hand-off views.
- `doc/late_change.rst`: the late change, a failing device per rank, delivered as patches in `eco/`.
- `doc/protocol_models.rst`: the Murphi models, what they found and what they leave out.
- `runs/`: the table of flow runs, the sign-off record `runs/signoff.csv`, and a record of each run that decided something.
