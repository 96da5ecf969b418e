# Coloane-SCRB

Coloane-SCRB is the integrity-checking patrol scrubber of one DDR5 channel. It walks the channel's protected regions against their revisit deadlines, reads each line through the scheduler, checks the line's GF(2^64) MAC without decrypting it, rebuilds a single bad device share from parity and writes it back, and reports corrections and poisoned key domains to the RAS agent. It is one flat block on ASAP7 with one clock of 943 ps (1.06 GHz at the slow corner), 16 SRAM macros and two trial lanes.

![Coloane-SCRB after run eco_2](runs/eco_2.png)

The routed block of run eco_2, 433.35 x 86.67 um: the ten line-buffer shares, the correction records and the trial state in the south row, the region table and the two key maps on the north edge, filler cells between them.

**The block is not signed off.** Run eco_2 is one `make signoff` from a clean clone of commit d38b5b5: synthesis, the power grid of the study grid_1 (`runs/grid_1.rst`), placement, clock tree, a first detailed route of two passes, the engineering change on the routed block with a second detailed route, GDS, the own checks and the whole sign-off run (`runs/eco_2.rst`). Routing, DRC and LVS found no fault, setup is met, and static IR drop is within 2% in the project's own check. Hold misses by 2.1 ps at FF on four scan-input endpoints. The power and IR groups of sign-off stop on the locked macro names.

**RTL freeze.** The RTL is frozen at commit fd29a92. From there on, each RTL change names in its commit message the report, review finding or failing test that calls for it.

## Targets and results

Layout figures come from run eco_2, one `make signoff` from a clean clone of commit d38b5b5, and the whole sign-off run in it, whose figures are in `runs/signoff.csv`. Bench, mutant and coverage figures are from the same sign-off run. Later commits change only checks, documents and comments.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 24 cycles per clean line | 22.86 | bench `workload`, latency 116 cycles |
| Clean verdict | within 32 cycles of the first beat | 22 worst over all runs | bench, all runs |
| Failing line written back or poisoned | within 256 cycles of the last beat | 256 worst over all runs | bench, all runs (`abandon`) |
| Failing-line rate, every line failing | follows from the lanes | 32 cycles per line | bench `dead` |
| Clock, setup at SS with 5% OCV and 30 ps uncertainty | 943 ps | +3.8 ps | eco_2, sign-off |
| Hold with 8 ps uncertainty | met at every corner | -2.1 ps at FF on four scan-input endpoints, in both modes | eco_2, sign-off |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met | eco_2, sign-off |
| Standard cells | about 47,000 | 81,888 at synthesis, 89,571 in the final database | eco_2 |
| Outline | 5:1, long edges north and south | die 433.35 x 86.67 um (37,558 um2), core 411.75 x 82.35 um (33,908 um2) | eco_2 |
| Starting utilization | 54% | 53.94% | eco_2, `make flow-check-final` |
| SLVT share | at most 35% of cells | 0.5% (484 of 89,571 cells) | eco_2, `make flow-check-final` |
| Routing layers | M1 to M7 | M2 to M7 | eco_2, sign-off |
| Routing, DRC, LVS | no violation | none found | eco_2, sign-off |
| Antennas | no violation | none found by the flow's check; sign-off has no antenna rules for the kit | eco_2 |
| Port registers at the mean clock arrival | within 5% of the period (47.2 ps) | met in sign-off at every corner; worst -29.7 ps in the project's check at SS | eco_2, sign-off and `make flow-clock-check` |
| Clock insertion delay | at most 550 ps (plan) | 533.7 ps at SS | eco_2, `make flow-clock-check` |
| Clock-pin slew at TT | at most 60 ps | met | eco_2, sign-off |
| Static IR drop | at most 2% per rail | 8.7 mV on VDD (1.24% of 0.70 V) and 7.0 mV on VSS (1.00%) | eco_2, `make ir-check` |
| Scan | 8 chains, balanced, none ending on a synchronizer | 8 chains of 1,430 or 1,431, flush passes on the final netlist | eco_2, `make scan-flush` |
| Equivalence, gate-level bench | netlists equal the RTL | equiv and rtl pass, gatesim 24 of 24 on both netlists | eco_2, sign-off |
| Mutants | 85% of 30, 70% of 20 in control | mutants group passes | eco_2, sign-off |
| Coverage | 90% of lines and branches | coverage group passes | eco_2, sign-off; in CI since the freeze |

## Open items

Every miss stands as a row in `signoff/pending`, with its figure:

- Hold misses by 2.1 ps at FF on four scan-input endpoints in both modes. The second detailed route moved hold by up to 17.1 ps against the repair's 15 ps margin, and a flavour swap cannot add delay to a path of LVT cells. A hold buffer each and an incremental route would mend them.
- The first detailed route is bounded to two passes. A bound of one pass has not been tried.
- Static IR drop meets 2% per rail in the project's own check (eco_2). The solver puts each SRAM's current into one node a net, and the check does not name the pins without activity from the workload run.
- Power and IR drop are not measured by sign-off. The locked power figures name the kit masters fakeram_256x128 and fakeram7_64x256, which the layout cannot hold, since a FinFET memory cannot be turned by 90 degrees and the design uses their same-capacity wide views under their own names. The sign-off power and IR checks stop on that before they run, and `make ir-check` stands in.
- The synthesized netlist has 81,974 cells against the specification's about 47,000. The locked planned size of 94,000 cells is twice the specification's figure, so the sign-off size check passes where the specification is missed (row `size-limit`).
- Three mutants survive the bench (2 of the 30, 1 of the 20 in control), each argued as equivalent in the specification's Verification section.
- The port budgets count from the mean clock arrival that the constraints find when they are read. The engineering change of eco_1 read them before its first extraction, so its repair of port paths worked against a mean without wires. The script and the hand-off views now read them after the parasitics. The clock-tree hook reads them once, before its own changes to the tree, which moves that mean by a few picoseconds, and eco_2 ran it unchanged.
- `make signoff` ran in one piece in run eco_2 in 5 hours 22 minutes on 13 threads, which leaves little of a working session for anything else.

## Using the repository

The tools the project needs are the sign-off command `signoff` (the project's sign-off, of which only SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in read_slang), Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs the Murphi model checker rumur (`apt-get install rumur`).

The test command is `make test`, which CI runs through `.ci/run`. It runs the reference model's self-tests, checks that the generated bench cases are up to date, runs `signoff run signoff/coloane_scrb.toml --only lock,design,bench,mutants,coverage`, runs the four-state simulation and its negative test, takes the flow from synthesis through detailed placement, runs the floorplan and scan target check and its negative test, and runs `signoff run --early` on the placed database. It took 36 minutes on 8 threads from a clean checkout of commit 04d1a59 with an empty HOME.

`make signoff` takes the flow from a clean checkout through GDS and the hand-off views, with the engineering change on the routed block (`make flow-eco`), writes the feed points, and then runs the project's own checks on the final database and netlist (four-state simulation, scan flush, floorplan and scan targets, clock targets, static IR drop, each with its negative test) beside the whole `signoff run signoff/coloane_scrb.toml --record`, with the checks' output in `build/own_checks.log`. In run eco_2, from a clean clone with `FLOW_CORES=13 SIGNOFF_CORES=10`, it took 5 hours 22 minutes: synthesis 5 minutes, floorplan and placement 15, clock tree 6, global route 15, the first detailed route 1 hour 20 minutes (peak 33.5 GB), the engineering change 2 hours 33 minutes (peak 35.9 GB), the final stage and hand-off views 14 minutes and the checks beside the sign-off run about 35 minutes (`runs/eco_2.rst`).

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
