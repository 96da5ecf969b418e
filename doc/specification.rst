Coloane-SCRB specification
==========================

Coloane-SCRB is the patrol scrubber of one DDR5 channel. It walks the protected regions of the channel against their revisit deadlines, reads each line through the scheduler, checks the line's MAC without decrypting it, rebuilds a single bad device share from parity, and reports corrections and poisoned key domains to the RAS agent. One instance serves each channel, in a strip between the channel's scheduler and its data path that is pitch-matched to the PHY. The block is flat, on ASAP7, with one functional clock of 943 ps (1.06 GHz) at the slow corner.

The ports, packets, events and the rules the partners keep are in the interface document, *Coloane-SCRB interface*. This document describes how the block meets them: the units and their pipeline, the latency budgets, the memories, the floorplan, clocking, reset and test, and the sizes.

Line and MAC
------------

A line is 640 bits in ten 64-bit device shares. Devices 0 to 7 carry the ciphertext words c0 to c7, device 8 the MAC m, and device 9 the parity p, the XOR of the other nine. The MAC is a GF(2^64) polynomial hash of the eight ciphertext words under the domain's hash key H, XORed with a pad, the low 64 bits of AES-128 of the line address and key ID under the domain's MAC key K. The interface document gives the exact bit order.

The hash is defined by Horner's rule from c0, hash = c0 H^8 + c1 H^7 + ... + c7 H. The hardware evaluates it as two chains that share one two-stage multiplier:

   E = (((c0 H^2 + c2) H^2 + c4) H^2 + c6) H^2

   O = (((c1 H^2 + c3) H^2 + c5) H^2 + c7) H

with hash = E + O. The odd chain ends with a multiply by H, so the split takes eight multiplies and equals the plain rule term by term. The reference model checks the split against plain Horner.

A line is clean when hash ^ pad = m and the syndrome S, the XOR of all ten shares, is zero. The outcomes and their actions are listed in the interface document. A candidate j replaces share j by share j ^ S. Candidate 8 needs no rehash, since it matches when m ^ S = hash ^ pad, and the check unit decides it with the verdict. The eight data candidates are rehashed in full on the trial lanes. A MAC mismatch with S = 0 is poisoned at the verdict, because every candidate would equal the line as read.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Unit
     - Function
     - Storage
   * - patrol sequencer
     - Earliest-due-first region choice from a background scan of the region table, cursor and revisit bookkeeping, tick counter, credits, admission, tag rotation, read issue, the in-flight table of 8 lines (tag, address, key ID, pad) and the lock release port.
     - region table, in-flight flip-flops
   * - pad engine
     - AES-128, one round per cycle with round keys made on the fly, started when the read request is issued. The pad is written into the line's in-flight entry.
     - key map A
   * - line buffer
     - Ten device slices along the south edge. Beats are written through the 16-bit write mask at slot = tag. Lines are read whole for trials and write-backs.
     - ten shares
   * - check unit
     - Beat assembly into two 640-bit buffers, H and H^2 from key map B (one read per line), the two Horner chains on one two-stage Karatsuba multiplier, the syndrome per beat, candidate 8, the verdict, and the trial context of a failing line.
     - key map B
   * - trial unit
     - ``TRIAL_LANES`` lanes, each a two-stage Karatsuba multiplier running one candidate's two chains interleaved, fed from a candidate queue that spans lines. Decision, rebuilt share, write-back, abandon rule, release and outcome report.
     - trial state
   * - domain and event unit
     - Configuration packets, key load with the H^2 squarer, key valid, poison and report pending bits, correction records, event queue to the west.
     - correction records

A failing line's trial context holds its H, in-flight index, slot, rank, candidate-8 result, first candidate and candidate results. Key map B is thus read once per line, and a key load cannot change a line's keys in mid-trial, which the key load rule also prevents. The trial state is indexed by the in-flight index, so two lines never share a row. The line buffer is indexed by the slot, which equals the tag, and a tag is not reused while its line is in flight.

Admission
~~~~~~~~~

A read is issued when the patrol is enabled, a credit is held, fewer than F_max lines are in flight, the pad engine is idle, no region packet is waiting, the working region is eligible and the request register is free. Lines stay in flight from the request to the lock release, and F_max is chosen so that every one of them can fail and still be released before the lock timeout:

   25 + (F_max - 1) T + 40 + R + W <= 256

Here T = ceil(64 / TRIAL_LANES) + 1 is the number of cycles a line occupies the lanes, 25 is the verdict of a failing line after its last beat, 40 covers its own trial, rebuild, write-back and release, R = 8 is the longest release stall and W = 8 the longest write-back stall before a first beat.

