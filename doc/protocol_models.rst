Coloane-SCRB protocol models
============================

Two Murphi models check the ordering rules of *Coloane-SCRB interface* at the smallest sizes at which requests meet. The message model follows the lock, credit, configuration and key-load messages between the block, the scheduler and the data path, with time left out. The pipeline model follows the in-flight table and the trial pipeline cycle by cycle and checks the release deadlines. The models are murphi/messages.m and murphi/pipeline.m.

Running the models
------------------

``make model`` runs both models. It is not part of CI and takes about four minutes on two threads. The model checker is rumur, which the Debian package of the same name provides (``apt-get install rumur``). The target installs nothing and stops with a message when rumur is missing. For each run rumur writes a C verifier, which is compiled with ``cc -O2 -mcx16`` and run with a limit of 300 seconds. A run over the limit fails, as does a run that leaves a cover property unreached. Generated sources, verifiers and logs are written to build/murphi/.

Besides the two models as written, the target runs each model with one rule changed and requires that run to fail with the named assertion, so that each of these checks is seen to fail once.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Run
     - Change to the model
     - Required result
   * - messages
     - none
     - pass (1,123,320 states)
   * - messages_overlap
     - a region may request a line that is in flight
     - second lock on a locked line
   * - messages_key_load
     - a key load does not wait for lines of its key
     - key load with a line of that key in flight
   * - messages_two_keys
     - as above, without the check at the load
     - line hashed under two keys
   * - messages_region
     - a region packet does not wait for lines in flight
     - region changed with a line in flight
   * - messages_late_commit
     - the scheduler commits a write-back whose release came after the timeout
     - write-back committed over a later host write
   * - messages_credit
     - ``n_crd_ready`` stays high up to the full count
     - credit count overflow
   * - pipeline
     - none
     - pass (518,392 states)
   * - pipeline_admission
     - lock timeout from the admission bound, and no line may be abandoned
     - pass (662,563 states)
   * - pipeline_arrival_order
     - failing releases in order of arrival
     - release after the lock timeout
   * - pipeline_late_abandon
     - abandon age one cycle later
     - release after the lock timeout
   * - pipeline_abandon_offered
     - abandon decided on the first write-back beat instead of the offer
     - offered write-back withdrawn
   * - pipeline_clean_limit
     - clean release limit 6 instead of 8
     - clean release offered late

Every run in the table gave the required result.

Message model
-------------

The block holds an in-flight table, a region table with one cursor per region, a key map version and a valid bit per key ID, a credit count, the request register and the release register. The scheduler holds one record per tag, which is locked at the request, returned when the data path has sent the line, and timed out when the lock timeout fires. The data path returns the data of any locked tag, in any order, as clean, repairable or bad, and takes write-backs. The firmware behind the configuration channel offers a key load, a region add or a region remove at any time. The host may write a line once its lock has timed out.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Interface
     - Model
   * - Lines in flight
     - F_max, 6 or 8
     - 2
   * - Tags
     - 64
     - 2
   * - Key IDs
     - 256
     - 2
   * - Region indices
     - 64
     - 2
   * - Lines per region
     - 64 or more
     - 2
   * - Largest credit count
     - 255
     - 2
   * - Largest grant
     - 15
     - 1
   * - ``n_crd_ready`` low above
     - 240
     - 1

A region's lines are taken to be the lines encrypted under its key, so two regions of one key overlap. Every key load brings a new key, so that a line that sees the old and the new key is caught. A transfer is one rule that updates both sides, because both see a valid/ready transfer at the same edge. An offered request, write-back or release stays offered until its transfer.

A message that the receiver's state does not expect stops the run. These are a read request without a credit, with a tag still held or for a locked line, a return for a tag that awaits no data, a write-back or release for a tag that has no data out, a second write-back for one tag, a corrected release without a write-back, and a write-back followed by a release of another status.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Property
     - Check
   * - One lock per line
     - A read request for a line that the scheduler holds locked fails.
   * - One release per request
     - A release needs the tag's record, and the release clears it. Each held tag belongs to its line in flight.
   * - No write-back committed after the lock timed out
     - The scheduler commits only on a corrected release that arrives before the timeout, and a commit over a host write fails.
   * - A key's lines are hashed under one key
     - The key map version read when the request is issued equals the one read at the check.
   * - No key load while a line of that key is in flight
     - Checked when the load is applied.
   * - No region change while a line is in flight
     - Checked when the add or remove is applied.
   * - Credits
     - The count never passes its maximum, and the scheduler and the block count the same credits.
   * - No deadlock
     - rumur's deadlock check, and two liveness properties: from every state, all lines in flight can be released and a waiting configuration word can be applied.

