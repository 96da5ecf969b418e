Run clean_6: the mended RTL laid out and signed off
===================================================

clean_6 builds the block from the RTL of commit 889629a, which mends the correction event sent twice and the worst revisit time lost at reset. It started as ``make -k signoff FLOW_CORES=13 SIGNOFF_CORES=10`` on a clean clone of 889629a with an empty ``build/`` at 03:26:56. The clone was moved forward four times while it ran, each time to a commit of the main line:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Time
     - Commit
     - What changed, and what it meant for the run
   * - 03:56
     - f647f9b
     - The bench's two new checks, the documents and the supply check of ``make flow-check``. No flow stage reads these files. The flow was in its first detailed route.
   * - 07:04
     - e932d99
     - The slew split in the change on the routed block. The run went on from that stage, after the first sign-off had failed on slew.
   * - 07:30
     - 6327241
     - The climb of the hold swaps up the clock tree, in the swap step, which had not started yet.
   * - 08:38
     - fe331cc
     - The capture leaf of a memory's pin in the same step. The swap step ran again alone on the route it had just read, and the stages after it followed.

Every stage before the change on the routed block ran once, and none of their inputs changed afterwards. The flow repeats at a fixed thread count, so ``make signoff`` at fe331cc or later rebuilds the database that signed off. Sign-off gave **SIGNOFF PASS for coloane_scrb at 09:14** (28 groups passed, 6 not applicable), 5 h 47 min after the start. The late change was not applied to this database (see the last section).

First pass
----------

Up to the first sign-off the run made these steps.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Stage
     - Time
     - Note
   * - synthesis to global route
     - 30 min
     - 81,819 cells at synthesis
   * - detailed route
     - 56 min
     - 29,924 violations after pass 0, then 4,417, 3,083, 147 and 0; peak 34.7 GB
   * - change on the routed block
     - 18 min
     - 596 port registers, 259 hold buffers and 2 drivers resized in four rounds, 1,075 nets routed again
   * - route after the change
     - 77 min
     - attempt 1 stopped with DRT-1231 on ``u_sequencer/u_inflight_table/g_entry[7].tag[2]$_DFF_P_/SI``, attempt 2 routed to no violation
   * - swaps, final stage, views, sign-off
     - 22 min
     - setup -25.7 to +6.9 ps and hold -0.8 to +0.4 ps on the flow's extraction

The first sign-off failed one group::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 39 pins over; worst u_trial_unit/_11196_/A1 0.3881 ns (at most 0.32)
           fail slew/func/FF: 48 pins over; worst u_trial_unit/_11196_/A1 0.4345 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   SIGNOFF FAIL coloane_scrb (not signed off): 27 passed; failed: electrical

Most of the pins hang on one net, ``net9583``, from the placement buffer ``place9592`` (BUFx24) to 66 loads of the trial unit's word select. Its loads spread over 22 by 22 um and its wire, routed low, carries 27 fF and about 10 kOhm in all. The driver's edge is 28 ps, and the far loads see 388 ps at SS and 434 ps at FF. The flow's own extraction at the start of the change on the routed block showed the same 388 ps. ``repair_design`` there found 43 slew violations and inserted 36 buffers, but left this net, since it reads the wire of a routed net from its estimate. The flow's later slew check looks at register data pins only, and these are gate inputs. The other failing pins were on a BUFx5 to 16 loads and on a BUFx2 at the end of a 67 um wire.

Cause and fix
-------------

The change on the routed block now reads the pins past a split limit from the extraction after ``repair_design`` (e932d99). A net of eight loads or more has its loads parted by place into groups of at most eight, each behind a BUFx4 at its centre. A smaller net takes the next drive strength of its driver. The limit is 260 ps at SS, since the fast corner read 12% more on these nets. In the rerun the step split 92 nets with 73 buffers and resized 61 drivers. The four rounds then added 296 hold buffers, and 1,403 nets were routed again. The route stopped once more with DRT-1231 on the same pin and routed to no violation in its second attempt (10,792 violations after pass 0, then 1,485, 1,179, 11 and 0).

The swaps then read -27.1 ps of setup and -0.1 ps of hold. Hold stayed at -0.1 ps, and the second sign-off failed hold at FF by 0.15 ps on one path, from ``u_trial_unit/decision_valid`` to ``wen_in`` of the trial-state memory ``u_trial_state_high``. It passed electrical. The swap step looked for the capture leaf of a hold endpoint through the cell's CLK pin, which a memory does not have. It now takes the buffer on the cell's clock net (fe331cc), and it keeps a leaf's swap only if no setup endpoint fails by it. Run alone on the same route, the step swapped the buffers of ``sram_clock_15`` and ``sram_clock_9`` to SLVT::

   [INFO FLW-0953] leaf sram_clock_15 to SLVT: 4 to 2 endpoints within 2.0 ps, worst -0.1 to 1.9 ps
   [INFO FLW-0953] leaf sram_clock_9 to SLVT: 2 to 0 endpoints within 2.0 ps, worst 1.9 to 2.6 ps
   worst slack max 5.2
   worst slack min 2.6

The climb up the tree (6327241) found nothing to do on this route. On the first pass's route, tried on a copy, it took the worst hold from +0.4 to +4.2 ps with one branch buffer in SLVT.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - first pass
     - final
   * - setup WNS at SS
     - +6.9 ps
     - +5.2 ps
   * - hold WNS at FF
     - +0.4 ps
     - +2.6 ps
   * - slew at SS, TT and FF
     - 39, 47 and 48 pins over, worst 434.5 ps
     - met
   * - power at the workload, typical corner
     - 123.5 mW
     - 123.5 mW, 2.2 mW of it leakage
   * - static drop, worst rail
     - 8.65 mV (1.24%)
     - 8.65 mV (1.24%)
   * - placed cells
     - 88,587
     - 88,697, 615 in SLVT (0.7%)
   * - wire
     - 690,025 um
     - 687,170 um
   * - clock-pin slew at TT
     -
     - 41.3 ps
   * - mutants, coverage
     - 28 of 30, 19 of 20; 99.7% and 99.0%
     - the same

The own checks ran beside the final sign-off and ended at 09:20, 5 h 53 min after the start, and ``make -k signoff-base`` ended with status 0. The four-state simulation, the scan flush (eight chains of 1,431), the floorplan check, the supply check of every cell, the clock check (483.7 ps against 550 ps) and the IR check (8.7 mV on VDD, 1.24%, and 7.8 mV on VSS, 1.11%) passed, each with its negative test.

``signoff run signoff/coloane_scrb.toml --release -j 6`` on the same tree and database ran from 09:22 to 09:43 beside a CI check and gave SIGNOFF PASS with 29 groups passed, the record group among them, and nothing open.

What failed or was not checked
------------------------------

* The run took 5 h 47 min to SIGNOFF PASS, with two sign-offs that failed and a rerun of the change on the routed block and its route. A ``make signoff`` at fe331cc makes each step once, about 3 h 25 min to SIGNOFF PASS by the times above, but no single run has shown that yet.
* The late change was not applied to clean_6's database. Its patch stopped at 06:52 in the first pass, since this machine lacked the Python package python-sat, which the README names. The late change's bench, mutant and coverage groups pass on the patched tree at f647f9b (15 of 15 bench items, the same three surviving mutants), and its patches apply to the mended tree. coloane_scrb_eco has no sign-off on this database.
* Every route after a change stops once with DRT-1231, now on the scan input of ``g_entry[7].tag[2]``, and its second attempt costs about 40 minutes.
* Hold at FF is +2.6 ps in sign-off, under the 4 to 6 ps that flat timing at a chip's level can take off a block's hold.
