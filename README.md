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

![Placed and globally routed flounder_l1d](runs/layout.png)

The picture shows run grt-2, the frozen RTL placed and globally routed: the eight data macros as four way pairs
along the north edge with their pin channels (yellow), the three log macros at their west end, the tag macro and the
backup register file on the west edge, and the two check macros on the south edge. Logic cells are blue, SLVT cells
purple, flip-flops red and clock gates green.

## Status

The design is **not signed off**. The RTL, the testbench, the protocol models and the flow from synthesis to the
final views are in place at full size, and CI passes on them. The frozen RTL has been placed, clock-tree
synthesized, globally routed with no overflow and setup met on global-route wires, and detail-routed to 229 router
violations in five passes (runs/route_2.rst). The ECO stage then stopped in hold repair on the extracted database
(EST-0104), so no final views, GDS or whole sign-off run exist yet, and extracted timing, power, IR drop, DRC and
LVS are open. signoff/pending lists every open check with its figure and reason.

Review row R27 (doc/design_review.rst), found after the freeze, had a bench case that failed on the frozen RTL: an
XI to a line that the core keeps storing to, with a checkpoint between stores, was held again after every checkpoint.
The RTL was changed after the freeze for that failing test (commit fbec230, one flop in the L2 interface), and every
bench run passes again. The layout runs so far are of the frozen RTL; the next flow run takes this change.

RTL freeze was declared at commit 57f0f2d, after the fixes for review rows R23, R25 and R26. The outline was then fixed
from the frozen netlist (23,775.9 um2 of cells and macros at the floorplan): the die is 242.946 x 181.440 um
(44,080.1 um2, 1.339:1), the core 238.626 x 177.120 um, at 56.25% starting utilization. Later RTL changes need a reason
from a report, a review or a failing test.

The design is one flat level, so flat timing across a hierarchy does not apply, and the IR-drop limit is not shared out
between levels.

The table compares each target of the specification with the latest measured figure and the run that gave it. The
bench, coverage and mutant figures come from sign-off runs of the RTL with the R27 fix (commit fbec230); the figures
of the bench are the same at 4f7041b. The layout figures come from runs place-8, cts-8 and grt-2 of the frozen RTL,
built from commit 5052825 (runs/route_2.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load bandwidth | at least 14.4 GB/s | 14.40 GB/s | bench `+test=workload` |
| Load-hit latency | at most 5 cycles | 5 cycles in every run | bench, all runs |
| Store retire rate | at most 2.0 cycles a store | 2.00 | bench `+test=stores` |
| Store burst from empty | at least SB_DEPTH stores at one per cycle | 1.50 x SB_DEPTH | bench `+test=stores` |
| Restore of a full log | at most 600 cycles | 521 cycles | bench `+test=recovery` |
| Core clock 900 MHz, setup at SS with OCV | slack at least 0 | +0.1 ps on global-route wires, not yet extracted | grt-2 |
| Hold at SS and FF | slack at least 0 | -5.9 ps at FF on global-route wires (scan_in to AXI registers) | grt-2 |
| Clock slew at register pins | at most 60 ps at the typical corner | 57.0 ps worst, at the slow corner | cts-8 |
| Cells as placed | about 48,000 | 55,406 after global route, 45,979 synthesized (SB_DEPTH 16) | grt-2, synth-6 |
| Outline and starting utilization | 4:3, 56% | 242.946 x 181.440 um die (1.339:1), 56.25% | floorplan of route-2 |
| SLVT share | at most 32% of cells | 8.1% | `make check-floorplan` on place-8 |
| Scan | 8 chains, clock gating | 8 chains of 1,261 to 1,262 flops, SCAN PASS | `make scan-sim` on place-8 |
| Static IR drop | at most 3% per rail | not measured | |
| Setup on the routed database | slack at least 0 | -30.0 ps, TNS -257.3 ps, from its SPEF read back per corner (not trusted, see run record) | route-2 |
| DRC, LVS | no class beyond a stock block | not run; 229 router violations after five passes | route-2 |
| No 256x256 macro | none in RTL, netlist, layout | none | `make check-256x256` |
| Coverage | 90% of lines and branches | 99.4% lines, 98.6% branches | sign-off `--only coverage` |
| Mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 20 of 20 | sign-off `--only mutants` |

The known weaknesses are these. The R27 fix holds store reads off for up to 23 cycles when the released XI waits for
a miss job, and two of its safety terms (a release while the fill guard holds the XI, and a hold seen in the cycle
of the release) are reached by no bench run. Detailed routing needs five passes and over an hour on twelve threads,
and 177 of its last 229 markers are rect-only markers on M4 to M6, the layers of the memory pins and of the grid's
connection to them; where they lie has not been studied yet. The ECO stage has not yet run past hold repair, and the
final-view stages have run only on an unrouted trial copy. The macros have only a typical-corner view, so every
figure that rests on their timing is an estimate.

## Test command

    .ci/run

It runs, on a clean checkout: the memory set and the 256x256 check, `signoff run signoff/flounder_l1d.toml --only
lock,design,bench,mutants,coverage`, the four-state reset simulation, synthesis and the flow through detailed placement
with its checks, `signoff run --early` on the placed database, the floorplan and scan check, and the runs that show the
project's own checks failing on planted faults. It passed on a clean clone at commit 8012ce6 in about 31 minutes on 3
threads, beside other runs.

`make signoff` rebuilds every stage from synthesis to GDS and runs `signoff run signoff/flounder_l1d.toml` with the
project's own scripts: the scan shift simulation of the final database, the four-state reset simulation, the outline,
utilization, SLVT share, pin and chain check of the final database, and the 256x256 check. It takes several hours and
runs outside CI. `make handoff` writes the views for chip integration (GDS, LEF, Liberty of both corners, netlist, SPEF,
SDC of both modes) into build/handoff.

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
