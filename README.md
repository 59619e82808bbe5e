<!-- ------------------------------------------------------------------
     README.md   Flounder-L1D block summary and status
     ------------------------------------------------------------------ -->

# Flounder-L1D

Flounder-L1D is the store-in L1 data cache of one core of a mainframe-class server processor, with a
checkpoint-retry undo log. It holds 32 KB in four ways of 64 sets with 128-byte lines, RO and EX line states and LRU
replacement, and returns a load hit in exactly five cycles. An undo log of 256 entries and a backup register file let
the core return to its last checkpoint after an error. The block is implemented for ASAP7 at 900 MHz at the slow corner,
as one flat level of about 51,000 standard cells and 15 SRAM macros. Its data arrays use eight 256x128 macros in place
of the four withdrawn 256x256 macros of the original plan, at unchanged load latency.

![Routed flounder_l1d](runs/release_1_2_final.png)

The picture shows release 1.2's final database (run release-c3): the eight data macros as four way pairs along the
north edge with their pin channels (yellow), the three log macros at their west end, the tag macro and the backup
register file on the west edge, and the two check macros on the south edge. Logic cells are blue, SLVT cells purple,
flip-flops red and clock gates green. It is drawn from the instance boxes by flow/picture.tcl and flow/picture.py;
runs/release_1_1_final.png is release 1.1's and runs/layout.png release 1.0's.

## Status

**Release 1.2 (commit ec79055, run release-c3) is the signed-off release.** `make signoff` with no variables from a
clean checkout on an empty build folder gave SIGNOFF PASS (28 checks) with the project's scripts passing (SCAN PASS,
FOURSTATE PASS, the final floorplan check and the 256x256 check). The run started at commit 7a51a01 and, after its
ECO stage stopped with RSZ-0074, resumed at ec79055, which changes only the ECO script, from that stage. A build of
the release commit from an empty folder (release-c4) repeated release-c3's figures exactly through the tree, global
route, detailed route and the ECO round's repairs; it was stopped in the ECO round's routing at the end of the
working time, so it has no sign-off of its own. `signoff run --release` passed on that build (29 checks), and the hand-off
views were written and read back with all 34 comparisons with sign-off passing. Its record is runs/release_1_2.rst
(sections 5 and 6).

Release 1.2 repairs two faults of the RTL: a CTRL.RETRY written just before or during a core reset no longer starts
a retry after the reset (it is dropped), and a load's injected error is no longer lost when a retry drops the load
(the injection stays armed until a load reports it). The bench has a case for each, which fails on the RTL before the
repair. The RTL change meant a new layout from synthesis. Its ECO round sizes cells and swaps thresholds without
buffering, and closed setup, hold and slew in one round. The flow since release 1.1 also assigns global-route layers
by wire resistance and repairs slew at global route with a 20% margin (commits 2e08469 and f9e14e6). The ECO and
threshold stages are scripts that choose their changes on each build's own database, so no patch of an earlier
database is kept. Release 1.1 (commit 540ea4a, run release-b4) is recorded in runs/release_1_1.rst and release 1.0
(commit ec1d4f8, run release-a3) in runs/release_1.rst.

## Targets

Release 1.2's figures come from run release-c3 (commit ec79055), release 1.1's from run release-b4 (commit 540ea4a),
release 1.0's from run release-a3 (commit ec1d4f8). Timing, power and IR figures rest on the macros' typical-only
views and are estimates.

