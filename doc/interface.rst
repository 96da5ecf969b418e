Coloane-SCRB interface
======================

Coloane-SCRB sits between the scheduler of one DDR5 channel (north edge), the channel's data path (south edge) and the RAS agent (west edge). It reads each protected line through the scheduler, checks its MAC, repairs a single bad device share, and reports what it found. This document gives everything that can be seen at the ports: signals, packet formats, the rules each partner must keep, the configuration packets and the events. A testbench can be written from it alone.

Conventions
-----------

All ports are synchronous to the rising edge of ``clk``. Every interface is a valid/ready channel. A word transfers on a rising edge at which both valid and ready are high. While valid is high and ready is low, the sender keeps valid high and the data unchanged. The block keeps this rule on every output channel and requires it on every input channel.

Every output is driven straight from a flip-flop. An input feeds flip-flops, at most through the handshake logic of its own channel, so there is no combinational path from any input to any output.

Numbers are in hexadecimal where prefixed with ``0x``. Bit ranges are inclusive, with bit 0 the least significant. A cycle count "within N cycles" of an event at edge t means at or before edge t + N.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - The only clock, 943 ps in functional mode and 10 ns in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Channel reset, active low, synchronous to ``clk``.
   * - ``s_rd_valid``
     - in
     - 1
     - Read return beat valid.
   * - ``s_rd_ready``
     - out
     - 1
     - Read return beat ready.
   * - ``s_rd_tag``
     - in
     - 6
     - Tag of the read that this beat belongs to.
   * - ``s_rd_data``
     - in
     - 160
     - One beat of the line (see Line format).
   * - ``s_wb_valid``
     - out
     - 1
     - Write-back beat valid.
   * - ``s_wb_ready``
     - in
     - 1
     - Write-back beat ready.
   * - ``s_wb_tag``
     - out
     - 6
     - Tag of the line being written back.
   * - ``s_wb_data``
     - out
     - 160
     - One beat of the repaired line, grouped as ``s_rd_data``.
   * - ``n_req_valid``
     - out
     - 1
     - Read request valid.
   * - ``n_req_ready``
     - in
     - 1
     - Read request ready.
   * - ``n_req_data``
     - out
     - 64
     - Read request (see Read requests).
   * - ``n_rel_valid``
     - out
     - 1
     - Lock release valid.
   * - ``n_rel_ready``
     - in
     - 1
     - Lock release ready.
   * - ``n_rel_tag``
     - out
     - 6
     - Tag of the released line.
   * - ``n_rel_status``
     - out
     - 2
     - Outcome of the released line.
   * - ``n_crd_valid``
     - in
     - 1
     - Credit grant valid.
   * - ``n_crd_ready``
     - out
     - 1
     - Credit grant ready.
   * - ``n_crd_count``
     - in
     - 4
     - Number of credits granted, 0 to 15.
   * - ``n_cfg_valid``
     - in
     - 1
     - Configuration word valid.
   * - ``n_cfg_ready``
     - out
     - 1
     - Configuration word ready.
   * - ``n_cfg_data``
     - in
     - 32
     - Configuration word (see Configuration packets).
   * - ``w_evt_valid``
     - out
     - 1
     - Event valid.
   * - ``w_evt_ready``
     - in
     - 1
     - Event ready.
   * - ``w_evt_data``
     - out
     - 64
     - Event (see Events).
   * - ``scan_en``
     - in
     - 1
     - Scan enable. Held low in functional operation.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs.

Line format
-----------

A line is 640 bits held in ten 64-bit device shares. Devices 0 to 7 carry the ciphertext words c0 to c7, device 8 carries the MAC m and device 9 the parity p = c0 ^ c1 ^ ... ^ c7 ^ m.

A line crosses the south edge in four beats of 160 bits, beat 0 first. In beat b, bits [16d+15:16d] of the bus hold bits [16b+15:16b] of the share of device d.

The MAC is computed in GF(2^64), in which bit i of a 64-bit word is the coefficient of x^i and products are reduced modulo P(x) = x^64 + x^4 + x^3 + x + 1. With the domain's hash key H,

   hash = c0 H^8 + c1 H^7 + ... + c7 H

