# Coloane-SCRB

Coloane-SCRB is the integrity-checking patrol scrubber of one DDR5 channel. It walks the channel's protected regions against their revisit deadlines, reads each line through the scheduler, checks the line's GF(2^64) MAC without decrypting it, rebuilds a single bad device share from parity and writes it back, and reports corrections and poisoned key domains to the RAS agent. It is one flat block on ASAP7 with one clock of 943 ps (1.06 GHz at the slow corner), 16 SRAM macros and two trial lanes.

![Placed Coloane-SCRB](runs/place_2.png)

The placed block, 433.35 x 86.67 um: the ten line-buffer shares, the correction records and the trial state on the south edge, the region table and the two key maps on the north edge.

**The block is not signed off.** It has been taken through detailed placement. Clock tree, routing, GDS and the whole sign-off run are the next work.

## Targets and results

Bench and mutant figures come from `make function` on commit c9b57b0. Layout figures come from the flow run `runs/place_3.rst`, the flow part of `make test` on a clean checkout of commit 36f7f00. The picture is from `runs/place_2.rst`, whose floorplan is the same.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 24 cycles per clean line | 22.86 | bench `workload`, latency 116 cycles |
| Clean verdict | within 32 cycles of the first beat | 22 worst over all runs | bench, all runs |
| Failing line written back or poisoned | within 256 cycles of the last beat | 234 worst over all runs | bench, all runs (`abandon`) |
| Failing-line rate, every line failing | follows from the lanes | 32 cycles per line | bench `dead` |
| Clock, setup at SS with 5% OCV and 30 ps uncertainty | 943 ps | +5.7 ps slack after placement, ideal clock (estimate) | `runs/place_3.rst` |
| Hold at FF | met | not run | needs the clock tree |
| Standard cells | about 47,000 | 81,770 at synthesis | `runs/place_2.rst` |
| Outline | 5:1, long edges north and south | die 433.35 x 86.67 um, core 411.75 x 82.35 um | `runs/place_3.rst` |
| Starting utilization | 54% | 53.90% (57% after placement) | `runs/place_3.rst` |
| SLVT share | at most 35% of cells | 0.0% after placement | `runs/place_3.rst` |
| Routing layers | M1 to M7 | M7 set as top layer | floorplan check |
| Static IR drop | at most 2% per rail | not run | needs routing |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 15 of 20 in control (75%) | `make function` |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.0% of branches | `signoff run --only coverage` on commit 36f7f00, joins CI at RTL freeze |

## Open items

Every miss stands as a row in `signoff/pending`, with its figure:

- The synthesized netlist has 81,770 cells against the specification's about 47,000. The locked planned size of 94,000 cells is twice the specification's figure, so the sign-off size check would pass where the specification is missed.
- Eight mutants survive the bench (3 of the 30, 5 of the 20 in control), as listed in the specification's Verification section. Two of them sit in in-flight entries and read registers that two lanes never use or that no output reads.
- Clock tree, routing, GDS, IR drop, hold at the fast corner, the scan flush simulation on the final netlist, the four-state simulation and the whole sign-off run have not been run.

## Using the repository

The tools the project needs are the sign-off command `signoff` (the project's sign-off, of which only SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in read_slang), Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs the Murphi model checker rumur (`apt-get install rumur`).

The test command is `make test`, which CI runs through `.ci/run`. It runs the reference model's self-tests, checks that the generated bench cases are up to date, runs `signoff run signoff/coloane_scrb.toml --only lock,design,bench,mutants`, takes the flow from synthesis through detailed placement, runs the floorplan and scan target check and its negative test, and runs `signoff run --early` on the placed database. It took 29 minutes on 8 threads from a clean checkout (`runs/place_3.rst`).

| Command | What it does |
|---|---|
| `make cases` | regenerates the bench cases in `tests/cases` from the reference model |
| `make model-test` | the reference model's self-tests |
| `make bench` | `signoff run --only lock,design,bench` |
| `make function` | the same with mutants |
| `make model` | the two Murphi protocol models (outside CI) |
| `make flow-synth` ... `make flow-place` | the flow, one target for each stage, each keeping its database under `build/flow` |
| `make flow-check` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |

`build/` holds every result and is not committed. It may be a link to a folder elsewhere.

## Documents

- `doc/specification.rst`: the design, its units, budgets, memories, floorplan, clocking and size.
- `doc/interface.rst`: ports, packets, registers, events and the rules at every port, enough to verify from.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/physical.rst`: floorplan derivation, power grid and flow settings.
- `doc/protocol_models.rst`: the Murphi models, what they found and what they leave out.
- `runs/`: the table of flow runs and a record of each run that decided something.
