Run late_3: why the flow read the late change 163 ps better than sign-off
=========================================================================

late_3 went back to clean_5's databases (``runs/clean_5.rst``) to find why the flow read +10.9 ps of setup after the late change while sign-off of coloane_scrb_eco read -152.3 ps, and why sign-off found slow scan-enable pins and a port register outside its limit that the flow had not shown. It ran scratch timing sessions on clean_5's final databases of both flow variants and ran the stage ``eco-change`` again on clean_5's signed-off database, first with the module fix and the port-register change, then with the legalization fix and the raised uncertainty as well. Nothing was routed.

Cause
-----

The late change creates its cells with ``odb::dbInst_create`` on the block, so they sat in the database's top module under names such as ``u_trial_unit/u_device_marks/_2279_``. The signed-off database is hierarchical (``SYNTH_HIERARCHICAL``), and ``read_spef`` looks such a name up through the module instances. It finds ``u_trial_unit`` and then no ``u_device_marks`` in it, so every pin of the new module was dropped with STA-1648 and its nets had no parasitics. A name one level deep, as the scan registers have, is still found. Every session of the eco variant that read an extraction or a merged estimate printed about 1,000 such warnings, the message limit, among them the change's repair, the flavour swap after the route, the final report, the clock check and the three timing views::

   [WARNING STA-1648] .../eco/6_final.spef line 1432499, instance u_trial_unit/u_device_marks/_2279_:A not found.
   [WARNING STA-1648] message limit (1000) reached. This message will no longer print.

With the new module's nets at their pin loads, the flow read the paths from ``set_marks`` to ``pending_candidate`` about 160 ps short and the scan-enable nets that the new registers joined far too fast. A scratch session that put the new cells into a module ``u_device_marks`` inside the trial unit's module and read clean_5's final extraction then printed no warning and read the same worst path as sign-off::

   u_trial_unit/pending_candidate[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1334.3 1486.7 -152.3 (VIOLATED)

Port skew had a second cause. The clock step of the change judged the port registers against the mean arrival before its own edits, and then removed a levelling buffer above the trial unit's first set of words, which took the mean 2.6 ps earlier. ``held[24]`` of the request path, 44.5 ps after the mean in the signed-off block, then stood 48.2 ps after it. The step could not have moved it either, since the gate above it has port registers from -10 to +47 ps and one step up took the earliest more than the 30 ps window ahead.

Fix
---

The late change now places each new cell in the module that its name's path gives, and creates the module ``device_marks`` inside the trial unit for the new module's cells (``flow/scripts/late_change.tcl``). The change's clock step decides the levelling first, works out the mean that it will leave, and judges the port registers against that mean. A move may take a port register up to 40 ps ahead of the mean (``FLOW_ECO_PORT_LIMIT``), where the trigger stays at 30 ps. The flow reads late arrivals, about 6% longer than the midway arrivals of sign-off's 47.15 ps. ``make eco-floorplan-check`` now reads the core-size report of the signed-off block, whose floorplan the change keeps, and passed on clean_5's changed database (0 failed).

The first rerun of ``eco-change`` timed the new logic on its wires for the first time. The repair on placement estimates reached +5.1 ps with 70 ps of uncertainty on the registers that the new logic feeds, and the global route then read -187.3 ps. A scratch session showed the cause. Before legalization the new cells stand where the global placer left them, many overlapping, and the repair read the nets of the worst path at 0.5 to 1.1 fF. The same nets read 3 to 5 fF from the legalized places, and on those the path missed by 70.6 ps on placement estimates against 123.5 ps on the global route. The new cells are now legalized before any timing is read, and the uncertainty during the repair is raised from 70 to 100 ps, for the 50 to 53 ps that the worst paths read worse on the global route than on the legalized estimates. The second rerun legalized them after the incremental global route had started, and ``repair_timing`` then stopped in its 390th iteration with GRT-0703 (no segment connects to the pin position), at -19.9 ps with the 100 ps of uncertainty. The legalization now comes before the incremental route starts, and every net of a new cell is still marked for the router after that start. The third rerun, so ordered, stopped in the same repair with the same GRT-0703, so the legalization's place in the session is not the cause. Both stopped runs had the 100 ps of uncertainty and the legalized new cells, and the first rerun, which had neither, finished its repair. Which of the two leads ``repair_timing`` onto the failing net has not been found.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - clean_5 (cff17e5)
     - late_3
   * - STA-1648 warnings in a session of the eco variant that reads parasitics
     - 1,000 (limit)
     - 0 for existing cells; the merged file still names the 496 removed cells
   * - Flow's worst setup on clean_5's changed database, its own extraction
     - +10.9 ps
     - -152.3 ps, equal to sign-off
   * - Mean arrival against which port registers are judged
     - 470.4 ps, before the edits
     - 467.7 ps, after the levelling
   * - Port-register moves of the clock step
     - 1 leaf
     - 1 gate (request path, 28.7 ps) and 2 leaves
   * - Worst setup on the change's global route after four rounds (first rerun)
     - -11.4 ps, new nets without wire
     - -123.5 ps
   * - ``make eco-floorplan-check`` on clean_5's changed database
     - failed, no core-size report
     - passed

What was not checked
--------------------

**At this commit ``make eco`` stops in the change's repair with GRT-0703**, so the change does not reach its global route, its route or its sign-off. Neither rerun was routed, so the change has no new extraction and no sign-off, and coloane_scrb_eco is not signed off. The clock step's new order also runs in the post-route change of the signed-off block, which has not been run with it. The route after the change still stops with DRT-1231 on a kept net in some runs. The pin of clean_4 and clean_5 lay on a scan register none of whose neighbours had changed, beside a scan-enable net routed again, so no rule for removing more wires in advance was found.