which is Horner's rule from c0. Every hash key is accepted and the rules apply as written. Keys of low multiplicative order, 0 and 1 among them, detect few errors (with H = 0 every hash is 0), so choosing H is the firmware's concern. The pad is the low 64 bits (output bytes 8 to 15) of AES-128, under the domain's MAC key K, of the 128-bit block {key ID[7:0], 86 zero bits, address[33:0]}. Byte 0 of a 128-bit AES block, key or result is its bits [127:120]. A line is consistent when m = hash ^ pad.

Normal operation
----------------

After reset the block waits for configuration. The RAS agent's firmware, through the scheduler's configuration channel, loads the keys of the domains to be patrolled, adds regions and enables the patrol. The scheduler grants credits. The block then walks the regions, earliest deadline first. For each line it sends a read request, which makes the scheduler lock the line and have the data path return it. The block checks the returned line, and when the line is consistent it sends a lock release with status clean. A line that is not consistent is repaired and written back, or poisoned, and then released.

Read requests
-------------

.. list-table::
   :header-rows: 1

   * - Bits of ``n_req_data``
     - Field
   * - [63:62]
     - Operation, always 1 (read and lock). Other values are reserved and never sent.
   * - [61:56]
     - Tag
   * - [55:48]
     - Key ID
   * - [47:34]
     - Zero
   * - [33:0]
     - Line address. Bits [33:32] are the rank.

Each request uses one credit. A line is in flight from the cycle its request is first offered until its lock release transfers, and it awaits data from the transfer of its request until its first beat transfers. A line that is in flight is never requested again: when a region's next line is in flight, because regions overlap or because a read is slow to return, the region waits until that line is released. Tags are allotted in rotation through all 64 values, skipping any tag that is still in flight, so a tag is reused only after it has been released. At most F_max lines are in flight, from the request to the lock release:

.. list-table::
   :header-rows: 1

   * - ``TRIAL_LANES``
     - F_max
     - Longest read latency for one clean line per 24 cycles
   * - 2
     - 6
     - 116 cycles
   * - 3
     - 8
     - 164 cycles
   * - 4
     - 8
     - 164 cycles

Read returns
------------

The data path returns the four beats of a line, each with the line's tag on ``s_rd_tag``. The data path must keep these rules:

* The first beat of a line transfers no earlier than 16 cycles after the transfer of its read request.
* Once the first beat of a line has transferred, ``s_rd_valid`` stays high, with the same tag, until the fourth beat has transferred. The block keeps ``s_rd_ready`` high for the second to fourth beats, so the four beats of a line transfer on consecutive edges and the lines never interleave.

``s_rd_ready`` is low between lines while both of the block's line assembly buffers are taken. A line's latency counts from the transfer of its first beat.

A return whose tag is not awaiting data (no line in flight has that tag, or its data has already arrived) is accepted in full, dropped, and reported by a stray-return event. A beat that transfers on the edge at which the request of its tag transfers is a stray return. A first beat that transfers earlier than 16 cycles after its request is reported by an early-return event; the line is still checked correctly, since its verdict waits for the pad.

Checking and outcomes
---------------------

The syndrome S is the XOR of the ten shares as read. The outcome of a line is:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Condition
     - Action
     - Release status
   * - clean
     - MAC matches and S = 0
     - none
     - 0 (clean)
   * - parity repair
     - MAC matches and S != 0
     - write back with p replaced by p ^ S, correction of device 9
     - 1 (corrected)
   * - corrected
     - MAC mismatch, S != 0, exactly one candidate matches
     - write back with the rebuilt share, correction of that device
     - 1 (corrected)
   * - poisoned
     - MAC mismatch and S = 0, or no candidate matches, or more than one
     - set the key ID's poison bit, report
     - 2 (poisoned)
   * - abandoned
     - the write-back could not be offered in time (see Deadlines)
     - report, line revisited on the next pass
     - 3 (abandoned)

Candidate j, for j from 0 to 8, is the line with share j replaced by share j ^ S. Candidate 8 (the MAC share) matches when m ^ S = hash ^ pad. A data candidate j from 0 to 7 matches when the hash of its words c0 to c7, with word j rebuilt, gives hash ^ pad = m. Every candidate is tried before a corrected outcome is decided. A MAC mismatch with S = 0 poisons at once, since every candidate then equals the line as read.

