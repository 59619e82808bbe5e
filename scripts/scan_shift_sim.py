#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift_sim.py   Scan shift simulation of the chains
# ------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
BENCH = REPO / "scripts" / "scan_shift_tb.sv"
CLOCK_GATE = REPO / "sim" / "cells" / "ICGx1_ASAP7_75t_L.sv"
MACRO_MODELS = sorted((REPO / "sim" / "macros").glob("*.sv"))

TOP = "flounder_l1d"
KIT_SUFFIX = "_ASAP7_75t_R"
NETLIST_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")

# Clock to output of every kit flop and latch, in ns. The kit models
# switch in zero time, and a clock through a gate or tree buffers
# reaches its flops delta cycles after clk. Without the delay, a flop
# behind twelve buffers took the new value of its neighbour in the
# chain, although the placed netlist passes either way.
CLOCK_TO_OUTPUT = "0.020"

# Bits compared after a chain has flushed, beyond its own length.
EXTRA_BITS = 256


class ScanError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise ScanError(f"{command[0]} exited with {result.returncode}, see {log}")


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


# ==================================================================
# Netlist from the database
# ==================================================================

WRITE_NETLIST = """\
set_thread_count 1
read_db $::env(SCAN_DB)

# physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
"""


def write_netlist(database, netlist, work, timeout):
    if not database.is_file():
        raise ScanError(f"no database {database}")
    script = work / "write_netlist.tcl"
    script.write_text(WRITE_NETLIST)
    os.environ["SCAN_DB"] = str(database)
    os.environ["SCAN_NETLIST"] = str(netlist)
    if netlist.exists():
        netlist.unlink()
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / "write_netlist.log", timeout)
    if not netlist.is_file():
        raise ScanError(f"openroad wrote no netlist, see {work / 'write_netlist.log'}")


