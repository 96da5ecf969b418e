Run late_1: the late change on route_3's database, up to its route
==================================================================

late_1 ran the stages of ``make eco`` one at a time on the final database of run route_3, which sign-off passed: synthesis of the changed RTL, the functional patch, the change on the routed block with the patch applied before its incremental global route, and the incremental detailed route. The route was stopped after five passes, when it was clear that it would not converge within the session. No final database, GDS, hand-off view or sign-off run of coloane_scrb_eco came from it.

Patch
-----

The first patch took two nets as equal whenever their simulated values agreed over 3,584 patterns. Applied to the database, it failed sign-off's equiv group on 679 registers, mostly in the event queue, the held event fields and the lost count of the domain event unit::

   FAIL  equiv        5 of 6 items passed, 81 s
           fail registers: 679 of 11712 registers' next states differ from the synthesised netlist

Simulation does not tell apart nets that differ only under rare conditions, such as a marked MAC share. The patch now asks a SAT solver to prove every agreement that simulation finds, and reuses a gold net only where the proof holds. It also finds each reused net in the routed netlist at its driver, since timing repair had swapped the nets of like input pins. The proved patch passed equiv on the patched database, before and after the change's repair::

   cells added: 3303 (273 registers)
   nets added: 3484
   sinks reconnected: 305
   equal values proved equal: 1035, proved different: 649
   PASS  equiv        6 of 6 items passed, 35 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Simulated agreement
     - Proved agreement
   * - cells added
     - 2,961
     - 3,303
   * - sinks reconnected
     - 170
     - 305
   * - cells removed as unloaded
     - 578 (first trial)
     - 974
   * - equiv, registers differing
     - 679
     - 0

With structure alone, as a check, the patch would add 7,102 cells and reconnect 866 sinks, since synthesis restructures unchanged logic from one run to the next. The flow's synthesis of the same RTL gave 81,888 cells in route_3 and 81,904 in clean_1.

Change and route
----------------

The change on the routed block mended the clock tree (one clock pin moved up, 8 port registers delayed, 2 leaves split), repaired to no failing endpoint on the extraction and the estimates, and handed 4,423 nets to the incremental route::

   [INFO FLW-0932] clock tree mended: 13 setup and 108 hold endpoints failing
   [INFO FLW-0932] repaired: 0 setup and 0 hold endpoints failing
   [INFO FLW-0930] 3497 cells added, resized or moved, 4423 nets to route again

The route on 13 threads found 21,119 violations after its first pass and 6,790, 5,541, 3,274 and 2,418 after the next four, about ten minutes a pass. After the fifth pass, 1,856 of the 2,418 violations lay in x 300 to 350 um, beside the trial-state files, most of them end-of-line keep-outs (1,009) and shorts (777) between new nets. The legalizer had placed the new cells in the free sites nearest their first places, which are the means of the cells they connect to, and many connect to the trial-state files' pins:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Free room in x 300 to 350 um, y 0 to 20 um
     - route_3
     - late_1 after the change
     - with 2 sites of padding
   * - free row area
     - 296.8 um2 (46.7%)
     - 180.5 um2 (28.4%)
     - 197.0 um2 (31.0%)

The change now pads each new cell by FLOW_LATE_PADDING = 2 sites on each side before legalization, so that the legalizer spreads them. A second change session with the padding, judged on its placement and not routed, gave back only 16.5 um2 of the 116 um2 that the change took in that window, with the largest move 20 um against 18.7 um. The new cells take 304.8 um2 in all. Padding alone is therefore not enough: the first places put most of ``device_marks`` beside the trial-state files' pins, and the cells need first places spread over the trial unit's room, by a placement of the new cells alone, before legalization.

Not run or not checked
----------------------

The route, fill, final stage, GDS, hand-off views, the own checks and the sign-off run of coloane_scrb_eco were not made. The spare room used and the [frozen] figures of the final block are therefore not known. The change's repair was timed on estimates and the extraction of route_3 only. Five mutants of ``device_marks`` survive on the patched tree (``doc/late_change.rst``, Open points).
