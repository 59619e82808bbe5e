=====================================================================
Run route-4: the RTL with the R27 fix from synthesis to sign-off
=====================================================================

1 Run
=====

route-4 takes the RTL of commit fbec230 (the frozen RTL with the R27 fix) through the whole flow. Synthesis
and placement ran on eight threads, the clock tree and global route on six, and the detailed router and the
ECO stage on twelve. Before it, the routed database of route-3 (the frozen RTL, 229 router violations) was
taken through the final stage into a scratch folder and judged by two partial sign-off runs; what they found
decided the changes of this run (section 2).

2 What route-3's database showed
================================

The final stage was run on route-3's routed database outside the build folder, and streamed to GDS. Two
partial sign-off runs judged it with ``-D flow=FOLDER``: ``--only timing`` on four threads and
``--only logic,layout,decks,gatesim`` on three. Neither is a sign-off of anything; they served to find
the faults of the flow before this run.

Timing. Setup at the slow corner read -29.975 ps (23 endpoints, TNS -257.3 ps, worst
u_store_pipe.s3_data_pending to u_data_w1_b0.u_macro/wd_in[91]) and hold -8.672 ps at the fast corner (20
endpoints, worst on a scan input of u_l2_if.fill_check). These are the figures that route-2's ECO trial had
read from its SPEF, and not the +2.5 ps that its in-session extraction had shown: the parasitics that
extract_parasitics leaves in a session are not seen by the timer, which kept the placement estimate. The
electrical check found 166 pins over the 320 ps slew limit at the slow corner, worst 503 ps, and the
parasitics check found 55 loaded nets unannotated: every net that cts.tcl had named like the buffer driving
it (macro_clock_*, clock_split_*). The SPEF reader took their inner nodes for pins of those instances::

    [WARNING STA-1652] 6_final.spef line 583450, pin macro_clock_2_1:72 not found.