| Target | Limit | Release 1.2 (release-c3) | Release 1.1 (release-b4) | Release 1.0 |
|---|---|---|---|---|
| Load bandwidth | at least 14.4 GB/s | 14.40 GB/s | 14.40 GB/s | 14.40 GB/s |
| Load-hit latency | at most 5 cycles | 5 cycles | 5 cycles | 5 cycles in every run |
| Store retire rate | at most 2.0 cycles a store | 2.00 | 2.00 | 2.00 |
| Store burst from empty | at least SB_DEPTH stores at one per cycle | 1.50 x SB_DEPTH | 1.50 x SB_DEPTH | 1.50 x SB_DEPTH |
| Restore of a full log | at most 600 cycles | 521 cycles | 521 cycles | 521 cycles |
| Setup at SS, 900 MHz, OCV | slack at least 0 | +32.8 ps | +4.2 ps | +4.5 ps |
| Hold at SS and FF, both modes | slack at least 0 | +4.9 ps at FF, +5.8 ps at SS | +5.1 ps at FF, +12.8 ps at SS | +6.1 ps at FF, +11.3 ps at SS |
| Setup at global route | at least +10 ps at SS | +18.0 ps | +10.4 ps | -16.5 ps |
| Hold at global route | at least 0 at FF, both modes | +10.0 ps (both corners), +7.4 ps (fast corner alone) | +9.4 ps, +2.6 ps | -25.4 ps |
| Register clock spread after the tree | 35 ps at SS, 25 ps at FF | 51.7 ps, 43.9 ps (missed) | 49.5 ps, 40.5 ps (missed) | 85.7 ps, 75.2 ps |
| Register clock spread, final extracted | 35 ps at SS, 25 ps at FF | 91.1 ps, 60.4 ps (missed) | 116.6 ps, 80.4 ps (missed) | 159.9 ps, 135.4 ps |
| Port registers' clock arrival | within 5% of the period of their clock's mean | core_clk 33.5 of 55.6 ps, axi_clk 11.6 of 111.1 ps | core_clk 41.1, axi_clk 30.9 ps | core_clk 33.6, axi_clk 109.9 ps |
| Clock slew at register pins | at most 60 ps at the typical corner, no ECO clock buffer | 32.8 ps at TT, no ECO clock buffer | 50.75 ps | 46.3 ps |
| Hold buffers on scan inputs at global route | at most a quarter of release 1.0's (1,673) | 430 | 443 | 6,692 |
| Other hold buffers at global route | no more than release 1.0's (1,324) | 1,244 | 1,153 | 1,324 by class |
| Standard cells at global route | below 58,240 by at least the hold buffers removed | 50,871 against 52,224 for its 6,016 removed | 52,350 against 52,145 (missed by 205) | 58,240 |
| ECO rounds after detailed routing | one | one, no threshold swap | two, then two swaps (missed) | three |
| Static IR drop | at most 3% per rail | 2.13% (VSS), 0.75% (VDD) | 2.13%, 0.75% | 0.75% VDD, 2.13% VSS |
| Power on the workload | not a target | 87.93 mW | 88.22 mW | 88.0 mW |
| Outline and starting utilization | 4:3, 56% | 242.946 x 181.440 um, 56.44% | 242.946 x 181.440 um, 56.42% | 242.946 x 181.440 um, 56.42% |
| Scan | 8 chains, clock gating | 8 chains of 1,260 and 1,261 flops, SCAN PASS on the final database | 8 chains of 1,260 and 1,261, SCAN PASS | 8 chains, SCAN PASS |
| No 256x256 macro | none in RTL, netlist, layout | none | none | none |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

## Open items

The register clock spread is the one open item, in tb/pending with its figures, after the attempts that
runs/release_1_1.rst and runs/release_1_2.rst list: 51.7 and 43.9 ps after the tree and 91.1 and 60.4 ps on the
final database, against 35 and 25 ps. The balance works on placement estimates with whole stages, and the third
store stage's rows arrive latest once routed. The resistance-aware global route narrowed the spread on routed wires
(release 1.1: 116.6 and 80.4 ps final) but not after the tree.

Weaknesses known that remain: two SECDED mutants survive the main bench (the array bench catches both); a
mutation that drops `& chk_keep` from the load pipeline's COR injection flag is, by reasoning and not by proof,
equivalent, so no bench case catches it; the reference model leaves open which line a retry invalidates when a
load's uncorrectable error is reported after the retry's start edge, and counts a CTRL.RETRY that meets a
rollback in one cycle as a requested retry; every timing, power and IR figure rests on the macros' typical-only
views and fixed powers, so they are estimates; the ECO round routes about 900 unchanged boundary nets again to
avoid DRT-1231; and `make clock-report` does not count the 22 clock gates whose enable comes from a data input
port among its port registers (its flip-flop counts, 1,638 and 69, equal sign-off's).

## Test command

    .ci/run

It runs, on a clean checkout: the memory set and the 256x256 check, `signoff run signoff/flounder_l1d.toml --only
lock,design,bench,mutants,coverage`, the four-state reset simulation, synthesis and the flow through detailed placement
with its checks, `signoff run --early` on the placed database, the floorplan and scan check, and the runs that show the
project's own checks failing on planted faults. It passed on a clean clone of commit 6536994 with an empty HOME in
19 minutes on 3 threads, `make eco-changes-check` included.

`make signoff` rebuilds every stage from synthesis to GDS and runs `signoff run signoff/flounder_l1d.toml --record`
with the project's own scripts: the scan shift simulation of the final database, the four-state reset simulation, the
outline, utilization, SLVT share, pin and chain check of the final database, and the 256x256 check. It needs no
variable on its command line and runs outside CI. The stages after detailed routing are the ECO round on extracted
parasitics, with a second round only where the first one's routed result still misses setup, hold or slew
(`make eco`), the threshold stage (`make eco-vt`), the final database and the GDS. `make handoff` writes
the views for chip integration (GDS, LEF, Liberty of both corners, netlist, SPEF, SDC of both modes) into
build/handoff, `make handoff-reports` the timing reports of each mode and corner, `make handoff-ir` each rail's drop
map from the sign-off run, and `make handoff-readback` reads the views back and compares their timing with the
sign-off report. `make hold-report` counts the hold buffers of a database by the pin they serve, and `make
clock-report` gives the register clock arrival spread at both corners.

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
| tb/ | testbench, array bench, reference model and the list of open items |
| murphi/ | protocol models |
| constraints/ | SDC of the functional and scan shift modes |
| flow/ | synthesis settings and the Tcl stages from floorplan to the final views |
| scripts/ | the project's own checks and generators |
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, interface, integration notes, design review, model checking |
| runs/ | table of runs, run records with the history of earlier releases, layout picture |
| tests/ | bad inputs that the project's checks must reject |