Releases and write-backs of different lines may come in any order. Only the tag ties them to their request.

Write-backs
-----------

A repaired line is written back on the south edge in four beats with its tag, beat 0 first, carrying all ten shares. The block offers beat 0 and keeps ``s_wb_valid`` high until the fourth beat has transferred; an offered write-back is never withdrawn. The data path must keep these rules:

* While the block offers the first beat of a line, ``s_wb_ready`` is never low for more than W = 8 consecutive cycles.
* Once the first beat of a line has transferred, ``s_wb_ready`` stays high until the fourth beat has transferred.

The lock release with status corrected is offered after the fourth beat has transferred. The scheduler commits the write-back data of a tag only when that release arrives before the line's lock timeout, and otherwise discards it.

Lock releases
-------------

Every line that was requested gets exactly one lock release, with one of the four status values above. The scheduler must keep ``n_rel_ready`` low for no more than R = 8 consecutive cycles.

Deadlines
---------

The scheduler's lock timeout is 256 cycles from the transfer of a line's last read beat. The block meets these limits as long as the partners keep the rules above and the read latency keeps at most F_max lines in flight:

* The release of a clean line is offered within 32 cycles of the transfer of its first read beat, not counting the cycles in between at which ``n_rel_valid`` is high and ``n_rel_ready`` is low.
* Every other release transfers within 256 cycles of the transfer of the line's last read beat.
* A failing line whose write-back cannot be offered within 225 cycles of its last read beat is abandoned. A failing line whose trials have not finished by then is also abandoned, not poisoned. The lock timeout then leaves room for W, the four beats, one edge for the release to reach the port, and two releases each stalled R cycles, since 225 + 8 + 4 + 1 + 2 x 9 = 256. The abandon rule acts only when a partner breaks W or R.

Credits
-------

A credit grant adds ``n_crd_count`` credits to the block's count, which holds at most 255. ``n_crd_ready`` is registered. It is high when, in the cycle before, the count, together with a grant being added and the credit of a request that was offered and not yet taken, was 240 or less, and it is low in the cycle after each grant. Each read request takes one credit. The block returns no credits, since the scheduler sees each line end by its lock release. Reset clears the count, so the scheduler must grant credits afresh after a reset.

Configuration packets
---------------------

A configuration word carries an operation code in bits [31:28] and a payload in bits [27:0]. Words are carried out in order. Every word is taken, and ``n_cfg_ready`` then stays low until the word has been carried out. The waits in the table and their bounds count from its transfer. A word that has to wait, for the reasons given in the table, holds back every later word. Payload bits that the table does not name are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Code
     - Name
     - Payload and effect
   * - 0x0
     - no operation
     - Ignored.
   * - 0x1
     - stage base
     - [27:0] region base, line address bits [33:6]. Regions are aligned to 64 lines.
   * - 0x2
     - stage size
     - [27:0] region size in blocks of 64 lines, minus one.
   * - 0x3
     - stage period
     - [27:0] revisit deadline of the region, in ticks (see Regions).
   * - 0x4
     - region add
     - [5:0] region index, [13:6] key ID. Writes the staged base, size and period into the region, which becomes valid with its cursor at the base. Replaces a region that is already valid at that index. Waits until no line is in flight, and stops read issue while it waits.
   * - 0x5
     - region remove
     - [5:0] region index. The region becomes invalid. Waits as region add.
   * - 0x6
     - stage key
     - [26:24] word number w, [23:0] data, written to bits [24w+23:24w] of a 192-bit staging value {H[63:0], K[127:0]}.
   * - 0x7
     - key load
     - [7:0] key ID k. Waits until no line of key ID k is in flight, and stops reads of k while it waits. Then writes the staged MAC key K and hash key H for k, sets key valid[k] and clears poison[k].
   * - 0x8
     - key remove
     - [7:0] key ID k. Waits as key load, then clears key valid[k].
   * - 0x9
     - control
     - [0] patrol enable, [5:1] tick shift s (a tick is 2^s cycles). A new tick shift applies within 4 cycles of the control word's transfer.
   * - 0xA
     - read record
     - [7:0] record index. Returns a record event. Waits for room in the event queue.
   * - 0xB
     - read region
     - [5:0] region index. Returns a region event. Waits for room in the event queue.
   * - 0xC
     - read key status
     - [7:0] key ID. Returns a key status event. Waits for room in the event queue.
   * - 0xD to 0xF
     - reserved
     - Ignored, and reported by a configuration error event.

