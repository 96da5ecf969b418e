# Coloane-SCRB

Coloane-SCRB is the integrity-checking patrol scrubber of one DDR5 channel. It walks the channel's protected regions against their revisit deadlines, reads each line through the scheduler, checks the line's GF(2^64) MAC without decrypting it, rebuilds a single bad device share from parity and writes it back, and reports corrections and poisoned key domains to the RAS agent. It is one flat block on ASAP7 with one clock of 943 ps (1.06 GHz at the slow corner), 16 SRAM macros and two trial lanes.

![Coloane-SCRB after routing](runs/route_2.png)

The routed block of run route_2, 433.35 x 86.67 um: the ten line-buffer shares, the correction records and the trial state on the south edge, the region table and the two key maps on the north edge, filler cells between them.

**The block is not signed off.** Run route_2 took it to a routed, streamed GDS with no routing, DRC or LVS violation, and the whole sign-off run on it failed on timing (setup, hold at the fast corner, port-register clock offsets, clock slew), on slew, and on power and IR drop, which could not run (`runs/route_2.rst`). No ECO has been run yet.

**RTL freeze.** The RTL is frozen at commit fd29a92. From there on, each RTL change names in its commit message the report, review finding or failing test that calls for it.

## Targets and results

Layout figures come from run route_2 (RTL of commit b4cb116, flow of commit 3565ae2) and its whole sign-off run, whose figures are in `runs/signoff.csv`. Bench, mutant and coverage figures are from the same run and from `make function` on the present RTL, which differ in nothing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 24 cycles per clean line | 22.86 | bench `workload`, latency 116 cycles |
| Clean verdict | within 32 cycles of the first beat | 22 worst over all runs | bench, all runs |
| Failing line written back or poisoned | within 256 cycles of the last beat | 256 worst over all runs | bench, all runs (`abandon`) |
| Failing-line rate, every line failing | follows from the lanes | 32 cycles per line | bench `dead` |
| Clock, setup at SS with 5% OCV and 30 ps uncertainty | 943 ps | -19.7 ps, 17 endpoints (TT +120.1, FF +178.9) | route_2, sign-off |
| Hold with 8 ps uncertainty | met at every corner | -27.9 ps at FF on 194 endpoints, -8.5 ps at TT, -0.8 ps at SS | route_2, sign-off |
| Slew | Liberty's and the SDC's limits | 320 ps exceeded on 88 pins at SS, 103 at FF (worst 394.2 ps) | route_2, sign-off |
| Standard cells | about 47,000 | 81,974 at synthesis, 87,450 in the final database | route_2 |
| Outline | 5:1, long edges north and south | die 433.35 x 86.67 um (37,558 um2), core 411.75 x 82.35 um (33,908 um2) | route_2 |
| Starting utilization | 54% | 53.93% | route_2 |
| SLVT share | at most 35% of cells | 0.6% | route_2, `make flow-check-final` |
| Routing layers | M1 to M7 | M2 to M7, no overflow at global route | route_2 |
| Routing, DRC, LVS | no violation | none: router 0 after 9 passes, sign-off drc (258 rules) and lvs pass | route_2, sign-off |
| Antennas | no violation | none found by the flow's check; sign-off has no antenna rules for the kit | route_2 |
| Port registers at the mean clock arrival | within 5% of the period (47.2 ps) | up to 64.5 ps in sign-off (150 of 596 at TT and FF), +67.7 ps in the project's check at SS | route_2, sign-off and `scripts/clock_check.tcl` |
| Clock insertion delay | at most 550 ps (plan) | 507.6 ps, mean arrival 439.9 ps at SS | route_2, `scripts/clock_check.tcl` |
| Clock-pin slew at TT | at most 60 ps | 180.6 ps on the worst of 25 pins over | route_2, sign-off |
| Static IR drop | at most 2% per rail | not measured: sign-off's power and IR checks stop on the locked macro names | route_2 |
| Scan | 8 chains, balanced, none ending on a synchronizer | 8 chains of 1,430 or 1,431, flush passes on the final netlist | route_2, `make scan-flush` |
| Equivalence, gate-level bench | netlists equal the RTL | equiv and rtl pass, gatesim 24 of 24 on both netlists | route_2, sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%), 19 of 20 in control (95%) | route_2, sign-off |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.0% of branches | route_2, sign-off; in CI since the freeze |

## Open items

Every miss stands as a row in `signoff/pending`, with its figure:

- Timing after routing: setup misses by 19.7 ps at SS, hold by 27.9 ps at FF on 194 endpoints, and 88 to 103 pins exceed the 320 ps slew limit. They need an ECO on the routed database with sign-off's parasitics, which has not been run.
- Port registers: with routed parasitics, 150 of them lie up to 64.5 ps from the mean clock arrival (limit 47.2 ps), the trial unit's write-back data registers worst, where the estimate after the tree had put all within 21.3 ps. The port-register step is to be repeated on the routed database. 25 flip-flop clock pins have more than 60 ps of slew at TT.
- Power and IR drop are not measured. The locked power figures name the kit masters fakeram_256x128 and fakeram7_64x256, which the layout cannot hold, since a FinFET memory cannot be turned by 90 degrees and the design uses their same-capacity wide views under their own names. The sign-off power and IR checks stop on that before they run.
- The synthesized netlist has 81,974 cells against the specification's about 47,000. The locked planned size of 94,000 cells is twice the specification's figure, so the sign-off size check passes where the specification is missed (row `size-limit`).
- Three mutants survive the bench (2 of the 30, 1 of the 20 in control), each argued as equivalent in the specification's Verification section.
- The hand-off views (`make flow-handoff`) have not been written, and `make signoff` has not been run from a clean checkout.

## Using the repository

The tools the project needs are the sign-off command `signoff` (the project's sign-off, of which only SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in read_slang), Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs the Murphi model checker rumur (`apt-get install rumur`).

The test command is `make test`, which CI runs through `.ci/run`. It runs the reference model's self-tests, checks that the generated bench cases are up to date, runs `signoff run signoff/coloane_scrb.toml --only lock,design,bench,mutants,coverage`, runs the four-state simulation and its negative test, takes the flow from synthesis through detailed placement, runs the floorplan and scan target check and its negative test, and runs `signoff run --early` on the placed database. It took 36 minutes on 8 threads from a clean checkout of commit 04d1a59 with an empty HOME.

`make signoff` takes the flow from a clean checkout through GDS and the hand-off views, writes the feed points, runs the project's own checks on the final database and netlist (four-state simulation, scan flush, floorplan and scan targets, clock targets, each with its negative test) and then the whole `signoff run signoff/coloane_scrb.toml --record`. It has not been run from a clean checkout in one piece. In run route_2 its steps took about 4 hours: synthesis 6 minutes, floorplan and placement 25 minutes and the clock tree 10 minutes on 12 threads, global routing 26 minutes and detailed routing 2 hours 8 minutes on 13 threads (peak 33 GB), the final stage 9 minutes, the project's own checks 10 minutes and the whole sign-off run 29 minutes on 10 threads (`runs/route_2.rst`).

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
