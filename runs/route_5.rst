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

6 Second ECO round (eco-5)
==========================

eco-4's routed result (the first round with its second look on placement estimates, commit 309fb20) read -172.7
ps of setup at the slow corner (TNS -8,866 ps) and 72 pins over the slew limit once extracted. Its worst path ran
through repair buffers of the first round that stood far from their loads: wire19075, a BUFx2 at (94.2, 40.1) um,
drove four loads at (180, 49) um over 197 um of routed wire, 2.3 times the distance between its pins, with 141.5
ps on the wire and 431 ps of slew at the far pins; wire19225 drove nine loads 85 um away over 244 um of wire, 613
ps of slew. The first round had timed those buffers without wires.

flow/eco2.tcl repairs the first round's routed result before fill, with the parasitics extracted from it in a
session of its own, and uses only repairs that keep the wires they are timed by (flow/eco_nets.tcl,
flow/eco_skew.tcl). A resized cell keeps its nets' extracted parasitics in the session, so these moves are timed
on routed wires:

================================================  ============================================================
Step                                              Result (slow corner, in the session)
================================================  ============================================================
Extracted eco-4                                   -172.7 ps, TNS -8,866 ps, 72 pins over the slew limit
Stronger driver on each net over the limit        -112.6 ps, 25 pins over (driver of each net sized for 280 ps)
Repeaters where no driver was strong enough       8 repeaters, 0 pins over (timed without wires, see below)
Sizing and threshold swaps for setup              -16.9 ps, TNS -61.0 ps (90 cells up, 201 VT swaps)
Delay cells in front of hold misses               17 cells in four rounds; hold +11.1 ps slow
Useful skew                                       7 buffers before 4 flops' clock pins: -2.3 ps, TNS -2.9 ps
Cells new, resized or moved; nets routed again    116 cells; 1,149 nets (927 crossing a gcell line along a pin)
================================================  ============================================================

Buffers, clones and pin swaps were barred in the setup repair, since each makes or rewires a net that the timer
then sees without its wire. The useful skew step clocks a flop whose D pin misses later, by up to three BUFx2
stages beside it, while the paths it launches keep 26 ps and its input hold keeps 11 ps at the fast corner, and
port registers stay within 45 ps of the mean arrival. The timer did not bring its worst slack up to date after an
insertion before a clock pin (it read -1,272 ps where report_checks read -2.3 ps in a trial), so every delay is
computed again after each insertion.

The incremental route reached no violation in eight passes, 80 minutes on twelve threads at 35.0 GB at most,
with no DRT-1231::

    [INFO DRT-0199]   Number of violations = 11615.
    [INFO DRT-0199]   Number of violations = 1162.
    [INFO DRT-0199]   Number of violations = 655.
    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

7 Threshold swaps (vt-4)
========================

Extracted again, eco-5 read -52.0 ps of setup (TNS -366.3 ps) and no pin over the slew limit. The threshold
stage's swaps brought it to -9.4 ps on two endpoints, u_directory.set_pinned[1] and u_errors.rty_err_ue, the two
that the useful skew had left (one for its input hold, one as a port register). The resizer swaps no register,
so the stage now makes the capture flop and the start flop of each remaining miss SLVT where the endpoint gains
and the flop keeps 3 ps of hold (commits 410793b and 63b3d44)::

    eco_vt: extracted setup WNS   -52.0 ps, TNS    -366.3 ps, hold WNS slow   11.0 ps, fast   -2.3 ps
    eco_vt: swapped   setup WNS    -9.4 ps, TNS     -12.0 ps, hold WNS slow   11.0 ps, fast   -2.3 ps
    eco_vt: u_request.ac_set[1]$_DFF_P_ made SDFHx3_ASAP7_75t_SL, setup at u_directory.set_pinned[1]$_SDFFE_PN0P_/D -9.4 to 9.4 ps, its hold 26.4 ps
    eco_vt: u_store_pipe.s2_checked_qw[62]$_DFF_P_ made SDFHx1_ASAP7_75t_SL, setup at u_errors.rty_err_ue$_SDFF_PN0_/D -2.7 to -1.5 ps, its hold 36.1 ps
    eco_vt: u_errors.rty_err_ue$_SDFF_PN0_ made SDFHx1_ASAP7_75t_SL, setup at u_errors.rty_err_ue$_SDFF_PN0_/D -1.5 to 8.9 ps, its hold 8.5 ps
    eco_vt: flops     setup WNS     5.7 ps, TNS       0.0 ps, hold WNS slow   11.0 ps, fast   -2.3 ps

The stage's guard, which stopped vt-3 on a resize, found none: the repair now bars every move but the swap. The
fast-corner hold of -2.3 ps is on a path from a scan input to an AXI register, between core_clk and axi_clk,
which a two-corner session times with mixed latencies; timed with the fast corner alone the worst hold was
+6.4 ps.