After reset the patrol is disabled, the tick shift is 0, and no region and no key is valid. The staging values are not cleared by reset. The contents of the key maps and of the region table survive reset, but the valid bits that make them usable do not.

Regions
-------

The block walks up to 64 regions. A region is eligible when it is valid, its key is valid, and no key load or key remove for its key ID is waiting. A region whose next line is in flight stays eligible. While it is the chosen region, no read is issued. Among the eligible regions the block reads from the one with the earliest due time. The choice is made again at least every 128 cycles and at the end of each pass. Only cycles in which a read can be issued count: the patrol is enabled, a credit is held and no region word waits. A choice is made from the last completed sweep of the region table, which judges each row's eligibility and due time when it reads that row. A choice takes effect within 80 cycles, and reads go on from the working region meanwhile. The bound is one sweep of the 64 rows of the region table, which gives its result 68 cycles after it starts, 2 cycles for the decision and 6 for the switch, with 4 to spare for cycles in which other work holds the table's port. A region whose eligibility or due time changed after the sweep under way read its row is chosen only by the choice that follows the next sweep, and the working region is read until then, also after its pass has ended. The switch to that region ends within 150 cycles of the change, and its reads begin as soon as a line may be put in flight. The bound is the rest of the sweep under way, at most 64 cycles, one whole sweep of 68 cycles, 2 cycles for the decision and 6 for the switch, with 10 to spare for the table's port. Ties go to the lower region index.

A free-running 32-bit tick counter counts time for the regions, and all comparisons of times are modulo 2^32. A region keeps the start of its current pass, the start of its previous pass, its due time and its worst revisit time. Region add sets both starts to the present time, the due time to the present time plus the period, and the worst revisit time to zero. A pass ends when the last line of the region is requested. Its present time is the tick count when the request of the region's last line is first offered. Then:

* its revisit time is the present time less the start of the previous pass, which bounds the time between the two visits of any line of the region in the last two passes;
* the worst revisit time becomes the larger of itself and this revisit time;
* a deadline miss event is sent when the revisit time is greater than the region's period;
* the start of the previous pass takes the start of the current one, the current pass starts at the present time, and the due time becomes the start of the previous pass plus the period.

After the first pass the due time is unchanged, since both passes count from the region add, so a newly added region is walked twice before the others when the periods are equal. A region with a deadline that the read rate cannot meet is still walked, and each pass that misses is reported. Region remove keeps the worst revisit time, which a read region packet still returns, with the valid bit clear. A region index that has never been added since power-up returns undefined fields with the valid bit clear. Read issue goes on between two region packets, once the first has been applied.

Keys and poison
---------------

The block holds, for each of the 256 key IDs, a key valid bit, a poison bit and a report pending bit, all cleared by reset. When a line of key ID k is poisoned and poison[k] was clear, poison[k] and report pending[k] are set. The poison report for k is placed in the event queue as soon as there is room, before any other event, and report pending[k] is cleared then. When several reports are pending, the lowest key ID goes first. A poison report is never dropped. Every poisoned line gives a line poisoned event. The first one while poison[k] is clear also sets report pending[k].

A key load or key remove for k never overlaps a line of k in flight, so a line is hashed and its pad computed under one key.

Correction records
------------------

The block keeps 256 correction records, indexed by line address bits [7:0]. Each holds a valid bit, the line address, the key ID, the corrected device and an 8-bit count. On each correction, parity repairs included, the record at the line's index is looked up. When it is valid and holds the same address and device, the correction is a repeat, and its count is increased, saturating at 255. A repeat also writes the key ID of the new correction. Otherwise the record is overwritten with count 1. The correction event carries the repeat flag, so the RAS agent can tell a device that fails again at the same line from a soft error. Reset clears the valid bits of all records. A record that is not valid is returned by a read record packet with every field zero.

