==============================================================
Run route-1: first pass through detailed routing, stopped
==============================================================

1 Run
=====

route-1 took the RTL of commit c4f5aad (before the fixes of review rows R23 to R26 and before RTL freeze)
through every stage of the flow for the first time: synthesis (synth-5), floorplan with the outline still
computed from the netlist, placement (place-7), clock tree (cts-7), global route with repair (grt-1) and
detailed route (route-1). Placement ran on eight threads and the later stages on six.

2 Results
=========

The figures up to global route are listed below. Slack is setup at the slow corner and hold at the worse
corner, from the two-corner sessions of each stage.

==========================  ==========  ==========  ==========  ==========
Figure                      place-7     cts-7       grt-1       route-1
==========================  ==========  ==========  ==========  ==========
Standard cells              46,519      53,978      54,246
Standard cell area (um2)    7,745       8,679       8,710
Setup WNS (ps)              0.0         -1.8        -17.3
Setup TNS (ps)              0.0         -1.8        -209.2
Hold WNS (ps)                           -19.0       -9.9
Global-route overflow                               0
Detailed-route violations                                       27,805
==========================  ==========  ==========  ==========  ==========

Global route needed nine extra iterations and ended clean::

    M2              645167        210580           32.64%             0 /  0 /  0
    M4              800003        239773           29.97%             0 /  0 /  0
    M6              927178        260204           28.06%             0 /  0 /  0
    Total          5108041       1211768           23.72%             0 /  0 /  0

Its worst path before repair (-44.8 ps) and after it (-17.3 ps) runs from the tag macro through the tag
parity tree and the hit logic to u_l2_if.line_addr. The retimed RTL of commits 54ad939 and c4f5aad took the
setup figure at global route from -310 ps (place-6) to -44.8 ps before repair.

The clock tree placed the memory clock pins within 16 ps of the registers' mean of 376.4 ps at the slow
corner, but a probe at the typical corner found two clock pins over the 60 ps limit::

    80.883659 u_log_0.u_macro/clk
    67.837830 u_log_1.u_macro/clk

The buffer of u_log_0 stood 44 um from its pin, below the macro. The log macros stood 4.32 um apart, which
the 2.16 um keep-outs of both neighbours filled, and the clock pins lie at the macros' top corner on the
north edge, so no nearer spot was legal.

Detailed routing started from -17.3 ps setup and -5.4 ps hold. Its first pass took 37 minutes and 24 GB and
ended with 27,805 violations::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      158    643      0   1287      0    942      0    261      0    152      0     15
    Short                0   2288     92    597     20    936     46    197      8    187      1      7
    eolKeepOut           0   6507      0    951      0   1266      0    154      0     39      0      3

The second pass had covered 10% in six minutes, so the run was stopped. A density probe of grt-1 in 10 um
bins found 13 bins above 80% and one at 99%, all west of x = 60 um between the tag macro and the log
macros, where the request, real-address and store-buffer registers meet their hold buffers.

3 Fixes that followed
=====================

The next run (route-2) starts from the frozen RTL with these changes, each from the evidence above:

* One site of padding on each side of every cell in global and detailed placement, for pin access on M2.
* The global-route adjustment on M2 raised from 0.30 to 0.45, which leaves more M2 to the detailed router.
* Log channels of 6.48 um in place of 4.32 um, which leaves a strip of rows for each log clock buffer next
  to its pin. The data row is 221.5 um wide and still fits the core.
* A new ECO stage on the routed database, for the last setup and hold misses with extracted parasitics.

4 Not checked
=============

No detailed route, extraction, GDS or sign-off run came from route-1. Its database was not kept.
