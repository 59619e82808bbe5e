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

The session that ran these stages ended at 17:00, while the third ECO round's incremental route was in
its second pass. Its build folder and checkout were kept, and the same make command was started again in the
same checkout at 17:17. Each stage is redone only when the content of its inputs changes, so the stages through
the second ECO round were kept and the third round ran again from its start (section 5).

5 Attempt 3 completed: make signoff and signoff run --release
==============================================================

The third ECO round ran again from its start and made the same repairs (29 delay cells, worst -23.0 ps at
axi_wdata[2] to u_axi_regs.write_data[2]). Its incremental route reached no violation in five passes, as
route-5's did, and the later stages repeated route-5's figures:

============================================  ==============================  ==============================
Figure                                        Attempt 3                       Route-5's build
============================================  ==============================  ==============================
Third ECO round: route passes                 4,945 640 362 17 0              4,945 640 362 17 0 (s. 9)
Threshold stage: extracted, after swaps       -51.8 ps, -9.5 ps               -51.8 ps, -9.5 ps (s. 9)
Threshold stage: after the three flop swaps   +4.5 ps, TNS 0                  +4.5 ps (vt-5)
Final database: cells, cell area              58,729, 9,154.2 um2             58,729, 9,154.2 um2 (signoff-7)
Sign-off figures written by --record          equal to runs/signoff.csv       runs/signoff.csv (signoff-7)
============================================  ==============================  ==============================

The third round took 61 minutes (17:17 to 18:18), the threshold stage, final database and GDS 6 minutes, and
the sign-off command and the project's scripts 25 minutes. The whole run took 7 hours 18 minutes of machine
time, spread over two sessions. ``make signoff`` ended at 18:49 with exit status 0::

    SIGNOFF PASS flounder_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN PASS
    FOURSTATE PASS
    outline 1.3390, start utilization 56.42%, SLVT 5.4%, chains 1261 1261 1260 1260 1260 1260 1260 1260
    check_floorplan: passed
    check_no_256x256: PASS, no fakeram7_256x256 in 47 files

The sign-off command wrote its 17 figures to runs/signoff.csv with ``--record``. The file came out the same,
byte for byte, as the committed one from signoff-7, so every recorded figure of the release build equals
route-5's.

``signoff run signoff/flounder_l1d.toml --release`` was then run twice on the same build. The first run
(``--out build/signoff/release``) was disturbed from outside. Two minutes after it started, ``make handoff`` was
started with THREADS=4, and since the thread count is part of the synthesis stage's stamp, make began to
synthesize again. That make was stopped, and every yosys process on the machine was killed to stop its
synthesis, which also killed the yosys processes of the running sign-off. The run then reported::

    ERROR rtl          0 of 1 items passed, 91 s     (read_slang: yosys exited with -15: no output)
    SIGNOFF FAIL flounder_l1d (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna,
    rebuilt, levels, faults

and its mutant proofs had also been killed. Nothing in build/flow that sign-off reads was rewritten: synthesis
had only cleared its own work folder (build/flow/orfs) when it was stopped, 1_synth.v kept its date of 11:18,
and the stamp was put back to its former content and date. The verdict of that run says nothing about the design,
and the second run (``--out build/signoff/release2``, 19:06 to 19:21, nothing else running) judged the build::

    SIGNOFF PASS flounder_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the command counts mutants caught by the design's own bench alone. 28 of 30 were caught (93.3%,
at least 85) and 20 of 20 in the control logic. The two that survive are in the SECDED logic of the load path::

    survivor 15 (all): rtl/l1d_secded_fix.sv:60: bit 2 of a constant inverted in 'syndrome == COLUMN[index * 8 +: 8]',
                       in the logic of u_load_pipe.g_fix[0].u_fix.data_flip
    survivor 22 (all): rtl/l1d_secded_syn.sv:18: u_load_pipe.g_syndrome[1].u_class.syndrome[2] stuck at 0

