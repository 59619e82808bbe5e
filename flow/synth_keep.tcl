# ------------------------------------------------------------------
# synth_keep.tcl   Keep every RTL register through synthesis
# ------------------------------------------------------------------

# Sourced by the flow's synthesis after the design is read
# (SYNTH_CANONICALIZE_TCL). Yosys otherwise merges registers that
# hold equal values, within one register (opt_dff, wreduce) and
# across registers (opt_merge), so that some RTL registers have no
# flip-flop of their own in the netlist and the RTL-to-layout
# comparison cannot pair them. The processes are turned into
# flip-flops here, each flip-flop is split into single bits and
# marked keep, which opt_merge and opt_clean respect. State machines
# keep their RTL encoding through SYNTH_ARGS -nofsm (config.mk).
#
# The front end reads an unpacked register array (the store buffer's
# way[16] and select_q[16], for instance) as a memory. Left to the
# flow, the memory passes widen and transpose it before mapping it to
# flip-flops, whose names then no longer say which element and bit
# they hold (way[0][5] for bit 0 of element 5). Mapping the arrays here,
# before any memory pass, names each flip-flop as the RTL does:
# way[5][0] is bit 0 of element 5.

yosys proc
yosys memory_collect
yosys memory_map
set ff_types {t:$dff t:$dffe t:$adff t:$adffe t:$aldff t:$aldffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre}
yosys simplemap {*}$ff_types
yosys setattr -set keep 1 {t:$_*DFF*_} {t:$_SDFF*_} {t:$_ALDFF*_}
yosys select -assert-none {*}$ff_types
