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