Both change what is corrected only for a single-bit error at a data position other than bits 0 and 1 of the
first word. ERR_INJECT flips only those two bits, and the L2 interface carries no check bits, so no bench that
drives only the ports can plant such an error. The array bench (tb/l1d_array_tb.sv), which flips bits inside
the macro models, catches both, and the run of ``make signoff`` credited them to it (30 of 30). They are listed
as a weakness in the README.

Release 1.0 is therefore commit ec1d4f8, built by ``make signoff SIGNOFF_RECORD=1 THREADS=8
ROUTE_HOLD_FLOOR_PS=-25`` from a clean checkout on an empty build folder, with SIGNOFF PASS from that run and from
``signoff run --release`` on its build. Its figures are those of signoff-7, listed in the README, and rest on the
macros' typical-only views, so the timing, power and drop figures are estimates.

6 Hand-off of the release build
===============================

After the second ``signoff run --release``, the hand-off targets were run on the release build in the same
checkout: ``make handoff``, ``make handoff-reports``, ``make handoff-ir`` and ``make handoff-readback``, each
with the release's THREADS and route floor so that no stage was redone. The views came out the same size as
those of route-5's build (runs/handoff.rst, section 2). Their MD5 sums, for the integrator to check a copy
against::

    42e7bce0a384eb8f96b368b1cda5a49d  flounder_l1d.gds
    4534daa28ab7c3c60089a7acd5dc8000  flounder_l1d.lef
    a790fc47d40eee01d427e29c6cd36b09  flounder_l1d_slow.lib
    6a0548d9342ca9ce7d7bb566baeb95fe  flounder_l1d_fast.lib
    ec122657f6714c8ec48d7fd1b5cdaa7c  flounder_l1d.v
    778692f0d1204f59fd1f3095f36c639d  flounder_l1d_slow.spef  (flounder_l1d_fast.spef is the same file)
    39b555f028b51e91e00205764eca2f08  flounder_l1d_func.sdc
    0609d164b57ce66e6913b5495e1d64fa  flounder_l1d_shift.sdc

The timing summaries of the four mode and corner pairs, the port table and the macro-path slacks equal those
in runs/handoff.rst, section 4. The drop maps came out the same as runs/route_5_ir_VDD.png and
runs/route_5_ir_VSS.png, byte for byte, with the same worst drops (VDD 5.3 mV, 0.75%; VSS 14.9 mV, 2.13% at
u_brf.u_macro). The read-back against the release's ``make signoff`` report gave the same table as
runs/handoff.rst, section 3, value for value::

    shift fast setup (ps)          4533.40   4527.91   +5.49   5.0   FAIL
    shift fast output setup (ps)   4533.40   4527.90   +5.50   5.0   FAIL

    2 of 34 comparisons failed

The two misses are the ones listed there: the written shift SDC names one reference register for the port
budgets, chosen at the slow corner, where sign-off chooses one at each corner, and the fast corner's port
setup reads 5.5 ps more slack than sign-off's on paths with 4.5 ns of slack. They stay listed misses of the
read-back. As before, the GDS was not read back apart from sign-off's DRC and LVS, and the Liberty views were
not timed in a top-level design.

7 Status as the README gave it at release 1.0
=============================================

The README of the release 1.0 record (commit dd7d26c and later) carried the status below, moved here
unchanged when the README was shortened for release 1.1. Its statement that the flow's result follows the
checkout's path was disproved later (runs/repeat_1.rst). The table is kept in its Markdown form.

Release 1.0 is commit ec1d4f8. `make signoff SIGNOFF_RECORD=1 THREADS=8 ROUTE_HOLD_FLOOR_PS=-25`, run from a
clean checkout of that commit on an empty build folder (run release-a3), rebuilt every stage from synthesis to GDS
and gave SIGNOFF PASS (28 checks passed, none open). The project's own scripts in the same run passed: scan shift
simulation of all eight chains, four-state simulation, final floorplan check and 256x256 check.
`signoff run signoff/flounder_l1d.toml --release` on the same build also gave SIGNOFF PASS (29 checks passed).
That was the second such run on the build; the first was disturbed when its yosys processes were killed from
outside and reported an error on the rtl check, which judged nothing of the design (runs/release_1.rst, section 5).
signoff/pending is empty.

