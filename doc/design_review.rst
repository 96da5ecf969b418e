Design review
=============

The plan was reviewed before design work against the requirements alone. Each finding below was shown with a worked failing case. R1 to R11 come from the first round. S1 to S4 come from a second reading of the plan against the requirements, in which nothing was run. E1 to E6 come from the review of the late change. The table gives the fix that the design carries and the test or run that would fail if the fault came back. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - R1
     - Running the odd Horner chain with H^2 throughout and then multiplying by H gives c1 H^9 + c3 H^7 + ..., so a clean line with c1 = 1 and all else zero hashes to H^9 instead of H^7 and poisons its domain.
     - serious
     - The odd chain's last multiply is by H, eight multiplies in all.
     - The reference model's self-test compares the split with plain Horner on random and single-word lines. Bench run ``workload`` checks clean lines with random words in every position.
   * - R2
     - With one lane running two candidates of a line and a line split across lanes, two and three lanes both need two rounds, so the third lane buys nothing and the admission table was wrong.
     - serious
     - Each candidate runs as two interleaved chains on one lane, and lanes take candidates from a queue that spans lines. F_max is 6, 8 and 8 for 2, 3 and 4 lanes.
     - Bench run ``dead`` keeps F_max lines in flight with every line failing and asserts each release within 256 cycles of the last beat. The trial pipeline model in Murphi checks the release deadline.
   * - R3
     - A key load for key ID 5 lands between a line's pad and its hash, so a clean line fails with S = 0 and poisons key ID 5. The trial unit also had no source for H.
     - serious
     - A key load for k waits until no line of k is in flight, and reads of k stop meanwhile. The check unit reads key map B once per line and hands H to the trial unit in the trial context.
     - Bench run ``keyload``. Murphi message model property that no key changes under a line in flight.
   * - R4
     - After a reset the tag rotation restarts at 0, so a stale return of tag 0 is taken as the new line, fails, and poisons a domain.
     - serious
     - rst_n is the channel reset shared with the scheduler and the data path. Credits are granted afresh. A return whose tag is not awaiting data is dropped and reported.
     - Bench run ``reset`` with a transfer offered on every input in the first cycle after reset and a stray return.
   * - R5
     - A write-back started 247 cycles after the last beat, with s_wb_ready low for 10 cycles, ends after the 256-cycle lock timeout and can overwrite a host write.
     - serious
     - The deadline is on the release. s_wb_ready stays high once a line's first beat is taken, n_rel_ready is low for at most 8 cycles, and a line whose write-back cannot be offered within 225 cycles is abandoned (see S1 for the limit).
     - Bench runs ``backpressure`` and ``abandon``. Murphi pipeline model.
   * - R6
     - With 4 to 5 reads always outstanding a region packet that waits for none waits for ever, and one applied at once lets lines in flight update a reused region row.
     - serious
     - A pending region packet stops all read issue, waits until no line is in flight, is applied, and issue resumes. The wait is bounded by the read latency plus 256 cycles.
     - Bench run ``regions``, including remove then add of one row. Murphi message model property that no region changes with a line in flight.
   * - R7
     - scan_en held at 0 in func and at 1 in shift leaves its paths to every scan enable and clock gate untimed in both modes.
     - serious
     - In mode shift scan_en is a timed input against clk at 10 ns. It is held at 0 only in func.
     - Sign-off timing in mode shift, and the scan flush simulation.
   * - R8
     - A line holds its admission slot from request to release, so at a read latency of 144 cycles with F_max = 6 the block reads one line every 27 to 29 cycles, not 24.
     - serious
     - The rate needs a read latency of at most 24 F_max - 28 cycles (164 at F_max = 8). The workload runs at that bound.
     - Bench run ``workload``, which prints FIGURE cycles_per_line.
   * - R9
     - A schoolbook multiplier puts three lanes near 57,000 cells, and about 2,200 SRAM inputs that need hold buffers appeared nowhere.
     - serious
     - One-level Karatsuba multipliers. TRIAL_LANES is set from the first synthesis. Hold buffer area is budgeted in the floorplan.
     - Cell count per unit at first synthesis in the specification. Utilization check after placement.
   * - R10
     - Turned R270, the key maps and region table put their pins against the north core edge, and their M4 supply bars run parallel to M5, so the straps reach them only by chance.
     - serious
     - Superseded by S2. No macro is turned. The key maps and the region table are memories of the same capacity drawn wide and low in R0, with horizontal M4 bars that the M5 straps cross.
     - Floorplan check (macro orientation). Sign-off grid and macros checks.
   * - R11
     - Every north-edge macro stands over a share's column, which the plan did not reconcile with the rule that the strip cannot stack macros two high.
     - minor
     - The shares form one row and a north macro may stand over a share's column only with at least 12 um of rows between them.
     - Floorplan check (band between macros in one column).
   * - S1
     - A failing line offers write-back beat 0 while s_wb_ready stays low with no limit. At cycle 242 the block abandons the line and withdraws the beat, which valid/ready forbids. If ready rises in that cycle, the data path takes beat 0 of line A and then beats of line B as one line, and later write-backs stay misaligned.
     - serious
     - An offered write-back is never withdrawn. s_wb_ready may be low for at most W = 8 cycles while a first beat is offered, which the admission bound counts. The abandon decision is taken before the offer, for a write-back that cannot be offered within 225 cycles, leaving room for W, the four beats, one edge for the release to reach the port and two stalled releases.
     - Bench runs ``backpressure`` and ``abandon`` assert that s_wb_valid never falls and data never changes without a transfer. Murphi pipeline model property.
   * - S2
     - The key maps and the region table are placed R90. In a FinFET process fins and gates run one way across the die, so a memory turned by 90 degrees cannot be built, although DRC and LVS on the abstracts pass.
     - serious
     - Only R0, R180, MX and MY are used. The key maps and the region table use memories of the same capacity with a wide, low outline in R0, keeping 16 macros, the 5:1 outline and 54% starting utilization.
     - Floorplan check (macro orientation) fails on any R90 or R270 instance.
   * - S3
     - A dead device fills the event queue while the RAS agent holds w_evt_ready low. A line then fails all its trials, and its poison report can either stall the trial unit past the lock timeout or be dropped, and no port could read the poison bits.
     - serious
     - Each key ID has a report pending bit, set when it is poisoned and cleared when its report enters the queue. Trials never wait for the queue. Only other events are dropped, and their number is reported. A configuration packet reads a key's valid, poison and pending bits.
     - Bench run ``overflow``.
   * - S4
     - A line with a stuck bit is corrected on every pass and looks the same as a soft error, since nothing looked up earlier corrections and no packet could read the records.
     - serious
     - Correction records are indexed by address bits [7:0] and hold address, key ID, device and a count. A correction that matches the record's address and device is reported as a repeat. A configuration packet reads a record.
     - Bench run ``repeat``.
   * - E1
     - With only the marked candidate issued first, a rank-0 line with device 6 bad behind five lines in the lanes tries marked device 2 alone, misses at 199 cycles while the other lane idles, and the other seven candidates finish at 233. The offer at about 235 is past the abandon age of 225, so a line that the unmarked design corrects is abandoned.
     - serious
     - The marked candidates go first and the line's other candidates follow right behind in natural order. A marked match cancels the queued candidates and discards results in flight, and a miss keeps the unmarked schedule, so the F_max bound holds.
     - Bench run ``dead``, part ``failing``, of the late change, with F_max lines in flight while device 3 of rank 2 is marked and lines fail in other devices, each release checked within 256 cycles of its last beat. The pipeline model's marked-line runs on the patched tree (``make model``) check the same at the model's sizes, with a cancel that must not delay a later line.
   * - E2
     - A marked-rank line still holds its in-flight entry for the 116-cycle read latency and about 45 cycles more, so six entries give about 27 cycles a line and not the 24 that the plan gave.
     - serious
     - The gain is derived from the admission bound in *Coloane-SCRB failing device per rank*, section Rates and bounds, and the goals of the change's sign-off hold the bench to 27.8 cycles a line after the mark and 32 before it.
     - Bench run ``dead``, part ``ranks``, which prints the failing-line rate before and after the mark (bench_failing_cycles_per_line_before and _after).
   * - E3
     - With two marked devices in one rank and only the lowest tried first, device 1 marked from a stuck cell and device 6 dead later, every line tries device 1, misses and runs device 6 seventh with the full test, so device 6's share is never rebuilt first.
     - serious
     - Every marked data candidate of the rank goes first, lowest first. The line is decided at once only when exactly one of them matches, otherwise the usual rule decides over all candidates.
     - Bench run ``double``, part ``stuck``, with devices 1 and 6 of rank 3 marked and a line in which both marked candidates match, which must poison.
   * - E4
     - The new counter flops come out of synthesis as plain flops, and a unit replacement leaves the chain nets through its removed scan flops open, so full scan and the scan flush fail on the changed netlist.
     - serious
     - The change converts its new flops to scan flops and stitches them into the chains where each passes nearest, balanced within one flop. Shift is timed and hold repaired, and the scan flush and the four-state simulation run on the changed netlist.
     - ``make eco-scan-flush`` and ``make eco-four-state`` on the changed netlist, and the sign-off run of coloane_scrb_eco in both modes.
   * - E5
     - Replacing the whole trial unit removes its clock gates and the 160 write-back port registers. New flops hung on any nearby leaf land on lane-gated branches and miss corrections while the lanes idle, which every parity repair does, and the port registers lose their place near the mean clock arrival.
     - serious
     - Registers, clock gates, tree cells and port registers keep their names where their function is unchanged. The new logic is the module device_marks inside the trial unit, and the patch rebuilds only the cones whose function changed. Each new flop hangs on a new leaf of the ungated tree.
     - Sign-off equiv and clocks on the changed database, ``make eco-clock-check``, and bench run ``single``, part ``marks``, in which parity repairs of rank 1 are released while the lanes idle until device 9 is marked.
   * - E6
     - The reserve of 200 flops is filled by the 40 five-bit counters alone, and the 40 pending bits come on top.
     - minor
     - Room is kept for about 240 flops and their logic. The module holds 273 flops, the counters, the pending bits, the report register and the epochs, as *Coloane-SCRB failing device per rank* accounts for them.
     - The change's report of the spare room that it used, in the run record of the late change.

Proposals not adopted
---------------------

Deriving every data candidate from the syndrome with one multiplier was proposed and not adopted, because the requirements define the trial as a rehash of each rebuilt line on 2 to 4 lanes. A reset-done transfer on the north port was not adopted, because the block shares one reset with its channel.
