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

The picture shows run route-5 after its ECO stage, routed and before fill: the eight data macros as four way pairs
along the north edge with their pin channels (yellow), the three log macros at their west end, the tag macro and the
backup register file on the west edge, and the two check macros on the south edge. Logic cells are blue, SLVT cells
purple, flip-flops red and clock gates green. It is drawn from the instance boxes by flow/picture.tcl and
flow/picture.py; wires are not drawn.

## Status

The design is **not signed off**. The last whole sign-off run is route-4's (commit ab415a6, SIGNOFF FAIL, recorded
in runs/signoff.csv and runs/route_4.rst). It met setup and hold in both modes at every corner and passed DRC, LVS,
routing, gate-level simulation, equivalence and power, and left four classes: rtl, ir, clocks and electrical.
signoff/pending holds them with route-4's figures.

Run route-5 (runs/route_5.rst, commit 0c8c5b6) carries a fix for each of the four. It was stopped after its ECO
stage and has no sign-off run:

- rtl: synthesis keeps every RTL register as a flip-flop of its own and the state encoding of u_l2_if.job
  (flow/synth_keep.tcl, -nofsm). The RTL check, run alone on route-5's netlist at the floorplan, paired all 10,082
  flip-flops and passed.
- ir: the grid is fed from 20 bump pads per rail (four rows of ten columns, VDD and VSS alternating 25 um apart),
  over bundles of 2 um fingers on M8 and M9 and denser straps over the narrow memories (specification section 7.4).
  Drawn over route-4's routed database, the sign-off analysis read 0.74% on VDD and 2.15% on VSS (was 9.74% and
  4.40%).
- clocks: the clock tree delays early leaves to a common target and splits long leaves again after balancing and
  repair. Route-5's register arrivals at the clock tree span 342 to 412 ps at the slow corner (route-4: 308 to 446),
  and its worst clock pin slew is 51 ps (route-4: 85.7).
- electrical: placement and the ECO stage repair slew with 20% margin, and the ECO stage routes only the nets it
  changes, so that its repairs keep the wires they were made on.

Route-5 routed with no violation (six passes, 117 minutes, against 60 for route-4 with 6.6% less cell area). On the
extracted wires setup read -108.4 ps, and the ECO stage's repairs brought it to +5.0 ps on its estimates. It then
routed only the nets it had changed, with no DRT-1231 (the cause of that error is found and recorded in
flow/eco.tcl). Extracted again, the result read -445.8 ps of setup and 85 pins over the slew limit: the resizer
times the nets it makes without wires, and a hold delay cell and a clone that it added drive long routed nets. The
ECO's repairs must be timed on wires. From commit 309fb20 the ECO stage times the changed block once more on
placement estimates after its incremental global route and repairs what that shows before detailed routing. On
route-5's database that second look read -61.6 ps, and nine more cells brought it to +5.3 ps (a first try on
global-route estimates read -127.1 ps but stopped with RSZ-0074, since kept nets have no global route). That ECO
(eco-4) routed to no violation and read -172.7 ps of setup and 57 slew misses once extracted (eco-3: -445.8 ps, 85),
so placement estimates still miss much of what the routed wires cost; threshold swaps reached -50.4 ps before the
stage stopped on its guard against a resize. Route-5 is not closed. A whole sign-off run of route-5 is the next step. The figures
below are route-4's unless a row names route-5.

Review row R27 (doc/design_review.rst), found after the freeze, had a bench case that failed on the frozen RTL: an
XI to a line that the core keeps storing to, with a checkpoint between stores, was held again after every checkpoint.
The RTL was changed after the freeze for that failing test (commit fbec230, one flop in the L2 interface), and every
bench run passes again. Route-4 is of that RTL.

RTL freeze was declared at commit 57f0f2d, after the fixes for review rows R23, R25 and R26. The outline was then fixed
from the frozen netlist (23,775.9 um2 of cells and macros at the floorplan): the die is 242.946 x 181.440 um
(44,080.1 um2, 1.339:1), the core 238.626 x 177.120 um, at 56.25% starting utilization. Later RTL changes need a reason
from a report, a review or a failing test.

The design is one flat level, so flat timing across a hierarchy does not apply, and the IR-drop limit is not shared out
between levels.