Logic. Yosys would not read the final netlist for the same reason, so equiv, rtl, structure, crossings,
power, ir and the final-netlist part of gatesim could not run::

    ERROR: Cannot add cell `\clock_split_0' because a signal with the same name was already created

Layout. placement, macros, grid and antenna found nothing. The routing check listed the router's own
markers, 177 of them rect-only on M4 to M6, and all of those on the memory clock nets, which global route had
given a rule of twice the width. The DRC deck (95 of 475 windows, 34 minutes on three threads) found the same
wires from its side: 'M4 vertical width may not be an even integer multiple of its minimum width' (16), 'M4
may not bend' (10), and the like on M5 to M7. M4 to M7 allow only the widths of their width table, 1, 5, 9
and so on times the least, so a wire of twice the width is illegal. LVS traced six shorts, the router's
markers of type Short.

Changes for route-4 (commits 961d263 and 976550c):

- The memory clock rule keeps twice the spacing and the least width.
- Nets that cts.tcl makes are named NAME_net, apart from their buffers.
- repair_design at global route keeps 25% slew and 15% load margin.
- The ECO stage repairs the router's result before fill (5_2_drt.odb) on parasitics that extract.tcl
  writes in a session of its own. On route-3's database, up to incremental global route, it inserted 76
  buffers for slew, brought setup from -30.0 to +5.7 ps and hold from -8.7 to +5.8 ps, with 454 hold
  buffers, on nets that the resizer times without wires until they are routed. Removing the fillers first,
  as route-2's ECO did, leaves the resizer refusing to start (EST-0104).
- The route floor leaves out hold between core_clk and axi_clk (see section 3).
- The detailed router runs ten passes at most (ROUTE_ITERATIONS=10).

3 Results up to global route
============================

Slack is setup at the slow corner and hold at the worse corner, from the two-corner session of each stage,
on placement or global-route estimates. Areas are of the standard cells without taps and fillers.

==========================  ==========  ==========  ==========  ==========
Figure                      synth-7     place-9     cts-10      grt-3
==========================  ==========  ==========  ==========  ==========
Standard cells              45,962      46,539      54,052      54,475
Standard cell area (um2)                7,543       8,477       8,530
Setup WNS (ps)                          0.0         1.9         -7.7
Setup TNS (ps)                          0.0         0.0         -7.7
Hold WNS (ps)                                       -24.5       -26.5
Global-route overflow                                           0
==========================  ==========  ==========  ==========  ==========

The scan chains hold 1,262 flops in six chains and 1,261 in two (10,094 flops swapped to SDFH). The clock
tree put the registers' clock arrivals between 308.4 and 446.0 ps at the slow corner, around a mean of
385.7 ps, and the memory groups within 18 ps of it. Its worst register clock pin had 85.7 ps of slew at the
slow corner, where cts-8 had 57.0: u_store_pipe.s2_data[0] hangs from a branch net of its gated clock,
33 um from the branch buffer, beside five leaf buffers. The leaf-splitting pass of cts.tcl looks only at nets
with more than one register, so it did not see it. The ECO stage now gives such flops a buffer of their own
(section 5); the tree itself is unchanged.

Cell 'cts-9' was a first run of the clock tree with the old net names, stopped when the naming fault was
found; its global route was not used.

The hold figures at the clock tree and at global route are from paths between core_clk and axi_clk, which
take the fast corner's latency wrong with both corners loaded: at global route the worst, scan_in[4] to the
AXI reset register, had its axi_clk capture clock arriving with slow-corner delays at the fast corner. Without
those paths global route read +7.4 ps, and the route floor, which now leaves them out, let detailed routing
start. The setup miss of -7.7 ps is u_reset.rst_n_out to the clock-gate enable of u_l2_if.u_tx_out_gate.

Global route needed nine extra iterations and ended with no overflow, at 24.5% of the derated resources.
repair_design with its new margins inserted 107 buffers and resized 19 cells there.

4 Detailed route
================

Seven passes on twelve threads reached no violation in 60 minutes, at 28.6 GB at most::

    [INFO DRT-0199]   Number of violations = 21016.     15:04 elapsed
    [INFO DRT-0199]   Number of violations = 3029.      20:07
    [INFO DRT-0199]   Number of violations = 2222.      12:34
    [INFO DRT-0199]   Number of violations = 56.        06:45
    [INFO DRT-0199]   Number of violations = 5.         01:27
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.         00:09

With the memory clock wires at the least width, the 177 rect-only markers of route-2 and route-3 did not
appear. check_antennas found nothing, and 443,200 fillers were placed.

5 ECO
=====

The ECO stage extracted the router's result in a session of its own and read it for each corner::

    eco: extracted setup WNS   -54.3 ps, TNS   -1220.3 ps, hold WNS slow   11.3 ps, fast   -4.9 ps

Setup on the routed wires was 47 ps worse than at global route, where the same paths had been estimated.
Four flops had a clock pin over 60 ps of slew (worst u_store_pipe.s1_data[22], 113.2 ps, and
u_store_pipe.s2_data[0], 84.5 ps) and got a BUFx12 each. repair_design then inserted 18 buffers for 20
slew misses, setup repair resized 16 cells (8 up, 8 to SLVT) for 72 endpoints, and hold repair inserted 109
buffers, leaving two endpoints under its 8 ps margin::

    eco: repaired  setup WNS     5.8 ps, TNS       0.0 ps, hold WNS slow   19.0 ps, fast   -3.1 ps

These figures time the new and changed nets without wires. 144 cells changed in all.

The first two attempts at routing the change stopped in detailed routing, ten minutes in, with
``[ERROR DRT-1231] Pin u_store_buffer.g_entry\[1\].data_q\[98\]$_DFF_P_/SE does not have access point``:
once with only the nets of changed and moved cells taken up (170 nets), and once with the nets of every
cell within 1 um of them as well (5,547 nets). The flop lies 14 um from the nearest changed cell, and its
scan-enable net was untouched. The stage now takes up every signal wire and routes again from the guides
that incremental global route updated: 56,911 nets, seven passes, 61 minutes on twelve threads, no
violation at the end, no antenna violation, 442,734 fillers.

The final stage, extracting the result in a session of its own, read it in its two-corner session as::

    setup WNS slow -11.9 ps, TNS -27.6 ps; hold WNS fast -4.0 ps

and the first whole sign-off run (section 7) agreed: setup -11.894 ps at the slow corner on four endpoints,
u_directory.set_valid[0] through a BUFx6f with 57 loads to u_load_pipe.chk_data[79], and hold -1.687 ps at
the fast corner on u_store_pipe.s1_data[0] to s2_data[0], the flop behind the ECO's clock buffer, which put
54.6 ps between the branch net and the flop's clock pin. The ECO's repair, made on the wires of the old route
with no wires on the nets it touched, did not hold once everything was routed again.

6 Threshold swaps
=================

A last stage (eco_vt.tcl, eco_vt_apply.tcl) changes only the threshold of cells, LVT to SLVT, which share
their layout but for the implant, so that no cell moves and no wire changes. On the extracted ECO result,
setup repair with the single move vt_swap chose four cells (_42627_, place6880, place9839, place6983) and
read +5.1 ps. The stage also made SLVT the clock buffer of s2_data[0] and place7782, the BUFx5 driver of
net7780, whose ten loads spread over 91 um and were 352 ps of slew against 320; SLVT took it only to 344 ps.
Eleven fillers beside the swapped cells took the SLVT flavour.

Its first run made the swaps through the resizer. The final stage then read hold -14.5 ps at the fast
corner: the resizer had taken up the detailed wires of the nets of each cell that it swapped, and ending the
global router's incremental mode took up those of the two manual swaps as well. A check now counts the signal
nets without wires; on that database it found 14, among them clknet_2_0_0_u_store_pipe.s2_clk and net7780.
The swaps are now chosen in one session and made by swapMaster on the routed database in another, with
the router's incremental mode started and never ended; the check found no net without wires there. The
final stage then read, in its two-corner session::

    setup WNS slow +5.1 ps, TNS 0.0 ps; hold WNS slow +17.9 ps, fast -4.0 ps (one endpoint)

7 Sign-off
==========

Two whole runs of ``signoff run signoff/flounder_l1d.toml -j 12 --record`` were made, each by ``make
signoff SIGNOFF_RECORD=1``.

The first judged the ECO's result before the threshold-swap stage existed. It was stopped after 35
minutes, in the rtl check, once every other check but goals, faults and record had reported; its figures
are not in runs/signoff.csv. What it found decided the rest of the run:

- slack: setup -11.894 ps and hold -1.687 ps (section 5), which the threshold-swap stage then mended.
- gatesim, power and ir: the bench failed at cycle 10 on the final netlist, as it checked that scan_out is
  tied low, which holds on the RTL only; the check now runs only without the cell models' FUNCTIONAL.
- structure: eight constant outputs and 18 unread inputs of the AXI registers, now listed under
  [[allow]] with their reasons.
- clocks and electrical: the misses that are still open (section 8).
- placement, macros, grid, antenna, routing, equiv, crossings, parasitics, corners, lvs, drc, sdc,
  constrained and exceptions had nothing failing under their pending rows, which were removed.

The second judged the final database of commit ab415a6. Slack, worst path of each mode and corner, from
its reports:

=======  ========  ========  ========
Mode     Corner    Setup     Hold
=======  ========  ========  ========
func     SS        +5.1 ps   +18.3 ps
func     TT        +154.3    +13.4
func     FF        +232.1    +1.3
shift    SS        +4183     +18.0
shift    TT        +4416     +11.8
shift    FF        +4544     +1.3
=======  ========  ========  ========

It passed lock, size, structure, crossings, design, placement, equiv, bench, coverage, grid, lvs,
parasitics, corners, slack, power, macros, gatesim, routing, exceptions, constrained, sdc, drc (on 95 of
the die's 475 windows, as the command samples them) and mutants; antenna had nothing to judge, as the
kit has no antenna rules. It failed:

- ir: drop 9.7359% on VDD (68.2 mV) and 4.3953% on VSS (30.8 mV) at u_brf.u_macro (6.34, 16.08), against
  3%, with VDD at the 12 points of power.sources and VSS at the 20.
- clocks: port_skew at SS, 79.2 ps against 55.6 (u_resp_queue.core_rsp_data[111] at 286.5 ps against a
  mean of 365.7 ps; 125 of 1,637 port registers over), and at TT, 56.9 ps (3 over); clock-pin slew at TT,
  62.966 ps at u_undo_log.write_data_q[21] (1 of 10,094 pins).
- electrical: 9 pins of net7780 at up to 343.6 ps of slew at SS against 320.
- rtl (2,376 s): 2 of 420 outputs (axi_rdata[26], axi_rdata[30]), 472 of 10,030 register next states and 16
  of 2,180 memory inputs differ from the RTL; 53 RTL registers and 31 netlist registers have no partner, among
  them u_l2_if.job, whose enumerated state synthesis recoded, and the read-data flops of axi_rdata[26] and
  [30], merged with that of [27] as all three always hold the same value. equiv (final against synthesized
  netlist) and gatesim (22 runs on both netlists) pass, so the netlist does what the RTL does; the check
  cannot pair the registers.

Its verdict was SIGNOFF FAIL, as rtl and ir were not on the pending list; they are now. It recorded its
figures in runs/signoff.csv (setup_slack_ns 0.005103, hold_slack_ns 0.001314, power_mw 86.8, cell_area_um2
8,544.3, wire_length_um 708,164). The project's own checks of ``make signoff`` passed after it: the scan shift
simulation of the final database (8 chains of 1,261 and 1,262 flops), the four-state reset simulation,
check_floorplan on the final database (outline 1.339, start utilization 56.25%, SLVT 4.4%) and the 256x256
check. The hand-off views were written from the same database by ``make handoff``.

8 Open, and what the next run needs
===================================

- rtl: keep the state encoding of enumerated registers and equal registers through synthesis (for example
  Yosys's fsm pass off, and the merge of equal flip-flops off or the registers kept), then run again from
  synthesis.
- ir: the grid feeds the south-west corner poorly; the nearest VDD bump is 45 um right and 35 um up of the
  backup register file. Wider M8 and M9 straps, bumps drawn as pads over the straps rather than single points,
  or straps added over the corner macros, each need a run from the power grid on.
- clocks: the tree builder leaves the registers on port paths up to 79 ps early at the slow corner, and its
  leaf-splitting pass misses registers hung on branch nets; the ECO's clock buffers came from the old route,
  and after the full reroute one clock pin (u_undo_log.write_data_q[21]) is at 63.0 ps at the typical corner.
  Both belong in cts.tcl: balance the port registers to the mean, and split branch nets with registers far
  from their buffer.
- electrical: net7780 needs a buffer; repair_design at global route kept a 25% slew margin and still let it
  through, so the ECO's repair_design, which ran on the old route, should run again after the new route, or
  the margin rise.
- The ECO's incremental detailed route stopped with DRT-1231 on an untouched flop; the stage routes everything
  again instead, for an hour. Finding why that pin loses its access points would save the hour.

9 Not checked
=============

The DRC deck ran on 95 of the die's 475 windows, as the command samples them; the other windows were not
checked. The macros have only a typical view, so every slack and power figure that touches them is an estimate.
The in-session figures of the threshold-swap stage after its manual swaps (setup -627.8 ps) are not to be
trusted: they follow swapMaster calls that the timer took without their parasitics; the final stage's
extraction and the sign-off run judged the result.
