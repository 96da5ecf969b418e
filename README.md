# Coloane-SCRB

Coloane-SCRB is the integrity-checking patrol scrubber of one DDR5 channel. It walks the channel's protected regions against their revisit deadlines, reads each line through the scheduler, checks the line's GF(2^64) MAC without decrypting it, rebuilds a single bad device share from parity and writes it back, and reports corrections and poisoned key domains to the RAS agent. It is one flat block on ASAP7 with one clock of 943 ps (1.06 GHz at the slow corner), 16 SRAM macros and two trial lanes.

![Coloane-SCRB after the engineering change](runs/eco_1.png)

The routed block after the engineering change eco_1, 433.35 x 86.67 um: the ten line-buffer shares, the correction records and the trial state on the south edge, the region table and the two key maps on the north edge, filler cells between them.

**The block is not signed off.** Run route_2 took it to a routed, streamed GDS. The engineering change eco_1 then mended its clock tree, slew, setup and hold on extracted parasitics and routed it again (`runs/eco_1.rst`). The whole sign-off run on eco_1 met setup, the port-register and clock-pin targets and every slew limit, and missed hold by 0.6 ps on one path. Its database, however, fails routing, DRC and LVS: the change wrote it after extracting it, which rewrote the router's wires and dropped their patches. The script is mended but has not been run again. Since eco_1 the flow draws a stronger power grid for the IR limit (`runs/grid_1.rst`, commit 3f9dffb) and stops the first detailed route after two passes (commit d38b5b5). The figures below come from the flow before both.

**RTL freeze.** The RTL is frozen at commit fd29a92. From there on, each RTL change names in its commit message the report, review finding or failing test that calls for it.

## Targets and results

Layout figures come from the engineering change eco_1 on run route_2 (RTL of commit b4cb116, flow of commit 3565ae2, change scripts of commit 5c6cbdc in the earlier form that `runs/eco_1.rst` describes) and the whole sign-off run on its final database, whose figures are in `runs/signoff.csv`. Bench, mutant and coverage figures are from the same sign-off run, on the present RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 24 cycles per clean line | 22.86 | bench `workload`, latency 116 cycles |
| Clean verdict | within 32 cycles of the first beat | 22 worst over all runs | bench, all runs |
| Failing line written back or poisoned | within 256 cycles of the last beat | 256 worst over all runs | bench, all runs (`abandon`) |
| Failing-line rate, every line failing | follows from the lanes | 32 cycles per line | bench `dead` |
| Clock, setup at SS with 5% OCV and 30 ps uncertainty | 943 ps | +0.06 ps (TT +128.1, FF +186.2) | eco_1, sign-off |
| Hold with 8 ps uncertainty | met at every corner | -0.6 ps at FF on one scan path, in both modes; TT +3.2 ps, SS +7.5 ps | eco_1, sign-off |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met | eco_1, sign-off |
| Standard cells | about 47,000 | 81,974 at synthesis, 88,777 in the final database | route_2, eco_1 |
| Outline | 5:1, long edges north and south | die 433.35 x 86.67 um (37,558 um2), core 411.75 x 82.35 um (33,908 um2) | route_2 |
| Starting utilization | 54% | 53.93% | route_2 |
| SLVT share | at most 35% of cells | 0.6% (560 of 88,777 cells) | eco_1, `make flow-check-final` |
| Routing layers | M1 to M7 | M2 to M7 | eco_1, sign-off |
| Routing, DRC, LVS | no violation | the change's detailed route ended with none, but the database written after extraction has 36,467 router markers, 25,542 judged DRC markers and seven M2 pieces missing from the GDS; route_2 passed all three | eco_1, sign-off |
| Antennas | no violation | none found by the flow's check; sign-off has no antenna rules for the kit | eco_1 |
| Port registers at the mean clock arrival | within 5% of the period (47.2 ps) | met in sign-off at every corner; worst -28.7 ps in the project's check at SS | eco_1, sign-off and `make flow-clock-check` |
| Clock insertion delay | at most 550 ps (plan) | 503.1 ps at SS | eco_1, `make flow-clock-check` |
| Clock-pin slew at TT | at most 60 ps | met | eco_1, sign-off |
| Static IR drop | at most 2% per rail | 21.9 mV on VDD (3.13% of 0.70 V) and 43.2 mV on VSS (6.17%) at 41.7 mW, worst at the trial-state register files and next at the other memories | eco_1, `make ir-check` |
| Scan | 8 chains, balanced, none ending on a synchronizer | 8 chains of 1,430 or 1,431, flush passes on the final netlist | eco_1, `make scan-flush` |
| Equivalence, gate-level bench | netlists equal the RTL | equiv and rtl pass, gatesim 24 of 24 on both netlists | eco_1, sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%), 19 of 20 in control (95%) | eco_1, sign-off |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.0% of branches | eco_1, sign-off; in CI since the freeze |

## Open items

Every miss stands as a row in `signoff/pending`, with its figure:

- Hold misses by 0.6 ps at FF on one scan path of the trial unit, in both modes. The engineering change met setup and hold on the old wires, but the second detailed route of the whole block moved every path by a few picoseconds. Flavour swaps mended the setup misses that this left, and cannot add delay to a path of LVT cells.
- Routing, DRC and LVS fail on eco_1's database: 36,467 markers of the router's checker, 25,542 judged DRC markers (most of them V1 enclosure by M2) and seven M2 pieces missing from the GDS. The change's detailed route had ended with none. The session wrote its database after extracting it, which rewrote the router's wires and dropped their patches. The script now writes the database before the extraction and swaps flavours in a session of its own, but has not been run since; it takes about 2.5 hours.
- Static IR drop: the project's own check reads 3.13% on VDD and 6.17% on VSS against the 2% limit, worst at the SRAMs, whose current reaches the grid through few straps. The solver puts each SRAM's current into one node a net, which sharpens the peak at the macro, but standard cells beside the trial-state register files still read up to 39.8 mV on VSS. The flow now draws the grid of variant v18m of the study grid_1, which read about 9 mV on each rail on eco_1's wires; the table's figure is from the grid before it.
- Power and IR drop are not measured by sign-off. The locked power figures name the kit masters fakeram_256x128 and fakeram7_64x256, which the layout cannot hold, since a FinFET memory cannot be turned by 90 degrees and the design uses their same-capacity wide views under their own names. The sign-off power and IR checks stop on that before they run, and `make ir-check` stands in.
- The synthesized netlist has 81,974 cells against the specification's about 47,000. The locked planned size of 94,000 cells is twice the specification's figure, so the sign-off size check passes where the specification is missed (row `size-limit`).
- Three mutants survive the bench (2 of the 30, 1 of the 20 in control), each argued as equivalent in the specification's Verification section.
- The port budgets count from the mean clock arrival that the constraints find when they are read. The engineering change of eco_1 read them before its first extraction, so its repair of port paths worked against a mean without wires. The script and the hand-off views now read them after the parasitics. The clock-tree hook reads them once, before its own changes to the tree, which moves that mean by a few picoseconds; it is unchanged, since its stage has not been run again.
- `make signoff` has not been run from a clean checkout in one piece.

## Using the repository

The tools the project needs are the sign-off command `signoff` (the project's sign-off, of which only SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in read_slang), Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs the Murphi model checker rumur (`apt-get install rumur`).

The test command is `make test`, which CI runs through `.ci/run`. It runs the reference model's self-tests, checks that the generated bench cases are up to date, runs `signoff run signoff/coloane_scrb.toml --only lock,design,bench,mutants,coverage`, runs the four-state simulation and its negative test, takes the flow from synthesis through detailed placement, runs the floorplan and scan target check and its negative test, and runs `signoff run --early` on the placed database. It took 36 minutes on 8 threads from a clean checkout of commit 04d1a59 with an empty HOME.

`make signoff` takes the flow from a clean checkout through GDS and the hand-off views, with the engineering change on the routed block (`make flow-eco`), writes the feed points, runs the project's own checks on the final database and netlist (four-state simulation, scan flush, floorplan and scan targets, clock targets, static IR drop, each with its negative test) and then the whole `signoff run signoff/coloane_scrb.toml --record`. It has not been run from a clean checkout in one piece. In runs route_2 and eco_1 its steps took about 7 hours: synthesis 6 minutes, floorplan and placement 25 minutes and the clock tree 10 minutes on 12 threads, global routing 26 minutes and detailed routing 2 hours 8 minutes on 13 threads (peak 33 GB), the engineering change 2 hours 33 minutes on 11 threads (peak 35 GB, most of it a second detailed route of the whole block), the final stage 9 minutes, the project's own checks 27 minutes and the whole sign-off run 35 minutes on 10 threads (`runs/route_2.rst`, `runs/eco_1.rst`).

| Command | What it does |
|---|---|
| `make cases` | regenerates the bench cases in `tests/cases` from the reference model |
| `make model-test` | the reference model's self-tests |
| `make bench` | `signoff run --only lock,design,bench` |
| `make function` | the same with mutants and coverage |
| `make model` | the two Murphi protocol models (outside CI) |
| `make four-state`, `make four-state-negative` | the four-state simulation after reset (Icarus), and the same on a copy with one reset removed, which must fail |
| `make flow-synth` ... `make flow-final` | the flow, one target for each stage, each keeping its database under `build/flow` |
| `make flow-eco` | the engineering change on the routed block: clock tree, slew, setup and hold on extracted parasitics, a second detailed route, fill cells and flavour swaps |
| `make flow-handoff` | GDS, LEF, timing views, netlist, SPEF, SDC and pin order in `build/flow/handoff` |
| `make flow-check`, `make flow-check-final` | holds the placed or final design and the flow settings to the floorplan and scan targets |
| `make flow-clock-check`, `make flow-clock-check-negative` | insertion delay and port-register clock offsets on the final design, and the same on a copy with one port register clocked late |
| `make scan-flush`, `make scan-flush-negative` | shifts a pattern through every chain of the final netlist, and the same on a copy with two chains broken |
| `make feed-points` | writes the feed points of the power grid for sign-off |
| `make ir-check`, `make ir-check-negative` | static IR drop of the final database at the workload activity of the final netlist (gate-level run of the bench's workload case), fed at the feed points; the negative test must fail with one feed point a net, with no activity file and with the dump read at the wrong scope |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | all of the above from a clean checkout, then the whole sign-off run |

`build/` holds every result and is not committed. It may be a link to a folder elsewhere.

## Documents

- `doc/specification.rst`: the design, its units, budgets, memories, floorplan, clocking and size.
- `doc/interface.rst`: ports, packets, registers, events and the rules at every port, enough to verify from.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/physical.rst`: floorplan derivation, power grid, clock tree and flow settings.
- `doc/integration.rst`: what the chip must provide (power feed, clock, placement) and the hand-off views.
- `doc/protocol_models.rst`: the Murphi models, what they found and what they leave out.
- `runs/`: the table of flow runs, the sign-off record `runs/signoff.csv`, and a record of each run that decided something.
