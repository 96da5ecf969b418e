Run place_2: two lanes, placed
==============================

This run takes the committed RTL with ``TRIAL_LANES`` = 2 from synthesis through detailed placement. Two changes came between ``place_1`` and this run. The lane count went from 3 to 2, because the first synthesis gave 92,900 cells against the specification's 47,000 and two lanes is the count nearest to it. The trial unit now abandons failing lines queued behind a held write-back once they reach 226 cycles after their last beat, and the line buffer's write mask is built by a shift.

With one lane fewer the core shrank to 411.75 x 82.35 um, and the region table still stands over a share with more than 12 um of rows between them. Timing still meets the clock at the slow corner with ideal clocks, now with 19.9 ps to spare. The closest path runs from the check unit's failing-line queue into the trial unit's per-line stamps, across the middle of the strip. No cell is SLVT, since repair had nothing to fix, and the share is well under 35%.

Report lines
------------

::

   core size: cell_area_um2 10664.0
   pass starting utilization                   (10664.0 + 7612.4) / 33907.6 um2 = 53.90%
   pass outline 5:1                            die 433.350 x 86.670 um, ratio 5.0000
   Design area 19270 um^2 57% utilization.
   slow corner, functional mode: worst setup slack 19.9 ps, TNS 0.0 ps, 0 failing endpoints
   fast corner, functional mode: worst setup slack 240.7 ps, TNS 0.0 ps, 0 failing endpoints
   pass chain balance                          lengths [1430, 1430, 1430, 1430, 1430, 1430, 1430, 1430]

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - place_1 (three lanes)
     - place_2 (two lanes)
   * - cells at synthesis
     - 92,900
     - 81,770
   * - cell area at synthesis (um2)
     - 11,958.5
     - 10,664.0
   * - core (um)
     - 425.25 x 85.05
     - 411.75 x 82.35
   * - die (um)
     - 446.85 x 89.37
     - 433.35 x 86.67
   * - starting utilization
     - 54.11%
     - 53.90%
   * - utilization after placement
     - 57%
     - 57%
   * - setup WNS, slow corner (ps)
     - +73.8
     - +19.9
   * - setup WNS, fast corner (ps)
     - +238.3
     - +240.7
   * - SLVT share
     - 23.4%
     - 0.0%
   * - scan flip-flops in 8 chains
     - 11,675
     - 11,440
   * - flow time on 8 threads, synthesis to detailed placement
     - 33 min
     - 18 min

Worst paths by unit at the slow corner:

.. list-table::
   :header-rows: 1

   * - From and to
     - Slack (ps)
     - Path
   * - check unit to trial unit
     - 19.9
     - failing-line queue to a line stamp
   * - check unit to check unit
     - 57.5
     - beat tag to the stray flag
   * - trial unit to trial unit
     - 59.7
     - poison queue to the outcome address
   * - pad engine to pad engine
     - 79.0
     - one AES round
   * - port to domain and event unit
     - 95.4
     - ``w_evt_ready`` to the event queue

What was not checked
--------------------

Timing uses placement parasitics, ideal clocks and the typical-only SRAM views derated by 10%, so the slack is an estimate. The clock tree will eat into the 19.9 ps of the check-to-trial path, which is the first candidate for another register stage. No clock tree, routing, hold repair or IR drop analysis was run.
