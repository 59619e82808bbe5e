<!-- ------------------------------------------------------------------
     README.md   Flounder-L1D block summary and status
     ------------------------------------------------------------------ -->

# Flounder-L1D

Flounder-L1D is the store-in L1 data cache of one core of a mainframe-class server processor, with a
checkpoint-retry undo log. It holds 32 KB in four ways of 64 sets with 128-byte lines, RO and EX line states and LRU
replacement, and returns a load hit in exactly five cycles. An undo log of 256 entries and a backup register file let
the core return to its last checkpoint after an error. The block is implemented for ASAP7 at 900 MHz at the slow corner,
as one flat level of about 53,000 standard cells and 15 SRAM macros. Its data arrays use eight 256x128 macros in place
of the four withdrawn 256x256 macros of the original plan, at unchanged load latency.

![Routed flounder_l1d](runs/layout.png)

The picture shows release 1.0's final database (run release-a3): the eight data macros as four way pairs along the
north edge with their pin channels (yellow), the three log macros at their west end, the tag macro and the backup
register file on the west edge, and the two check macros on the south edge. Logic cells are blue, SLVT cells purple,
flip-flops red and clock gates green. It is drawn from the instance boxes by flow/picture.tcl and flow/picture.py.

## Status

**Release 1.0 (commit ec1d4f8, run release-a3) is the signed-off release.** `make signoff` from a clean checkout
on an empty build folder gave SIGNOFF PASS with the project's scripts passing, and `signoff run --release` passed
on that build. Its record is runs/release_1.rst.

**Release 1.1 is not made yet.** It keeps release 1.0's RTL, macros, outline, pins and constraints, and changes
the clock tree, the scan order, hold repair, the ECO stage and the build (runs/release_1_1.rst). The flow changes
have landed and were run through global route (runs grt-5 to grt-12). Its release run, `make signoff` with no
variables from a clean clone of commit 7cbc3e9 on an empty build folder, repeated the trial figures exactly up
to global route, routed to 0 violations in ten passes, and was in its one ECO round when this README was
written (setup at SS repaired from -143.4 to -38.0 ps on extracted wires before the ECO's route, the rest
left to the threshold stage). A build from an empty folder takes
longer than one working session, and a later session resumes it with the same command, since each stage is
redone only when its inputs' content changes.

The two releases compare as follows at the stages reached so far. The clock tree now brings every register,
the AXI registers traced through their gate, within 47.8 ps at SS and 40.2 ps at FF after the tree (release
1.0: 85.7 and 75.2 ps), and the hold buffers at global route fell from 7,670 to 2,179 (scan inputs from 6,692
to 466). The block then has 53,072 standard cells at global route (release 1.0: 58,240), with setup
at +10.1 ps at SS (release 1.0: -16.5 ps), and detailed routing starts on the committed floors. The build
now repeats: optimize_mirroring, whose result followed the addresses of nets made in its session, runs in a
session of its own, and the placement was the same at every checkout path probed (runs/repeat_1.rst).

## Targets

The table gives each target of the specification and of release 1.1 with the figure of each release and the run
that gave it. Release 1.0's figures come from run release-a3 on commit ec1d4f8. Release 1.1's figures are those of its trial runs through global route on the flow of the release commit
until its release run ends; a dash marks a figure that only the release run gives.

