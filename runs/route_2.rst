=====================================================================
Run route-2: frozen RTL from synthesis to a routed GDS
=====================================================================

1 Run
=====

route-2 takes the frozen RTL of commit 57f0f2d through the whole flow with the changes that route-1 called for
(runs/route_1.rst): the fixed outline, one site of placement padding, the M2 adjustment of 0.45 and the wider
log channels. Synthesis and placement ran on eight threads, the clock tree and global route on six, and the
detailed router on twelve. The first attempt at detailed routing ran on six threads and was stopped in its
second pass, as the pass was on course for an hour; the router was restarted on twelve threads with its pass
count capped at four (ROUTE_ITERATIONS=4 on the make command line), so that a routed database and a whole
sign-off run could follow in the same working day. The ECO stage ran with the same cap.

2 Results up to global route
============================

Slack is setup at the slow corner and hold at the worse corner, from the two-corner session of each stage,
on placement or global-route estimates.

==========================  ==========  ==========  ==========
Figure                      place-8     cts-8       grt-2
==========================  ==========  ==========  ==========
Standard cells                          54,507      55,406
Standard cell area (um2)    7,844       8,786       8,883
Setup WNS (ps)              0.0         -0.4        0.1
Setup TNS (ps)              0.0         -0.4        0.0
Hold WNS (ps)                           -12.3       -5.9
Global-route overflow                               0
==========================  ==========  ==========  ==========

The floorplan gave the fixed outline at 56.25% (die 242.946 x 181.440 um). The scan chains hold 1,262 and
1,261 flops. The clock tree put the worst register clock pin at 57.0 ps of slew at the slow corner, where
route-1 had 86.8 ps; every log clock buffer now stands in its channel. The register clock arrivals spread from
342.9 to 455.7 ps at the slow corner, around a mean of 402.4 ps, and the memory groups lie within 24 ps of it.

Global route needed nine extra iterations and ended with no overflow, at 25.8% of the derated resources.

3 Detailed route
================

The first attempt on six threads took 31 minutes for its first pass and ended it with 22,659 violations,
against 27,805 in route-1 (runs/route_1.rst), and its second pass ran at six minutes for each tenth. It was
stopped. The restart on twelve threads gave the same first-pass count, which shows that the router's result
does not depend on the thread count, and ran five passes in 67 minutes and at most 28.8 GB::

    [INFO DRT-0199]   Number of violations = 22659.     16:00 elapsed
    [INFO DRT-0199]   Number of violations = 3776.      23:12
    [INFO DRT-0199]   Number of violations = 3049.      16:07
    [INFO DRT-0199]   Number of violations = 350.       08:53
    [INFO DRT-0199]   Number of violations = 229.       03:21

Of the 229 violations left, 177 are rect-only markers on M4, M5 and M6, the layers of the memory pins and
of the grid's connection to them::

    Viol/Layer          M1     M2     M3     V3     M4     M5     M6
    Metal Spacing        1      5      5      0     13      0      0
    Rect Only            0      0      0      0     72     99      6
    Short                0      5      0      0      1      0      0
    eolKeepOut           0     12      3      0      5      0      0

check_antennas found no violation. The stage then stopped in filler placement, before it had written its
database::

    [ERROR DPL-0050] No fillers found for SLVTN.

The filler list held only LVT fillers, and an SLVT cell needs an SLVT neighbour. The routing was lost. The
stage now writes the router's result (5_2_drt.odb) before anything else, and fills with both flavours. The
route was started again with these fixes and gave the same five passes and the same 229 violations, with
check_antennas clean, 439,141 fillers placed and the database written (5_2_route.odb).

4 ECO and final views
=====================

The ECO stage extracted the routed database in its own session and reported::

    eco: routed   setup WNS     2.5 ps, TNS       0.0 ps, hold WNS slow   15.6 ps, fast  -17.7 ps

Setup repair found nothing to do, and hold repair then stopped::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 49 EST-0104

The resizer does not accept the parasitics that extract_parasitics leaves in the session. A trial that wrote
the extraction to SPEF and read it back for each corner stopped with the same error a few lines later, and it
read the routed timing differently (setup -30.0 ps, TNS -257.3 ps, hold -8.7 ps at the fast corner), so the
in-session figures above are not to be trusted either. The trial was not kept. No final views, GDS or sign-off
run followed. The ECO stage needs the parasitics of its repair settled first, for example by repairing on
global-route estimates with the extracted slack only as the judge.

=============
5 Not checked
=============

No trusted extracted timing, GDS, DRC, LVS, IR drop or whole sign-off run came from route-2. The slack figures
above rest on placement, global-route and in-session extraction estimates and on the memories' typical-only view,
so they are estimates. Where the last 229 router markers lie was not studied. route-2 is of the frozen RTL of
57f0f2d, and the R27 fix of fbec230 came later, so the next run starts again from synthesis.