# ==================================================================
# Netlist and chain list
# ==================================================================

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\(", re.M)


def read_netlist(netlist):
    text = netlist.read_text()
    module = re.search(rf"^module\s+{TOP}\b(.*?)^endmodule", text, re.M | re.S)
    if module is None:
        raise ScanError(f"{netlist} has no module {TOP}")
    body = module.group(1)
    ports = [(kind, int(msb) if msb else None, int(lsb) if lsb else None, name)
             for kind, msb, lsb, name in PORT.findall(body)]
    instances = [(master, plain_name(name)) for master, name in INSTANCE.findall(body)]
    if not instances:
        raise ScanError(f"{netlist} has no instances")
    return ports, instances


def read_chains(chain_file):
    if not chain_file.is_file():
        raise ScanError(f"no chain list {chain_file}")
    chains = {}
    for number, line in enumerate(chain_file.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ScanError(f"{chain_file}:{number}: cannot read '{line}'")
        chain, position, name = int(fields[0]), int(fields[1]), plain_name(fields[2])
        members = chains.setdefault(chain, [])
        if position != len(members) + 1:
            raise ScanError(f"{chain_file}:{number}: chain {chain} position {position} out of order")
        members.append(name)
    if not chains:
        raise ScanError(f"{chain_file} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        raise ScanError(f"{chain_file} numbers its chains {sorted(chains)}")
    return [chains[chain] for chain in range(len(chains))]


# ==================================================================
# Cell models
# ==================================================================

UNIT = re.compile(r"^(module|primitive)\s+(\w+)\b.*?^end(?:module|primitive)\b", re.M | re.S)
TIMING = re.compile(r"^\s*// Timing$.*?^\s*endspecify$\n", re.M | re.S)
OUTPUT_GATE = re.compile(r"^(\s*(?:buf|not))(\s*\((?:Q|QN),)", re.M)


def simulation_model(master, source):
    model = re.sub(r"^module\s+\w+", f"module {master}", source, count=1)

    # The timing section takes a third of the run and does nothing
    # without timing checks. Its $setuphold checks drove the delayed
    # copies of the inputs, so the function reads the inputs instead.
    model, count = TIMING.subn("", model)
    if count != 1:
        raise ScanError(f"kit model of {master}: found {count} timing sections, expected one")
    inputs = set(re.findall(r"\w+", " ".join(re.findall(r"^\s*input\s+([^;]*);", model, re.M))))
    for name in inputs:
        model = re.sub(rf"\bdelayed_{name}\b", name, model)
    model = re.sub(r"^\s*wire\s+([^;]*);\n",
                   lambda match: "" if set(re.findall(r"\w+", match.group(1))) <= inputs else match.group(0),
                   model, flags=re.M)
    for name in set(re.findall(r"\bdelayed_\w+", model)):
        if not re.search(rf"\(\s*{name}\s*,", model):
            raise ScanError(f"kit model of {master}: {name} is not driven")

    # clock to output of flops and latches, none on a gated clock
    model, count = OUTPUT_GATE.subn(rf"\1 #({CLOCK_TO_OUTPUT})\2", model)
    if re.search(r"\baltos_dff", model) and count != 1:
        raise ScanError(f"kit model of {master}: found {count} output gates, expected one")
    return model


def read_kit_models(kit):
    files = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        raise ScanError(f"no cell models in {kit}")
    modules, primitives = {}, {}
    for path in files:
        for unit in UNIT.finditer(path.read_text()):
            kind, name = unit.group(1), unit.group(2)
            table = modules if kind == "module" else primitives
            table.setdefault(name, unit.group(0))
    return modules, primitives


def write_models(masters, kit, models_file):
    """Writes the kit's model of each master under the netlist's name and
    returns the names of the storage cells."""
    modules, primitives = read_kit_models(kit)
    own = {CLOCK_GATE.stem} | {path.stem for path in MACRO_MODELS}
    text = ["// Written by scripts/scan_shift_sim.py from the kit's RVT models", "`timescale 1ns/1ps", ""]
    text += list(primitives.values())
    storage = set()
    missing = []
    for master in sorted(masters - own):
        suffix = next((suffix for suffix in NETLIST_SUFFIXES if master.endswith(suffix)), None)
        source = modules.get(master[:-len(suffix)] + KIT_SUFFIX) if suffix else None
        if source is None:
            missing.append(master)
            continue
        if re.search(r"\baltos_(dff|latch)", source) and not master.startswith("ICG"):
            storage.add(master)
        text += ["", simulation_model(master, source)]
    if missing:
        raise ScanError(f"no model for {', '.join(missing)}")
    models_file.write_text("\n".join(text) + "\n")
    return storage


# ==================================================================
# Bench inputs
# ==================================================================

def write_instance(ports, reset_level, instance_file):
    """Ties every input to a fixed level and leaves outputs other than
    scan_out open."""
    names = {name for _, _, _, name in ports}
    for name in ("clk", "scan_en", "scan_in", "scan_out"):
        if name not in names:
            raise ScanError(f"{TOP} has no port {name}")
    lines = [f"// Written by scripts/scan_shift_sim.py, resets held at {reset_level}", f"{TOP} dut ("]
    connections = []
    for kind, _, _, name in ports:
        if name in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"  .{name}({name})")
        elif kind == "input" and name.endswith("rst_n"):
            connections.append(f"  .{name}(reset_n)")
        elif kind == "input":
            connections.append(f"  .{name}('0)")
        elif kind == "output":
            connections.append(f"  .{name}()")
        else:
            raise ScanError(f"{TOP} port {name} is an inout")
    lines.append(",\n".join(connections))
    lines.append(");")
    instance_file.write_text("\n".join(lines) + "\n")


def write_patterns(chain_count, cycles, pattern_file):
    """Runs of 1 to 31 equal bits, the lengths drawn from a seed of each
    chain, so that no stuck, cut, shifted or crossed chain can give the
    stream that its own input expects. Long runs keep the functional
    logic quiet, which more than halves the run against random bits."""
    streams = []
    for chain in range(chain_count):
        generator = random.Random(1000 + chain)
        bits = []
        level = chain % 2
        while len(bits) < cycles:
            bits += [str(level)] * generator.randint(1, 31)
            level ^= 1
        streams.append("".join(bits[:cycles]))
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(streams[chain][cycle] for chain in reversed(range(chain_count))) + "\n")
    return streams


# ==================================================================
# Verdict
# ==================================================================

def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def explain(output, streams, cycles):
    """Names the input and delay that the tail of an output follows."""
    tail = output[cycles - EXTRA_BITS:]
    if set(tail) <= {"0"} or set(tail) <= {"1"}:
        return f"stuck at {tail[0]}"
    if not set(tail) <= {"0", "1"}:
        return "unknown value"
    for source, stream in enumerate(streams):
        for inverted, text in ((0, stream), (1, invert(stream))):
            index = text.find(tail)
            while index >= 0:
                delay = cycles - EXTRA_BITS - index
                if delay % 2 == inverted:
                    return f"scan_in[{source}] after {delay}"
                index = text.find(tail, index + 1)
    return "no input"


def judge(chains, streams, trace, cycles):
    failed = 0
    print(f"{'chain':<7}{'length':>8}   {'result':<7}{'seen'}")
    for chain, members in enumerate(chains):
        length = len(members)
        output = "".join(line[len(chains) - 1 - chain] for line in trace)
        expected = streams[chain][:cycles - length]
        if length % 2:
            expected = invert(expected)
        if output[length:] == expected:
            print(f"{chain:<7}{length:>8}   {'PASS':<7}scan_in[{chain}] after {length}")
        else:
            failed += 1
            first = next(cycle for cycle in range(length, cycles) if output[cycle] != expected[cycle - length])
            print(f"{chain:<7}{length:>8}   {'FAIL':<7}{explain(output, streams, cycles)}, first wrong bit at cycle {first}")
    return failed


# ==================================================================
# Main
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description="Flushes a pattern through every scan chain of a netlist.")
    parser.add_argument("--db", type=Path, help="database to write the netlist from")
    parser.add_argument("--netlist", type=Path, help="netlist to simulate instead of one written from --db")
    parser.add_argument("--chains", type=Path, required=True, help="chain list of the scan stitching")
    parser.add_argument("--work", type=Path, required=True, help="folder for the run")
    parser.add_argument("--reset-level", type=int, choices=(0, 1), default=1, help="level of rst_n and axi_rst_n")
    parser.add_argument("--timeout", type=int, default=900, help="limit for each tool, in seconds")
    arguments = parser.parse_args()
    if (arguments.db is None) == (arguments.netlist is None):
        raise ScanError("give exactly one of --db and --netlist")

    start = time.monotonic()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7" / "verilog" / "stdcell"

    # netlist
    if arguments.db is not None:
        netlist = work / f"{TOP}.v"
        write_netlist(arguments.db.resolve(), netlist, work, arguments.timeout)
    else:
        netlist = arguments.netlist.resolve()
        if not netlist.is_file():
            raise ScanError(f"no netlist {netlist}")
    ports, instances = read_netlist(netlist)
    chains = read_chains(arguments.chains)
    print(f"netlist {netlist}, {len(instances)} cells")
    print(f"chains  {arguments.chains}, {len(chains)} chains, {sum(len(chain) for chain in chains)} flops")

    scan_in = next((port for port in ports if port[3] == "scan_in"), None)
    if scan_in is None or scan_in[1] is None or scan_in[1] - scan_in[2] + 1 != len(chains):
        raise ScanError(f"scan_in of {TOP} does not match {len(chains)} chains")

    # models and storage cells
    masters = {master for master, _ in instances}
    storage = write_models(masters, kit, work / "cell_models.v")
    problems = []
    listed = {}
    for chain, members in enumerate(chains):
        for name in members:
            if name in listed:
                problems.append(f"{name} is listed in chains {listed[name]} and {chain}")
            listed[name] = chain
    flops = {name: master for master, name in instances if master in storage}
    for name, master in sorted(flops.items()):
        if not master.startswith("SDF"):
            problems.append(f"{name} is a {master}, which cannot shift")
        elif name not in listed:
            problems.append(f"{name} is in no chain")
    for name in sorted(set(listed) - set(flops)):
        problems.append(f"{name} is listed but is no flop of the netlist")
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if len(problems) > 20:
        print(f"FAIL and {len(problems) - 20} more")

    # bench
    longest = max(len(members) for members in chains)
    cycles = 2 * longest + EXTRA_BITS
    write_instance(ports, arguments.reset_level, work / "scan_shift_dut.svh")
    streams = write_patterns(len(chains), cycles, work / "patterns.txt")
    trace_file = work / "scan_out.txt"
    if trace_file.exists():
        trace_file.unlink()
    print(f"shift   {cycles} cycles at 10 ns, scan_en 1, rst_n and axi_rst_n {arguments.reset_level}, other inputs 0")

    # simulation
    image = work / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", "-I", str(work),
                       f"-Pscan_shift_tb.CHAINS={len(chains)}", f"-Pscan_shift_tb.CYCLES={cycles}",
                       f"-Pscan_shift_tb.RESET_LEVEL={arguments.reset_level}",
                       str(BENCH), str(work / "cell_models.v"), str(CLOCK_GATE),
                       *[str(path) for path in MACRO_MODELS], str(netlist)]
    run(compile_command, work / "compile.log", arguments.timeout)
    run(["vvp", "-n", str(image), f"+patterns={work / 'patterns.txt'}", f"+trace={trace_file}"],
        work / "simulate.log", arguments.timeout)
    if not trace_file.is_file():
        raise ScanError(f"the bench wrote no trace, see {work / 'simulate.log'}")
    trace = trace_file.read_text().split()
    if len(trace) != cycles or any(len(line) != len(chains) for line in trace):
        raise ScanError(f"{trace_file} holds {len(trace)} of {cycles} cycles")
    trace = [line.lower().replace("z", "x") for line in trace]

    failed = judge(chains, streams, trace, cycles)
    print(f"time    {time.monotonic() - start:.0f} s")
    if failed or problems:
        print("SCAN FAIL")
        return 1
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print(f"ERROR {error}")
        print("SCAN FAIL")
        sys.exit(1)
