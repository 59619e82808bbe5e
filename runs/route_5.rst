=====================================================================
Run route-5: closure of rtl, ir, clocks and electrical
=====================================================================

1 Run
=====

route-5 takes the RTL of commit fbec230, unchanged since route-4, through the flow again with four changes,
one for each check that route-4's sign-off left open. It reached a routed ECO database and was stopped there:
the ECO's repairs, timed without wires, came out at -445.8 ps of setup once routed (section 5). Synthesis and placement ran on eight threads,
the clock tree and global route on six, and the detailed router and the ECO stage on twelve. Detailed routing
was started with the hold floor lowered to -25 ps on the command line (``ROUTE_HOLD_FLOOR_PS=-25``), for the
reason given in section 4. Each change was first tried on route-4's databases, which gave the "before"
figures below.

2 Changes
=========

rtl. Route-4's netlist had u_l2_if.job recoded one-hot, axi_rdata[26], [27] and [30] merged into one flop,
and the store buffer's register arrays way[16] and select_q[16] mapped with element and bit swapped in their
names (way[0][5] held bit 0 of element 5). The RTL check then paired 53 registers with no flop or with the
wrong one. Synthesis now runs with -nofsm, and flow/synth_keep.tcl, sourced after the design is read, maps
the register arrays to flip-flops before any memory pass, splits every flip-flop to single bits and marks it
keep. A keep attribute on the registers alone was tried first and did not stop the merges, since opt_dff and
wreduce remove equal bits inside one multi-bit cell. The new netlist names every register as the RTL does.
The RTL check, run alone on its floorplan database, paired all 10,082 flip-flops and passed, with 422 of
32,868 points resting on random simulation.

ir. Route-4's grid fed VDD at 12 and VSS at 20 single points from 1.6 um straps on M8 and M9, which sign-off
takes at 0.401 ohm per square. flow/pdn_grid.tcl now places 20 bumps per rail on a slotted 16 um M9 pad
each, over bundles of three 2 um fingers on M9 and M8, and straps four times as dense on M5 and M7 over the
narrow memories. Specification section 7.4 derives the expected drop (0.8% for the average cell).
flow/power_sources.tcl gives sign-off 15 points on each pad. A first draft put the pads on the Pad layer
above M9; the routing check failed it on the top supply layer (M9), so the pads were drawn on M9 as slotted
squares, which pass the deck's M9 width and spacing rules.

=================================================  =========  =========
Drawn over route-4's routed database               VDD (%)    VSS (%)
=================================================  =========  =========
Route-4's grid and bumps (sign-off of route-4)     9.74       4.40
New bumps and mesh                                 1.68       2.77
New bumps and mesh, dense straps over memories     0.74       2.15
=================================================  =========  =========

clocks. cts.tcl now brings every leaf of the register tree that arrives more than 15 ps before a target
to it with BUFx12 stages beside its registers (flow/clock_balance.tcl). The target is the mean arrival,
raised until the latest 0.5% of registers lie within 40 ps of it. Hanging late leaves one level up was
tried on route-4's tree and dropped: it loads the net above, and the spread grew from 136 to 360 ps in three
passes. The memory chains are built after balancing, aimed at the new mean. Leaf splitting now takes leaves
driven by clock gates and the port as well, and runs again after balancing and after repair.

electrical. Route-4's net7780 came from a BUFx5 that placement's repair_design had put 90 um from nine of
its ten loads; its estimate was under the limit, and the ECO stage, which routes every wire again after its
repairs, gave the net a longer route than the one its repair had seen. Placement's repair now keeps 20%
slew margin and the ECO's 20% (from 10%). A 60 um bound on unbuffered wires was tried first at placement: it
buffered 3,418 nets with 5,552 buffers and left setup at -296 ps (place-10), so that run was stopped at
placement and the bound dropped.

3 Results up to global route
============================

Slack is setup at the slow corner and hold at the worse corner, from the two-corner session of each stage,
on placement or global-route estimates. Hold at the clock tree includes the paths between core_clk and
axi_clk, which a two-corner session times wrongly; the global-route figure leaves them out. Areas are of the
standard cells without taps and fillers.

==========================  ==========  ==========  ==========  ==========
Figure                      synth-8     place-11    cts-11      grt-4
==========================  ==========  ==========  ==========  ==========
Standard cells              47,096      48,641      56,961      58,240
Standard cell area (um2)    6,284       7,867       8,925       9,094
Setup WNS (ps)                          0.0         1.1         -16.5
Setup TNS (ps)                          0.0         0.0         -33.1
Hold WNS (ps)                                       -61.4       -18.0
Global-route overflow                                           0
==========================  ==========  ==========  ==========  ==========

The clock tree's own report, at the slow corner on placement estimates:

===============================================  ================  ================
Figure                                           route-4 (cts-10)  route-5 (cts-11)
===============================================  ================  ================
Register clock arrival (ps)                      308.4 to 446.0    341.9 to 412.0
Mean register clock arrival (ps)                 385.7             364.0
Worst register clock pin slew (ps)               85.7              51.0
Balancing buffers                                0                 146
Hold buffers after the clock tree                6,245             6,736
Hold buffers after global route                                    7,670
===============================================  ================  ================