The release build repeated route-5's build figure for figure, and the figures that sign-off recorded are the same
as signoff-7's (route-5 on commit 0cde025, whose flow inputs ec1d4f8 shares). Setup is met by 4.5 ps at SS and hold
by 6.1 ps at FF in both modes. The timing, power and drop figures rest on the macros' typical-only views and fixed
powers and are estimates. runs/release_1.rst records the three clean runs that led to the release: the first, at
another checkout path, parted from route-5 in optimize_mirroring and stopped at global route below the route
floor, the second was lost with its machine, and the third is the release.

The hand-off views were written from the release build and read back (runs/release_1.rst, section 6, and
runs/handoff.rst): LEF, both Liberty views, the netlist, SPEF and both SDCs read back, and 32 of 34 comparisons
with the release's sign-off report pass. The two that fail are shift-mode port setup at the fast corner, 5.5 ps
more slack than sign-off's, because the SDC names one reference register, chosen at the slow corner, where
sign-off chooses one at each corner. They stay listed misses of the read-back.

Route-5 reached this in three ECO rounds on its routed database. The first round's repairs, timed without wires,
read -172.7 ps once routed. The second round (flow/eco2.tcl) repaired that on its extracted wires with moves that
keep their wires (stronger drivers, sizing, threshold swaps, delay cells at pins, useful skew) and 8 repeaters, and
read -52.0 ps once routed again; threshold swaps and three SLVT flops brought it to +5.7 ps with no slew miss. Its
sign-off (signoff-5) failed only on hold in shift mode: axi_clk is not defined there, so the AXI ports are budgeted
from core_clk's reference register, 35 ps before the AXI registers at FF, and 17 AXI input paths read -22.2 ps. The
third round (flow/eco3.tcl) put 29 delay cells on those paths, timed as shift mode budgets them, and the next
sign-off passed every check.

Review row R27 (doc/design_review.rst), found after the freeze, had a bench case that failed on the frozen RTL: an
XI to a line that the core keeps storing to, with a checkpoint between stores, was held again after every checkpoint.
The RTL was changed after the freeze for that failing test (commit fbec230, one flop in the L2 interface), and every
bench run passes again. Route-4 is of that RTL.

RTL freeze was declared at commit 57f0f2d, after the fixes for review rows R23, R25 and R26. The outline was then fixed
from the frozen netlist (23,775.9 um2 of cells and macros at the floorplan): the die is 242.946 x 181.440 um
(44,080.1 um2, 1.339:1), the core 238.626 x 177.120 um, at 56.25% starting utilization (56.42% with the netlist of route-5 and the release). Later RTL changes need a reason
from a report, a review or a failing test.

The design is one flat level, so flat timing across a hierarchy does not apply, and the IR-drop limit is not shared out
between levels.

The table compares each target of the specification with the measured figure of release 1.0 and the run that
gave it. Figures marked release-a3 come from the release run on commit ec1d4f8 (RTL of fbec230, unchanged since
route-4), whose recorded figures equal those of signoff-7 (route-5 at commit 0cde025); the bench figures come from
the same run.

