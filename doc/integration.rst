.. ------------------------------------------------------------------
.. integration.rst   Notes for chip integration
.. ------------------------------------------------------------------

##############################
Flounder-L1D integration notes
##############################

==========
1 Overview
==========

Flounder-L1D is the level-one data cache of one processor core, with an undo log for checkpoint and retry.
It is delivered as a hard block for ASAP7 at 900 MHz, and one copy is placed in each of the eight cores of
the chip. The block is one flat level of 242.946 x 181.440 um with 15 SRAM macros, fed from bumps that
land on its own M9 pads. The design is described in specification.rst, and the ports, the control
registers and the ordering rules at the ports in interface.rst. These notes give what the block needs from
the chip and what it provides in return.

========
2 Clocks
========

The block takes one clock, core_clk, on port clk. axi_clk is made inside the block by an integrated clock
gate on core_clk, whose enable is clk_axi_en registered on core_clk. axi_clk rises at core_clk edge k+1
when clk_axi_en was 1 at edge k. The clocks of each mode are listed below.

===========  ==========================================  =========  =====
Clock        Source                                      Period     Mode
===========  ==========================================  =========  =====
core_clk     port clk                                    1.111 ns   func
axi_clk      u_axi_clock.u_gate.u_icg, enabled by the    2.222 ns   func
             registered clk_axi_en
core_clk     port clk                                    10 ns      shift
===========  ==========================================  =========  =====

Both clocks are timed with 33 ps of setup and 8 ps of hold uncertainty. The two domains are synchronous,
their paths are timed at one core_clk period, and no synchronizer is needed at the port.

The chip must drive clk_axi_en from a core_clk register with the sequence 1, 0, 1, 0, which gives axi_clk
at 450 MHz. The sequence must continue through either reset. The register that samples clk_axi_en has no
reset, so axi_clk keeps running while rst_n is asserted. Only this sequence is timed and simulated.

The AXI ports are timed against axi_clk, so the AXI manager of the chip must launch and capture on the same
core_clk edges as axi_clk. The simplest way is to clock it from a gate of the same kind, enabled by the same
registered clk_axi_en. Where the chip already has an AXI clock that rises at every second core edge,
clk_axi_en must be 1 in the core cycle that ends one edge before each of its rising edges (edges -1, 1 and
3 for AXI edges at 0, 2 and 4). The usual phase, 1 in the cycle that ends at the AXI edge, puts axi_clk one
core cycle late. The manager then sees each handshake of the block one cycle late, and a write can be taken
twice. Static timing against axi_clk does not show this, so the phase must be checked at the chip's clock
generator.

The insertion delay of the block's clock tree is given by its Liberty views, as clock tree path arcs on
clk: 300.5 to 463.7 ps at the slow corner and 188.6 to 303.8 ps at the fast corner, with the mean arrival
at the registers at 362.3 and 223.8 ps (release 1.0, runs/release_1.rst, section 6). The chip clock tree
must account for it, so that the registers on both sides of a port see the clock at the same time.

========
3 Resets
========

rst_n is synchronous to core_clk and axi_rst_n to axi_clk. Each is registered once inside the block, and
either can be asserted alone, in any order and in mid-traffic. No port accepts a transfer while the logic
behind it is in reset. What a reset of one domain alone does is shown below, and the cycle-level timing of
both resets at the ports is given in interface.rst.

+-------------+------------------------------------------------+------------------------------------------+
| Reset alone | What the block does                            | What the chip must do                    |
+=============+================================================+==========================================+
| rst_n       | Empties the cache, the store buffer, the log,  | Flush the lines of the core by XI first  |
|             | the written mask, the response queue and the   | if their data is still needed. Hold      |
|             | miss and XI state. Changed lines are lost.     | rst_n low for at least two cycles, and   |
|             | l2_tx_reset is high, and no core-side or L2    | let the L2 act on l2_tx_reset. After the |
|             | port takes a transfer. axi_clk keeps running   | reset, have the core write all 64        |
|             | and the control space stays usable.            | registers and request a checkpoint.      |
+-------------+------------------------------------------------+------------------------------------------+
| axi_rst_n   | Returns the control registers to their         | Hold axi_rst_n low for at least two      |
|             | defaults and holds the AXI valid and ready     | axi_clk cycles. Write again any control  |
|             | outputs and axi_irq low. The core domain runs  | register that the system had set to a    |
|             | on with the default control values.            | value other than its default.            |
+-------------+------------------------------------------------+------------------------------------------+

