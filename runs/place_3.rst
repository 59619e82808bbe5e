=====================================================
Runs place-3 and place-4: setup repair at placement
=====================================================

1 Run
=====

place-3 adds repair_timing -setup to flow/legalize.tcl after repair_design, with the placer's buffers kept.
It repaired 196 violating endpoints with 71 resized cells (40 of them moved to SLVT), 10 buffers inserted,
16 removed and 3 pin swaps::

    [INFO RSZ-0094] Found 196 endpoints with setup violations.
    [INFO RSZ-0051] Resized 71 instances: 31 up, 0 up match, 0 down, 40 VT

The flow checks then failed on place-3::

    FAIL supply: wire9976/VDD is not on VDD
    FAIL supply: 1480 more supply pins off their net

The cells that repair adds after the supplies were connected had floating supply pins. legalize.tcl now runs
global_connect after detailed placement, and place-4 is place-3 with that fix. Its placement and timing are
the same, and it passes the flow checks and the early sign-off run. The floorplan check passed on
place-3, whose placement place-4 keeps.

2 Results
=========

The table follows the block from the first placement to place-4. Timing is at the slow corner with ideal
clocks, estimated wires, scan flops, clock gates, 5% derates (10% on the macros) and 33 ps of setup
uncertainty.

==========================  ==========  ==========
Figure                      place-1     place-4
==========================  ==========  ==========
Setup WNS (ps)              -211.0      -21.3
Setup TNS (ps)              -11,614.5   -135.2
Failing endpoints           185         16
Hold WNS (ps)               11.8        11.8
Standard cells, taps aside  47,958      47,952
Standard cell area (um2)    7,596.2     7,595.5
SLVT share                  9.4%        9.5%
==========================  ==========  ==========

The eight scan chains hold 1,223 flops each, the last one 1,222.

The aim at placement was a WNS of -56 ps or better, which place-4 meets. A trial global route on M2 to M7
ends without overflow, after 16 extra iterations::

    Total          4642899       1215882           26.19%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 822541 um

With wires from that route, setup reads -358.0 ps (TNS -207,309 ps), so the margin at placement is not enough
for the later stages.

3 Worst paths
=============

The remaining paths at placement, with the delays along the worst one in ps, are listed below.

+---------------------------------------+--------------------------------------------------------+-------+
| Path                                  | Stages (arrival in ps)                                 | Slack |
+=======================================+========================================================+=======+
| u_request.ac_op to data macro wd_in   | ac_op 58, op decode 162, AC bank and S3 grant 291,     | -21.3 |
| (13 endpoints)                        | select fanout to 128 bits 419, data_wdata mux 544,     |       |
|                                       | bus across the data row 1049, required 1028            |       |
+---------------------------------------+--------------------------------------------------------+-------+
| u_backup_regs.log_number to log macro | log_number 101, 14 gates of log decision and address   | -11.3 |
| addr_in (2 endpoints)                 | select 681, wire to the north-west corner 1039         |       |
+---------------------------------------+--------------------------------------------------------+-------+
| u_load_pipe.cmp_set to chk_data       | set select through the way select                      | -1.1  |
+---------------------------------------+--------------------------------------------------------+-------+

On global-route wires the worst paths change, as listed below.

+---------------------------------------+--------------------------------------------------------+--------+
| Path                                  | Stages (arrival in ps)                                 | Slack  |
+=======================================+========================================================+========+
| u_load_pipe.cmp_set to                | cmp_set 120, set fanout buffers 386, directory state   | -358.0 |
| u_request.ready_q                     | select 570, hit and miss 910, ready logic and wire     |        |
|                                       | 1407, required 1049                                    |        |
+---------------------------------------+--------------------------------------------------------+--------+
| u_load_pipe.cmp_set to chk_check and  | the same set fanout into the way select of the check   | -339.9 |
| chk_data (67 endpoints)               | bits and data                                          |        |
+---------------------------------------+--------------------------------------------------------+--------+
| u_load_pipe.cmp_set to u_directory    | the same set fanout into the valid and changed bits of | -238.1 |
| changed and valid (240 endpoints)     | the 256 lines                                          |        |
+---------------------------------------+--------------------------------------------------------+--------+
| u_l2_if.job to data macro addr_in     | fill address from the east edge to way 0 at the west   | -255.7 |
+---------------------------------------+--------------------------------------------------------+--------+

4 RTL changes asked for
=======================

* l1d_issue: data_wdata is selected by s3_write_data, which comes from ac_op in the same cycle, and the one
  bus feeds all eight data macros across 175 um. The select should come from a register (the S3 grant
  decided a cycle earlier, or AC bank ownership registered from the RQ stage), or the bus should be split
  per way pair with a local mux at each channel mouth.
* l1d_backup_regs: the log address of a register update passes about 14 gates after log_number before it
  travels to the log macros. The address should be registered next to the log macros.
* l1d_load_pipe and l1d_request: ready_q depends on the CMP hit and miss of the same cycle, through the set
  select of the directory bits. The miss should stop the request port one cycle later from a register, and
  the set select should be decoded one-hot in AC.
* l1d_l2_if: the fill address reaches way 0 from the east edge in one cycle. A register near the data row
  would give the wire its own cycle.

5 Not checked
=============

Hold is judged with ideal clocks only. Shift-mode timing was not run in the flow, since an ICG held open
by SE passes no edge in OpenSTA. The trial route is the kit's default global router with a 25% adjustment,
not the router of the later stages. 110 PDN-0110 warnings remain at the west edge of u_data_w0_b0, where one
M5 strap only grazes the macro's M4 bars, and the macro connects through its other straps.