::

    | Target | Limit | Measured | Run |
    |---|---|---|---|
    | Load bandwidth | at least 14.4 GB/s | 14.40 GB/s | bench `+test=workload` |
    | Load-hit latency | at most 5 cycles | 5 cycles in every run | bench, all runs |
    | Store retire rate | at most 2.0 cycles a store | 2.00 | bench `+test=stores` |
    | Store burst from empty | at least SB_DEPTH stores at one per cycle | 1.50 x SB_DEPTH | bench `+test=stores` |
    | Restore of a full log | at most 600 cycles | 521 cycles | bench `+test=recovery` |
    | Core clock 900 MHz, setup at SS with OCV | slack at least 0 | +4.5 ps (func, SS), extracted; estimate, as the macros have typical views only | release-a3 |
    | Hold at SS and FF | slack at least 0 | +6.1 ps at FF and +11.3 ps at SS, in both modes | release-a3 |
    | Clock slew at register pins | at most 60 ps at the typical corner | 46.3 ps (u_load_pipe.chk_way_check[1][9]) | release-a3 |
    | Port registers' clock arrival | within 5% of the period of the mean | core_clk 33.6 ps of 55.6 at SS, 0 of 1,636 over; axi_clk 109.9 ps of 111.1 at SS (u_axi_regs.axi_rdata[11]), 0 of 69 over | release-a3 |
    | Slew on signal nets | Liberty's 320 ps | 315.9 ps at worst (wire19065/A), 0 pins over | release-a3 |
    | Cells as placed | about 48,000 | 58,729 standard cells routed, 47,081 synthesized (SB_DEPTH 16) | release-a3 |
    | Outline and starting utilization | 4:3, 56% | 242.946 x 181.440 um die (1.339:1), 56.42% | `make check-floorplan-final`, release-a3 |
    | SLVT share | at most 32% of cells | 5.4% | `make check-floorplan-final`, release-a3 |
    | Scan | 8 chains, clock gating | 8 chains of 1,260 to 1,261 flops, SCAN PASS | `make scan-sim`, release-a3 |
    | Static IR drop | at most 3% per rail | 0.75% VDD, 2.13% VSS (at u_brf.u_macro); estimate, as the macros' power is stated, not modelled | release-a3 |
    | Routing | no violation | 0 after 6 passes, and after each ECO round's route | release-a3 |
    | Final netlist against the RTL | registers pair and agree | all 10,082 flip-flops paired, check passed | release-a3 |
    | DRC, LVS | no class beyond a stock block | pass | release-a3 |
    | No 256x256 macro | none in RTL, netlist, layout | none | `make check-256x256` |
    | Coverage | 90% of lines and branches | 99.4% lines, 98.6% branches | release-a3 |
    | Mutants | 85% of 30, 70% of 20 in control logic | 100% of 30 and 100% of 20 with the array bench; 93.3% (28 of 30) and 100% of 20 by the main bench alone, as counted at a release | release-a3, release-a3r |


No sign-off check is open. The known weaknesses are these. The R27 fix holds store reads off for up to 23 cycles
when the released XI waits for a miss job, and two of its safety terms (a release while the fill guard holds the XI,
and a hold seen in the cycle of the release) are reached by no bench run. Two mutants in the load path's SECDED
logic (a single-bit error at a data position other than bits 0 and 1 of the first word) survive the main bench,
because ERR_INJECT flips only those two bits and the ports carry no check bits; the array bench catches both, but a
release counts the main bench alone (93.3%, at least 85). The margins are thin in places: setup 4.5 ps at SS, hold
6.1 ps at FF, the axi_clk port skew 1.2 ps at SS and the worst signal slew 4.1 ps under its limit. The flow's result
depends on the path of the checkout: one instance's orientation in optimize_mirroring moved setup at global route
by 41 ps, so the release must be rebuilt in a checkout whose path has the length of /work/main's, and the flow
leaves little margin before detailed routing. A build from an empty folder takes about 7.3 hours on 15 cores, more
than one working session. The thread count is part of every stage's stamp, so a make with another THREADS rebuilds
the design from synthesis, and one without ROUTE_HOLD_FLOOR_PS=-25 from detailed routing. Each ECO round routes about 1,000 unchanged
nets again to avoid DRT-1231 and took 60 to 90 minutes, as the router's first pass visits the whole block. The
first ECO round's repairs are timed without wires and cost 180 ps once routed; the later rounds repair that on
extracted wires. The flow's own timer cannot time shift mode's gated registers (OpenSTA passes no edge through a
clock gate whose test enable is held at 1), which is how the shift-mode hold miss reached sign-off. Route-5's cells
fill 6.6% more of the core than route-4's, hold repair needs about 7,700 buffers, most on scan paths, and detailed
routing was started with the hold floor at -25 ps for five ports into u_backup_regs. The macros have only a
typical-corner view, so every figure that rests on their timing or power is an estimate.