======
4 Pins
======

The 930 signal pins stand on three edges of the die, grouped by interface as listed below. The pins of an
edge are spread evenly between points 1 um inside the two core corners, on the tracks of their layer.

+--------+------------------------------------------------------------------------+-------+--------+
| Edge   | Ports, in order                                                        | Pins  | Layer  |
+========+========================================================================+=======+========+
| West   | core_ra (28), core_req (157), core_rsp (131), core_upd (72), core_rest | 460   | M6     |
|        | (72), from north to south                                              |       |        |
+--------+------------------------------------------------------------------------+-------+--------+
| East   | l2_tx (167), l2_rx (166), from north to south                          | 333   | M6     |
+--------+------------------------------------------------------------------------+-------+--------+
| South  | axi_* (108, axi_rst_n included), clk, clk_axi_en, rst_n, scan_en,      | 121   | M5     |
|        | rty_* (9), from west to east                                           |       |        |
+--------+------------------------------------------------------------------------+-------+--------+
| South  | scan_in[i] and scan_out[i] under the i-th eighth of the edge from the  | 16    | M7     |
|        | west                                                                   |       |        |
+--------+------------------------------------------------------------------------+-------+--------+
| North  | none, the data macros lie along this edge                              | 0     |        |
+--------+------------------------------------------------------------------------+-------+--------+
| Total  |                                                                        | 930   |        |
+--------+------------------------------------------------------------------------+-------+--------+

The scan ports of each chain sit under the strip of the die where the flip-flops of that chain are placed.
Signal wiring inside the block uses M1 to M7, and M8 and M9 carry only the supply.

=====================
5 Port timing budgets
=====================

Each budget below is the part of the clock period that is used outside the block, before an input or after
an output. Budgets count from the mean clock arrival at the registers of the block. The minimum delay
outside the block is taken as 0. Inputs are timed as driven by a BUFx4_ASAP7_75t_L and outputs as loaded
with 10 fF.

+--------------------------------------------------+-------------------+------------+-------------+
| Ports                                            | Clock             | Input (ps) | Output (ps) |
+==================================================+===================+============+=============+
| core_ra_addr, core_ra_kill                       | core_clk          | 611        |             |
+--------------------------------------------------+-------------------+------------+-------------+
| Other core-side inputs (core_req_valid,          | core_clk          | 500        |             |
| core_req_op, core_req_addr, core_req_be,         |                   |            |             |
| core_req_data, core_upd_valid, core_upd_data,    |                   |            |             |
| core_rsp_ready, core_rest_ready), rty_req,       |                   |            |             |
| clk_axi_en, rst_n, scan_en, scan_in              |                   |            |             |
+--------------------------------------------------+-------------------+------------+-------------+
| Core-side outputs (core_req_ready,               | core_clk          |            | 555         |
| core_upd_ready, core_rsp_valid, core_rsp_data,   |                   |            |             |
| core_rsp_err, core_rest_valid, core_rest_data),  |                   |            |             |
| the rty_* outputs, scan_out                      |                   |            |             |
+--------------------------------------------------+-------------------+------------+-------------+
| l2_tx_*, l2_rx_*                                 | core_clk          | 444        | 444         |
+--------------------------------------------------+-------------------+------------+-------------+
| axi_*, axi_rst_n                                 | axi_clk           | 889        | 889         |
+--------------------------------------------------+-------------------+------------+-------------+
| Every port in shift mode                         | core_clk at 10 ns | 5,000      | 5,000       |
+--------------------------------------------------+-------------------+------------+-------------+

====================
6 Duties of the core
====================

The block relies on the core for the following:

* A checkpoint is requested on core_req only after all older register updates have been accepted on
  core_upd, and only after rty_ckpt_done of the previous checkpoint.