8 Sign-off (signoff-5)
======================

``make signoff SIGNOFF_RECORD=1`` on this build (final database of vt-4, commit 63b3d44): **SIGNOFF FAIL**::

    SIGNOFF FAIL flounder_l1d (not signed off): 24 passed; failed: ir, slack, clocks, electrical

ir, clocks and electrical failed only because their pending rows were stale: every item under them passed, and
the rows were then removed. The one real miss is hold in shift mode:

==========================  ==================================  =================================================
Check                       route-4 (ab415a6)                   route-5 (signoff-5)
==========================  ==================================  =================================================
rtl                         53 registers without a partner      pass (10,082 flops paired)
ir, VDD                     9.74%                               0.75%, at macro_clock_7_4 (69.3, 179.0) um
ir, VSS                     4.40%                               2.13%, at u_brf.u_macro (6.3, 16.1) um
clocks, port skew SS        79.2 ps (limit 55.6)                33.4 ps core_clk; 109.9 ps axi_clk (limit 111.1)
clocks, clock pin slew TT   63.0 ps (limit 60)                  46.3 ps
electrical, worst slew      344 ps (limit 320)                  315.5 ps, wire19065/A, 0 pins over
setup, func SS              +5.1 ps                             +5.7 ps
hold, func FF               +1.3 ps                             +6.4 ps
hold, shift                 met                                 -14.2 (SS), -19.2 (TT), -22.2 ps (FF)
power                       86.8 mW                             88.0 mW
cell area                   8,544 um2                           9,152 um2
==========================  ==================================  =================================================

The shift-mode misses are 7 to 17 paths from AXI inputs to the AXI registers' D pins::

    fail hold/shift/FF: -0.022171 ns (at least 0), axi_wdata[2] to u_axi_regs.write_data[2]$_SDFFE_PN0P_/D; 17 of 22308 endpoints miss, by 0.1718 ns in all

In shift mode axi_clk is not defined, so the AXI ports are budgeted from core_clk's reference register
(u_retry_seq.state[0], 209.8 ps early arrival at FF), while the AXI registers are clocked through the open AXI
gate at 244.7 ps, and the two clock paths share almost nothing, so no reconvergence credit comes back. In
functional mode the same paths count from axi_clk's reference register and held +10 ps. The flow's shift-mode
timing could not show it: with the gates' test enable held at 1, OpenSTA passes no clock edge through them and
leaves the AXI registers untimed. route-4 passed this check with its AXI registers clocked nearer the core mean;
route-5's tree delays early leaves to a common target, and the AXI branch now ends 35 ps after it at FF.
Swapping the whole AXI branch to SLVT was tried in a session and gained 4.8 ps (244.7 to 239.8 ps), so the fix is
on the data side: flow/eco3.tcl (section 9).

The drop maps of the run (``make handoff-ir``) are runs/route_5_ir_VDD.png and runs/route_5_ir_VSS.png, blue at
0 mV to red at the worst drop, bumps white, the worst node crossed. The worst of each rail::

    VDD  worst drop  5.3 mV  0.75 %  at FILLER_655_1245 (69.44, 179.01), nearest bump (58.97, 165.72)
    VSS  worst drop 14.9 mV  2.13 %  at u_brf.u_macro (6.34, 16.08), nearest bump (33.97, 15.72)

The project's own scripts in the same run passed: scan shift simulation through all eight chains, the
four-state simulation, the final floorplan check (SLVT 5.4%) and the 256x256 check.

The port skew of axi_clk, 109.9 ps against 111.1 ps at the slow corner on u_axi_regs.axi_rdata[11], has the least
margin of any passing item; that register hangs behind clock_split_24, the leaf that the second round gave a
repeater (eco2_repeater_0) for its 143 um input wire.

9 Third ECO round (eco-6) and sign-off (signoff-6, signoff-7)
==============================================================

flow/eco3.tcl starts from the second round's routed result before fill, times the functional mode at the fast
corner alone, and gives the AXI inputs a second minimum input delay of 0 from core_clk's reference register,
which is how shift mode budgets them. It found the same 17 endpoints below 0 that sign-off had listed, worst
-23.0 ps at axi_wdata[2] to u_axi_regs.write_data[2]/D (sign-off: -22.2 ps), and 12 more under its 8 ps target,
and put one delay cell in front of each of the 29 pins (HB4xp67 where more than 20 ps was short, else HB2xp67),
which met the target in one round. These paths have hundreds of ps of setup slack in both modes::

    eco3: round 1, HB4xp67_ASAP7_75t_L before u_axi_regs.write_data[2]$_SDFFE_PN0P_/D at -23.0 ps (8.0 ps needed)
    eco3: 29 delay cells; 0 endpoints still short of 8.0 ps
    eco3: 29 cells new or moved; 901 kept nets cross a gcell line along a pin; 930 nets to route again