The table compares each target of the specification with the latest measured figure and the run that gave it. The
bench, coverage and mutant figures and every layout figure marked route-4 come from the whole sign-off run of
route-4 at commit ab415a6 (build of the RTL of fbec230), unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load bandwidth | at least 14.4 GB/s | 14.40 GB/s | bench `+test=workload` |
| Load-hit latency | at most 5 cycles | 5 cycles in every run | bench, all runs |
| Store retire rate | at most 2.0 cycles a store | 2.00 | bench `+test=stores` |
| Store burst from empty | at least SB_DEPTH stores at one per cycle | 1.50 x SB_DEPTH | bench `+test=stores` |
| Restore of a full log | at most 600 cycles | 521 cycles | bench `+test=recovery` |
| Core clock 900 MHz, setup at SS with OCV | slack at least 0 | +5.1 ps (func, SS), extracted; estimate, as the macros have typical views only | sign-off, route-4 |
| Hold at SS and FF | slack at least 0 | +1.3 ps at FF (func and shift), +18.0 ps at SS | sign-off, route-4 |
| Clock slew at register pins | at most 60 ps at the typical corner | 63.0 ps at one pin (u_undo_log.write_data_q[21]); **open**. Route-5: 51.0 ps at the slow corner at the clock tree (estimate) | sign-off, route-4; cts-11 |
| Port registers' clock arrival | within 5% of the period of the mean | 79.2 ps early at SS, 125 of 1,637 over; **open**. Route-5: all registers at 341.9 to 412.0 ps around a mean of 364.0 ps at the clock tree (estimate) | sign-off, route-4; cts-11 |
| Slew on signal nets | Liberty's 320 ps | 344 ps on 9 pins of one net; **open**. Route-5 after its ECO: 646.5 ps, 85 pins | sign-off, route-4; eco-3 |
| Cells as placed | about 48,000 | 54,606 standard cells routed, 45,962 synthesized (SB_DEPTH 16) | route-4, synth-7 |
| Outline and starting utilization | 4:3, 56% | 242.946 x 181.440 um die (1.339:1), 56.25% | floorplan of route-4 |
| SLVT share | at most 32% of cells | 4.4% | `make check-floorplan-final` on route-4 |
| Scan | 8 chains, clock gating | 8 chains of 1,261 to 1,262 flops, SCAN PASS | `make scan-sim` on route-4's final database |
| Static IR drop | at most 3% per rail | 9.74% VDD, 4.40% VSS; **open**. Route-5's grid over route-4's database: 0.74% VDD, 2.15% VSS (estimate) | sign-off, route-4; `--only ir` trial |
| Routing | no violation | 0 after 7 passes, and after the ECO's route | route-4 |
| Final netlist against the RTL | registers pair and agree | route-4: 53 RTL registers unpaired. Route-5's netlist: all 10,082 flip-flops paired, check passed | sign-off, route-4; `--only rtl` on route-5's floorplan |
| DRC, LVS | no class beyond a stock block | pass (DRC on 95 of 475 windows, as the command samples them) | sign-off, route-4 |
| No 256x256 macro | none in RTL, netlist, layout | none | `make check-256x256` |
| Coverage | 90% of lines and branches | 99.4% lines, 98.6% branches | sign-off, route-4 |
| Mutants | 85% of 30, 70% of 20 in control logic | 93.3% of 30 and 100% of 20 by the main bench alone | sign-off, route-4 |

The known weaknesses are these. The R27 fix holds store reads off for up to 23 cycles when the released XI waits for
a miss job, and two of its safety terms (a release while the fill guard holds the XI, and a hold seen in the cycle
of the release) are reached by no bench run. The ECO stage's repairs are timed without wires on the nets they make,
which route-5 showed can cost hundreds of picoseconds once routed. The incremental ECO route has run once without
DRT-1231; it is no faster than a full reroute, since its first pass visits every router worker. Route-5's cells fill
6.6% more of the core than route-4's, and detailed routing took twice as long. The gated and ungated branches of the
clock tree still arrive some 50 ps apart at the fast corner, and hold repair needs about 7,700 buffers, most on scan
paths. Route-5's global route left five ports into u_backup_regs at up to -18 ps of hold, which the ECO's fallback
mends; detailed routing was started with the hold floor at -25 ps. The hold margin of route-4 at the fast corner was
1.3 ps. The macros have only a typical-corner view, so every figure that rests on their timing is an estimate.

## Test command

    .ci/run

It runs, on a clean checkout: the memory set and the 256x256 check, `signoff run signoff/flounder_l1d.toml --only
lock,design,bench,mutants,coverage`, the four-state reset simulation, synthesis and the flow through detailed placement
with its checks, `signoff run --early` on the placed database, the floorplan and scan check, and the runs that show the
project's own checks failing on planted faults. It passed on a clean clone at commit 80a3509 in about 24 minutes on 3
threads, beside other runs.

`make signoff` rebuilds every stage from synthesis to GDS and runs `signoff run signoff/flounder_l1d.toml` with the
project's own scripts: the scan shift simulation of the final database, the four-state reset simulation, the outline,
utilization, SLVT share, pin and chain check of the final database, and the 256x256 check. It takes several hours and
runs outside CI. Route-5 was built with `make eco THREADS=8 ROUTE_HOLD_FLOOR_PS=-25`: with the
default floor of -10 ps, detailed routing refuses to start on its global route, which left five input ports at up
to -18 ps of hold that the ECO stage mends (runs/route_5.rst, section 4). `make handoff` writes the views for chip integration (GDS, LEF, Liberty of both corners, netlist, SPEF,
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