* After rst_n, all 64 registers are written on core_upd and a checkpoint is requested. A retry before that
  checkpoint raises rty_fatal.
* After rty_done with rty_fwd high, the core establishes a checkpoint after every instruction until it has
  passed the access that was blocked, and presents the requests of each instruction only after
  rty_ckpt_done of the checkpoint that follows the instruction before it (model rule M8).
* An instruction that by itself pins four lines of one set, or needs more than the store share of 192 log
  entries, is interruptible.
* rty_ckpt_req is answered with a checkpoint soon enough to avoid the rollback at the hold limit.
* The real address is presented on core_ra in the cycle after the request is accepted, and each access is
  aligned and split to one quadword.
* core_rest_ready stays high during a restore, so that the restore ends within 600 cycles.

==================
7 Duties of the L2
==================

The block relies on the L2 for the following:

* Each FETCH_EX is answered with FILL_EX, a full fill of eight beats, even when an XI_INV to the same line
  has crossed the fetch. FETCH_RO may be answered with FILL_RO or FILL_EX.
* At most one XI to the block is open at a time, and an XI is never sent inside the beats of a fill. Fills
  keep coming while an XI is open, because the block may need a fill to finish before it can answer.
* No other message comes between the beats of one message on a channel, but either side may leave cycles
  without a beat between them. A beat is held while l2_rx_ready is low.
* An XI may wait for its answer for as long as the hold limit (HOLD_LIMIT, 256 cycles by default) plus one
  retry. The L2 must not time out before that.
* An XI to a line whose castout has started is answered with XI_MISS. The castout carries the latest data
  of the line.
* While l2_tx_reset is high, the L2 drops a partial message from the block, takes an open XI as answered
  with XI_MISS, cancels every request of the block not yet answered with a first fill beat and a fill in
  flight, withdraws a beat that it holds on l2_rx, and starts no new message to the block.
* The L2 serves no request for a line while an XI of that line is open at any cache, including one left
  open by a request that l2_tx_reset cancelled. Section 5 of interface.rst and the model rules M1 to M3
  give the cases.

===============
8 Scan and test
===============

The block has a functional mode (func, scan_en at 0) and a scan shift mode (shift, scan_en at 1). Shift
runs at up to 100 MHz on core_clk. In shift all clock gates are open through their test enables, the AXI
registers are clocked by core_clk through the open gate, and axi_clk is not defined, so clk_axi_en has
no effect. Capture uses the functional clocks with scan_en at 0.

Every flip-flop is an SDFH scan flip-flop in one of eight chains, from scan_in[i] to scan_out[i], balanced
to within one flip-flop. Each flip-flop inverts from its scan input to its output, so a chain inverts once
per flip-flop. Chain i holds the flip-flops of the i-th eighth of the die from the west, and a buffer
stands at each scan port. The chains are stitched by location after global placement and again after the
clock tree, by leaf buffer and by clock arrival (specification, section 6.3). The clock tree stage writes the
order of each chain to build/flow/scan_chains_cts.txt, and the hand-off netlist holds the same connections.
Release 1.0's views were stitched by location only. The macros are outside
the chains, and the block contains no memory built-in self-test.

====================
9 Supply and IR drop
====================

The block has one supply pair, VDD and VSS. Its grid has followpins on M1 and M2, straps on M5 to M7 and
bundles of 2 um fingers on M8 and M9, as derived in specification.rst, section 7.4. The grid is fed from
bumps that land on pads of the block's own M9, placed as listed below in die coordinates from the lower
left corner.

