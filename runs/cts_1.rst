=====================================================
Runs cts-1 to cts-6: clock tree and post-tree repair
=====================================================

1 Run
=====

The runs take place-6 (build/flow/4_place.odb) through flow/cts.tcl, on six threads. The session holds the
slow (SS, 0.63 V, 100 C) and fast (FF) corners of the LVT and SLVT libraries with the memories' typical view in
both. The tree is one core_clk tree of BUFx12_ASAP7_75t_L, with clock wires estimated as M5. The memory clock
pins are taken off the clock net before the tree is built and joined to the register tree after it. Then the
SDC is read again with ``clock_tree_built`` set, so that the port budgets count from the registers' mean
arrival, and setup, hold (with scan_en free) and setup again are repaired before detailed placement.

2 Results
=========

The table follows the six runs. Slack is at the slow corner for setup and the worse corner for hold, on
placement estimates, from the two-corner session after detailed placement. Cells leave out taps.

==========================  ========  ========  ========  ==========  =========  ==========
Figure                      cts-1     cts-2     cts-3     cts-4       cts-5      cts-6
==========================  ========  ========  ========  ==========  =========  ==========
Ended                       stopped   stopped   complete  RSZ-0060    complete   complete
Setup WNS after tree (ps)   -224.8    -209.7    -112.2    -94.9       -94.9      -92.7
Setup WNS repaired (ps)                         2.6                   0.9        0.9
Hold WNS repaired (ps)                          -58.0                 -9.7       -11.3
Hold buffers                                    13,765    11,053      5,940      5,945
Clock buffers                                   1,221                 1,127      1,138
Standard cells                                  63,031                55,121     55,169
Cell area (um2)                                 8,889.2               8,471.6    8,482.4
Worst clock pin slew (ps)                       200.3                 202.4      86.8
==========================  ========  ========  ========  ==========  =========  ==========

In cts-6 the register clock pins arrive between 298.2 and 408.5 ps at the slow corner (mean 360.5 ps) and
between 186.5 and 257.9 ps at the fast corner (mean 220.9 ps). The memory clock pins lie within 20 ps of the
slow mean::

    cts: group 3 at 340.5 ps (registers 354.4): u_log_0.u_macro/clk
    cts: group 4 at 369.0 ps (registers 354.4): u_data_w3_b1.u_macro/clk u_data_w3_b0.u_macro/clk
    cts: group 9 at 336.4 ps (registers 354.4): u_brf.u_macro/wclk u_brf.u_macro/rclk

3 Diagnosis and fixes
=====================

cts-1 joined each memory clock pin to the nearest leaf of the ungated tree. The clock pins sit at the top of
the macros, and every register near the data row is behind a clock gate, so the nearest leaves were 100 to
156 um away and five macros shared one leaf. u_log_0 was clocked at 851 ps against about 300 ps for the
registers, and hold read -514 ps. The run was stopped, and each group of memory clock pins now hangs from the
tree through its own chain of BUFx12, one buffer every 60 um, running along x in the logic and then up the
pin channel. The chain starts at the tree net whose latency plus the chain comes nearest the registers' mean,
and a group that lands more than 10 ps off after legalization is built again with its measured error.

cts-2 showed the AXI branch 300 ps late (u_axi_clock.u_gate.u_icg/CLK at 617 ps), with 135 warnings of the
kind::

    [WARNING CTS-0179] No paths found for pin u_axi_regs.irq_en\[1\]$_SDFFE_PN0P_/CLK.

The tree builder balances a gated branch by timing core_clk through its gate, and axi_clk, defined on the
gate output, hid the AXI registers from it. axi_clk is now deleted before the tree is built. The SDC defines
it again when it is read after the tree.

cts-3 completed with two faults. Hold repair stalled at -58 ps on paths from axi_clk into the scan inputs of
core_clk registers, for example ``u_axi_regs.axi_rdata[19]`` to ``u_errors.status[1]/SI``. With both corners
in one session, axi_clk took its fast-corner latency (221 ps) at the slow corner, against 387 ps for the
capturing register. A session with one corner gave that path +22.2 ps, so the miss is not real, but it kept
the repair from 104 real misses of up to -32.9 ps at the fast corner. Hold repair now leaves the axi_clk and
core_clk crossings out of its first pass and takes them in on a second. The second fault was the clock slew:
the buffer of the log macros was legalized 50 um away, in the channel of way 0, and 223 register pins read
over 60 ps at the slow corner, on leaves of the gated branches that spread over 40 um. Smaller clustering
limits (``-sink_clustering_size 16 -sink_clustering_max_diameter 20``) were tried in cts-4 and cts-5 and left
every slew unchanged to the last digit.

cts-4 stopped in hold repair::

    [INFO RSZ-0032] Inserted 11053 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Most of the misses are on scan inputs, where the next register in the chain is clocked up to 110 ps later
than the one before. The delay cells HB1xp67 to HB4xp67 are now freed for hold repair, and the margin went
from 15 to 10 ps. cts-5 then closed hold at +10 ps before legalization with 5,465 and 120 buffers in the two
passes.

cts-6 clones each leaf buffer whose sinks see more than 50 ps at the slow corner, splitting its sinks at the
median across the longer side of their box. Thirty-one leaves were split in the first pass and two in the
second. The log macros, 12.7 um apart with no legal site between them, now each have a chain. At the typical
corner only two clock pins remain over 60 ps, u_log_0 (80.9 ps) and u_log_1 (67.2 ps), whose buffers stand
44 and 36 um from their pins. Their wires get a double-width rule at global routing.

4 Not checked
=============

Slack here is from estimated wires. The two-corner session still shows the axi_clk crossings too pessimistic
for hold and too optimistic for setup, and only the one-corner sessions of sign-off judge them. report_clock_skew
lists the clock gates among its targets, which are clocked one branch early by design, so its skew (269.4 ps
setup, 155.3 ps hold in cts-6) is not the register skew given above.
