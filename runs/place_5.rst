=======================================================
Runs place-5 and place-6: latest RTL through placement
=======================================================

1 Run
=====

place-5 and place-6 run the flow of place-4 unchanged on synth-3 and synth-4, the RTL after later edits of
the request, error, AXI register, backup register and store pipeline units. synth-4 has 46,860 cells and
6,140.2 um2 of cell area. place-6 is the database that the flow checks, the floorplan check and the early
sign-off run were last held to, and the one drawn in place.png.

2 Results
=========

The figures at placement and on trial global-route wires are listed below.

==========================  ==========  ==========  ==========
Figure                      place-4     place-5     place-6
==========================  ==========  ==========  ==========
Start utilization           56.18%      56.20%      56.16%
Die width (um)              242.676     242.730     242.622
Setup WNS (ps)              -21.3       -15.8       -8.4
Setup TNS (ps)              -135.2      -68.5       -19.3
Hold WNS (ps)               11.8        11.6        11.8
Standard cells, taps aside  47,952      48,307      48,062
Standard cell area (um2)    7,595.5     7,644.6     7,602.4
SLVT share                  9.5%        8.6%        9.2%
Global-route overflow       0           0           0
Extra route iterations      16          16          22
Wire length (um)            822,541     833,119     844,827
Setup WNS at GR (ps)        -358.0      -556.0      -310.0
Setup TNS at GR (ps)        -207,309    -107,961    -137,208
==========================  ==========  ==========  ==========

The die is 181.440 um tall in all three. The checks on place-6 gave::

    flow checks: build/flow/4_place.odb passed
    outline 1.3372, start utilization 56.16%, SLVT 9.2%, chains 1223 1223 1223 1223 1223 1223 1223 1223
    check_floorplan: passed
    PASS  placement    2 of 2 items passed, 14 s
    PASS  exceptions   3 of 3 items passed, 225 s
    PASS  constrained  19 of 19 items passed, 226 s
    PASS  sdc          20 of 20 items passed, 226 s
    SIGNOFF PARTIAL flounder_l1d (not signed off): 5 passed

3 Worst paths
=============

At placement six endpoints of place-6 fail, four wd_in pins of the data macros of ways 0 and 1 and two bits
of u_load_pipe.chk_data. The worst path is that of place-1, now starting at u_request.ac_valid, in ps::

    78.2  u_request.ac_valid$_SDFF_PN0_/QN
   278.5  _49208_/Y (AND2x2)         AC bank ownership and S3 grant
   369.9  place8283/Y (BUFx2, 24)    select fanout
   456.7  _49373_/Y (AO21x2)         data_wdata mux
  1036.4  u_data_w1_b0.u_macro/wd_in[99], required 1028.0, slack -8.4

On global-route wires of place-6 the misses are, worst first:

+---------------------------------------+--------------------------------------------------------+--------+
| Path                                  | Stages (arrival in ps)                                 | Slack  |
+=======================================+========================================================+========+
| u_store_pipe.pin_set to u_log_2 wd_in | pin_set into 22 fF 158, set compare 433, bypass select | -310.0 |
| (log write data, 8 endpoints)         | fanout 653, OA211x2 after a long wire 770, old         |        |
|                                       | doubleword select 1205, wire to the log row 1338,      |        |
|                                       | required 1028                                          |        |
+---------------------------------------+--------------------------------------------------------+--------+
| u_load_pipe.cmp_set to chk_data and   | set fanout buffers 410, directory select 568, hit 756, | -303.3 |
| chk_check (137 endpoints)             | way-select enables to 22 loads 1049, data mux and wire |        |
|                                       | 1357, required 1055                                    |        |
+---------------------------------------+--------------------------------------------------------+--------+
| u_load_pipe.cmp_set to u_directory    | the same set fanout into the state bits of 256 lines   | -170.6 |
| valid and changed (206 endpoints)     |                                                        |        |
+---------------------------------------+--------------------------------------------------------+--------+

The global-route figures come from cells sized against placement estimates. Drivers such as the flop into
22 fF above meet wires far longer than the estimate, so repair on global-route parasitics in the later
stages will win part of the gap. The logic depth of these paths stays. The RTL changes of place_3.rst still
apply, with one more: the store pipeline compares set addresses from pin_set and selects the old doubleword
for the log in the same cycle, then drives it to the log macros in the north-west corner. That select should
come from a register, or the log write data should be registered next to the log macros.

4 Picture
=========

place.png shows place-6 with north at the top: macros grey, soft blockages over the pin channels hatched,
flops red, other cells blue and SLVT cells purple. The logic lies as a band under the data row, with the L2
interface on the east edge and the store pipeline and log control in the pocket under the log macros. The
channels hold only a few repair buffers, and the south-west and the sides of the check macros keep room for
the clock tree and the hold buffers.
