# Coloane-SCRB

Coloane-SCRB is the integrity-checking patrol scrubber of one DDR5 channel. It walks the channel's protected regions against their revisit deadlines, reads each line through the scheduler, checks the line's GF(2^64) MAC without decrypting it, rebuilds a single bad device share from parity and writes it back, and reports corrections and poisoned key domains to the RAS agent. It is one flat block on ASAP7 with one clock of 943 ps (1.06 GHz at the slow corner), 16 SRAM macros and two trial lanes.

![Coloane-SCRB after global routing](runs/route_1.png)

The block after the clock tree and global routing (run route_1), 433.35 x 86.67 um: the ten line-buffer shares, the correction records and the trial state on the south edge, the region table and the two key maps on the north edge.

**The block is not signed off.** It has been taken through the clock tree and global routing. Detailed routing stopped with 148 violations at the pin rows of the key maps and the region table, where the power grid's straps reach the pins (`runs/route_1.rst`), so there is no GDS and the whole sign-off run has not been made.

**RTL freeze.** The RTL is frozen at commit fd29a92. From there on, each RTL change names in its commit message the report, review finding or failing test that calls for it.

## Targets and results

Bench, mutant and coverage figures come from `make function` on commit fd29a92. Layout figures come from run route_1 (RTL of commit fd29a92, flow of commit 60acbe2), except where a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 24 cycles per clean line | 22.86 | bench `workload`, latency 116 cycles |
| Clean verdict | within 32 cycles of the first beat | 22 worst over all runs | bench, all runs |
| Failing line written back or poisoned | within 256 cycles of the last beat | 256 worst over all runs | bench, all runs (`abandon`) |
| Failing-line rate, every line failing | follows from the lanes | 32 cycles per line | bench `dead` |
| Clock, setup at SS with 5% OCV and 30 ps uncertainty | 943 ps | -0.2 ps after the tree, placement parasitics (estimate) | route_1 |
| Hold at FF with 8 ps uncertainty | met | +9.0 ps after the tree, placement parasitics (estimate); not run on a routed database | route_1 |
| Standard cells | about 47,000 | 81,766 at synthesis, 88,125 at global route | route_1 |
| Outline | 5:1, long edges north and south | die 433.35 x 86.67 um (37,558 um2), core 411.75 x 82.35 um (33,908 um2) | route_1 |
| Starting utilization | 54% | 53.90% | route_1 |
| SLVT share | at most 35% of cells | 0.5% at global route | route_1 |
| Routing layers | M1 to M7 | M2 to M7 used, no overflow at global route | route_1 |
| Detailed routing | no violation | 148 after 13 passes, stopped | route_1 |
| Port registers at the mean clock arrival | within 5% of the period (47 ps) | up to +72.2 ps after the tree, 77 of 580 beyond 47 ps, all in the event queue by the west edge (placement parasitics) | route_1, `scripts/clock_check.tcl` |
| Clock insertion delay | at most 550 ps (plan) | 512.8 ps, mean arrival 440.0 ps (placement parasitics) | route_1, `scripts/clock_check.tcl` |
| Static IR drop | at most 2% per rail | not run | needs a routed database |
| Scan | 8 chains, balanced, none ending on a synchronizer | 8 chains of 1,430, flush passes on the global-routed netlist | route_1 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%), 19 of 20 in control (95%) | `make function` |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.0% of branches | `make function`, in CI since the freeze |

## Open items

Every miss stands as a row in `signoff/pending`, with its figure:

- Detailed routing does not converge. The straps of the SRAM grid on M5 and of the core grid on M6 reach the pin rows of the wide views, and must be cut back before the next run.
- The sign-off check `rtl` cannot pair 13 flip-flops of the trial unit's age matrix with the RTL, because Yosys keeps the matrix as a memory and names its flip-flops by word. The global-routed netlist equals the synthesized one (check equiv), and the bench passes on both (check gatesim). The matrix is to be declared packed at the next synthesis.
- The synthesized netlist has 81,766 cells against the specification's about 47,000. The locked planned size of 94,000 cells is twice the specification's figure, so the sign-off size check passes where the specification is missed (row `size-limit`).
- After the tree's hooks, 77 registers on the west edge's event port are clocked up to 72 ps after the mean arrival. The hook had moved port registers there up to their leaves' parent net, which then carried 47 loads and slowed every leaf below it (row `clock-check`).
- Three mutants survive the bench (2 of the 30, 1 of the 20 in control), each argued as equivalent in the specification's Verification section.
- Not run, for want of a routed database: extraction, timing with routed parasitics in both modes, hold at the fast corner, antennas, IR drop, DRC, LVS, power, the hand-off views, the clock check and scan flush on the final netlist, and the whole sign-off run. `make signoff` has not been run from a clean checkout.

## Using the repository

The tools the project needs are the sign-off command `signoff` (the project's sign-off, of which only SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in read_slang), Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs the Murphi model checker rumur (`apt-get install rumur`).

The test command is `make test`, which CI runs through `.ci/run`. It runs the reference model's self-tests, checks that the generated bench cases are up to date, runs `signoff run signoff/coloane_scrb.toml --only lock,design,bench,mutants,coverage`, runs the four-state simulation and its negative test, takes the flow from synthesis through detailed placement, runs the floorplan and scan target check and its negative test, and runs `signoff run --early` on the placed database. It took 36 minutes on 8 threads from a clean checkout of commit 04d1a59 with an empty HOME.

`make signoff` takes the flow from a clean checkout through GDS and the hand-off views, writes the feed points, runs the project's own checks on the final database and netlist (four-state simulation, scan flush, floorplan and scan targets, clock targets, each with its negative test) and then the whole `signoff run signoff/coloane_scrb.toml --record`. It has not been run to its end. In run route_1, synthesis through global routing took 63 minutes on 6 threads (synthesis 5, floorplan 4, placement 15, clock tree 9, global routing 30), and pin access and the first four passes of detailed routing took 2 hours 10 minutes on 12 threads (`runs/route_1.rst`).

| Command | What it does |
|---|---|
| `make cases` | regenerates the bench cases in `tests/cases` from the reference model |
| `make model-test` | the reference model's self-tests |
| `make bench` | `signoff run --only lock,design,bench` |
| `make function` | the same with mutants and coverage |
| `make model` | the two Murphi protocol models (outside CI) |
| `make four-state`, `make four-state-negative` | the four-state simulation after reset (Icarus), and the same on a copy with one reset removed, which must fail |
| `make flow-synth` ... `make flow-final` | the flow, one target for each stage, each keeping its database under `build/flow` |
| `make flow-handoff` | GDS, LEF, timing views, netlist, SPEF, SDC and pin order in `build/flow/handoff` |
| `make flow-check`, `make flow-check-final` | holds the placed or final design and the flow settings to the floorplan and scan targets |
| `make flow-clock-check`, `make flow-clock-check-negative` | insertion delay and port-register clock offsets on the final design, and the same on a copy with one port register clocked late |
| `make scan-flush`, `make scan-flush-negative` | shifts a pattern through every chain of the final netlist, and the same on a copy with two chains broken |
| `make feed-points` | writes the feed points of the power grid for sign-off |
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
