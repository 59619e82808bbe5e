<!-- ------------------------------------------------------------------
     README.md   Flounder-L1D block summary and status
     ------------------------------------------------------------------ -->

# Flounder-L1D

Flounder-L1D is the store-in L1 data cache of one core of a mainframe-class server processor, with a
checkpoint-retry undo log. It holds 32 KB in four ways of 64 sets with 128-byte lines, RO and EX line states and LRU
replacement, and returns a load hit in exactly five cycles. An undo log of 256 entries and a backup register file let
the core return to its last checkpoint after an error. The block is implemented for ASAP7 at 900 MHz at the slow corner,
as one flat level of about 48,000 standard cells and 15 SRAM macros. Its data arrays use eight 256x128 macros in place
of the four withdrawn 256x256 macros of the original plan, at unchanged load latency.

![Routed flounder_l1d](runs/layout.png)

The picture shows run route-5's final database (signoff-7), which the release build repeats: the eight data macros as four way pairs along the north
edge with their pin channels (yellow), the three log macros at their west end, the tag macro and the backup register
file on the west edge, and the two check macros on the south edge. Logic cells are blue, SLVT cells purple,
flip-flops red and clock gates green; fillers are left out. It is drawn from the instance boxes by flow/picture.tcl and
flow/picture.py; wires are not drawn.

## Status

**Release 1.0 is commit ec1d4f8.** `make signoff SIGNOFF_RECORD=1 THREADS=8 ROUTE_HOLD_FLOOR_PS=-25`, run from a
clean checkout of that commit on an empty build folder (run release-a3), rebuilt every stage from synthesis to GDS
and gave **SIGNOFF PASS** (28 checks passed, none open). The project's own scripts in the same run passed: scan shift
simulation of all eight chains, four-state simulation, final floorplan check and 256x256 check.
`signoff run signoff/flounder_l1d.toml --release` on the same build also gave **SIGNOFF PASS** (29 checks passed).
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

## Test command

    .ci/run

It runs, on a clean checkout: the memory set and the 256x256 check, `signoff run signoff/flounder_l1d.toml --only
lock,design,bench,mutants,coverage`, the four-state reset simulation, synthesis and the flow through detailed placement
with its checks, `signoff run --early` on the placed database, the floorplan and scan check, and the runs that show the
project's own checks failing on planted faults. It passed on a clean clone of commit ec1d4f8 with an empty HOME in
15 minutes on 6 threads (THREADS=6), beside the release run, and again on a clean clone of dd7d26c (the release
record) in 15 minutes.

`make signoff` rebuilds every stage from synthesis to GDS and runs `signoff run signoff/flounder_l1d.toml` with the
project's own scripts: the scan shift simulation of the final database, the four-state reset simulation, the outline,
utilization, SLVT share, pin and chain check of the final database, and the 256x256 check. It takes several hours and
runs outside CI. Route-5 was built with `make signoff THREADS=8 ROUTE_HOLD_FLOOR_PS=-25`: with the
default floor of -10 ps, detailed routing refuses to start on its global route, which left five input ports at up
to -18 ps of hold that the ECO stage mends (runs/route_5.rst, section 4). After detailed routing come three ECO
rounds (`make eco`, `eco2`, `eco3`), the threshold stage (`make eco-vt`), the final database and the GDS. `make handoff` writes the views for chip integration (GDS, LEF, Liberty of both corners, netlist, SPEF,
SDC of both modes) into build/handoff. `make handoff-reports` writes the timing reports of each mode and corner,
`make handoff-ir` each rail's drop map from the sign-off run, and `make handoff-readback` reads the views back and
compares their timing with the sign-off report.

Other targets: `make bench` runs the testbench locally (12 runs, about three minutes with the builds), `make model`
checks the protocol models (about two and a half minutes, not in CI) and `make model-counterexamples` reproduces their
counterexamples, `make place` builds the placed database, and `make scan-sim` flushes every scan chain of it.

## Tools

The project needs the installed tools and the ASAP7 kit of OpenROAD-flow-scripts ($FLOW_HOME): `signoff` (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout's Python module ($PYTHON_EXE), Tcl and GNU make. `make model` needs rumur (Debian package).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| sim/ | simulation models of the macros and the clock-gate cell |
| tb/ | testbench, array bench and reference model |
| murphi/ | protocol models |
| constraints/ | SDC of the functional and scan shift modes |
| flow/ | synthesis settings and the Tcl stages from floorplan to the final views |
| scripts/ | the project's own checks and generators |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes, design review, model checking |
| runs/ | table of runs, run records, layout picture |
| tests/ | bad inputs that the project's checks must reject |
