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

The picture shows run route-4 after its ECO, routed and before fill: the eight data macros as four way pairs
along the north edge with their pin channels (yellow), the three log macros at their west end, the tag macro and the
backup register file on the west edge, and the two check macros on the south edge. Logic cells are blue, SLVT cells
purple, flip-flops red and clock gates green. It is drawn from the instance boxes by flow/picture.tcl and
flow/picture.py; wires are not drawn.

## Status

The design is **not signed off**. Run route-4 took the RTL of commit fbec230 from synthesis to a routed GDS with no
router violation, and the whole sign-off command ran on it in both modes, func and shift, at the slow, typical and
fast corners with extracted parasitics (commit ab415a6, recorded in runs/signoff.csv). Setup and hold are met at
every corner in both modes, and DRC, LVS, routing, gate-level simulation, equivalence, power and the rest pass.
The recorded run's verdict is SIGNOFF FAIL: it failed rtl and ir, which were not yet on the pending list, and left
clocks and electrical open. signoff/pending now lists all four with their figures:

- rtl: the final netlist's registers do not all pair with the RTL's. Synthesis recoded the state of u_l2_if.job
  and merged equal registers (the read-data flops of axi_rdata[26], [27] and [30]), so 53 RTL registers have no
  partner, and the check reports 472 register next states, two outputs and 16 memory inputs that depend on them as
  different. Equivalence with the synthesized netlist and all 22 gate-level runs pass. Synthesis must keep the
  state encoding and the equal registers; that means a new run from synthesis.
- ir: the static drop is 9.74% on VDD and 4.40% on VSS against 3%, both at the backup register file in the
  south-west corner, with VDD fed at 12 bump points and VSS at 20 on the 50 um bump grid.
- clocks: 125 of the 1,637 registers on port paths are more than 55.6 ps (5% of the period) from the mean clock
  arrival at the slow corner, worst 79.2 ps early; and one register clock pin has 63.0 ps of slew at the typical
  corner against 60.
- electrical: one net, net7780 (a BUFx5 with ten loads over 91 um), has 344 ps of slew against 320 at its loads.

Each needs a new synthesis, grid or placement and a new route, which did not fit in this run; runs/route_4.rst
gives the causes found. The project's own checks of `make signoff` passed on the final database: the scan shift
simulation (SCAN PASS, 8 chains), the four-state reset simulation, the outline, utilization, SLVT and chain check,
and the 256x256 check. `make handoff` wrote the views for chip integration from the same database.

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
| Clock slew at register pins | at most 60 ps at the typical corner | 63.0 ps at one pin (u_undo_log.write_data_q[21]); **open** | sign-off, route-4 |
| Port registers' clock arrival | within 5% of the period of the mean | 79.2 ps early at SS, 125 of 1,637 over; **open** | sign-off, route-4 |
| Slew on signal nets | Liberty's 320 ps | 344 ps on 9 pins of one net; **open** | sign-off, route-4 |
| Cells as placed | about 48,000 | 54,606 standard cells routed, 45,962 synthesized (SB_DEPTH 16) | route-4, synth-7 |
| Outline and starting utilization | 4:3, 56% | 242.946 x 181.440 um die (1.339:1), 56.25% | floorplan of route-4 |
| SLVT share | at most 32% of cells | 4.4% | `make check-floorplan-final` on route-4 |
| Scan | 8 chains, clock gating | 8 chains of 1,261 to 1,262 flops, SCAN PASS | `make scan-sim` on route-4's final database |
| Static IR drop | at most 3% per rail | 9.74% VDD, 4.40% VSS; **open** | sign-off, route-4 |
| Routing | no violation | 0 after 7 passes, and after the ECO's route | route-4 |
| Final netlist against the RTL | registers pair and agree | 53 RTL registers unpaired (FSM recoding, merged registers); **open** | sign-off, route-4 |
| DRC, LVS | no class beyond a stock block | pass (DRC on 95 of 475 windows, as the command samples them) | sign-off, route-4 |
| No 256x256 macro | none in RTL, netlist, layout | none | `make check-256x256` |
| Coverage | 90% of lines and branches | 99.4% lines, 98.6% branches | sign-off, route-4 |
| Mutants | 85% of 30, 70% of 20 in control logic | 93.3% of 30 and 100% of 20 by the main bench alone | sign-off, route-4 |

The known weaknesses are these. The R27 fix holds store reads off for up to 23 cycles when the released XI waits for
a miss job, and two of its safety terms (a release while the fill guard holds the XI, and a hold seen in the cycle
of the release) are reached by no bench run. The ECO stage routes every signal wire again (an hour on twelve
threads), since incremental detailed routing stopped twice with DRT-1231 on an untouched flop, so its repairs, made on
the old wires, do not hold exactly; the threshold-swap stage after it closed the last 11.9 ps of setup. The clock tree
leaves some registers on a branch net far from its buffer (the ECO gives them a buffer of their own) and does not
balance the port registers to the mean. The bump plan feeds the south-west corner poorly. The hold margin at the fast
corner is 1.3 ps. The macros have only a typical-corner view, so every figure that rests on their timing is an
estimate.

## Test command

    .ci/run

It runs, on a clean checkout: the memory set and the 256x256 check, `signoff run signoff/flounder_l1d.toml --only
lock,design,bench,mutants,coverage`, the four-state reset simulation, synthesis and the flow through detailed placement
with its checks, `signoff run --early` on the placed database, the floorplan and scan check, and the runs that show the
project's own checks failing on planted faults. It passed on a clean clone at commit 1a2d3ee in about 22 minutes on 3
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