| Target | Limit | Release 1.1 | Release 1.0 | Run (1.1) |
|---|---|---|---|---|
| Load bandwidth | at least 14.4 GB/s | same RTL and bench | 14.40 GB/s | bench `+test=workload` |
| Load-hit latency | at most 5 cycles | same RTL and bench | 5 cycles in every run | bench |
| Store retire rate | at most 2.0 cycles a store | same RTL and bench | 2.00 | bench `+test=stores` |
| Store burst from empty | at least SB_DEPTH stores at one per cycle | same RTL and bench | 1.50 x SB_DEPTH | bench `+test=stores` |
| Restore of a full log | at most 600 cycles | same RTL and bench | 521 cycles | bench `+test=recovery` |
| Setup at SS, 900 MHz, OCV | slack at least 0 | - | +4.5 ps (estimate, typical-only macros) | release run |
| Hold at SS and FF, both modes | slack at least 0 | - | +6.1 ps at FF, +11.3 ps at SS | release run |
| Setup at global route | at least +10 ps at SS | +10.1 ps | -16.5 ps | grt-8 |
| Hold at global route | at least 0 at FF, both modes | +9.3 ps within core_clk (both corners), -2.8 ps on one input path at the fast corner alone (missed) | -25.4 ps | grt-8 |
| Register clock spread after the tree | 35 ps at SS, 25 ps at FF | 47.8 ps, 40.2 ps (missed) | 85.7 ps, 75.2 ps | cts-17 |
| Register clock spread on global-route wires | not a target | 171.4 ps, 142.2 ps | not measured | grt-8 |
| Register clock spread, final extracted | 35 ps at SS, 25 ps at FF | - | 159.9 ps, 135.4 ps | release run |
| Port registers' clock arrival | within 5% of the period of their clock's mean | core_clk 28.8 of 55.6 ps, axi_clk 22.5 of 111.1 ps after the tree | core_clk 33.6, axi_clk 109.9 ps | cts-17 |
| Clock slew at register pins | at most 60 ps at the typical corner, no ECO clock buffer | 48.8 ps at SS after the tree | 46.3 ps | cts-17 |
| Hold buffers on scan inputs at global route | at most a quarter of release 1.0's (1,673) | 466 | 6,692 | grt-8 |
| Other hold buffers at global route | no more than release 1.0's | 1,738 (missed) | 1,324 by class | grt-8 |
| Standard cells at global route | below 58,240 by the hold buffers removed | 53,072 (52,749 wanted, missed by 323) | 58,240 | grt-8 |
| ECO rounds after detailed routing | one | one planned | three | release run |
| Static IR drop | at most 3% per rail | - | 0.75% VDD, 2.13% VSS (estimate) | release run |
| Outline and starting utilization | 4:3, 56% | unchanged | 242.946 x 181.440 um, 56.42% | - |
| SLVT share | at most 32% of cells | 7.1% at global route | 5.4% | release-b1 |
| Scan | 8 chains, clock gating | 8 chains of 1,260 to 1,261 flops, stitched again after the tree, SCAN PASS at global route | 8 chains, SCAN PASS | release-b1 |
| No 256x256 macro | none in RTL, netlist, layout | none | none | `make check-256x256` |
| Sign-off | SIGNOFF PASS | - | SIGNOFF PASS | release run |

## Open items

The open items stand in tb/pending with their figures. Apart from the release run itself, these targets of
release 1.1 were missed after the attempts that runs/release_1_1.rst lists, with their best figures:

- The register clock spread after the tree is 47.8 ps at SS and 40.2 ps at FF (cts-17), against 35 and 25 ps.
  Moving a late leaf loads another net, and wire delay, alike at both corners, moves FF against SS.
- The tree is balanced on placement estimates. On global-route wires it spreads the registers over 171.4 ps
  at SS and 142.2 ps at FF (grt-8), the store pipeline's s3 registers latest, with clock pin slew up to 112 ps
  at SS, so hold misses of up to 140 ps at FF appear at global route that the tree stage did not see. Hold
  repair then takes 2,179 buffers at global route, of which 1,738 serve pins other than scan inputs (release
  1.0: 1,324), and the block has 53,072 standard cells there, 323 more than 58,240 less the buffers removed.
  The router lays the leaf clock nets on M2 and M3, where the tree stage estimates M5. A second balance on
  global-route wires (grt-10) and the kit's own clock wire estimate in the tree stage (grt-11) did worse and
  were dropped. Timing the clock wires as M3 from the balance on (grt-12, not in the release commit) brought
  the spread on global-route wires to 145.4 ps, clock pin slew to 61.8 ps and hold at global route to +7.0 ps,
  at 2,356 hold buffers, and is the next step.
- At global route one input path (l2_rx_addr[12] to u_l2_if.xi_addr[5]) reads -2.8 ps of hold at FF in a
  session with the fast corner alone, whose reference register for port budgets is sign-off's, and +9.3 ps
  with both corners loaded. Adding the fast corner's reference to the two-corner sessions stopped their hold
  repair at -60.1 ps (grt-9) and was reverted.

Weaknesses known from release 1.0 that remain: two SECDED mutants survive the main bench (the array bench
catches both), and every timing, power and IR figure rests on the macros' typical-only views and fixed powers,
so they are estimates. Each ECO round still routes about 1,000 unchanged boundary nets again to avoid DRT-1231.

## Test command

    .ci/run

It runs, on a clean checkout: the memory set and the 256x256 check, `signoff run signoff/flounder_l1d.toml --only
lock,design,bench,mutants,coverage`, the four-state reset simulation, synthesis and the flow through detailed placement
with its checks, `signoff run --early` on the placed database, the floorplan and scan check, and the runs that show the
project's own checks failing on planted faults. It passed on clean clones of commits f04491c and ba30fcc, whose
flow the release commit shares, with an empty HOME in 11 minutes on 6 threads (THREADS=6).

`make signoff` rebuilds every stage from synthesis to GDS and runs `signoff run signoff/flounder_l1d.toml --record`
with the project's own scripts: the scan shift simulation of the final database, the four-state reset simulation, the
outline, utilization, SLVT share, pin and chain check of the final database, and the 256x256 check. It needs no
variable on its command line and runs outside CI. The stages after detailed routing are one ECO round on extracted
parasitics (`make eco`), the threshold stage (`make eco-vt`), the final database and the GDS. `make handoff` writes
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