.. list-table::
   :header-rows: 1

   * - ``TRIAL_LANES``
     - T (cycles)
     - F_max from the bound
     - F_max used
     - Worst release (cycles after last beat)
     - Longest read latency at one line per 24 cycles
   * - 2
     - 33
     - 6
     - 6
     - 25 + 5 x 33 + 56 = 246
     - 116
   * - 3
     - 23
     - 8
     - 8
     - 25 + 7 x 23 + 56 = 242
     - 164
   * - 4
     - 17
     - 11
     - 8 (in-flight table)
     - 25 + 7 x 17 + 56 = 200
     - 164

The sustained clean rate of one line per 24 cycles needs a read latency of at most 24 F_max - 28 cycles, because a line holds its admission slot for the read latency plus up to 28 cycles of checking and release.

Latency budgets
---------------

A clean verdict, counted from the transfer of the first read beat, takes 4 cycles of beats, 1 to complete the words, at most 10 waiting for the previous line's hash, 10 for the hash, and 3 for the pad XOR, compare and release, so 28 of the 32 allowed. s_rd_ready falls only between lines, when both assembly buffers are taken, so a line's count starts only when the block can take it. The data path returns no data earlier than 16 cycles after the request, and the pad takes about 13 cycles, so the pad is always ready. An early return is reported, and the verdict waits for the pad.

A failing line, counted from its last read beat, takes 25 cycles to its verdict, waits for at most F_max - 1 lines ahead at T cycles each, and takes 40 for its own trial, rebuild, write-back and release. With the stalls R and W this is 242 of 256 cycles at three lanes. A line whose write-back cannot be offered within 225 cycles of the last beat is abandoned rather than started, since 225 + W + 4 beats + one edge for the release to reach the port + two releases each stalled R cycles, 225 + 8 + 4 + 1 + 2 x 9 = 256, is the latest that still meets the lock timeout. An offered write-back is never withdrawn.

Memories
--------

Every memory is a kit SRAM abstract instantiated through a wrapper with the project's own simulation model, and every SRAM output is registered next to the macro. The kit's SRAM Liberty is typical only, so figures that rest on it are estimates, and sign-off derates those instances by 10%.

.. list-table::
   :header-rows: 1
   :widths: 22 26 8 18 26

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Placement
   * - line buffer shares
     - fakeregfile_64x64, 1R1W
     - 10
     - 8.36 x 28.0
     - south edge, device order west to east
   * - key maps A and B
     - fakeram_256x128_wide
     - 2
     - 84.0 x 16.72
     - north edge over the middle
   * - region table
     - fakeram7_64x256_wide
     - 1
     - 46.8 x 33.25
     - north edge, west part
   * - trial state
     - fakeregfile_32x46, 1R1W
     - 2
     - 6.08 x 16.8
     - south row between shares 6 and 7, tops level with the shares'
   * - correction records
     - fakeram_256x64
     - 1
     - 16.72 x 42.0
     - south edge by share 0, mirrored

The macros cover 7,612 um2 in all. No macro is turned. A memory turned by 90 degrees cannot be built in a FinFET process, where fins and gates run one way across the die. The kit's 256x128 memory is 84 um tall when upright and does not fit a core about 73.5 um tall, and its upright 64x256 memory is 46.8 um tall and cannot stand over a share with a 12 um band between them. The key maps and the region table therefore use memories of the same capacity and timing with a wide, low outline, drawn in R0 with their pins on the south edge. Their views are made at build time from the kit's views by a script in the flow.

Floorplan
---------

The outline is a 5:1 rectangle with its long edges north and south, sized at the first synthesis so that the standard-cell area plus the macros fill 54% of the core. The physical design chapter, *Coloane-SCRB physical design*, derives the figures and gives the power grid and flow settings.

The shares stand in one row on the south edge, one in each tenth of the length, with the device's south pins below. The trial state stands between shares 6 and 7 with its tops level with the shares' tops, and the correction records by share 0. The key maps lie on the north edge over the middle with the pad engine and the check unit in the band between them and the shares. The region table lies on the north edge in the west part with the sequencer, the domain and event unit and the north pins for requests and configuration. The trial lanes fill the east band above shares 5 to 9. A macro on the north edge stands over a share's column only with at least 12 um of rows between them, which is how this design reads the rule that the strip cannot stack macros two high.

Clocking, reset and test
------------------------