The incremental route reached no violation in five passes (4,945, 640, 362, 17, 0), 66 minutes on twelve threads
at 34.0 GB at most. The threshold stage then read -51.8 ps once extracted, -9.5 ps after its swaps and +4.5 ps
after the same three flop swaps as vt-4 (vt-5).

``make signoff SIGNOFF_RECORD=1`` on that build (signoff-6, commit 98643a3, whose flow is that of 905e313):
every check passed, and the verdict was SIGNOFF FAIL only because the pending row for slack no longer
had a miss under it::

    FAIL  slack        36 of 37 items passed, 388 s
            fail pending/*: nothing fails under the pending row flounder_l1d:slack: remove the row
    SIGNOFF FAIL flounder_l1d (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts of the same run passed (scan shift simulation of all eight chains, four-state
simulation, final floorplan check with SLVT at 5.4%, 256x256 check). The row was removed (commit 0cde025, which
leaves signoff/pending empty) and the sign-off run repeated on the same build (signoff-7, section 10).

==========================  ==================================  =================================================
Check                       signoff-5                           signoff-6
==========================  ==================================  =================================================
setup, func SS              +5.7 ps                             +4.5 ps, u_tag.u_macro/rd_out[3] to u_l2_if.inval_way[0]
hold, func                  +6.4 ps (FF)                        +6.1 ps (FF), +11.3 ps (SS)
hold, shift                 -22.2 ps (FF), 17 endpoints         +6.1 ps (FF), +11.3 ps (SS)
clocks, port skew SS        33.4 / 109.9 ps                     33.6 ps core_clk / 109.9 ps axi_clk
clocks, clock pin slew TT   46.3 ps                             46.3 ps
electrical, worst slew      315.5 ps                            315.9 ps, 0 pins over
ir                          0.75% / 2.13%                       0.75% / 2.13%
power                       88.0 mW                             88.0 mW
cells, cell area            58,700, 9,152 um2                   58,729, 9,154 um2
==========================  ==================================  =================================================

10 Sign-off of the closed build (signoff-7)
===========================================

``make signoff SIGNOFF_RECORD=1`` on the same build at commit 0cde025, with signoff/pending empty (signoff-7)::

    SIGNOFF PASS flounder_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal signoff-6's (runs/signoff.csv): setup +4.5 ps at SS, hold +6.1 ps at FF in both modes, 88.0 mW,
0.75% and 2.13% of static drop, 9,154 um2 of cells. The project's own scripts in the same run passed: scan
shift simulation of all eight chains (SCAN PASS), four-state simulation (FOURSTATE PASS), the final floorplan check
and the 256x256 check. The four classes that route-4 left open (rtl, ir, clocks, electrical) pass, and so does
every other check. The macros' timing and power rest on typical-only views and fixed powers, so the slack, power
and drop figures are estimates.

``signoff run signoff/flounder_l1d.toml --release`` on the same build (commit 7fe6795, its own --out)::

    SIGNOFF PASS flounder_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

11 Open
=======

- The port skew of axi_clk at the slow corner passes by 1.2 ps (u_axi_regs.axi_rdata[11], behind the leaf that
  the second round gave a repeater).
- The worst slew on a signal pin is 315.9 ps against 320, and setup is met by 4.5 ps at SS: an ECO on this block
  has little margin to spend.
- The ECO rounds each route about 900 to 1,000 unchanged nets again (those whose kept wire runs along a pin
  across a gcell line, see flow/eco.tcl), and the router's first pass visits the whole block: each round took 66
  to 85 minutes on twelve threads.
- The flow's timer cannot time shift mode's gated registers (OpenSTA passes no clock edge through a gate whose
  test enable is held at 1); flow/eco3.tcl stands in for the AXI inputs only.
- eco.tcl keeps its own copies of mend_hold and boundary_nets, which flow/eco_nets.tcl repeats for the later
  rounds; they were not merged, so that the first round's stage and its routed database are not redone.
- Hold buffers: 7,670 at global route, most on scan paths between gated and ungated branches.
- Release 1.0 needs a sign-off run from an empty build folder, which rebuilds every stage (section 12).

12 Not checked
==============

- No sign-off run of route-5 started from an empty build folder: signoff-5 to signoff-7 judged the build that the
  stages above made one after another, each stage redone when its inputs changed.
- The useful skew and the flop swaps were judged by the flow's timer and by sign-off only; no gate-level
  simulation apart from sign-off's gatesim check ran with the skew buffers' delays.
- The repeaters of the second round were timed without wires until the threshold stage extracted them.
- The macro path slacks of specification section 3.1 come from signoff-5's database (make handoff-reports);
  the third round changed only AXI input paths.