+------------------+--------------------------------------------------------------------------------+
| Item             | Value                                                                          |
+==================+================================================================================+
| Rows             | 4, at y = 15.72, 65.72, 115.72 and 165.72 um                                   |
+------------------+--------------------------------------------------------------------------------+
| Columns          | 10, 25 um apart from x = 8.973 um, centred on the die                          |
+------------------+--------------------------------------------------------------------------------+
| VDD bumps        | 20, in the columns at x = 8.973, 58.973, 108.973, 158.973 and 208.973 um       |
+------------------+--------------------------------------------------------------------------------+
| VSS bumps        | 20, in the columns at x = 33.973, 83.973, 133.973, 183.973 and 233.973 um      |
+------------------+--------------------------------------------------------------------------------+
| Pitch per rail   | 50 um in x and y, VSS 25 um east of VDD                                        |
+------------------+--------------------------------------------------------------------------------+
| Pad              | 16 x 16 um on M9, centred on the bump, slotted into five fingers and three     |
|                  | bars of 1.8 to 2 um with 1 um slots                                            |
+------------------+--------------------------------------------------------------------------------+
| Sign-off sources | 15 points on each pad, 300 per rail, in signoff/power_sources.toml             |
+------------------+--------------------------------------------------------------------------------+

The kit allows no M8 or M9 wire wider than 2 um, which is why the pads are slotted. The chip must place its
bumps on these pads, or analyze the block again with its own bump map and source points. The source points
are written from the power grid database by ``make power-sources``, which must be run again whenever the
grid moves.

The static drop is limited to 3% of the supply per rail, 21 mV at the 0.7 V of the analysis, from the pads
to the cell rails. The bumps land directly on the block's pads, with no chip grid between them, so this
analysis covers the whole on-die path and the block takes the whole 3%. Drop in the package and in the
bumps themselves lies outside this budget and is the chip's. A chip that feeds the block through a grid of
its own adds that grid's drop to the block's, and must then share the 3% between the two levels.

========
10 Power
========

Sign-off computes the power of the final netlist with its extracted parasitics at the typical corner
(TT, 0.7 V, 25 C), at the signed-off clock period. The switching activity comes from the workload run of
the testbench (+test=workload). That run warms a set of lines, makes 2,048 load hits at one per cycle, runs
3,000 mixed loads, stores, register updates, checkpoints and cross-interrogates beside AXI traffic, and
flushes the cache. Each macro is charged the fixed power of specification.rst, section 3.1. The drop of
section 9 is computed at this power. The figures of the final run are listed below.

+------------------------------------------------------+--------------+
| Figure                                               | Value        |
+======================================================+==============+
| Power of the block at the workload's activity (mW)   | 88.0 (a)     |
+------------------------------------------------------+--------------+
| Of which macros, at the fixed powers (mW)            | 37.5         |
+------------------------------------------------------+--------------+
| Worst static drop on VDD (mV, limit 21)              | 5.3 (a)      |
+------------------------------------------------------+--------------+
| Worst static drop on VSS (mV, limit 21)              | 14.9 (a)     |
+------------------------------------------------------+--------------+

(a) Release 1.0 (run release-a3, commit ec1d4f8, runs/release_1.rst), whose figures equal those of route-5's
sign-off run signoff-7 (commit 0cde025, runs/route_5.rst). The macros' power is the fixed figure
of the specification, not a measurement, so the power and the drop are estimates.

The expected drop of the grid is derived in specification.rst, section 7.4, which also gives the drop of
an earlier routed database with this grid drawn over it.

=================
11 Hand-off views
=================

``make handoff`` writes the views below into build/handoff/. Its inputs are the final database and GDS of
the flow, so on a clean checkout it first runs the whole flow from synthesis, which takes several hours.
It needs only the installed tools and the ASAP7 kit of OpenROAD-flow-scripts. Each view is written by its
own session, whose log is kept in build/flow/logs/. None of the views is kept in the repository.