The message model leaves out time, events, configuration reads and the event queue, poison and report pending bits, correction records, key remove (which waits as key load does), stage key words, the control word, due times (any eligible region may be chosen) and reset. The release statuses clean, poisoned and abandoned are one message in the model, a release without a write-back, because the scheduler treats them alike.

Pipeline model
--------------

The pipeline model has three in-flight entries. The data path starts the return of any entry that awaits data, at any edge, while ``s_rd_ready`` is high, which it is unless both assembly buffers are taken. It chooses the line's outcome at the first beat from clean, poisoned at once, parity repair, corrected after trial and poisoned after trial. The check unit hashes one line at a time. At the verdict a clean or poisoned-at-once line enters the release queue, a parity repair enters the write-back queue, and a line for trial enters the candidate queue, which spans lines in verdict order. Each lane takes the next candidate at the edge at which it finishes one. After its last candidate a line spends the decision and rebuild cycles and enters the write-back queue or, when poisoned, the release queue. One write-back register and one release register drive the south and north ports. An entry is requested again as soon as its release transfers, and its return may begin at the next edge, so the model has no minimum read latency.

``s_wb_ready`` is low for at most W consecutive cycles while a first beat is offered and high for the other beats. ``n_rel_ready`` is low for at most R consecutive cycles. Both are held high while nothing is offered, which leaves the partner its whole stall for the next offer.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Specification
     - Model
   * - Lines in flight
     - 8
     - 3
   * - Beats per line, read and write-back
     - 4
     - 2
   * - Check unit cycles per hash
     - 10
     - 2
   * - Data candidates per failing line
     - 8
     - 3
   * - Trial lanes
     - 3
     - 2
   * - Issue cycles per candidate
     - 8
     - 2
   * - Decision and rebuild after the last issue
     - 2 or more
     - 1
   * - W
     - 8
     - 2
   * - R
     - 8
     - 2
   * - Lock timeout
     - 256
     - 20, or 27 in the admission run
   * - Abandon age
     - 225
     - 10, or 17 in the admission run
   * - Clean release limit
     - 32
     - 8

Three candidates on two lanes keep the split of one line's candidates across lanes that eight candidates on three lanes have. The abandon age follows from the lock timeout in the same way in both, as timeout − W − beats − 2 (R + 1) less the edges a corrected release takes to reach the port after its last beat. The model takes none, so 20 − 2 − 2 − 6 = 10. The block takes one, so 256 − 8 − 4 − 1 − 18 = 225. The clean limit is the check unit's own worst case plus a margin, 28 + 4 in the specification and 7 + 1 in the model.

The admission run takes its lock timeout from the admission bound of *Coloane-SCRB specification*, Admission, with the model's own latencies. The verdict of a failing line takes 5 cycles (1 to complete the words, 2 waiting for the previous hash, 2 for the hash), a line occupies the lanes for T = ceil(3 × 2 / 2) + 1 = 4 cycles, and its own trial, decision, write-back offer, beats and release take 10. That gives 5 + (3 − 1) × 4 + 10 + R + W = 27. The default run shortens the timeout to 20, at which three lines are more than the bound admits, so lines are abandoned and the abandon rule carries the deadline.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Property
     - Check
   * - Every failing release transfers within the lock timeout
     - Counted from the edge of the line's last read beat, at every edge.
   * - Every clean release is offered within the clean limit
     - Counted from the edge of the first read beat, leaving out the edges at which ``n_rel_valid`` is high and ``n_rel_ready`` is low.
   * - An offered write-back or release is never withdrawn
     - A monitor on both output registers requires the same line to stay offered until its transfer.
   * - Lanes work only for lines in trial
     - Invariant.
   * - No line is abandoned in the admission run
     - Invariant.
   * - No deadlock
     - From every state all entries can be released.

Three cover properties show that the default run reaches an abandoned line, a failing release that transfers exactly at the lock timeout, and two releases waiting behind the offered one.

The pipeline model leaves out requests, credits, the pad engine, tags and slots, early and stray returns, events, key map reads, the first-candidate order of the late change, and the lock timeout of clean lines, whose own limit is far shorter. It has no more than three lines and two lanes.

Points the models fix
---------------------

The interface leaves some points open that the models had to fix. The RTL is expected to follow them.