The arrivals narrowed from 138 to 70 ps, and no clock pin exceeds 51 ps of slew at the slow corner, so the
ECO stage had no flop to give a clock buffer of its own (section 5). The hold buffers did not fall: most
hold repair is on the scan paths, from a flop's output to the next flop's scan input, and the gated branches
of the tree still arrive some 50 ps before the registers on the ungated branch at the fast corner.

4 Detailed route
================

Global route left five input ports into u_backup_regs (core_rest_ready to sent[0], skid_read_ptr,
skid_count[0] and [1], core_rest_valid) at -8.4 to -18.0 ps of hold at the fast corner, with 376 ps of setup
slack on the same paths. The capture flops hang from the ungated branch, about 49 ps after the register that
the SDC takes as the reference for input delays. repair_hold stopped with RSZ-0064 without mending them, and
the route floor of -10 ps refused to start detailed routing. The floor was lowered to -25 ps for this run, and
the ECO stage was given a fallback that puts a delay cell in front of each such endpoint (section 5); on the
global-route database it took the worst from -18.0 to +17.9 ps in two rounds.

Six passes on twelve threads reached no violation in 117 minutes, at 33.0 GB at most, against seven passes
in 60 minutes for route-4. The first two passes took 26 and 39 minutes and left 27,840 and 5,578 violations,
mostly end-of-line keep-out on M2 and spacing on M3. The block now holds 58,240 cells against 54,475 at
route-4's global route, 6.6% more cell area in the same core, from the kept registers, the slew margin at
placement and the balancing and hold buffers. No antenna violation was found::

    [INFO DRT-0199]   Number of violations = 27840.
    [INFO DRT-0199]   Number of violations = 5578.
    [INFO DRT-0199]   Number of violations = 4300.
    [INFO DRT-0199]   Number of violations = 152.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

5 ECO
=====

The ECO stage repaired the router's result on parasitics extracted in a session of its own. On the routed
wires setup read -108.4 ps at the slow corner (TNS -8,707 ps, 237 endpoints) where global route had estimated
-16.5 ps: the router's detours around the crowded M2 and M3 lengthened the long paths. Hold read +8.1 ps at the
slow corner and -9.3 ps at the fast one, the latter on the paths between core_clk and axi_clk. The extracted
wires put 198 pins over the slew limit, worst 438 ps.

==========================================  ==========
ECO step                                    Result
==========================================  ==========
Clock buffers beside flops (slew > 60 ps)   0
repair_design, 20% slew margin              215 buffers in 187 nets, 14 resized
repair_timing, setup                        149 resized (103 to SLVT), 4 buffers, 18 clones
repair_hold, two passes                     163 and 26 hold buffers
Delay cells of the hold fallback            0 (no endpoint under +3 ps)
Setup after repair (ps)                     +5.0
Cells new, resized or moved                 548
Nets routed again                           1,694 (1,014 of them crossing a gcell line along a pin)
==========================================  ==========

The incremental route met no DRT-1231 and reached no violation in seven passes, 85 minutes on twelve threads at
34.2 GB at most, against 61 minutes for route-4's full reroute. Its first pass still visits every router
worker, and the new cells, placed among kept wires, left many violations for the later passes::

    [INFO DRT-0199]   Number of violations = 19224.
    [INFO DRT-0199]   Number of violations = 1819.
    [INFO DRT-0199]   Number of violations = 1220.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Extracted again in a session of its own (the first step of the threshold-swap stage), the routed result read
-445.8 ps of setup at the slow corner, TNS -18,839 ps, and 85 pins over the slew limit, worst 646.5 ps. The
worst path runs through cells that this ECO stage added::

     1   25.0  376.5  523.9 1005.4 v hold19287/Y (HB4xp67_ASAP7_75t_L)
     7   22.9   52.9  151.9 1157.2 v clone19270/Y (BUFx8_ASAP7_75t_L)
     1    4.8   81.8  126.3 1283.5 v hold19288/Y (HB4xp67_ASAP7_75t_L)

The resizer times every net that it makes or changes without wires (EST-0027), so the hold cell hold19287, a
delay cell of fractional drive, was taken to drive a short net, and the clone of the setup repair beside it
took loads far away. Once routed, hold19287 drives 25 fF at 376 ps of slew and takes 524 ps. Route-4's ECO
stage made the same kind of repair without such a case, and its result stayed within 7 ps of the estimate.
The repairs of an ECO stage on a routed database must therefore be timed on wires: a second round of
extraction and repair after the route, or repairs limited to sizing and threshold swaps, which keep each net's
wire. Neither fitted in this session, and the threshold-swap stage, final stage and sign-off run of route-5
were stopped (section 7).

