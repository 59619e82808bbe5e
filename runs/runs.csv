run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
synth-1,synthesis,,,,,,6083.7,46164
synth-2,synthesis,,,,,,6154.0,46936
place-0,global placement,,,,,,,
place-1,detailed placement,-211.0,-11614.5,11.8,,,7596.2,47958
place-2,detailed placement,-744.6,-368825.4,11.6,,,7803.0,47965
place-3,detailed placement,-21.3,-135.2,,,,7595.5,47952
place-4,detailed placement,-21.3,-135.2,11.8,0,,7595.5,47952
synth-3,synthesis,,,,,,6171.2,47052
place-5,detailed placement,-15.8,-68.5,11.6,0,,7644.6,48307
synth-4,synthesis,,,,,,6140.2,46860
place-6,detailed placement,-8.4,-19.3,11.8,0,,7602.4,48062
cts-1,clock tree (stopped in repair),-224.8,-130743.3,-514.4,,,,
cts-2,clock tree (stopped in repair),-209.7,-101891.4,-484.8,,,,
cts-3,clock tree,2.6,0.0,-58.0,,,8889.2,63031
cts-4,clock tree (stopped in hold repair),,,,,,,
cts-5,clock tree,0.9,0.0,-9.7,,,8471.6,55121
cts-6,clock tree,0.9,0.0,-11.3,,,8482.4,55169
synth-5,synthesis,,,,,,6131.1,45566
place-7,detailed placement,0.0,0.0,,,,7745.4,46519
cts-7,clock tree,-1.8,-1.8,-19.0,,,8679.4,53978
grt-1,global route,-17.3,-209.2,-9.9,0,,8710.4,54246
route-1,detailed route (stopped in pass 2),,,,0,27805,,
synth-6,synthesis,,,,,,6213.8,45979
place-8,detailed placement,0.0,0.0,,,,7844.4,
cts-8,clock tree,-0.4,-0.4,-12.3,,,8786.4,54507
grt-2,global route,0.1,0.0,-5.9,0,,8883.4,55406
route-2,detailed route (5 passes; database lost to DPL-0050 in fill),,,,0,229,,
route-3,detailed route (rerun of route-2 with the fixes),,,,0,229,,
eco-1,ECO (stopped: EST-0104 in hold repair),2.5,0.0,-17.7,,,,
trial-1,sign-off --only timing of route-3's database (final stage in a scratch folder),-30.0,-257.3,-8.7,,229,,
trial-2,"sign-off --only logic,layout,decks,gatesim of route-3's database",,,,,229,,
synth-7,synthesis,,,,,,,45962
place-9,detailed placement,0.0,0.0,,,,7543.4,46539
cts-9,clock tree (old net names; superseded by cts-10),,,,,,,
cts-10,clock tree,1.9,0.0,-24.5,,,8476.6,54052
grt-3,global route,-7.7,-7.7,-26.5,0,,8530.4,54475
route-4,detailed route (7 passes),,,,0,0,,
eco-2,ECO (two incremental routes stopped with DRT-1231; every wire routed again),-11.9,-27.6,-4.0,,0,8544.3,54606
vt-1,threshold swaps through the resizer (14 nets lost their wires; not used),,,-14.5,,,,
vt-2,threshold swaps made by swapMaster on the routed database (6 cells),5.1,0.0,-4.0,,0,8544.3,54606
signoff-1,whole sign-off run of eco-2 (stopped in rtl after the other checks),-11.9,-27.6,-1.7,,0,8544.3,
signoff-2,"whole sign-off run of vt-2 (FAIL: rtl, ir; open: clocks, electrical)",5.1,0.0,1.3,,0,8544.3,54606
synth-8,synthesis (every register kept),,,,,,6284.2,47096
place-10,detailed placement (60 um wire bound; stopped),-296.4,-24633.0,,,,,
place-11,detailed placement,0.0,0.0,,,,7867.5,48641
cts-11,clock tree (leaves balanced),1.1,0.0,-61.4,,,8924.9,56961
grt-4,global route,-16.5,-33.1,-18.0,0,,9094.1,58240
route-5,"detailed route (6 passes, 117 min; hold floor -25 ps)",,,,,0,,
eco-3,"ECO, incremental route of 1,694 nets (7 passes, 85 min); its repairs, timed without wires, read -445.8 ps once routed",-445.8,-18839.4,-11.4,,0,,
eco-4,"ECO with a second round on placement estimates (-61.6 to +5.3 ps before routing); extracted after routing",-172.7,-8866.0,-10.8,,0,,
vt-3,"threshold swaps on eco-4 (stopped by its guard on one resize)",-50.4,-153.7,-10.8,,,,
eco-5,"ECO second round on eco-4's extraction: driver sizing for slew, 8 repeaters, sizing and swaps for setup, 17 hold delay cells, 7 skew buffers; incremental route of 1,149 nets (8 passes, 80 min)",-52.0,-366.3,-2.3,,0,,
vt-4,"threshold swaps on eco-5, then 3 flops made SLVT (-9.4 ps before the flops)",5.7,0.0,-2.3,,0,9151.9,58700
signoff-5,"whole sign-off of route-5 (eco-5, vt-4): SIGNOFF FAIL on shift-mode hold of 17 AXI inputs and on three stale pending rows",5.7,,-22.2,,0,9151.9,58700
eco-6,"ECO third round: 29 delay cells on AXI input paths for shift-mode hold; incremental route of 930 nets (5 passes, 66 min)",-51.8,-364.1,-2.6,,0,,
vt-5,"threshold swaps on eco-6, then 3 flops made SLVT (-9.5 ps before the flops)",4.5,0.0,-2.6,,0,9154.2,58729
signoff-6,"whole sign-off of route-5 (eco-6, vt-5): every check passed; SIGNOFF FAIL only on the stale pending row for slack",4.5,,6.1,,0,9154.2,58729
signoff-7,"whole sign-off of route-5 on the same build, signoff/pending empty: SIGNOFF PASS, project scripts pass",4.5,,6.1,,0,9154.2,58729
release-a1,"make signoff from a clean checkout of f6b8029 at another path: optimize_mirroring turned one instance differently, global route -57.8 ps, stopped below the route floor",-57.8,-489.2,-17.1,,,,
release-a3,"make signoff from a clean checkout of ec1d4f8 on an empty build folder (release 1.0): SIGNOFF PASS, project scripts pass, figures equal to signoff-7",4.5,,6.1,,0,9154.2,58729
release-a3r,"signoff run --release on release-a3's build: SIGNOFF PASS, 29 checks (second run; the first was disturbed when its yosys processes were killed)",4.5,,6.1,,0,9154.2,58729
place-12,"legalization with optimize_mirroring in a session of its own: 20,109 mirrored at every probed path and in every repeat (runs/repeat_1.rst)",0.0,0.0,,,,,
cts-12,"clock tree balanced at both corners, one BUFx12 stage per early leaf (715 stages); chains stitched again after the tree: registers 359.9 to 428.8 ps at SS, 217.9 to 278.8 ps at FF",,,,,,,
grt-5,"global route of cts-12: 1,882 hold buffers (453 on scan inputs), setup repaired without margin",-9.4,-23.6,9.6,0,,8649.9,53119
cts-13,"balance with sizing of every leaf driver and late leaves one level up: oscillated, 352.7 to 422.2 ps at SS",,,,,,,
cts-14,"late leaves re-hung on earlier nets of their gate without chains: 330.2 to 459.7 ps at SS",,,,,,,
cts-15,"late far leaves through chains, small late leaves merged, own stages sized: 356.6 to 400.7 ps at SS (44.1), 216.7 to 260.2 ps at FF (43.5)",,,,,,,
cts-16,"cts-15 with 8 and 5.5 ps tolerances and a second late-leaf step: 335.5 to 446.4 ps at SS",,,,,,,
cts-17,"cts-15's form on place-12, after repair: 356.6 to 404.4 ps at SS (47.8), 216.7 to 256.9 ps at FF (40.2), axi_clk port registers +19.5 ps",,,,,,,
grt-6,"global route of cts-17 with setup margin 10 ps: fast-corner session resized cells it could not time at SS; two-corner hold repair stopped at an SE pin",-116.5,-1253.6,10.0,0,,8542.8,52666
grt-7,"grt-6 with scan_en paths set false and core_clk paths left out of the fast session: 2,179 hold buffers (466 on scan inputs); fast-session hold -2.8 ps on an input path",-3.8,-3.8,-2.8,0,,8589.0,53070
grt-8,"grt-7 with setup repaired once more after the reroute and two fast-session rounds: 2,179 hold buffers (466 on scan inputs, 1,738 on other pins), 1,647 clock buffers; the release commit's flow",10.1,0.0,-2.8,0,,8589.2,53072
grt-9,"grt-8 with the core_clk ports' hold budgets also from the fast corner's reference register: two-corner hold repair stopped at -60.1 ps (s3_skip to s2_raw_row[210]); reverted",-13.6,-25.4,-60.1,0,,,53912
grt-10,"tree balanced again on global-route wires in a session of its own (not committed): 5 long leaves split (171.4 to 121.7 ps at SS), then 226 late leaves moved, which left 381.1 to 527.3 ps at SS and 251.7 to 373.0 ps at FF; stopped before repair",,,,,,,
release-b1,"make signoff from a clean clone of 7cbc3e9 on an empty build folder (release 1.1 run): every stage to global route equal to grt-8's; detailed routing started on the committed floors, not finished at this commit",10.1,0.0,9.3,0,,8589.2,53072
grt-11,"clock wires estimated at the kit's 51 ohm/um in the tree stage (not committed): 119.5 ps at SS after the tree on estimates, 176.3 ps at SS and 157.0 ps at FF on global-route wires, 2,663 hold buffers",-42.4,-226.1,5.9,0,,,53654
grt-12,"clock wires timed as M3 from the balance on, tree built on M5's estimate (not committed): 145.4 ps at SS and 124.8 ps at FF on global-route wires, clock pin slew 61.8 ps, 2,356 hold buffers (530 on scan inputs)",9.9,0.0,7.0,0,,,53150
route-6,"detailed route of release-b1: 30,595 to 0 violations in ten passes (99 min) on the committed floors",,,,,0,,
eco-7,"ECO round of release-b1 on the route's extraction (-143.4 ps, hold -6.4 ps at FF, 56 slew pins): repaired to -38.0 ps, hold +5.1 ps, 0 slew, no clock net touched; its route not finished at this commit",-38.0,-364.7,5.1,,,,
cts-18,"tree stage with the clock gates and the tree's inner buffers moved out of the check channel after the tree builder, and the channel a keep-out for the balance's buffers: 69.7 ps at SS and 61.6 ps at FF after the tree on estimates",,,,,,,
grt-13,"global route of cts-18: 105.6 ps at SS and 90.9 ps at FF on global-route wires, clock pin slew 48.1 ps, 1,710 hold buffers (448 on scan inputs, 1,275 on other pins), hold +5.5 ps at FF in the fast session",10.7,0.0,5.5,0,,8520.5,52527
eco-8,"release-b1, resumed: the ECO round ran again from its extraction with the same figures (-38.0 ps repaired, RSZ-0062), its incremental route of 1,162 nets reached 0 violations, and the routed result read -80.8 ps at SS",-80.8,-530.7,,,0,,
vt-3,"threshold stage of release-b1: swaps to -60.4 ps, flop sizing to -38.4 ps at SS",-38.4,-97.3,,,,,
signoff-b1,"sign-off of release-b1 (7cbc3e9): SIGNOFF FAIL on slack (setup -38.4 ps), clocks (clock pin slew 125.5 ps at TT on two pins) and electrical (three pins at 322 ps of slew against 320); hold +4.2 ps, power 88.35 mW, IR 2.13%, 53,147 cells",-38.4,-97.3,4.2,,0,8601.3,53147
grt-14,"grt-13 with every layer's R and C, the placement signal wire and the clock wire estimated 1.10 times the kit's values (not committed): repair stopped at -30.7 ps (RSZ-0062), the stage's report -70.2 ps at SS, 53,519 cells",-70.2,-793.5,0.8,0,,,53519
eco-9,"release-b1's ECO setup repair with buffering, buffer removal and gate cloning allowed (not committed): stopped with RSZ-3006 on a don't-touch register's scan input",,,,,,,
release-b2,"make signoff from a clean clone of 3e838de on an empty build folder: its folder was lost with the machine before its result was read; no figures",,,,,,,
release-b3,"make signoff from a clean clone of c80c598 on an empty build folder, resumed at the ECO stage at 4456809 (only the ECO stage's files differ): every stage to global route equal to grt-13's at another checkout path",10.7,0.0,5.5,0,,8520.5,52527
route-7,"detailed route of release-b3: 29,895 to 0 violations in eight passes (90 min) on the committed floors",,,,,0,,
eco-10,"ECO round 1 of release-b3 on the route's extraction (-102.7 ps, hold -5.9 ps at FF, 70 slew pins) with buffers, clones and pin swaps: +10.3 ps on the old wires, 12 buffers and clones, 47 resized, 95 threshold swaps, 85 delay cells; its incremental route of 1,074 nets reached 0 violations and read -49.3 ps",10.3,0.0,5.0,,0,,
eco-11,"ECO round 2 of release-b3 on round 1's extraction (-49.3 ps, 20 slew pins): +11.0 ps on the old wires with 1 clone, 3 resized, 10 swaps, 7 delay cells; routed, -69.7 ps (rewired loads timed without their wires)",11.0,0.0,5.1,,0,,
eco-12,"round 1 of eco-10 again with pin swaps left out, in a scratch folder (not committed, not routed): +10.1 ps with 16 buffers and clones, 54 resized, 101 threshold swaps",10.1,0.0,5.0,,,,
vt-4,"threshold stage of release-b3: 42 swaps, -69.7 to +3.7 ps at SS",3.7,0.0,,,,,
signoff-b3,"sign-off of release-b3 (4456809): SIGNOFF FAIL on clocks only (port skew of u_store_pipe.s2_checked_qw[102], 67.2 ps against 55.6 at SS); setup +3.7 ps, hold +4.6 ps, clock slew 51.1 ps at TT, clock skew 111.0 ps, power 88.19 mW, IR 2.13%, 52,638 cells",3.7,0.0,4.6,,0,8533.6,52638
cts-19,"tree stage of release-b4 (540ea4a): far-leaf passes gave 7 and 6 groups of late leaves a buffer of their own; register spread 44.6 ps at SS and 45.9 ps at FF on placement estimates (cts.tcl's log), against 69.9 and 61.7 in release-b3",,,,,,,
release-b4,"make signoff from a clean clone of 540ea4a on an empty build folder (Release 1.1): global route setup +10.4 ps, hold +9.4 ps (both corners) and +2.6 ps (fast alone), 1,575 hold buffers (443 on scan inputs), port registers +37.2 ps at SS on the global-route estimate",10.4,0.0,2.6,0,,8513.4,52350
route-8,"detailed route of release-b4: 30,995 to 0 violations in eight passes (about 98 min) on the committed floors",,,,,0,,
eco-13,"ECO round 1 of release-b4 without pin swaps on the route's extraction (-124.9 ps, hold -4.5 ps at FF, 121 slew pins): +10.5 ps on the old wires with 27 buffers and clones, 64 resized, 105 swaps, 81 delay cells; routed, -27.5 ps (u_request.ac_set[1] to u_directory.set_pinned[0])",10.5,0.0,5.1,,0,,
eco-14,"ECO round 2 of release-b4 on round 1's extraction (-27.5 ps, 42 slew pins): +10.3 ps on the old wires with 4 buffers and clones, 25 resized, 40 swaps; routed, -6.0 ps",10.3,0.0,5.2,,0,,
vt-6,"threshold stage of release-b4: 2 swaps, -6.0 to +4.2 ps at SS",4.2,0.0,,,,,
signoff-b4,"sign-off of release-b4 (540ea4a): SIGNOFF PASS; setup +4.2 ps, hold +5.1 ps at FF, port skew 41.1 ps (core_clk) and 30.9 ps (axi_clk) at SS, clock slew 50.75 ps at TT, clock skew 116.6 ps, power 88.22 mW, IR 2.13%, 52,469 cells",4.2,0.0,5.1,,0,8530.4,52469
eco-15,"release-b4's ECO round 1 with the rewired nets estimated (parasitics source set to the placement estimate after the extraction, not committed): +11.4 ps with 53 buffers and clones (52 rebuffered nets), 24 resized, 45 swaps, 77 delay cells; routed (1,016 nets, 0 violations after seven passes), -76.6 ps on u_directory.touch_set[1] to the LRU order registers; round 2 stopped with RSZ-0074",11.4,0.0,5.1,,0,,
grt-15,"release-b4's global route with a stronger driver of the same function and threshold for each net over the margin's slew before repair_design (not committed): 12 of 282 nets met that way; the next estimate stopped with EST-0104",,,,,,,
grt-16,"release-b4's global route with one leaf buffer size step a pass towards the median arrival, four passes on global-route wires (not committed): register spread 105.7 to 115.4 ps at SS and 72.9 to 89.5 ps at FF, 690 of 910 leaf drivers resized",,,,,,,
grt-17,"release-b4's global route with -resistance_aware on every route of the stage (commit of this row): setup -12.3 ps after the first route (-128.3 in release-b4), 349 slew buffers, 6 setup endpoints repaired; end of stage setup +10.3 ps, hold +10.0 ps (both corners and fast alone), register spread 56.6 ps at SS and 31.3 ps at FF on its wires, 1,335 hold buffers (385 on scan inputs), 51,947 standard cells against 51,905 allowed",10.3,0.0,10.0,0,,8462.7,51947
eco-16,"release-b4's ECO round 1 with a 40 ps setup margin in place of 10 (not committed): +40.0 ps on the old wires with 39 buffers and clones, 111 resized, 171 swaps, 81 delay cells; routed (1,216 nets, 0 violations after seven passes, 74 min on 12 threads), +3.7 ps setup, hold +4.2 ps at FF, 44 slew pins over the limit on six nets",3.7,0.0,4.2,,0,,
eco-17,"release-b4's ECO round 1 with a 40 ps setup margin and no gate cloning, as far as its change list (not routed): +40.0 ps on the old wires with 45 split buffers, 109 resized, 175 swaps, 81 delay cells, 1,261 changes; none of eco-16's six slew nets gained a pin",40.0,0.0,5.1,,,,
grt-18,"grt-17 with repair_design's slew margin at 20% in place of 25%: 229 slew buffers in 137 nets, setup +10.2 ps, hold +10.0 ps (both corners) and +3.8 ps (fast alone), 1,334 hold buffers (384 on scan inputs), 51,825 standard cells against 51,904 allowed",10.2,0.0,3.8,0,,,51825
release-c1,"make signoff from a clean clone of 2e08469 on an empty build folder: stopped in its global route, superseded by release-c2",,,,,,,
release-c2,"make signoff from a clean clone of f9e14e6 on an empty build folder (running): tree stage as release-b4, global route as grt-18 at another checkout path (setup +10.2 ps, hold +10.0 ps both corners and +3.8 ps fast alone, 51,825 standard cells)",10.2,0.0,3.8,0,,,51825
route-9,"detailed route of release-c2 (resistance-aware global route): 29,258 to 0 violations in eight passes",,,,,0,,
eco-18,"ECO round 1 of release-c2 (40 ps margin, no clones) on its extraction (-97.9 ps, hold +1.6 ps at FF, 79 slew pins): +40.1 ps on the old wires with 19 split buffers, 82 resized, 115 swaps, 24 delay cells, 3 slew pins left; routed, +6.5 ps setup, +4.6 ps hold at FF, 33 slew pins, so round 2 ran",6.5,0.0,4.6,,0,,
route-10,"detailed route of release-c3 (repaired RTL, resistance-aware global route): 23,528 to 0 violations in seven passes, about 58 minutes on 12 threads",,,,,0,,
eco-19,"ECO round 1 of release-c3 at 7a51a01 on its extraction (-22.8 ps, TNS -282.0 ps, hold +0.2 ps at FF, 7 slew pins): the setup repair's rebuffer move stopped the session with RSZ-0074 on net _29983_",-22.8,-282.0,0.2,,,,
eco-20,"ECO round 1 of release-c3 at ec79055 (setup repair without buffering): +36.3 ps with 16 cells resized, 26 threshold swaps and 11 delay cells (97 changes); routed (923 nets, 0 violations after seven passes) and extracted, +32.8 ps setup, +6.5 ps hold at SS and +4.9 ps at FF, 0 slew pins, so no second round",32.8,0.0,4.9,,0,,
release-c3,"release 1.2: make signoff from a clean clone of 7a51a01 (RTL repairs) on an empty build folder, resumed at ec79055 from the ECO stage: one ECO round, SIGNOFF PASS (28 checks), signoff --release PASS (29), hand-off read-back 34 of 34",32.8,0.0,4.9,0,0,8190.9,50885
release-c4,"make signoff from a clean clone of 6536994 on an empty build folder (repeat of release 1.2): tree, global route, detailed route and ECO round 1's repairs equal release-c3's; stopped in the round's routing at the end of the working time, no sign-off",36.3,0.0,5.1,0,0,,50871
