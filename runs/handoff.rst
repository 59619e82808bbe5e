=====================================================================
Hand-off of route-5: views, timing and IR reports, read-back
=====================================================================

1 Run
=====

The hand-off targets were run on route-5's final database, the one that the whole sign-off run signoff-7
judged (SIGNOFF PASS, build of commit 0cde025, runs/route_5.rst, section 10), with the scripts of the commit
that adds this record:

* ``make handoff`` wrote the views into build/handoff, each view in a session of its own (Liberty one corner
  a session, from the functional SDC without its input driving cell);
* ``make handoff-reports`` wrote the timing reports of each mode and corner, one corner a session;
* ``make handoff-ir`` drew each rail's drop map from signoff-7's drop results (build/signoff/full/ir);
* ``make handoff-readback`` read the views back into new OpenROAD sessions and compared them with
  signoff-7's report (scripts/handoff_compare.py).

All four ran on 21 December 2026. The views, reports and logs stay in the build folder; this record keeps
excerpts. The drop maps are runs/route_5_ir_VDD.png and runs/route_5_ir_VSS.png, redrawn from signoff-7.

2 Views
=======

=========================  ============  ==============================================================
File                       Size (bytes)  Content
=========================  ============  ==============================================================
flounder_l1d.gds           134,938,408   routed layout; the memories are empty cells of their names
flounder_l1d.lef           149,718       abstract, 930 signal pins, VDD and VSS on M9, obstructions
flounder_l1d_slow.lib      679,144       timing model, functional mode, SS (0.63 V, 100 C)
flounder_l1d_fast.lib      677,458       timing model, functional mode, FF (0.77 V, 0 C)
flounder_l1d.v             24,581,452    final netlist with the eight scan chains
flounder_l1d_slow.spef     156,724,620   extracted parasitics (the kit has one set of rules, so both
flounder_l1d_fast.spef     156,724,620   files hold the same extraction)
flounder_l1d_func.sdc      417,507       functional constraints as the timer wrote them
flounder_l1d_shift.sdc     414,684       shift constraints as the timer wrote them
=========================  ============  ==============================================================

The Liberty views give the clock insertion delay of the block as clock tree path arcs on clk: 300.5 ps
(min) to 463.7 ps (max) at SS and 188.6 to 303.8 ps at FF, rising. The mean arrival at the registers is
362.3 ps at SS and 223.8 ps at FF (func reports below).

The LEF obstructs M1 to M9 and the threshold layers from (0, 0) to (242.946, 180.203), the extent of the
block's shapes; the 1.24 um strip along the north edge above it, where the block has no shape, is left
open. The signal pins are the 0.084 um deep edge shapes on M5 (south), M6 (west, east) and M7 (south, scan),
and VDD and VSS are 15 M9 fingers each, from y = 2.151 to 179.800 um.

3 Read-back
===========

The read-back reads the LEF and both Liberty views into one OpenROAD session, and the netlist with one
mode's SDC and one corner's SPEF into OpenSTA, a session for each of the four mode and corner pairs. It
compares the abstract with the netlist's ports, the specified pin edges and layers and the die size, and
the read-back worst slacks with signoff-7. Its result (build/handoff/readback/comparison.txt)::

    Compared                                         Read back             Sign-off or expected   Difference  Result
    LEF class                                        BLOCK                 BLOCK                  -           pass
    LEF width, height (um)                           242.946, 181.440      242.946, 181.440       +0.000      pass
    LEF signal pins against netlist ports            930                   930                    none        pass
    Liberty slow, fast signal ports against netlist  930, 930              930                    none        pass
    LEF pins on the edge of their group              930                   930                    none        pass
    LEF signal pin layers                            M5,M6,M7              M1 to M7               none        pass
    LEF supply pins VDD, VSS                         POWER, GROUND on M9   on M9                  -           pass
    Liberty slow, fast supply pins                   VDD power VSS ground  same                   -           pass
    LEF obstruction over the core, M1 to M7          7 layers              7                      0           pass
    Liberty timing arc sets, fast against slow       1246                  1246                   0           pass
    func slow setup / hold (ps)                      4.51 / 11.33          4.51 / 11.32           -0.00/+0.01 pass
    func slow output setup / hold (ps)               197.65 / 90.37        197.65 / 90.37         0           pass
    func fast setup / hold (ps)                      213.46 / 5.69         211.79 / 6.06          +1.67/-0.37 pass
    func fast output setup / hold (ps)               322.22 / 45.60        323.89 / 42.68         -1.67/+2.92 pass
    shift slow setup / hold (ps)                     4242.47 / 11.32       4242.47 / 11.32        0           pass
    shift slow output setup / hold (ps)              4293.09 / 90.37       4293.10 / 90.37        0           pass
    shift fast setup (ps)                            4533.40               4527.91                +5.49       FAIL
    shift fast hold (ps)                             6.06                  6.06                   0           pass
    shift fast output setup (ps)                     4533.40               4527.90                +5.50       FAIL
    shift fast output hold (ps)                      40.22                 41.94                  -1.72       pass
    unconstrained endpoints, each mode and corner    0                     0                      0           pass

    2 of 34 comparisons failed