There is one clock, clk, entering at the middle of the north edge. The SRAM clock pins are taken off the macro tree and hung on the register tree, one buffer ahead of the registers around them (*Coloane-SCRB physical design*, Clock tree). Clock gates, through a wrapper around the kit's ICG cell with its test enable driven by scan_en, stop the trial lanes, the pad engine, the assembly buffers and the in-flight pad registers when they are idle. In mode func scan_en is held at 0. In mode shift clk runs at 10 ns and scan_en is a timed input, so the paths to every scan enable and clock gate are timed and get hold repair.

rst_n is the channel reset, shared with the scheduler and the data path, since the block has one clock domain. It is registered twice and then distributed. SRAM contents survive reset, so region valid, key valid, poison, report pending and record valid bits are flip-flops cleared by reset.

Every flip-flop becomes a scan flip-flop after floorplanning, and eight chains are stitched by location from scan_in on the west edge to scan_out on the east edge, balanced within one flip-flop. No chain ends on the first stage of the reset pipeline.

Size
----

The requirements give about 47,000 standard cells as an estimate, with three trial lanes and two to four accepted. The first synthesis of the full RTL gave 92,900 cells at three lanes, so ``TRIAL_LANES`` is 2, the setting nearest the estimate, which gives F_max = 6. At that setting the full function synthesizes to about 82,000 cells, and that is the planned size of the block. The table gives the estimate of each unit, the corrected plan and the cells measured by the flow's synthesis of the committed RTL (hierarchical Yosys with the ASAP7 LVT libraries at the slow corner, before scan replacement and buffering).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Estimate
     - Planned cells
     - Flip-flops
     - Area (um2)
   * - trial unit (two lanes)
     - 16,000
     - 26,809
     - 3,259
     - 3,689
   * - check unit
     - 9,000
     - 16,075
     - 2,788
     - 2,230
   * - pad engine
     - 7,000
     - 14,039
     - 393
     - 1,517
   * - domain and event unit
     - 8,000 with the sequencer and slices
     - 12,694
     - 2,266
     - 1,611
   * - patrol sequencer
     -
     - 10,768
     - 2,081
     - 1,389
   * - line buffer slices
     -
     - 1,370
     - 650
     - 226
   * - reset pipeline and top
     -
     - 15
     - 3
     - 2
   * - total
     - 40,000 (about 47,000 with buffering)
     - 81,770
     - 11,440
     - 10,664

The estimate was low for three reasons. It counted each Karatsuba multiplier of the hash at about 6,500 cells, where ASAP7's small gates give 7,268, and each of the twenty table S-boxes of the pad engine at about 300, where they map to about 560. It counted flip-flops at one cell each, but most of the 11,440 have a load enable, which costs a multiplexer or a clock gate's share and brings them to about three cells each. The flow's synthesis also maps for delay rather than area, which adds buffers and inverters. Nothing is padded or cut to move the count. The sign-off size check holds synthesis to its ceiling, and the count measured in each run is given in the README.

Late change
-----------

The block is built for one planned change, in which a device position corrected 16 times in one rank is rebuilt first for that rank's lines and reported as failing. Every failing line carries its rank and slot into its trial context. The candidate queue takes a first candidate for each line, which is tied to the natural order in this version. The event format reserves code 0xC for a failing device. The trial unit's area keeps room for about 240 flip-flops and their logic, the 200 counter bits and 40 pending bits of the change.

Verification
------------

The reference model in Python (AES checked against the FIPS-197 example vector, the hash and its split, line construction, verdicts, candidate trials, admission and the sequencer at transaction level) generates the testbench's cases. The self-checking testbench, written from the interface document by another author than the RTL, has models of the scheduler (credits, latency, lock timeout), the data path (a line store with injected faults) and the RAS agent. The design review table lists the run that covers each finding. Two Murphi models, one of the messages between scheduler and scrubber and one of the in-flight table and trial pipeline, run under ``make model``.

