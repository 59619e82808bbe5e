======================================================
Run place-2: buffering again after placement, reverted
======================================================

1 Run
=====

place-2 repeats place-1 with remove_buffers and buffer_ports in flow/legalize.tcl ahead of repair_design, so
that every net is buffered from its placed route rather than from the placer's intermediate positions.

2 Results
=========

The table compares the two runs after detailed placement.

=======================  ==========  ===========
Figure                   place-1     place-2
=======================  ==========  ===========
Setup WNS (ps)           -211.0      -744.6
Setup TNS (ps)           -11,614.5   -368,825.4
Hold WNS (ps)            11.8        11.6
Standard cells           47,958      47,965
Area (um2)               7,596.2     7,803.0
=======================  ==========  ===========

3 Diagnosis
===========

repair_design buffers for slew, capacitance and wire length only. On the high-fanout selects it built long
chains of load buffers in series, 15 of them behind one way-select enable::

  1058.1  _57214_/Y (OA21x2, 17)
  1183.3  wire11157/Y (BUFx6f, 11)
  1224.0  load_slew11156/Y (BUFx4f, 11)
   ...    twelve more load_slew buffers of fanout 9 to 17
  1643.7  load_slew11135/A

The worst endpoint became u_load_pipe.chk_data[124] at -744.6 ps, from the registered reset through that
chain. The buffers of timing-driven placement had been sized and placed against slack, so removing them lost
more than the stray buffers of place-1 cost.

4 Decision
==========

The change is reverted. The placer's buffers stay, and the remaining misses are left to a setup repair at
placement (place-3).
