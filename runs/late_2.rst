Run late_2: first places of the late change's new cells, judged on placement
===========================================================================

late_2 took the late change's stage ``eco-change`` twice on the final database of run route_3, with two ways of placing the new cells, and judged both on placement and on the change's timing repair. Neither database was routed, since the whole-flow run clean_2 held the machine's memory for its detailed routes. The placement that was kept goes into clean_2's late change.

Cause
-----

In late_1 the legalizer put each new cell in the free site nearest its first place, the mean of the placed cells it connects to. Many new cells connect to the trial-state files' pins, so the cells packed into x 300 to 350 um, where the route after five passes still held 1,856 of its 2,418 violations. Padding each new cell by two sites did not spread them enough.

Two ways were tried, each from the same first places, then legalized with every other cell locked:

* bins: each new cell takes the nearest bin of 8 um by 16 rows that keeps 40% of its row area free, counting the padded width, and starts spread over that bin's rows.
* placer: ``global_placement -density 0.55 -skip_io`` on the new cells alone, every other cell locked, so that the placer weighs their wire against the density.

A scratch session that applied the patch and legalized, without the repair, measured both against the means put in the nearest bin with any free room, without padding, which is close to what late_1's legalizer did:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - means, nearest bin with room
     - bins, 40% free
     - placer, density 0.55
   * - wire of the 4,019 nets on new cells (half perimeter)
     - 58.4 mm
     - 102.5 mm
     - 31.7 mm
   * - median net
     - 8.2 um
     - 15.1 um
     - 2.0 um
   * - free row area in x 300 to 350 um, y 0 to 20 um (52.7% before, in 10 um bins)
     - 29.4%
     - 46.1%
     - 36.1%
   * - least free 10 um bin holding new cells
     - 11.4%
     - 22.4%
     - 17.7%
   * - 10 um bins under 20% free, whole core (7 before)
     - 16
     - 7
     - 12

The bins left the hotspot as free as before, but sent cells up to the far end of the trial unit, doubling their wire. In the full stage the repair then ended with 4 setup endpoints failing at -97.2 ps, from -759 ps at its start. With the placer the repair ended with none failing::

   bins   [INFO FLW-0932] repaired: 4 setup and 0 hold endpoints failing      (worst slack max -97.1)
   placer [INFO FLW-0932] repaired: 0 setup and 0 hold endpoints failing      (worst slack max 7.1, min 5.1)
   placer [INFO FLW-0930] 3627 cells added, resized or moved, 4622 nets to route again

The placer halves the new cells' wire against the means and leaves the hotspot with 36% free against late_1's 28%. The least free bin it fills, 17.7%, lies within the range of the signed-off placement, where seven bins already sit under 20%. The change therefore places the new cells with the placer at FLOW_LATE_DENSITY = 0.55, below the flow's PLACE_DENSITY of 0.60, and keeps the two sites of padding for legalization.

Not run or not checked
----------------------

Neither placement was routed in late_2, so whether the route converges rests on clean_2's late change. The free-room figures use 10 um bins aligned to the core's origin, and the late_1 figure of 28.4% used the bounding box of the new cells, so the two differ by their windows.

Judged on the incremental global route
--------------------------------------

After clean_2 showed edited nets sent round by the incremental global route, the change was run again on route_3 with edited clock nets on every signal layer and the change timed on that global route. It reported::

   [INFO FLW-0932] global route of the change: 0 setup and 99 hold endpoints failing   (worst hold -42.9 ps)

against none failing on the placement estimates. A second repair on the global route stopped with RSZ-0074 and was taken out again, so the late change's route was not started: with 99 hold misses before detailed routing it would not give a database that sign-off passes.

Later finding
-------------

The repair figures above were taken with the change's new and edited nets carrying no wire, since OpenSTA's ``read_spef`` dropped their estimates when the kept extraction was read (see the record of clean_2, Later finding). The wire lengths compared above are geometric and stand. The slack figures of both placements, and the 99 hold misses on the global route, do not, and the change is judged again with the estimates kept in the record of clean_3.