An incremental ECO route, which route-4 had to give up after DRT-1231 on unchanged flops, was examined on
route-4's databases. The flop's SE pin, u_store_buffer.g_entry[1].data_q[98], is a 1 um M2 shape. The kept
wire of its net ends on that pin at x = 135.657 um and runs on along it to a via, with a split at 135.660 um,
which is exactly an edge of a first-pass router worker (34 x 3.990 um, seven gcells of 0.570 um). In
incremental mode the router takes any wire end that touches a pin as a connection to it. The worker beyond
the edge therefore takes the SE pin, but this instance's access points all lie left of 135.657 um, so the
worker finds none inside its box and stops. The SE net had not been changed by the repair, and pin access
itself came out the same with 170 or all nets taken up. Taking up every net whose kept wire runs along its
own pin across a first-pass worker edge (481 nets) got through two passes (2,933 then 540 violations), and
the third pass, whose edges are shifted by five gcells, stopped on two other pins in the same way. The
recipe that remains to be tried takes up such nets across every gcell line (999 nets on that database). It
does not save time on this router: the first pass visits every worker even when incremental, and two
passes took 57 minutes on six threads, as long as the full reroute on twelve. The ECO stage therefore still
routes every wire again.

6 Threshold swaps
=================

Not run. The threshold-swap stage had extracted the ECO's result and started its swaps when it was stopped:
its swaps alone cannot recover 445.8 ps.

7 Sign-off
==========

No sign-off run was made of route-5: its final database was not built. The last whole sign-off run is route-4's
(commit ab415a6, runs/signoff.csv). The checks that route-5's changes address were run apart:

- rtl: ``signoff run --only rtl`` on route-5's netlist at the floorplan passed: all 10,082 flip-flops paired,
  420 of 420 outputs, 9,686 of 10,104 register next states and 2,176 of 2,180 memory inputs proved equal, the
  rest resting on 64 random runs of 20,000 cycles with no difference.
- ir, routing and grid: ``signoff run --only ir,routing,grid`` on route-4's routed database with route-5's grid
  drawn over it (a scratch copy, named nowhere in the repository): grid passed, ir passed at 0.74% (VDD) and
  2.15% (VSS), and routing failed only on the pads of the first draft on the Pad layer, which led to the M9
  pads.

The scratch trials rest on route-4's database and netlist, so their figures are estimates of what route-5
will read.

8 Open
======

- ECO: the repairs of the ECO stage must be timed on wires (section 5). From commit 309fb20 the ECO stage
  estimates every net again after its incremental global route, repairs the slew and setup misses that this
  shows, and reroutes that second round's cells before detailed routing. The global-route estimate was tried
  first (commit 6ce646e): it read the changed block at -127.1 ps, but the resizer stopped with RSZ-0074, since
  nets that keep their detailed wires have no global route. On placement estimates the block read -61.6 ps,
  and a second round of nine cells and 13 nets brought it to +5.3 ps. That ECO of route-5's routed database
  (eco-4) routed to no violation, and extracted in the threshold-swap stage it read -172.7 ps of setup (TNS
  -8,866 ps) with 57 pins over the slew limit, against -445.8 ps and 85 for eco-3. The threshold swaps reached
  -50.4 ps, and the stage then stopped on its own guard, since the resizer had also resized one buffer
  (place8730, BUFx2 to BUFx4f)::

      eco_vt: extracted setup WNS  -172.7 ps, TNS   -8866.0 ps, hold WNS slow   -2.3 ps, fast  -10.8 ps
      eco_vt: swapped   setup WNS   -50.4 ps, TNS    -153.7 ps, hold WNS slow   -2.3 ps, fast  -10.8 ps
      Error: eco_vt.tcl, 105 eco_vt: place8730 went from BUFx2_ASAP7_75t_L to BUFx4f_ASAP7_75t_SL, not a threshold swap

  Placement estimates still miss much of what the routed wires cost. The next run needs repairs timed on
  extracted wires after the ECO route (a second ECO round on the ECO's own extraction), or a layout whose
  routed wires stay near their estimates, which route-5's crowded core does not give.
- Placement density: route-5 holds 6.6% more cell area than route-4 in the same core, and its detailed route
  took 117 minutes against 60. The slew margin at placement (20%) added 1,403 buffers; a smaller margin or a
  length bound of about 150 um (the resizer's own estimate of the useful buffer distance) would cost less.
- Hold buffers: 7,670 at global route, against 6,245 for route-4 at the clock tree. Most are on scan paths
  between gated and ungated branches, which still arrive some 50 ps apart at the fast corner.
- The route floor was lowered to -25 ps for this run, for five input ports into u_backup_regs.
- clocks, ir and electrical remain open on the pending list until a whole sign-off run of route-5's database.

9 Not checked
=============

- No whole sign-off run, gate-level simulation, DRC, LVS, power or IR analysis of route-5's own database was
  made. The IR figures are from route-4's database with route-5's grid drawn over it.
- The DRC of the slotted M9 pads was run on a small test layout with the kit's deck (no marker; a planted
  5 um plate and a 0.8 um gap were both reported), not on route-5's GDS.
- The port-register arrivals of route-5 were read only from the clock tree's own report, not from the
  sign-off's port check.
- The incremental ECO route is shown to run without DRT-1231 once; the hold fallback of the ECO stage found
  nothing to mend in this run, so it has run only on the global-route database.