+--------------------------+--------------------------------+----------------------------------------------+
| File                     | View                           | Note                                         |
+==========================+================================+==============================================+
| flounder_l1d.gds         | Routed layout                  | The kit has no layout for its example        |
|                          |                                | memories. Each macro is an empty cell of its |
|                          |                                | name, to be replaced by the layout of the    |
|                          |                                | released memory at chip assembly.            |
+--------------------------+--------------------------------+----------------------------------------------+
| flounder_l1d.lef         | Abstract with the outline      | Every layer that the block uses is           |
|                          | (242.946 x 181.440 um), pins   | obstructed over the whole block, apart from  |
|                          | and obstructions               | the pins. VDD and VSS have their pins on the |
|                          |                                | M9 straps of the grid.                       |
+--------------------------+--------------------------------+----------------------------------------------+
| flounder_l1d_slow.lib,   | Timing model of the functional | Each corner is written in a session of its   |
| flounder_l1d_fast.lib    | mode at the slow (SS, 0.63 V,  | own, from constraints/func.sdc without its   |
|                          | 100 C) and fast (FF, 0.77 V, 0 | input driving cell, which the model would    |
|                          | C) corner                      | otherwise count into every input arc.        |
+--------------------------+--------------------------------+----------------------------------------------+
| flounder_l1d.v           | Final netlist with the         | Macros appear as instances of their kit      |
|                          | stitched scan chains           | names.                                       |
+--------------------------+--------------------------------+----------------------------------------------+
| flounder_l1d_slow.spef,  | Extracted parasitics           | The kit has one set of extraction rules, so  |
| flounder_l1d_fast.spef   |                                | both files hold the same extraction.         |
+--------------------------+--------------------------------+----------------------------------------------+
| flounder_l1d_func.sdc,   | Constraints of each mode, as   | The sources are constraints/func.sdc and     |
| flounder_l1d_shift.sdc   | written by the timer           | constraints/shift.sdc. They call a procedure |
|                          |                                | of the installed sign-off command for the    |
|                          |                                | mean clock arrival, so the written files are |
|                          |                                | the ones to use.                             |
+--------------------------+--------------------------------+----------------------------------------------+

The Liberty views model the functional mode only. Shift timing is given by flounder_l1d_shift.sdc and is
checked on the netlist and parasitics. OpenSTA, and the OpenROAD timer built on it, passes no clock edge
through a clock gate whose test enable is held at 1, so with this SDC as written it leaves every register
behind a gate untimed. After reading the SDC, call open_shift_gates from flow/shift_gates.tcl, which holds
the scan enables of the flip-flops at 1 in place of the port and leaves the gates' test enables free; the
hand-off read-back then matches the sign-off run (runs/handoff.rst). Port slacks count from the register
that the SDC names as reference, chosen at the slow corner; at the fast corner they read up to 5.5 ps
more than sign-off's, which picks its reference at each corner. The folder also holds views_func.sdc, the working copy of the
functional constraints that the Liberty sessions read, which is not a view. Whether each view has been
built from a signed-off database is recorded in the README.

============================
12 Typical-only memory views
============================

The kit ships each memory with one Liberty view, at the typical corner (0.7 V, 25 C), whose tables do not
vary with slew or load. The slow and fast corners of the block read the same view, and the constraints
derate the macro arcs by 10% early and late, against 5% for cells and wires. The following rest on that
view and are estimates:

* the setup and hold slack of every path that starts or ends at a macro, at both corners, and with it the
  slack of the block as a whole,
* the hold buffers at the macro inputs, which were inserted for the 50 ps hold time of the view at every
  corner,
* the block's Liberty views, whose internal timing was closed on these figures,
* the power of the macros, which is a fixed figure of the specification and not a measurement.

The GDS holds no layout of the memories, so the block's DRC and LVS do not look inside them. The released
memories must match the kit's LEF that the block was built with, in size, pins and obstructions. When corner
views of the memories become available, the block must be timed again with them. The slack of the final
run is listed below.

+--------------------------------------------------------------+--------------+
| Figure of the final run                                      | Value        |
+==============================================================+==============+
| Worst setup slack, func mode, slow corner (ps)               | +4.5 (a)     |
+--------------------------------------------------------------+--------------+
| Worst hold slack, func mode, both corners (ps)               | +6.1 (a)     |
+--------------------------------------------------------------+--------------+
| Worst hold slack, shift mode, all corners (ps)               | +6.1 (a)     |
+--------------------------------------------------------------+--------------+

(a) Release 1.0 (run release-a3, commit ec1d4f8, SIGNOFF PASS), with the same figures as signoff-7.


=============
13 Open items
=============

The sign-off status, the measured figures and all open items are kept in the README and in
tb/pending. These notes do not repeat them.
