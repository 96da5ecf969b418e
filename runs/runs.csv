run,rtl,stage,setup_wns_ss_ps,setup_tns_ss_ps,setup_wns_ff_ps,hold_ps,overflow,drc,cells_synth,cell_area_synth_um2,utilization_start_pct,utilization_placed_pct,record
place_1,three lanes before the abandon fix,detailed placement,73.8,0,238.3,not run,0 (trial global route),not run,92900,11958.5,54.11,57,runs/place_1.rst
place_2,two lanes,detailed placement,19.9,0,240.7,not run,not run,not run,81770,10664.0,53.90,57,runs/place_2.rst
place_3,landed RTL (commit 36f7f00) from a clean checkout,detailed placement,5.7,0,240.0,not run,not run,not run,81770,10662.6,53.90,57,runs/place_3.rst
cts_1,commit c9b57b0 (before the age fix),clock tree (stock tree and SRAM pins on leaves),5.9,0,not run,7.9 (placement parasitics),not run,not run,81770,10662.6,53.90,not run,runs/cts_1.rst
cts_2,commit c9b57b0 (before the age fix),clock tree (gated branches levelled),1.2,0,not run,9.4 (placement parasitics),not run,not run,81770,10662.6,53.90,not run,runs/cts_1.rst
cts_3,commit c9b57b0 (before the age fix),clock tree (port registers and scan order too),2.0,0,not run,9.3 (placement parasitics),0,not run,81770,10662.6,53.90,not run,runs/cts_1.rst
route_1,commit fd29a92 (flow 60acbe2),detailed routing stopped after 13 passes (148 violations),-0.2 (after the tree),not run,not run,9.0 (after the tree),0,148 (router),81766,10663.6,53.90,not run,runs/route_1.rst
route_2,commit b4cb116 (flow 3565ae2),final database and GDS; whole sign-off run failed,-19.7 (sign-off),-134.2 (sign-off),+178.9 (sign-off),-27.9 at FF (sign-off),0,0 (router and sign-off deck),81990,10674.7,53.93,59 (final),runs/route_2.rst
eco_1,commit b4cb116 (flow 3565ae2; engineering change on route_2),final database and GDS after the change; whole sign-off run failed on routing drc and lvs,+0.06 (sign-off),0 (sign-off),+186.2 (sign-off),-0.6 at FF (sign-off),not run (incremental global route),36467 (sign-off router check; 0 at the end of detailed route),81990,10674.7,53.93,59 (final),runs/eco_1.rst
eco_2,commit d38b5b5 (make signoff from a clean clone),final database and GDS after the change; whole sign-off run failed on hold only (power and ir stop on the locked names),+3.8 (sign-off),0 (sign-off),not run,-2.1 at FF (sign-off),0,0 (router and sign-off deck),81888,not run,53.94,not run,runs/eco_2.rst
route_3,commit c2ad935 to 158b617 (restructured flow; stages run one at a time in one build folder),final database and GDS; whole sign-off run passed,+7.1 (sign-off),0 (sign-off),not run,+0.8 at FF (sign-off),0,0 (sign-off router check and deck),81888,not run,53.94,not run,runs/route_3.rst
clean_1,commit f611067 (make signoff from a clean clone),stopped in the change on the routed block after 2 h 36 min,not run,not run,not run,not run,0,0 (first detailed route),81904,not run,53.94,not run,runs/clean_1.rst
late_1,patched RTL on route_3 (commits a77025e to c3f4fdd),change on the routed block; incremental route stopped after 5 passes at 2418 violations,not run,not run,not run,not run,not run,2418 (router after pass 5),81888 (signed-off synthesis),not run,53.94,not run,runs/late_1.rst
late_2,patched RTL on route_3 (commits d19b6e2 and 17fb116),change on the routed block up to its repair; two placements of the new cells compared; not routed,+7.1 (change repair; bins -97.2),not run,not run,+5.1 (change repair),not run,not run,81888 (signed-off synthesis),not run,53.94,not run,runs/late_2.rst
clean_2,commit d19b6e2 to ecb7932 (make signoff from a clean clone; resumed from the extraction at 09:00),whole sign-off run failed on hold port skew and slew behind detoured nets of the change,met (sign-off),0 (sign-off),met,-99.2 at FF (sign-off),0,0 (sign-off router check and deck),81888,not run,53.94,not run,runs/clean_2.rst
global_1,clean_2's routed block and route_3 (commits 2d6f5d5 and d5aee97),change on the routed block judged on its global route with the estimates kept; clean_2's post-route change routed and extracted; late change on route_3 to its global route only,+0.3 (flow extraction; late change -12.9 on the global route),not run,not run,+5.2 (flow extraction; late change +0.1 on the global route),0 (incremental),0 (router),81888,not run,53.94,not run,runs/global_1.rst
clean_3,commits 2d6f5d5 and d5aee97 (make signoff from a clean clone) resumed from the extraction at 21b880e,whole sign-off run; first sign-off failed port skew on the scan chains' end registers; SIGNOFF PASS after the resume; own clock check misses insertion delay,+7.9 (sign-off),0 (sign-off),+173.6 (sign-off),+5.0 at FF (sign-off),0,0 (sign-off router check and deck),81888,not run,53.94,59.9 (final),runs/clean_3.rst
clean_4,commit 5cdef37 (make signoff from a clean clone) fast-forwarded to 6ee4d69 before the stages that read the changes,whole sign-off run; SIGNOFF PASS without a resume; insertion delay mended on the routed block; the late change stopped on a missing Python package; run again with make signoff-eco its route stopped on 302 unguided nets and then on DRT-1231 and was not finished,+10.9 (sign-off),0 (sign-off),+177.1 (sign-off),+2.8 at FF (sign-off),0,0 (sign-off router check and deck),81888,not run,53.94,59.9 (final),runs/clean_4.rst
clean_5,commit cff17e5 (make signoff from a clean clone; nothing changed while it ran),whole sign-off run of coloane_scrb and its release run; SIGNOFF PASS 3 h 43 min after the start with every own check passing; the late change routed after one DRT-1231 restart and failed its sign-off on setup (-152.3 ps) slew and port skew,+10.3 (sign-off),0 (sign-off),not read,+2.7 at FF (sign-off),0,0 (sign-off router check and deck),81888,not run,53.94,59.9 (final),runs/clean_5.rst
late_3,clean_5 databases (patched RTL of cff17e5) with the flow scripts committed with this record,change on the routed block up to its global route (first rerun) and up to its repair (two reruns stopped with GRT-0703); scratch timing of clean_5's changed database; not routed,-123.5 (global route of the change; first rerun),not run,not run,not run,not run,not run,81904,not run,53.94,not run,runs/late_3.rst
late_4,clean_5 databases (patched RTL of cff17e5) with the flow scripts of commits b5f146a and bb3767b,change on the routed block with a full global route and early leaves for the set marks; routed after one DRT-1231 restart; sign-off of coloane_scrb_eco failed on setup and slew,-5.3 (sign-off),-5.3 (sign-off),not run,met (sign-off),not run (full global route),0 (router and sign-off deck),81904,not run,53.94,not run,runs/late_4.rst
clean_6,commit 889629a (make signoff from a clean clone; moved forward to fe331cc while it ran),whole flow of coloane_scrb; the change on the routed block rerun once for the slew split and the swap step once more for a memory's clock leaf; SIGNOFF PASS 5 h 47 min after the start; the late change not applied,+5.2 (sign-off),0 (sign-off),not read,+2.6 at FF (sign-off),0,0 (sign-off router check and deck),81819,not run,53.92,59.0 (final),runs/clean_6.rst
late_5,"clean_6 databases (patched RTL of 889629a's tree) with the flow of fa50c60, then the slew stage of d2531e7",late change on the routed block; routed without DRT-1231; swaps; one net split and routed again after one DRT-1231 restart; SIGNOFF PASS of coloane_scrb_eco,+9.8 (sign-off),0 (sign-off),not read,+1.7 at FF (sign-off),not read (full global route),0 (sign-off router check and deck),84376,not run,53.92,not read,runs/late_5.rst
clean_7,commit 364ac20 (make signoff from a clean clone of 16b8d64),whole flow of both levels; stopped in the global route after five rounds of extra iterations with overflow at the corner of the correction records and the region table,not read,not read,not read,not read,"1,456 (tree database, three extra iterations)",not run,82220 instances read by the floorplan,18128.3,not read,not read,runs/clean_7.rst
clean_8,commit 364ac20 with the floorplan of 1bd8e62 (make signoff from a clean clone of 1bd8e62),whole flow of coloane_scrb; one DRT-1231 restart in the route after the change; SIGNOFF PASS 2 h 50 min after the start; the late change crashed in OpenROAD's setup repair,+16.1 (sign-off),0 (sign-off),not read,+4.3 at FF (sign-off),0,0 (sign-off router check and deck),82225,18128.3,54.05,59.6 (final),runs/clean_8.rst
clean_9,commit 364ac20 with the floorplan of 1bd8e62 (make signoff from a clean clone of 1373fcb),whole flow of both levels; coloane_scrb repeated clean_8 with SIGNOFF PASS 2 h 51 min after the start; the late change ran without a crash to its fill stage and was cut short in its final stage by the shutdown of the machine,+16.1 (sign-off),0 (sign-off),not read,+4.3 at FF (sign-off),0,0 (sign-off router check and deck),82225,18128.3,54.05,59.6 (final),runs/clean_9.rst
clean_10,commit 364ac20 with the floorplan of 1bd8e62 (make signoff from a clean clone of 1dcf20b),whole flow of coloane_scrb as in clean_8 with SIGNOFF PASS 4 h 21 min after the start on a slower machine; stopped in the late change's synthesis; the late change's stages on a copy of its database read -35.0 ps on the change's global route,+16.1 (sign-off),0 (sign-off),not read,+4.3 at FF (sign-off),0,0 (sign-off router check and deck),82225,18128.3,54.05,59.6 (final),runs/clean_10.rst
late_6,"copies of clean_10's databases (patched RTL of 364ac20's tree) with the flow of f8c1f64 (trial g), then the slew stage of 0841f18 (trial g2)",late change on the routed block as trials outside make signoff; global route +3.0 after the rounds; routed without DRT-1231 in 30 passes; swaps; slew stage; SIGNOFF FAIL of coloane_scrb_eco on electrical (trial g) and on port skew at SS by 0.16 ps (trial g2),+9.6 (sign-off),0 (sign-off),not read,+3.3 at FF (sign-off),not read,0 (sign-off router check and deck),84445,not read,not read,not read,runs/late_6.rst
