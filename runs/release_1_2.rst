=====================================================================
Release 1.2: trials on release 1.1's open items and the release run
=====================================================================

1 Purpose
=========

Release 1.1 (commit 540ea4a, run release-b4) was signed off with three open items in tb/pending: the register
clock spread (49.5 and 40.5 ps after the tree, 116.6 and 80.4 ps on the final database, against 35 and 25 ps),
the standard cells at global route (52,350 against 52,145) and the ECO rounds (two against one). This record
gives the trials made on them after the release. Every trial ran in a scratch clone and build folder on copies
of release-b4's databases (same netlist, placement and tree), with the stages' own thread counts unless a
figure says otherwise. None of the scratch scripts or databases is in the repository.

2 The ECO round on estimated wires (eco-15)
===========================================

Cause, from release-b4 (runs/release_1_1.rst, section 11): round 1 read +10.5 ps after its repairs and
-27.5 ps once routed, on paths that its buffers and clones had rewired. A net that a repair makes or rewires
loses its extracted parasitics, and the resizer then times it without wire.

Trial eco-15 gave the resizer an estimate for those nets: after the extraction was read, the session's
parasitics source was set to the placement estimate (``est::set_parasitics_src placement``), so that the
resizer estimates each net that it changes from its pins' places while the extraction times every other
net. It ran eco.tcl's round 1 on release-b4's 5_2_drt.odb and 5_3_eco1_input.spef, then eco_fast.tcl's
incremental route (eight threads) and the extraction of the result:

- Making the placement estimate of every net first and reading the extraction over it stopped the setup
  repair with EST-0104 (inconsistent parasitics state).
- With the source set after the extraction, the extracted figures before the repairs equalled release-b4's
  (-124.9 ps, TNS -9,984.7 ps, 121 slew pins), and the wire capacitance of ten sampled nets that the repair
  did not touch read the same before and after it, so the extraction stayed in force on them.
