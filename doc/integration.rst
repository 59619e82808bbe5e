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
the chip. The design is described in specification.rst, and the ports, the control registers and the
ordering rules at the ports in interface.rst. These notes add what chip integration needs beyond those two
documents.

================
2 Hand-off views
================

``make handoff`` builds the views below from the routed database into build/handoff/. None of them is kept
in the repository.

+----------+--------------------------------------+------------------------------------------------------+
| View     | Content                              | Note                                                 |
+==========+======================================+======================================================+
| GDS      | Routed layout of flounder_l1d        | The kit has no layout for its example memories. Each |
|          |                                      | macro is an empty cell of its name, to be replaced   |
|          |                                      | by the layout of the released memory at chip         |
|          |                                      | assembly.                                            |
+----------+--------------------------------------+------------------------------------------------------+
| LEF      | Abstract with outline, pins,         | Pins on the west, east and south edges. Signal       |
|          | obstructions and supply pins         | wiring inside the block uses M1 to M7.               |
+----------+--------------------------------------+------------------------------------------------------+
| Liberty  | Timing model at the slow and the     | Each corner is written in a session of its own. Arcs |
|          | fast corner, one file per corner     | through the macros rest on their typical-only view   |
|          |                                      | and are estimates.                                   |
+----------+--------------------------------------+------------------------------------------------------+
| Netlist  | Final Verilog netlist with the       | Macros appear as instances of their kit names.       |
|          | stitched scan chains                 |                                                      |
+----------+--------------------------------------+------------------------------------------------------+
| SPEF     | Extracted parasitics, one file per   |                                                      |
|          | corner                               |                                                      |
+----------+--------------------------------------+------------------------------------------------------+
| SDC      | Constraints of the block for each    | The sources are constraints/func.sdc and             |
|          | mode (func, shift)                   | constraints/shift.sdc.                               |
+----------+--------------------------------------+------------------------------------------------------+

Whether each view has been built from a signed-off database is recorded in the README.

========
3 Clocks
========

The block takes one clock, core_clk, on port clk with a period of 1.111 ns. axi_clk is made inside the
block by a clock gate on core_clk, whose enable is clk_axi_en registered on core_clk. axi_clk rises at
core_clk edge k+1 when clk_axi_en was 1 at edge k.

The chip must drive clk_axi_en from a core_clk register with the sequence 1, 0, 1, 0, which gives axi_clk
at 450 MHz. The sequence must continue through either reset. The register that samples clk_axi_en has no
reset, so axi_clk keeps running while rst_n is asserted. Only this sequence is timed and simulated.

The AXI ports are timed against axi_clk. The AXI manager of the chip must therefore launch and capture on
the same core_clk edges as axi_clk. The simplest way is to clock it from a gate of the same kind, enabled
by the same registered clk_axi_en. Where the chip already has an AXI clock that rises at every second core
edge, clk_axi_en must be 1 in the core cycle that ends one edge before each of its rising edges (edges -1,
1 and 3 for AXI edges at 0, 2 and 4). The usual phase, 1 in the cycle that ends at the AXI edge, puts
axi_clk one core cycle late, and the manager then sees each handshake of the block one cycle late, so that
a write can be taken twice. Static timing against axi_clk does not show this, so the phase must be checked
at the chip's clock generator. The two domains are synchronous and no synchronizer is needed at the
port.

========
4 Resets
========

rst_n is synchronous to core_clk and axi_rst_n to axi_clk. Each is registered once inside the block, and
either can be asserted alone, in any order and in mid-traffic. What a reset of one domain alone does is
shown below. The cycle-level timing of both resets at the ports is given in interface.rst.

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

==================
5 Duties of the L2
==================

The block relies on the L2 for the following:

* Each FETCH_EX is answered with FILL_EX, a full fill of eight beats, even when an XI_INV to the same line
  has crossed the fetch. FETCH_RO may be answered with FILL_RO or FILL_EX.
* At most one XI to the block is open at a time, and an XI is never sent inside the beats of a fill. Fills
  keep coming while an XI is open, because the block may need a fill to finish before it can answer.
* The beats of one message are contiguous, and a beat is held while l2_rx_ready is low.
* An XI may wait for its answer for as long as the hold limit (HOLD_LIMIT, 256 cycles by default) plus one
  retry. The L2 must not time out before that.
* An XI to a line whose castout has started is answered with XI_MISS. The castout carries the latest data
  of the line.
* While l2_tx_reset is high, the L2 drops a partial message from the block, takes an open XI as answered
  with XI_MISS, cancels every request of the block not yet answered with a first fill beat and a fill in
  flight, withdraws a beat that it holds on l2_rx, and starts no new message to the block.
* The L2 serves no request for a line while an XI of that line is open at any cache, including one left
  open by a request that l2_tx_reset cancelled. Section 5 of interface.rst and the model rules M1 to M3 give the
  cases.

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

=====================
7 Port timing budgets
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

The insertion delay of the clock tree of the block is given by the Liberty view. The chip clock tree must
account for it, so that the registers on both sides of a port see the clock at the same time.

===================
8 Power and IR drop
===================

The static IR drop is limited to 3% of the supply per rail. The block is one flat level fed directly at
the bump sites above it, so its analysis covers the whole on-die path from the bumps to the cell rails and
the 3% is not divided further. Drop in the package and the bumps themselves is outside this budget.

The block has followpins on M1 and M2, straps on M5 and M6 and a mesh on M8 and M9. Its sign-off run feeds
the grid at bump sites on a 50 um grid, with VDD and VSS offset by 25 um, and the grid of the block must
stay within the 3% from these sites. The chip must place its bumps over the block on the same sites, or
analyze the block again with its own bump map. The analysis takes the macro powers of specification.rst,
section 7.4, which add up to 37.5 mW for the 15 macros, and the power of the standard cells from the
workload run of the testbench. The README gives the measured total and drop.

===============
9 Scan and test
===============

The block has a functional mode (func, scan_en at 0) and a scan shift mode (shift, scan_en at 1). Shift
runs at up to 100 MHz on core_clk. In shift all clock gates are open through their test enables, the AXI
registers are clocked by core_clk through the open gate, and axi_clk is not defined. Capture uses the
functional clocks with scan_en at 0.

Each flip-flop is a scan flip-flop in one of eight chains, from scan_in[i] to scan_out[i], balanced to
within one flip-flop. The chains are stitched by placement, and their order comes with the netlist of the
hand-off. The macros are outside the chains, and the block contains no memory built-in self-test.

=============
10 Open items
=============

The sign-off status, the measured figures and all open items are kept in the README and in
signoff/pending. These notes do not repeat them.
