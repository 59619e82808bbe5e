=====================================================================
Release 1.0: whole run of make signoff from a clean checkout
=====================================================================

1 What the release needs
========================

Release 1.0 is ``make signoff`` from a clean checkout on the released commit, started on an empty build
folder, with its verdict and the project's own scripts recorded, and ``signoff run --release`` on the same
build. Attempts 1 and 2 took commit f6b8029, attempt 3 commit ec1d4f8. Both have the flow inputs of 0cde025,
the commit that route-5's signed-off build (signoff-7) was made from: the commits after 0cde025 change only
records, documents and the hand-off scripts (flow/shift_gates.tcl, the hand-off parts of mk/flow.mk and
mk/handoff.mk). The command line is route-5's::

    make signoff SIGNOFF_RECORD=1 THREADS=8 ROUTE_HOLD_FLOOR_PS=-25

2 Attempt 1: the result depends on the checkout's path
======================================================

The first attempt cloned f6b8029 into /var/cache/flounder_release/src, with build/ linked to an empty
folder, and started at 08:41. Synthesis wrote the same netlist as route-5's build (1_synth.v, same MD5), and
the logs of the floorplan, power grid and global placement stages were the same line for line. The
legalization stage was not::

    route-5's build   [INFO DPL-0020] Mirrored 20110 instances    HPWL after 797204.0 u
    attempt 1         [INFO DPL-0020] Mirrored 20109 instances    HPWL after 797203.7 u

The clock tree stage then differed from that line on, and at global route the two runs parted::

    route-5's build   setup WNS slow -16.5 ps, TNS -33.1 ps, hold WNS fast -25.4 ps
    attempt 1         setup WNS slow -57.8 ps, TNS -489.2 ps, hold WNS fast -17.1 ps

and route.tcl refused to start detailed routing below its setup floor of -50 ps (make exit 2, after 43
minutes). Attempt 1's worst path at global route runs from the tag macro through the tag compare and a
BUFx5 with 33 loads into u_directory.valid[7][2], the same class of path as route-5's worst at sign-off.

A probe (a copy of flow/legalize.tcl in a scratch folder that prints a checksum of every instance's place,
master and orientation after each step) was run on attempt 1's global placement database, with the same
eight threads:

====================================  ====================  ==================  =========================
Working directory of the process      Up to detailed        After               Mirrored instances
                                      placement             optimize_mirroring
====================================  ====================  ==================  =========================
/work/main (twice)                    same checksums        BEEB099B...         20110, both times
/var/cache/flounder_release/src       same checksums        E13B8D4B...         20109
/work/rel1                            same checksums        BEEB099B...         20110
====================================  ====================  ==================  =========================

Repair, sizing and detailed placement repeat exactly; optimize_mirroring repeats exactly for one working
directory and changes one instance's orientation for another. /work/main and /work/rel1 have paths of the
same length, so the likely cause is that the command's result follows the process's memory layout, which
the path's length shifts. The source of the command was not read, so this cause is inferred from the
probe, not shown. One orientation moved setup at global route by 41 ps, which shows how little margin the
flow's placement and repair leave before detailed routing.

A second start of attempt 1 with ``ROUTE_SETUP_FLOOR_PS=-60`` was stopped 13 minutes later, 11 minutes into
detailed routing, in favour of attempt 2, since attempt 1's database would need its own closure work where attempt
2 can repeat route-5's.

3 Attempt 2: a clean checkout at a path of the same length
==========================================================

Attempt 2 cloned f6b8029 into /work/rel1, with build/ linked to the empty folder /var/cache/flounder_rls01
(paths of the same lengths as /work/main and /var/cache/flounder_build), and started at 09:43 with route-5's
command line. Its legalization stage mirrored 20110 instances, as route-5's build did.
Its stages up to global route repeated route-5's figures (setup WNS slow -16.5 ps, hold WNS fast -25.4 ps),
and detailed routing was under way when the machine that ran it was shut down, about 1.5 hours in.
That ended the run and took its build folder with it; nothing of it is kept.

4 Attempt 3: the same path, on another machine
==============================================

Attempt 3 cloned ec1d4f8 into /work/rel1, with build/ linked to the empty folder /var/cache/flounder_rls01, on
a machine of the same kind (15 cores, 48 GiB), and started at 11:14 with route-5's command line. Its stages
against route-5's build, whose figures are from runs/route_5.rst (its section in brackets, section 3 where
none is given) and, for legalization and hold at global route, from section 2 above:

===========================================  ==========================  ==========================
Figure                                       Attempt 3                   Route-5's build            
===========================================  ==========================  ==========================
Legalization: mirrored instances, HPWL       20110, 797204.0 u           20110, 797204.0 u        
Clock tree: register arrival at SS           341.9 to 412.0 ps           341.9 to 412.0 ps
Clock tree: mean register arrival at SS      364.0 ps                    364.0 ps
Global route: standard cells                 58,240                      58,240
Global route: setup WNS, TNS at SS           -16.5 ps, -33.1 ps          -16.5 ps, -33.1 ps
Global route: hold WNS at FF                 -25.4 ps                    -25.4 ps                  
Detailed route: violations after each pass   27,840 5,578 4,300 152 1 0  27,840 5,578 4,300 152 1 0
First ECO round: repaired setup at SS        +5.0 ps, 548 cells changed  +5.0 ps, 548 cells (s. 5)
First ECO round, extracted once routed       -172.7 ps, TNS -8,866 ps,   -172.7 ps, TNS -8,866 ps,
                                             72 pins over slew limit     72 pins (eco-4, s. 6) 
Second ECO round: after useful skew          -2.3 ps, TNS -2.9 ps        -2.3 ps, TNS -2.9 ps (s. 6)
Second ECO round: cells changed, nets        116 cells, 1,149 nets       116 cells, 1,149 nets
Second ECO round: route passes               11,615 1,162 655 37 7 6 6   11,615 1,162 655 37 7 6 6
                                             0                           0
Third ECO round: worst AXI input hold        -23.0 ps at write_data[2]   -23.0 ps (s. 9)
Third ECO round: delay cells, nets           29 cells, 930 nets          29 cells, 930 nets
Third ECO round: first route pass            4,945 violations            4,945
===========================================  ==========================  ==========================

Synthesis to global route took 35 minutes (11:14 to 11:49), detailed routing 96 minutes (six passes, 32.2 GB
at most), the first ECO round 87 minutes (its incremental route took seven passes) and the second 71
minutes (eight passes, to 16:05).

The third ECO round's route, the threshold stage, the final database, the GDS, sign-off and the project's
scripts were still to run when this record was written: the third round started at 16:05, and its route had
finished its first pass at 16:34; the rest needs about 40 minutes after it. The stage databases through the
second ECO round stand in the build folder, and the same make command in the same checkout resumes from the
third round (or the stage after it, if its database was written), since each stage is redone only when the
content of its inputs changes. Release 1.0 is therefore not made yet; section 5 is to record its verdict, the project's
scripts and ``signoff run --release`` on the same build.