- The round reached +11.4 ps with 2 repeaters, 77 delay cells, 53 buffers and clones, 24 cells resized and 45
  threshold swaps (873 changes, against release-b4's 969). Its moves differed: 52 rebuffered nets and one
  clone, where release-b4's round, timing the rewired nets without wire, cloned 24 gates and split 3 nets.
- The incremental route of 1,016 nets reached no violation after seven passes (93 minutes on eight threads).
  Extracted, setup read **-76.6 ps** (TNS -4,024.2 ps), hold +11.1 ps at SS and +4.4 ps at FF and no slew
  violation. The worst endpoints are the LRU order registers behind u_directory.touch_set[1], the path that
  the round started from: the buffer trees that it built on the placement estimate came out slower once
  routed, by more than release-b4's clones did.
- Round 2 on that result stopped with RSZ-0074 (the resizer's rebuffering asked for a global route of the
  routed net net9166, which has none). Setting the source to detailed routing instead stopped round 1 the
  same way.

The estimate therefore came out further from the routed wires than no wire at all, and it can stop the
flow. It was not committed.

3 The ECO round with a wider setup margin (eco-16)
==================================================

release-b4's round 1 read +10.5 ps on the old wires and -27.5 ps once routed, a loss of 38 ps on the paths
that it had rewired. Trial eco-16 ran the same round (no estimate, release-b4's eco.tcl) with the setup
repair's margin at 40 ps in place of 10, from the same database and extraction, then eco_fast.tcl's
incremental route on twelve threads and the extraction of its result:

=========================================  ===================  ===================
Figure                                     release-b4 round 1   eco-16
=========================================  ===================  ===================
Setup WNS after the repairs, old wires     +10.5                +40.0
Buffers and clones of the setup repair     27                   39
Cells resized, threshold swaps             64, 105              111, 171
Delay cells, repeaters                     81, 2                81, 2
Changes listed                             969                  1,232
Nets routed again                          1,113                1,216
Incremental route                          0 violations         0 violations after seven passes,
                                                                74 minutes
Extracted setup WNS at SS (ps)             -27.5                **+3.7** (TNS 0)
Extracted hold WNS at SS, FF (ps)          +11.3, +4.3          +11.6, +4.2
Slew pins over the limit                   42                   44
=========================================  ===================  ===================

Setup held through the route for the first time: the round's own figure closes one round on release-b4's
database. The flow would still make a second round, for slew: 44 pins over the 320 ps limit, on six nets.
A probe session on the round's input extraction read their slew before the round::

    net        before round 1   after round 1, routed
    _00545_    275.4 ps         over 320 (driver u_directory.touch_way[0], a flip-flop)
    _01880_    245.1 ps         over 320 (driver u_directory.touch_way[1], a flip-flop)
    net6984    201.3 ps         320.4 ps
    net8864    318.3 ps         321.5 ps
    net9393    390.1 ps         328.4 ps (repeater for 27 of 113 loads in round 1)

So all but two of them were under the limit, most by 45 to 120 ps, and the round's changes and new routes
took them over; a wider slew margin in round 1 would have caught net8864 alone. release-b4's round 2 met the
same two flip-flop nets. The change list shows why: _00545_, _01880_ and net6984 gained the inputs of the
round's gate clones (clone12973, clone12974, clone12979, clone12980, clone12984 and clone13002), which the
resizer places by their loads and times on the driver's extracted wire, which does not reach them.

Trial eco-17 ran the same round with the 40 ps margin and gate cloning left out, as far as its change list
(no route, since the release run below held the machine's memory). It reached +40.0 ps on the old wires
with 45 split buffers and no clone, 109 cells resized, 175 threshold swaps, 81 delay cells and 2 repeaters
(1,261 changes), and none of the six nets above gained a pin. The margin of 40 ps and the round without
clones were committed on eco-16's route and eco-17's list; their route is the release run's (section 5).

4 Trials at global route
========================

grt-15: stronger drivers before repair_design
---------------------------------------------

release-b4's global route inserted 446 buffers in 256 nets for slew (repair_design with a 25% margin) and
resized 25 cells. The trial gave each net over the margin's slew (240 ps at SS) the smallest cell of its
driver's function and threshold that brought every load under it, before repair_design. Of 282 such nets, 12
were met that way; the rest are long wires whose own resistance sets the slew, and their drivers were flip-flops,
already the strongest size, or not enough. The next estimate then stopped with EST-0104, since cells changed
outside the resizer, also when the change was made inside the router's incremental mode. With at most a dozen
buffers to gain, the trial was dropped.

grt-16: leaf sizes on global-route wires
----------------------------------------

The leaf report of release-b4 (``make clock-leaf-report`` on 5_1_cts.odb, 5_2_grt.odb and 6_final.odb,
compared by scripts/compare_clock_leaves.py) shows where the spread grows::

    tree stage to global route: spread SS 49.6 to 108.0 ps, FF 40.5 to 70.8 ps;
      leaf inputs shift +24.3 ps on average (sd 11.8, +4.6 to +61.8); leaf stages +1.5 ps (sd 1.6)
    global route to final (extracted): spread SS 108.0 to 116.5 ps, FF 70.8 to 80.4 ps;
      leaf inputs shift -17.9 ps on average (sd 4.7, -28.8 to -1.1); leaf stages -0.1 ps (sd 0.8)

So the spread is set between the tree stage and global route, above the leaves, and global route predicts
the extracted arrivals to within a few ps apart from a common shift. Trial grt-16 balanced the leaves on
global-route wires with moves that load no other net: each leaf driver off the median arrival by more than a
tolerance (5 ps at SS, 3.5 ps at FF) took one buffer size step a pass (BUFx4f to BUFx24), four passes, with
the changed nets routed again and re-estimated after each pass, and a step taken back where the registers'
clock slew at SS passed 55 ps. The first pass took the spread from 105.7 to 104.4 ps at SS; the later ones
widened it to 115.4 ps at SS and 89.5 ps at FF (from 72.9), with 690 of 910 leaf drivers resized. A size
step moves a leaf by more than the tolerance, and a larger leaf loads its parent net and delays its
siblings, so the passes did not converge. The same passes on the tree stage's placement estimate took 49.5
to 43.3 ps at SS in the first pass and back to 51.3 ps after four. The trial was dropped.

grt-17: resistance-aware global route
-------------------------------------

The router's ``-resistance_aware`` option assigns layers by wire resistance, using the session's slacks, so
that long and critical nets take the upper, less resistive layers. grt-17 is release-b4's global-route stage
with the option on the first route and on every incremental route of flow/global_route.tcl (the option is
read again at each call), from release-b4's 5_1_cts.odb, on six threads:

=========================================  ===================  ===================
Figure                                     release-b4           grt-17
=========================================  ===================  ===================
Setup WNS after the first route, SS (ps)   -128.3               -12.3
Setup TNS after the first route, SS (ps)   -9,031.5             -23.3
Wire length (um)                           1,168,230            1,155,111
First route's run time                     4 min 43 s           8 min 39 s
repair_design slew buffers (nets)          446 (256)            349 (202)
Setup endpoints repaired                   170                  6
Setup repair                               65 buffers, 59       17 resized
                                           resized, 2 clones
Hold buffers of global route               316 + 3              77 + 2
Setup WNS at SS, end of stage (ps)         +10.4                +10.3
Hold WNS at FF, both corners / fast alone  +9.4 / +2.6          +10.0 / +10.0
Register spread on its wires, SS (ps)      108.0                56.6
Register spread on its wires, FF (ps)      70.8                 31.3
Worst flip-flop clock pin slew, SS (ps)    not taken            38.6
Port registers, core_clk worst, SS (ps)    +37.2                -26.2
Port registers, axi_clk worst, SS (ps)     -30.2                -34.0
Hold buffers: SI, D, macro, other, shared  1,575 (443, 56, 6,   1,335 (385, 56, 0,
                                           1,091, 21)           909, 15)
Standard cells                             52,350               51,947
Standard cells allowed                     52,145               51,905
Standard cell area (um2)                   8,513.4              8,462.7
=========================================  ===================  ===================

The figures after the stage come from ``make hold-report`` and ``make clock-report`` on the trial's
5_2_grt.odb. The spread on global-route wires halved. The guides of the clock nets (a probe session that counted
each net's guides by layer on both databases) moved to the upper layers that the tree stage's estimate (M5)
assumes::

                      M1      M2      M3      M4      M5      M6      M7
    release-b4     13,296  20,813  14,683   7,671   2,393     316      45
    grt-17         13,295  13,621  13,890  13,597  12,933  13,470   4,394

and the signal guides on M6 and M7 grew from 18,593 and 3,206 to 32,570 and 8,585. The cell
count fell by 403, of which 240 hold buffers, and stays 42 over the target, since the cells other than hold
buffers number 50,612 against route-5's 50,570. The stage's fast-corner hold session (flow/grt_hold.tcl)
routes its two buffers without the option, as before.

The option was committed to flow/global_route.tcl on these figures (commit 2e08469). Whether the detailed
router keeps the layers and what the extraction reads is left to the release run of section 5, whose global
route is the same stage on the same tree.

grt-18: a slew margin of 20% at global route
--------------------------------------------

The global-route stage repairs slew with a 25% margin, set when route-2's extracted route had 166 pins over
the limit where global route had found none, while placement keeps 20%. grt-18 is grt-17 with 20% at global
route:

=========================================  ===================  ===================
Figure                                     grt-17 (25%)         grt-18 (20%)
=========================================  ===================  ===================
Slew pins found by repair_design           213                  144
Buffers inserted (nets), cells resized     349 (202), 18        229 (137), 11
Hold buffers of the stage                  77 + 2               76 + 2
Setup WNS at SS (ps)                       +10.3                +10.2
Hold WNS at FF, both corners / fast alone  +10.0 / +10.0        +10.0 / +3.8
Hold buffers: SI, D, macro, other, shared  1,335 (385, 56, 0,   1,334 (384, 56, 0,
                                           909, 15)             909, 15)
Standard cells                             51,947               51,825
Standard cells allowed                     51,905               51,904
=========================================  ===================  ===================

grt-18 meets the cell target, by 79. Release-b4's ECO round began with 121 slew pins on the extracted route
and met all of them on those wires; the pins over the limit after its own route lay on nets loaded by its
clones (section 3). The 20% margin was committed with the ECO change.

5 Release runs
==============

release-c1, ``make signoff`` with no variables in a clean clone of commit 2e08469 at /work/rel16 with its build
folder linked to an empty /var/cache/flounder_rls16, started at 06:27 and was stopped at 07:10 in its global
route, since the ECO change and the 20% margin (sections 3 and 4) came after it.

release-c2 is ``make signoff`` with no variables in a clean clone of commit f9e14e6, which adds them, at
/work/rel17, with its build folder linked to an empty /var/cache/flounder_rls17, started at 07:02. Its tree
stage repeated release-b4's figures (44.6 ps at SS and 45.9 ps at FF after the balance on placement estimates,
166 delay buffers), and its global route repeated grt-18's exactly, at another checkout path: 229 slew
buffers in 137 nets, setup +10.2 ps, hold +10.0 ps (both corners) and +3.8 ps (fast corner alone), 51,825
standard cells. Detailed routing started at about 07:50 on the committed floors::

    route: setup WNS 10.2 ps, hold WNS 10.0 ps at global route

Detailed routing went from 29,258 violations after the first pass through 6,565, 5,646, 187, 11, 2 and 2 to 0
after the eighth (release-b4: 30,995, 6,454, ... 0 after eight). The ECO round read its extraction::

    eco: extracted setup WNS   -97.9 ps, TNS   -5377.7 ps, hold WNS slow    6.4 ps, fast    1.6 ps, 79 slew violations
    eco: repaired  setup WNS    40.1 ps, TNS       0.0 ps, hold WNS slow   12.7 ps, fast    5.0 ps, 3 slew violations
    eco: 1 repeaters, 24 delay cells, 19 buffers and clones of the setup repair, 82 cells resized, 115 threshold swaps

against -124.9 ps, TNS -9,984.7 ps and 121 slew pins on release-b4's extraction. Its setup repair made 19
split buffers and no clone. Three slew pins were left on its own wires, on _02129_, a flip-flop output
(u_directory.u_lru.order[11][2]) whose repeater took one of its two loads. Routed again (1,092 nets) and
extracted, round 1 read setup **+6.5 ps** (TNS 0), hold +12.6 ps at SS and +4.6 ps at FF, and 33 slew pins
over the limit, so the flow started a second round for slew. Setup therefore held through one round on the
release run's own database, and the one-round target now rests on slew alone. The run had not ended when
this record was written. It ended in its second round when its machine stopped, and no database or report
of it remains, so it gives no sign-off.

release-c3 is ``make signoff`` with no variables in a clean clone of commit 7a51a01, which carries the RTL
repairs of section 6, at /work/rel18, with its build folder linked to an empty /var/cache/flounder_rls18,
started at 23:42. Synthesis and placement ran anew on the repaired RTL. Its tree stage spread the registers
over 51.7 ps at SS and 43.9 ps at FF after the balance on placement estimates (release-b4: 49.5 and 40.5),
with a worst clock pin slew of 55.5 ps at SS. Its global route read::

    setup WNS slow (ps)                        18.0
    hold WNS slow, core_clk (ps)               10.1
    hold WNS fast, core_clk (ps)               10.0
    standard cells                            50871
    hold WNS fast, with axi_clk (ps)            7.4

and detailed routing started at 00:24 on the committed floors. Its hold buffers at global route, counted by
``make hold-report``, were 1,654: 430 on scan inputs, 110 on flip-flop data inputs, 5 on macro inputs and
1,129 on other logic inputs, 20 of them shared.

Detailed routing went from 23,528 violations after the first pass through 3,899, 3,111, 90, 9 and 9 to 0
after the seventh, in about 58 minutes on 12 threads (route-10). The ECO round read its extraction::

    eco: extracted setup WNS   -22.8 ps, TNS    -282.0 ps, hold WNS slow    2.9 ps, fast    0.2 ps, 7 slew violations

against -97.9 ps and 79 slew pins in release-c2, on a new placement of the repaired RTL; the cause of the
smaller miss was not analysed. Three slew nets took stronger drivers, and the setup repair then stopped the
session (eco-19)::

    [WARNING RSZ-0075] makeBufferedNet failed for driver u_store_pipe.s2_checked_qw\[100\]$_DFF_P_/QN
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_63750_/Y' and net '_29983_' at grid
    (82365, 49305): found route to 1 pins, expected 2

The rebuffer move builds its buffer tree from the incremental global route. The guides of _29983_ join the
driver's gcell to that of its far load (place7551), and its second load (rebuffer10057) lies in the driver's
own gcell, so the tree reached one load. Commit ec79055 leaves buffering out of the round's setup repair, so
that it sizes cells and swaps thresholds only, which keeps every net and its extracted wire. The clone was
brought to ec79055 and ``make signoff`` resumed at the ECO stage, the only stage whose inputs changed
(eco-20)::

    eco: setup     setup WNS    36.3 ps, TNS       0.0 ps, hold WNS slow    2.9 ps, fast    0.2 ps, 0 slew violations
    eco: repaired  setup WNS    36.3 ps, TNS       0.0 ps, hold WNS slow    6.4 ps, fast    5.1 ps, 0 slew violations
    eco: 0 repeaters, 11 delay cells, 0 buffers and clones of the setup repair, 16 cells resized, 26 threshold swaps

Routed again (923 nets, 0 violations after seven passes) and extracted, round 1 kept its setup within 3.5 ps::

    eco: extracted setup WNS    32.8 ps, TNS       0.0 ps, hold WNS slow    6.5 ps, fast    4.9 ps, 0 slew violations
    eco: round 2 not needed

The stage kept round 1, and the threshold stage swapped nothing. Release-c2's round 1, with 19 split buffers
timed without their wires, had lost 33.6 ps to routing. The final database, GDS and reports followed, and
sign-off passed at 02:31 (28 checks, with SCAN PASS, FOURSTATE PASS, the final floorplan check and the
256x256 check)::

    SIGNOFF PASS flounder_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS | 0.032781 ns (at least 0), u_tag.u_macro/rd_out[10] to u_load_pipe.chk_data[3]$_DFF_P_/D
    slack hold/func/FF  | 0.004933 ns (at least 0), u_store_buffer.g_entry[4].tag_q[0]$_DFF_P_/QN to
                          u_store_pipe.s1_log_index0[5]$_DFF_P_/SI

The build from the empty folder to SIGNOFF PASS took 2 hours 50 minutes, including the stop at the ECO stage.
Every stage before the ECO stage has the same inputs at ec79055 as at 7a51a01, so a build of ec79055 from an
empty folder at the same thread counts runs the same stages; that build was not made.

``signoff run --release`` on the same build passed (29 checks), and ``make handoff``, ``make handoff-reports``,
``make handoff-ir`` and ``make handoff-readback`` wrote the views and read them back: all 34 comparisons with
sign-off passed, the largest difference 2.9 ps (shift mode's output hold at the fast corner). Release 1.2 is
this build, at commit ec79055. Its figures against release 1.1's are given below; timing, power and IR rest
on the macros' typical-only views and are estimates.

=========================================  ===================  ===================
Figure                                     release-b4 (1.1)     release-c3 (1.2)
=========================================  ===================  ===================
Setup WNS at SS, global route (ps)         +10.4                +18.0
Hold WNS at FF, global route, fast alone   +2.6                 +7.4
Hold buffers at global route               1,575 (443 SI)       1,654 (430 SI)
Standard cells at global route             52,350 of 52,145     50,871 of 52,224
Detailed routing passes                    8                    7
ECO rounds                                 two, then two swaps  one, no swap
Setup WNS at SS, sign-off (ps)             +4.2                 +32.8
Hold WNS at FF, sign-off (ps)              +5.1                 +4.9
Hold WNS at SS, sign-off (ps)              +12.8                +6.6
Spread after the tree, SS and FF (ps)      49.5, 40.5           51.7, 43.9
Spread, final extracted, SS and FF (ps)    116.6, 80.4          91.1, 60.4
Port registers, core_clk, SS (ps)          41.1 of 55.6         33.5 of 55.6
Port registers, axi_clk, SS (ps)           30.9 of 111.1        11.6 of 111.1
Clock slew at register pins, TT (ps)       50.75                32.8
Static IR drop, VSS and VDD                2.13%, 0.75%         2.13%, 0.75%
Power on the workload (mW)                 88.22                87.93
Wire length (um)                           1,029,750            741,431
Synthesized cells                          47,081               47,029
=========================================  ===================  ===================

The picture runs/release_1_2_final.png is drawn from release-c3's final database by flow/picture.tcl and
flow/picture.py.

release-c4 repeats the release from an empty build folder: ``make signoff`` with no variables in a clean clone
of commit 6536994 (release 1.2's records on ec79055) at /work/rel19, with its build folder linked to an empty
/var/cache/flounder_rls19, started at 02:53 beside a CI run on three threads. Its tree stage and global-route
report equalled release-c3's line for line (setup +18.0 ps, hold +10.0 ps, 50,871 standard cells), its
detailed route went through the same counts (23,528, 3,899, 3,111, 90, 9, 9 and 0), and its ECO round read and
repaired the same figures (-22.8 ps extracted, +36.3 ps repaired, hold +6.4 and +5.1 ps, no slew pin), this
time without the stop, since the round no longer buffers. Its routing of the round's changes left the same
6,519 and 1,062 violations after the first two passes as release-c3's, and the run was stopped there at 05:18,
at the end of the working time, so it has no sign-off of its own.

6 RTL repairs
=============

Two faults of the RTL, found at the ports, were repaired before release-c3:

- A CTRL.RETRY written just before or during a core reset started a retry after it. The AXI register's
  retry pulse is cleared only by axi_rst_n, and l1d_axi_xfer took it gated by the registered core reset
  alone, so a pulse raised before or during the reset started a retry once the reset was released, and with
  no checkpoint since rst_n that retry raised rty_fatal. l1d_axi_xfer now takes no request until five core
  cycles after the registered reset (commit 7a51a01; a first guard of two axi_clk edges, commit a868914,
  still took a write at the second edge that samples rst_n high when that edge is an axi_clk edge).
- An injected load error was made and never reported when a retry dropped the load in CHK or COR, while
  MODE returned to 0. The load pipeline now reports the injection as taken with the load's response in
  COR, holds the load injection back while such a load is in flight, and leaves ERR_INJECT armed when a
  flush drops it (commit a868914).

The bench gained four cases (commit 7b4e1e0): ctrl_retry_across_core_reset and ctrl_retry_after_core_reset
in the resets run, load_injection_across_retry and load_injection_replay_across_ctrl_retry in the errors run.
On the RTL before a868914 the bench failed both runs::

    test=errors   FAIL  BENCH FAIL cycle 6359 error: ERR_INJECT.MODE read 0 before the injected error was reported
    test=resets   FAIL  BENCH FAIL cycle 11492 retry: the block rolled back with no cause that the ports show

On a868914 the resets run still failed for a write at the second edge that samples rst_n high (offset 3
of a two-cycle reset, offset 6 of a five-cycle one). On 7b4e1e0 the bench passes 12 of 12, and
``signoff run --only bench,mutants,coverage`` passed: 14 bench items, 30 of 30 mutants and 20 of 20
control mutants, lines 99.4% and branches 98.6%. One drawn mutant fell on the new logic and was caught.
Eight further mutations of the changed lines, applied in a scratch copy, were all caught but one: removing
``& chk_keep`` from the COR injection flag. By reasoning, not by proof, it only lengthens the in-flight hold
by a cycle in which no load can be in CMP, since a request accepted at a retry's start edge is dropped, so
no bench case can tell it apart.

7 Not checked
=============

- No trial of sections 2 to 4 reached sign-off; their figures are a stage's own or a report's on a scratch
  database.
- Release-c3 started at 7a51a01 and resumed at ec79055 from the ECO stage. The build of the release commit
  from an empty folder (release-c4) is recorded in section 5 as far as it got.
- grt-17 was not run from the tree stage of a new build; it reuses release-b4's 5_1_cts.odb, which the option
  does not touch.
- The reference model leaves open which line a retry invalidates when a load's uncorrectable error is
  reported after the retry's start edge (the new line or the one recorded before), and it counts a CTRL.RETRY
  that meets a rollback in one cycle as a requested retry, not as a rollback.
- The resets case accepts either value of rty_busy in the cycle after a retry that starts exactly at the
  first edge that samples rst_n low, which the interface does not fix.