What differed, and why:

* Port paths count from a reference register that the SDC names. The written SDC names the register that
  the slow-corner session chose nearest the mean clock arrival, where sign-off chooses one at each corner.
  At the fast corner the two registers differ in arrival, which moves every port slack by the same amount:
  1.67 ps in functional mode and 5.5 ps in shift mode. The shift figure is over the comparison's 5 ps
  tolerance, on the optimistic side, on paths with 4.5 ns of slack. It stays a listed miss of the read-back;
  a single SDC for both corners cannot name both registers.
* The fast-corner hold of functional mode reads 0.37 ps less than sign-off's, on the same path; the port
  hold at FF reads 2.9 ps more, from the reference register above.

Two changes were needed before shift mode compared at all, both found by this read-back:

* OpenSTA passes no clock edge through a clock gate whose test enable is held at 1. With the shift SDC as
  written, the read-back left 10,487 endpoints untimed and read shift setup 106 ps and output setup 242 ps
  away from sign-off (9 of 34 comparisons failed in the read-back before these changes). The read-back and the
  timing reports now call flow/shift_gates.tcl, which moves the case analysis from the scan_en port to the
  10,082 scan enables of the flip-flops that its buffer tree drives, leaves the 54 clock gates' test enables
  free, and makes the paths that end at them false. The views themselves are unchanged.
* The shift SDC's port budgets count from the mean clock arrival that the SDC measures as it is read. With
  the mode set first, that mean left out every register behind a gate, and the SDC named a reference
  register 6.3 ps from the one sign-off uses. ``make handoff`` now writes the shift SDC from a copy that sets
  the mode after the budgets, and the new SDC compares within 0.01 ps at the slow corner.

The check was seen to fail on the views as written: ``HANDOFF_SHIFT_GATES=as_written make handoff-readback
HANDOFF_READBACK=build/handoff/readback_as_written`` keeps the SDC's case analysis on the port and failed 9
of 34 comparisons (11,477 unconstrained endpoints in shift, since the new SDC's reference register lies
behind the AXI clock gate).

Not compared: the GDS was not read back (signoff-7's DRC and LVS read it), the Liberty views were not timed
in a top-level design, and the SPEF was read only by the netlist sessions above.

4 Timing reports
================

``make handoff-reports`` writes, for each mode and corner, a summary, the worst paths of each group, and the
worst register-to-register, input-to-register, register-to-output, input-to-output, into-macro and
out-of-macro paths, with clock latency and skew. The summaries, in ps::

    func slow:  core_clk setup 4.5, hold 11.3; axi_clk setup 138.5, hold 33.9; mean latency 362.3 / 378.7
    func fast:  core_clk setup 211.8, hold 6.1; axi_clk setup 355.6, hold 11.3; mean latency 223.8 / 241.5
    shift slow: core_clk setup 4242.5, hold 11.3; mean latency 362.5; 0 unconstrained endpoints
    shift fast: core_clk setup 4527.9, hold 6.1; mean latency 224.0; 0 unconstrained endpoints

    ports (func slow)  count  setup worst                  hold worst
    core_ra               28   15.7 core_ra_kill           11.3 core_ra_addr[24]
    core_in              229    9.9 core_req_op[1]         28.8 core_req_op[0]
    core_out             203  204.6 core_rsp_valid         90.4 core_rest_data[29]
    l2_in                166    9.9 l2_tx_ready            40.4 l2_rx_data[52]
    l2_out               167  208.1 l2_tx_valid            98.1 l2_tx_data[59]
    control_in            12   41.5 rst_n                  44.5 scan_in[5]
    control_out           16  197.7 rty_busy               92.2 scan_out[4]
    axi_in                66  596.1 axi_araddr[5]          83.9 axi_wvalid
    axi_out               42  638.5 axi_wready            121.7 axi_bresp[1]

The macro paths: the worst setup into a macro is 11.3 ps (u_data_w1_b1.u_macro, from the store pipe) and out
of one 4.5 ps (u_tag.u_macro to u_l2_if.inval_way[0], the worst path of the block) at SS; the worst hold into
a macro is 8.5 ps at FF. Each slack on a macro path rests on the macros' typical-only view and is an
estimate.

5 IR reports
============

``make handoff-ir`` reads signoff-7's drop results with the 40 bumps of signoff/power_sources.toml::

    VDD  worst drop  5.3 mV  0.75 %  at FILLER_655_1245 (69.44, 179.01), nearest bump (58.97, 165.72)
         mean drop 1.1 mV over 489,424 nodes
    VSS  worst drop 14.9 mV  2.13 %  at u_brf.u_macro (6.34, 16.08), nearest bump (33.97, 15.72)
         mean drop 1.2 mV over 489,424 nodes

The bump list gives each bump's place, its 15 source points and the drop at the nearest node of the drop
results; the VSS bumps read 0.2 to 1.6 mV there. Over the data macros the nearest node lies 12 to 18 um
from the bump, since the drop results hold no node inside a macro. The drop rests on the macros' fixed
powers of the specification and is an estimate.
