=========================================
Run place-1: first placement of the block
=========================================

1 Run
=====

place-1 takes synth-2 (SB_DEPTH = 16) through flow/floorplan.tcl, flow/pdn.tcl, flow/place.tcl and
flow/legalize.tcl. Synthesis buffers are removed and every port is buffered before timing-driven global
placement at a target density of 0.60. The flops are then swapped for SDFH and stitched into eight chains,
and repair_design and detailed placement follow. Clocks are ideal, and the SDC is constraints/func.sdc with
its derates and uncertainty.

An earlier attempt, place-0 on synth-1, kept the synthesis buffers through global placement and stopped in
the scan step, because the stage script was edited while the tool was still reading it. Stages have since
run from a copy of flow/ (FLOW_SCRIPTS), and place-0 gave no figures.

2 Floorplan
===========

The floorplan script derives the outline from the netlist, as printed in its log::

    Standard cells         6524.6 um2
    Macros                17191.6 um2
    Core                  238.356 x 177.120 um
    Die                   242.676 x 181.440 um (ratio 1.3375)
    Start utilization       56.18 %
    Data row               215.00 um wide, pair channels 10.80 um

The die is 0.3% off 4:3, because the core height is held to a multiple of 2.16 um so that the data row can
be flush with the north edge and keep its pins on the M4 tracks.

3 Results
=========

The figures after detailed placement are listed below.

==========================  ==========
Figure                      place-1
==========================  ==========
Setup WNS (ps)              -211.0
Setup TNS (ps)              -11,614.5
Hold WNS (ps)               11.8
Failing endpoints           185
Standard cells, taps aside  47,958
Standard cell area (um2)    7,596.2
SLVT share                  9.4%
Placer routing overflow     56.0 (0.41% of tiles)
==========================  ==========

4 Diagnosis
===========

Of the 185 failing endpoints, 172 are wd_in pins of the data macros of ways 0 and 1, all starting at
u_request.ac_op[2]. The worst path, in ps::

    57.9  u_request.ac_op[2]$_SDFF_PP0_/QN
   162.4  _43356_/Y (OR4x2)          load or line read decoded from ac_op
   291.3  _44363_/Y (OR3x1)          bank owned by AC, S3 grant, S3 data write
   419.0  place8344/Y (BUFx3, 24)    select fanout to the 128 mux bits
   543.6  _49254_/Y (AO21x2)         data_wdata mux, placed at x = 217 um
  1049.3  u_data_w1_b0.u_macro/wd_in[98]
                                     required 1028.0, slack -21.3 after place-3

In place-1 the same path arrives at 1239.0 ps. The mux of data_wdata (l1d_issue.sv) sits at the east end,
next to the fill data from the L2 port, and its output has to reach all eight data macros from x = 217 um
down to x = 40 um. Part of the chain of buffers that the timing-driven placer put on that bus had been pulled
far off its route, one buffer to (12.8, 19.7) um in the south-west corner. The select of the mux comes from
ac_op in the same cycle, through the bank ownership of AC and the S3 grant, so the wire gets less than half
of the cycle.

5 Next run
==========

place-2 removes the placer's buffers and buffers every net again from the final placement.
