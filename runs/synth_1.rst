========================================
Runs synth-1 to synth-3: synthesis size
========================================

1 Run
=====

The runs synthesize flounder_l1d with SB_DEPTH = 16 through the settings in flow/config.mk (slow corner
libraries, LVT then SLVT, no adder map, SYNTH_ARGS = -noabc, SystemVerilog through slang) and DONT_USE_CELLS
with DFFHQx4 added on the command line. synth-1 read the RTL as first delivered, synth-2 and synth-3 the RTL
after later edits of the units.

2 Results
=========

The counts below are those of the synthesis report (synth_stat.txt). Area is the Liberty area of the
standard cells, the 15 macros (17,191.6 um2) left out.

=======  =======  ==========  =====  =========  =========
Run      Cells    Area (um2)  Flops  Buffers    SLVT
=======  =======  ==========  =====  =========  =========
synth-1   46,164     6,083.7  9,765      3,525  14.6%
synth-2   46,936     6,154.0  9,783      3,585  15.0%
synth-3   47,052     6,171.2  9,784      3,613  13.8%
=======  =======  ==========  =====  =========  =========

Every flop is a DFFHQNx1 (no DFFHQx4), so each has an SDFH scan twin. The clock gates stay as the RTL
instantiates them, for example::

    ICGx1_ASAP7_75t_L \u_axi_clock.u_gate.u_icg  (

and the flops keep their register names (u_request.ac_op[2]$_SDFF_PP0_).

3 Store buffer depth
====================

The plan sets SB_DEPTH within 12 to 20 to come nearest 48,000 cells as placed. The first complete placement
of synth-2 (run place-1, before any timing repair) holds 47,958 standard cells, taps left out, with scan
flops, port buffers and repair buffers in, and the placement of synth-3 (place-5) holds 48,307. The plan
puts one store buffer entry at about 540 cells, so SB_DEPTH = 15 or 17 would move the count some 500 cells
away from 48,000, while 16 is within about 300 of it. SB_DEPTH stays 16. No synthesis at another depth was
run, so the 540 cells an entry is the plan's estimate, not a measured figure.
