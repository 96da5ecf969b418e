Run clean_1: make signoff from a clean clone, stopped in the change on the routed block
=======================================================================================

clean_1 is ``make signoff FLOW_CORES=13 SIGNOFF_CORES=10`` on a clean clone of commit f611067 with an empty ``build/``, started at 01:44:46. It was meant to show one whole sign-off run of the committed flow within 3.5 hours. It did not get there. It was stopped at 04:20:44, 2 h 36 min in, during the third attempt of the incremental route after the change on the routed block, to free the machine for the route of the late change. No final database, hand-off view or sign-off verdict came from it.

An earlier attempt on commit b879e78 (the same flow before the late change's scripts were added) was lost at 01:38 in the same stage. A memory guard written for the late change's trial session stopped every OpenROAD process running ``eco.tcl``, and the flow's own change on the routed block runs a script of that name. The guard is not part of the repository.

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - route_3
     - clean_1
     - Note
   * - synthesis
     - 2 min
     - 1.7 min
     - 81,904 cells, 16 more than route_3 from the same RTL and script
   * - floorplan and placement
     - 7 min
     - 6.2 min
     -
   * - clock tree
     - 3.4 min
     - 3.5 min
     -
   * - global route with its repair
     - 13.3 min
     - 22.7 min
     - repair_timing 17 min
   * - detailed route
     - 52.8 min
     - 51.2 min
     - 30,916, 4,701, 3,584 violations after passes 0 to 2, then 0
   * - extraction
     - 4 min
     - about 4 min
     -
   * - change on the routed block
     - 61 min
     - over 68 min, stopped
     - three route attempts
   * - rest (swaps, final stage, views, sign-off)
     - about 25 min
     - not reached
     -

Global route
------------

The global-route repair took 17 minutes, where route_3's whole global-route stage took 13.3. This is the first run that estimates wires with the per-layer RC fitted to route_3's extraction (``flow/scripts/layer_rc.tcl``) from the clock tree on, and on those estimates 2,148 endpoints were found failing hold against the 10 ps margin::

   [INFO FLW-0932] global route: 58 setup and 1527 hold endpoints failing
   [INFO RSZ-0046] Found 2148 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 307 hold buffers.
   [INFO FLW-0932] repaired: 0 setup and 17 hold endpoints failing

Detailed route then reached zero violations in 51 minutes, as in route_3.

Change on the routed block
--------------------------

The change mended the clock tree (95 port registers delayed, 24 leaves split), repaired to no failing endpoint on the extraction and the estimates, and handed 656 nets to the incremental route. That route stopped twice with DRT-1231 on a scan-enable pin of a flop beside a changed cell, on nets the change had not touched::

   [ERROR DRT-1231] Pin u_trial_unit/g_set\[0\].words\[502\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0938] net10058 routed again, since u_trial_unit/g_set\[0\].words\[502\]$_DFF_P_/SE has no access point
   [ERROR DRT-1231] Pin u_check_unit/g_assembly\[1\].u_assembly_buffer/g_beat\[2\].syndrome_slice\[2\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0938] net10052 routed again, since u_check_unit/g_assembly\[1\].u_assembly_buffer/g_beat\[2\].syndrome_slice\[2\]$_DFF_P_/SE has no access point

Each attempt starts the route over and spends 10 to 20 minutes on the whole die in its first passes. The third attempt stood at 2,539 violations after its third pass when the run was stopped. route_3 needed one restart for the same error and then ran to its bound of 30 passes. The script allowed three attempts, so a fourth DRT-1231 would have failed the run. It now allows five (FLOW_ECO_ROUTE_ATTEMPTS).

What this leaves open
---------------------

The 3.5-hour target is not shown. The two costs that grew against route_3 are the global-route hold repair on the fitted RC and the restarts of the incremental route, and at the time it was stopped the run was already on course for an estimated 3 h 40 min. Neither was changed yet. Removing the restarts needs the scan-enable nets beside changed cells routed again from the first attempt, or the change kept off the scan-enable nets. The hold margin at global route can be set from the measured difference between the fitted estimate and the extraction, which no run has measured yet.
