Run place_3: the landed RTL, placed from a clean checkout
=========================================================

This is the flow part of ``make test`` on a clean clone of commit 36f7f00, with an empty home folder, as CI runs it. The RTL differs from ``place_2`` only in the domain and event unit, which no longer pushes an event in the cycle after a poison report. The floorplan came out the same, since the cell area moved by 1.4 um2.

Timing still meets the clock at the slow corner with ideal clocks, but the path from the check unit's failing-line queue to the trial unit's per-line stamps now has 5.7 ps to spare, against 19.9 ps in ``place_2``. The change in the event unit does not touch that path, so the difference is the placer's. The path crosses the middle of the strip and will not survive the clock tree's skew and routing, so it is the first to get a register stage.

Report lines
------------

::

   pass starting utilization                   (10662.6 + 7612.4) / 33907.6 um2 = 53.90%
   pass SLVT share                             0 of 79677 cells, 0.0%
   slow corner, functional mode: worst setup slack 5.7 ps, TNS 0.0 ps, 0 failing endpoints
   fast corner, functional mode: worst setup slack 240.0 ps, TNS 0.0 ps, 0 failing endpoints
   u_check_unit -> u_trial_unit                0       5.7  u_check_unit/u_failing_queue/_1487_/QN -> u_trial_unit/line_stamp[7][8]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - place_2
     - place_3
   * - setup WNS, slow corner (ps)
     - +19.9
     - +5.7
   * - setup WNS, fast corner (ps)
     - +240.7
     - +240.0
   * - second worst unit pair, slow corner (ps)
     - +57.5 (check unit to check unit)
     - +84.2 (trial unit to line buffer)
   * - cell area at synthesis (um2)
     - 10,664.0
     - 10,662.6
   * - utilization, start and placed
     - 53.90%, 57%
     - 53.90%, 57%
   * - flow time, clean checkout to the early sign-off run, 8 threads
     - not measured
     - 29 min 24 s for the whole ``make test``

What was not checked
--------------------

As in ``place_2``, the timing rests on placement parasitics, ideal clocks and typical-only SRAM views, and no clock tree, routing or hold repair was run. No layout picture was made in this run.