Events
------

Events go to the RAS agent through an event queue of eight entries, the event offered on ``w_evt_data`` among them. Bits [63:60] of ``w_evt_data`` hold the event code. Each event crosses the port in one transfer. Poison reports and responses to configuration reads are never dropped. Every other event is either sent once or dropped and counted, and an events lost event with the count is sent once there is room again. An event is dropped while the queue is full, or while an earlier event of its own source still waits to enter it. Corrections, line poisoned and line abandoned events form one source, and deadline misses, stray returns, early returns and configuration errors one each. In the second case an event of the first two sources takes the place of the waiting one, which is then the event dropped, and an event of the other sources is dropped itself.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Event
     - Fields
   * - 0x1
     - correction
     - [59] repeat, [58:55] device (0 to 9), [54:47] key ID, [46:39] record count after this correction, [33:0] line address.
   * - 0x2
     - poison report
     - [7:0] key ID.
   * - 0x3
     - line poisoned
     - [54:47] key ID, [33:0] line address.
   * - 0x4
     - line abandoned
     - [54:47] key ID, [33:0] line address.
   * - 0x5
     - stray return
     - [5:0] tag.
   * - 0x6
     - early return
     - [5:0] tag.
   * - 0x7
     - deadline miss
     - [37:32] region index, [31:0] revisit time in ticks.
   * - 0x8
     - events lost
     - [15:0] number of events dropped since the last such event, saturating at 0xFFFF.
   * - 0x9
     - record
     - [59] valid, [58:55] device, [54:47] key ID, [46:39] count, [33:0] line address.
   * - 0xA
     - region
     - [59] valid, [37:32] region index, [31:0] worst revisit time in ticks.
   * - 0xB
     - key status
     - [10] key valid, [9] poison, [8] report pending, [7:0] key ID.
   * - 0xC
     - failing device
     - Reserved for reporting a device that fails repeatedly in one rank: [58:55] device, [33:32] rank. Not sent by this version.
   * - 0xD
     - configuration error
     - [31:0] the configuration word that was ignored.

Fields not listed are zero. Codes 0x0, 0xE and 0xF are never sent.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Key load or remove for k while lines of k are in flight
     - The packet waits until they are released. No read of k is issued meanwhile. Reads of other key IDs go on.
   * - Region add or remove while lines are in flight
     - The packet waits until no line is in flight. No read is issued meanwhile. The wait is bounded by the read latency plus 256 cycles.
   * - Region add at an index that is valid
     - The old region is replaced once no line is in flight, with fresh pass starts and worst revisit zero.
   * - Return for a tag that is not awaiting data
     - Accepted, dropped, reported as a stray return.
   * - A region's next line is already in flight
     - The region waits until the line is released, so a line never holds two locks.
   * - A tag that is still in flight when its turn comes again
     - Skipped. The next free tag is used.
   * - Two corrections at one record index
     - Handled one after the other, in the order of their decisions.
   * - A poisoning of k while a poison report for k is pending
     - One report is sent.
   * - Configuration read while the event queue is full
     - The read waits. Later configuration words wait behind it.
   * - Clean and failing releases ready on one cycle
     - The order is free. Each release meets its own deadline.

Reset
-----

``rst_n`` is the channel reset, shared with the scheduler and the data path. It is registered twice inside the block before it takes effect. It must be held low for at least 8 cycles. Counting the rising edge at which ``rst_n`` is first sampled low as edge 1, every valid and ready output is low from edge 3. Counting the edge at which it is first sampled high again as edge 1, they stay low through edge 4. No port therefore accepts a transfer while the logic behind it is in reset, and a partner that offers a transfer in the first cycle after reset sees it taken no earlier than the cycle after edge 4. Reset clears the credit count, the in-flight table, the tag rotation, the valid bits of regions, keys and records, the poison and report pending bits, the event queue, the events lost count and the control register. Lines in flight at the reset are forgotten. The scheduler's own reset drops their locks.

Scan
----

Every flip-flop is a scan flip-flop. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. In functional operation ``scan_en`` is held low. In scan shift ``clk`` runs at 10 ns and ``scan_en`` is high while the chains shift. SRAM contents are not on the chains.
