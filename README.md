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

![Placed flounder_l1d](runs/place.png)

The picture shows the placed design of run place-6: the eight data macros as four way pairs along the north edge, the
three log macros at their west end, the tag macro and the backup register file on the west edge, and the two check
macros south of the way select.

## Status

The design is **not signed off**. The RTL, the testbench, the protocol models and the flow through detailed placement
are in place at full size, and CI passes on them. The clock tree stage has run on the placed design (runs/cts_1.rst).
Routing, GDS and a whole sign-off run have not been reached yet, so the timing, power, IR-drop, DRC and LVS targets are
open; signoff/pending lists every open check with its
reason. The design is one flat level, so flat timing across a hierarchy does not apply. RTL freeze has not been
declared, and the outline will be fixed from the frozen netlist.

The table compares each target of the specification with the latest measured figure and the run that gave it. The bench
figures come from the sign-off bench check at commit 54ad939 (the same figures at 05382e8, in a CI run on a clean clone),
and the layout figures from runs place-6 and cts-5 (runs/place_5.rst, runs/cts_1.rst), built from the RTL of commit
0bde157.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load bandwidth | at least 14.4 GB/s | 14.40 GB/s | bench `+test=workload` |
| Load-hit latency | at most 5 cycles | 5 cycles in every run | bench, all runs |
| Store retire rate | at most 2.0 cycles a store | 2.00 | bench `+test=stores` |
| Store burst from empty | at least SB_DEPTH stores at one per cycle | 1.50 x SB_DEPTH | bench `+test=stores` |
| Restore of a full log | at most 600 cycles | 521 cycles | bench `+test=recovery` |
| Core clock 900 MHz, setup at SS with OCV | slack at least 0 | -8.4 ps at placement with ideal clocks; -310 ps on trial global-route wires | place-6 |
| Hold at SS and FF | slack at least 0 | -9.7 ps after the clock tree, on placement estimates, 5,940 hold buffers | cts-5 |
| Cells as placed | about 48,000 | 48,062 (SB_DEPTH 16) | place-6 |
| Outline and starting utilization | 4:3, 56% | 242.62 x 181.44 um die, 238.30 x 177.12 um core, 56.16% | place-6 |
| SLVT share | at most 32% of cells | 9.2% | place-6 |
| Scan | 8 chains, clock gating | 8 chains of 1,223 flops, SCAN PASS | `make scan-sim` on place-6 |
| Static IR drop | at most 3% per rail | not measured | |
| DRC, LVS | no class beyond a stock block | not run | |
| No 256x256 macro | none in RTL, netlist, layout | none | `make check-256x256` |
| Coverage | 90% of lines and branches | 99.85% lines, 99.61% branches | sign-off `--only coverage`, commit 3a08573 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | sign-off `--only mutants`, commit 54ad939 |

The known weaknesses are these. Setup on global-route wires of place-6 missed by 310 ps on RTL paths that
runs/place_5.rst names (data-array write select, log write data, set select of the load pipeline). Commit 54ad939 is a
first step on those paths; the flow has not yet been rerun on it in build/flow, so no landed record gives its figures.
The review of the architecture changes (doc/design_review.rst, R12 to R20) has a bench case for each finding, and all
pass on commit 54ad939; R17 failed on the RTL before it. One mutant survives (a syndrome bit of doubleword 1 stuck at
0 in the load pipeline) and needs a better test. The macros have only a typical-corner view, so every figure that
rests on their timing is an estimate.

## Test command

    .ci/run

It runs, on a clean checkout: the memory set and the 256x256 check, `signoff run signoff/flounder_l1d.toml --only
lock,design,bench,mutants`, the four-state reset simulation, synthesis and the flow through detailed placement with its
checks, `signoff run --early` on the placed database, the floorplan and scan check, and the runs that show the project's
own checks failing on planted faults. It took 21 minutes on 4 threads.

Other targets: `make bench` runs the testbench locally, `make model` checks the protocol models (about two minutes, not
in CI), `make place` builds the placed database, and `make scan-sim` flushes every scan chain of it (about two minutes).

## Tools

The project needs the installed tools and the ASAP7 kit of OpenROAD-flow-scripts ($FLOW_HOME): `signoff` (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout's Python module ($PYTHON_EXE), Tcl and GNU make. `make model` needs rumur (Debian package).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| sim/ | simulation models of the macros and the clock-gate cell |
| tb/ | testbench and reference model |
| murphi/ | protocol models |
| constraints/ | SDC of the functional and scan shift modes |
| flow/ | synthesis settings and the Tcl stages from floorplan onwards |
| scripts/ | the project's own checks and generators |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes, design review, model checking |
| runs/ | table of runs, run records, layout picture |
| tests/ | bad inputs that the project's checks must reject |