* A line is in flight from the cycle at which its read request is offered on ``n_req`` until its release transfers. The waits of key load, key remove, region add and region remove count an offered request. The pad engine starts when the request is issued, so a key load between the offer and the transfer would give the pad of the old key.
* A line awaits data from the transfer of its request until its first beat. A stray beat carrying the tag of a request that is still offered is dropped.
* The scheduler keeps a tag's record after the lock timeout until the release arrives. That release is expected, and the write-back held for the tag is discarded.
* A region whose next line is in flight stays eligible. While it is the chosen region, no read is issued until that line is released. The interface states this rule (Regions).
* The interface leaves the order of releases at the ports free, provided each release meets its own deadline. The block's own choice, which the models follow, is that failing releases go before clean releases from the edge at which a failing release reaches the port, and among failing releases the one with the earliest last read beat goes first. Clean releases go in order of arrival.
* A failing line is abandoned when its write-back cannot be offered within the abandon age of its last read beat, 225 cycles in the block. Once offered, the write-back is finished and the line is released as corrected, however long ``s_wb_ready`` stays low within W.
* Abandoning a line takes its candidates off the candidate queue and marks its candidates in the lanes so that their results are dropped. The in-flight entry can be reused before those lanes finish.
* The release register is loaded again at the edge at which its line transfers, and the write-back register at the edge of the previous line's fourth beat. In the model a corrected release enters the release queue at the edge of the fourth beat and can be offered at the next edge. In the block it is offered at the second edge after the fourth beat at the earliest (beats at edges 224 to 227, release valid from edge 229), and a clean release can be loaded at the edge in between.

Findings
--------

**Second lock on a locked line.** The interface has no rule that stops the block from requesting a line that is still in flight, and it does not say what the scheduler does with a read and lock of a line it holds locked. The message model reaches this in two ways. Two regions that cover the same line each request it, or one region's cursor comes round to a line whose read the data path is still holding back. The second case needs a read held for about one pass of the region, which the interface does not forbid, since it bounds the number of lines in flight and not the latency of one read. The model passes with the rule that a region whose next line is in flight waits, which costs an address compare against the in-flight table. The interface has to adopt that rule, or else forbid overlapping regions and bound the read latency.

**Release order.** With failing releases taken in order of arrival, a corrected line misses the lock timeout when a poisoned-at-once release queues one cycle ahead of it while a clean release is stalled on the port. The line then waits for the rest of the clean release, the whole poisoned release and its own. Taking the failing release with the earliest last read beat first passes. The interface's statement that the order is free holds at the ports, but the block meets every deadline only with this order.

**The abandon age has no margin.** At the abandon age derived as in the interface, the model reaches a corrected release that transfers exactly at the lock timeout, and one cycle later it misses. A corrected release must therefore be offerable at the edge after its fourth beat, and the release register must load at the edge of the previous transfer. By the same count, each cycle added to either path takes one cycle off the abandon age. The block's release path has one such edge, so its abandon age is 225.

**Abandon on the offer, not on the first beat.** Deciding abandonment on the first write-back beat, as a reading of "no write-back starts after 242 cycles" would have it, withdraws a write-back that is offered and held by ``s_wb_ready`` at the abandon age. The decision must rest on the offer, as the interface states.

**Admission and waits.** At the admission bound no line is abandoned and every release meets the lock timeout. The key load and region packet waits, counted from the offer of a request, keep every line under one key and every region unchanged under a line in flight. The credit rule never overflows the count, and neither model has a deadlock.

Bench scenarios
---------------

Each counterexample is written here at full size as a scenario for the testbench. Cycle numbers are edges counted from the transfer of a line's last read beat unless stated otherwise.