The twelve runs pass on the RTL and on the RTL as Yosys reads it, and simulate for about 6 seconds in all. The overflow run also holds w_evt_ready low in turns over the dead case while a read record word and a read region word wait, and requires that no correction event crosses twice and that the corrections sent and those counted lost add up to the corrected lines. Its holds end so that a correction is raised in the cycle in which the one waiting before it enters the queue, a timing found by probing the event unit. The reset run adds region 9 over the wrapped case and requires its worst revisit time to survive a reset with the valid bit clear. The regions run ends with the dead case under region 2, with a period of 6,000 ticks and the patrol disabled for 6,000 cycles in the sixth pass, so that passes 6 and 7 miss and pass 8 does not. w_evt_ready falls at the end of pass 6 and rises for one cycle one edge after the last read of pass 7 is offered, so that its deadline miss enters the wait behind the events lost event, and it rises for good 50 cycles after pass 8 ends. The run requires that miss to leave with the region and revisit time of pass 7, and the timing of the single cycle was found by probing the event unit. The regions run then takes the workload case's lines under regions 0 and 1 with the tick counter stopped, and adds region 1 after 40 releases, due 0x4000 ticks after the common start where region 0 is due 0x8000 after it, so that the block must leave the working region for a lead that is a borrow into bits 14 and 15 alone. The mixed case of the abandon run ends each held write-back when the oldest corrected line behind it has waited 215 to 219 cycles, so that the line's write-back comes up for its offer at the abandon age or next to it. The check unit stamps a line one cycle after its last beat is accepted and adds that cycle to the age it hands to the trial unit. The longest time from a failing line's last beat to its release is 256 cycles over all runs.

Of the mutants that sign-off draws, the bench catches 28 of 30 over all modules and 19 of 20 in control logic, where the earlier bench caught 27 and 15 (``make function`` on the corrected RTL). Coverage is 99.7% of lines and 99.0% of branches.

Each survivor of the earlier bench is answered in the table, either by the run that now catches it, confirmed by running the mutant, or by the reason why no port can show it. The three that still survive are the three argued there.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Mutant
     - Answer
   * - reset of the pad-ready flag of in-flight entry 6 held on
     - Equivalent. Reads are admitted while fewer than F_max = 6 lines are in flight, the in-flight count rises and falls on the same edges as the entries' valid bits, and entries are taken lowest free first, so only entries 0 to 5 are ever valid. Entry 6 is never allocated, and its pad-ready flag reaches only the logic of a line in that entry.
   * - reset of a line-buffer slice's read-pending flag lost
     - Equivalent. Without its reset the flag follows the read enable while reset is active, so the slice's output register may load once during reset. Every use of that register, for a trial context or a write-back, follows a read of its own two cycles earlier, which loads it again.
   * - high nibble 13 of the poison-report key decoder stuck at 1 in the select of key ID 0xD7
     - Caught by the reports case of the overflow run. A line of every key ID is poisoned while w_evt_ready is low, so all 256 reports are pending together when it rises, and the bench requires them lowest key ID first with nothing in between. With the mutant the pending bit of 0xD7 clears while the report of 0x07 is placed, and the report of 0xD8 comes first.
   * - the correction records' lookup state reset to its data step
     - Equivalent. The state then passes through its finish step to idle on the first two edges after the internal reset ends, and its one-cycle lookup done is read only while a record read waits for it. No configuration word transfers before the fifth edge after rst_n is sampled high, and a record read reaches the lookup two edges after its transfer, when the state is idle.
   * - the deadline-miss region register loaded on every pass update
     - Caught by the reports case. Region 0 ends its second pass under key ID 0xFF, misses its deadline and moves the block to region 1, which covers the same lines, while the 256 reports still hold the queue, so the miss event waits until the block has moved. With the mutant it names region 1.
   * - a propagate term of the region scanner's due-time comparator inverted
     - Caught by the ties case of the regions run. A tick shift of 31 stops the tick counter, so due times are exact and only the earliest region may be read, the lower index of equal due times. The periods tie or differ by one tick, and with the mutant the scanner takes a tie for earlier and misses a lead of one tick, so region 2 is read before region 3.
   * - the propagate term of bits 14 and 15 in the compare between the scanner's best region and the working one stuck at 1
     - Caught by the workload part of the regions run. Region 1 joins with a due time 0x4000 ticks before that of the working region 0, and with the mutant the carry into bits 14 and 15 passes a kill, so the block keeps reading region 0.
   * - the sign term of the worst-revisit comparator stuck at 1
     - Caught by the deadlines case. Regions 1 and 3 miss every deadline and take turns of two passes, which makes region 1's revisit four passes long, and once region 3 is removed it revisits in two. With the mutant the worst revisit follows the latest, and the read region event returns 745 ticks where about 1,470 are due.
   * - the trial unit's release-free flag stuck at 1
     - Caught by the single run, which holds n_rel_ready low past the lock timeout of one corrected line, scenario 4 of the protocol models. Failing releases queue behind it, and with the mutant a queued release is overwritten, two lines are never released and the run stops at its watchdog.