1. **Wrapped region.** Load key 1 and add region 0 with size field 0 (64 lines) and key 1, enable the patrol and grant credits. The data path holds back the return of the first line, at the region base, and returns every other read 20 cycles after its request. After the request of the 64th line the pass ends and the cursor is back at the base, and the tag rotation reaches the held line's tag at the same time. The bench's scheduler model fails on a read request for a line it holds locked. With the proposed rule no request is sent after the 64th until the data path returns the held line and its release has transferred, and the next request is then for the base line. Repeat with a second region added at index 1 with the same base, size and key.
2. **Key load under a line in flight.** With key 1 loaded and a region of key 1 walking, hold ``n_req_ready`` low while a request of key 1 is offered, then send stage key words and a key load for key 1. ``n_cfg_ready`` must stay low until that line's release has transferred, and the line must be released clean. Repeat with the request transferred and its return held until the key load has been offered. No clean line may be poisoned.
3. **Region packet under an offered request.** As scenario 2 with a region add for another index and then a region remove. ``n_cfg_ready`` stays low and no further request is offered until the line in flight is released.
4. **Late release.** Break the rule on ``n_rel_ready`` once, holding it low past the lock timeout of a corrected line, and let the host model write the line after the timeout. The scheduler model must discard the write-back and keep the host data. The block sends exactly one release, with status corrected, and no second write-back.
5. **Credit ceiling.** With the patrol disabled, grant 15 credits 17 times. The 17th grant is taken, since the count of 240 is not above 240, and brings the count to 255. ``n_crd_ready`` is then low, and a further grant waits until 15 reads have been issued.
6. **Release order.** A corrected line X has its write-back offered at 225, ``s_wb_ready`` is low for 8 cycles and the beats transfer at 234 to 237. A clean line's release is offered at 235 and ``n_rel_ready`` is held low until 244. A line P that is poisoned at once (a MAC mismatch with S = 0, for example one data share and the parity share flipped in the same bits) has its verdict at 236. X's release must be offered at 244 and, with ``n_rel_ready`` held low for 8 more cycles, transfers at 253. P's release follows by 262, which is within P's own timeout because P's last read beat was at 211 or later. In order of arrival P would go first and X would transfer at 262. The case arises only when write-backs come near the abandon age, so it belongs with the run that forces abandonment, with every line failing, a mix of poisoned-at-once and single-device lines, and both ready inputs held low for their longest stalls.
7. **Release exactly at the timeout.** X's write-back is offered at 225, ``s_wb_ready`` is low for 8 cycles and the beats transfer at 234 to 237. A clean release is loaded at 238, the edge between the fourth beat and the earliest offer of X's release, and transfers at 247 after 8 low cycles. X's release is offered at 247 and transfers at 256 after 8 low cycles, which is within the limit. An abandon age of 226 would give 257.
8. **Write-back held across the abandon age.** A corrected line's write-back is offered at 224 or 225, and ``s_wb_ready`` is held low for 8 cycles. ``s_wb_valid`` stays high with the same tag and data throughout, the four beats follow, and the line is released as corrected, not abandoned.

Scenarios in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every scenario above is reached by a run of the testbench, which counts the case it needs and fails when the count is zero. 

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Scenario
     - Run
     - How the run reaches it
   * - 1
     - regions
     - The wrapped case holds back the return of the base line twice, the second time after region 1 is added over the same lines, until every region has waited on it for 256 cycles. The scheduler model fails on a read of a line it holds locked.
   * - 2
     - keyload
     - n_req_ready is held low on a request of key ID 0x10 until 8 cycles after the key load for 0x10 is offered. Later the return of a line of 0x10 is held back until 8 cycles after the key load that brings back its first key is offered. Every line is released clean, no later word is taken while the key load waits, and no read of 0x10 is offered meanwhile.
   * - 3
     - regions
     - In the regions case a request is held at the port until the region remove after 150 releases is offered, and a return is held back until the region add after 300 releases is offered. No read is offered and no later word is taken while the region word waits.
   * - 4
     - single
     - Once 20 corrected lines are released, n_rel_ready is held low on the next corrected release until 8 cycles past its lock timeout, and the host writes fresh data over the line one cycle after the timeout. The block sends one release, with status corrected, and no second write-back, the scheduler model discards the write-back, and the next read of the line returns the host's data and is released clean. Lines in flight during the hold are exempt from the deadlines.
   * - 5
     - back_to_back
     - Seventeen grants of 15 credits with the patrol disabled bring the count to 255, n_crd_ready falls above 240, and the next grant waits for reads.
   * - 6
     - abandon
     - The mixed case holds eight write-backs against the W rule with both ready inputs at their longest stalls, so that the next corrected line offers its write-back at the abandon age or next to it. The run counts corrected releases, of write-backs offered at 218 or later, that go out while a poisoned-at-once line whose data came in before their fourth write-back beat is still unreleased. The run fails if the count is zero. The check unit's verdicts are at least 10 cycles apart, so a clean release and the poisoned verdict one cycle apart, as in the scenario, do not occur in the block.
   * - 7
     - abandon
     - A clean line kept back during each hold returns five cycles after it ends, so that its release is offered just before the corrected release and holds the port for 8 cycles. The run counts corrected releases whose write-back was offered at the abandon age and that transfer at 256, and fails if the count is zero.
   * - 8
     - abandon
     - The same holds offer write-backs from 8 cycles before the abandon age up to it, with s_wb_ready low for 8 cycles. s_wb_valid stays high with the same tag and data, and the lines are released as corrected.

What the models do not show
---------------------------

The models run at the sizes in the tables above, not at full size, and the pipeline model has two lanes and three lines. At full size a clean release can wait behind up to seven failing releases whose transfer cycles count against its 32, and the check unit leaves 4 of them. The model has at most two other lines and cannot show whether five failing releases can wait at once. The bound of the region packet wait (the read latency plus 256 cycles), configuration reads against a full event queue, poison reports, the correction records, early and stray returns in the pipeline, and reset are not modelled. The bench covers them.
