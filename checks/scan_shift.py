#!/usr/bin/python3
# ----------------------------------------------------------------
# scan_shift.py  Shift simulation through every scan chain
# ----------------------------------------------------------------
"""Usage: checks/scan_shift.py [--scan-en-after NS] TOP CHAINS [--partition PARTITION_CHAINS] NETLIST...

CHAINS is the flow's chain list (build/DESIGN/scan_chains.txt). At the top,
PARTITION_CHAINS gives the chains of u_chan0 to u_chan3, which are the top's
chains 2c and 2c+1.

The clocks run at the 40 ns shift period and rise together. Two capture
edges with scan_en low come first, and scan_en rises NS after the second
(10 ns unless given). The bench asserts the interface's rule for scan_en
(scan_en_settle): a change 5 to 20 ns after a rising edge of every clock,
and the next rising edge of each at least 20 ns after the change."""

import os
import random
import re
import subprocess
import sys

WORK        = os.path.join(os.environ.get("CHECK_DIR", "build/checks"), "scan_shift")
KIT         = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY     = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name) for name in
               ("RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
CLOCK_GATES = "checks/scan_cells.v"
TIME_OUT_S  = 1800
MARGIN      = 256
WINDOW      = 64
PERIOD_NS   = 40
AFTER_NS    = (5.0, 20.0)
AHEAD_NS    = 20.0


class Failure(Exception):
    pass


def read_chains(path):
    """[(scan input bit, scan output bit, flip-flops)] from the flow's chain list.

    Each chain is a line 'chain SCAN_IN SCAN_OUT CLOCK LENGTH' followed by
    its flip-flops, one an indented line."""
    chains = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            if line[0].isspace():
                if not chains:
                    raise Failure(f"{path} line {number} names a flip-flop ahead of any chain")
                continue
            fields = line.split()
            if len(fields) != 5 or fields[0] != "chain" or not fields[4].isdigit():
                raise Failure(f"{path} line {number} is not 'chain SCAN_IN SCAN_OUT CLOCK LENGTH': {line.strip()}")
            chains.append((fields[1], fields[2], int(fields[4])))
    if not chains:
        raise Failure(f"{path} lists no chain")
    return chains


def partition_chains(path):
    """The partition's chains as the top's chains 2c and 2c+1 through u_chan0 to u_chan3."""
    chains = []
    for channel in range(4):
        for scan_in, scan_out, count in read_chains(path):
            found = [re.fullmatch(r"(scan_in|scan_out)\[(\d)\]", name) for name in (scan_in, scan_out)]
            if not all(found) or found[0].group(2) != found[1].group(2) or int(found[0].group(2)) > 1:
                raise Failure(f"{path} chain {scan_in} to {scan_out} is not one of the partition's two")
            bit = 2 * channel + int(found[0].group(2))
            chains.append((f"scan_in[{bit}]", f"scan_out[{bit}]", count))
    return chains


def read_ports(top, netlists):
    """{port: (direction, msb, lsb)} of the top module, from whichever netlist holds it."""
    for path in netlists:
        with open(path) as stream:
            text = stream.read()
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\bendmodule\b", text, re.S)
        if not match:
            continue
        ports = {}
        body = re.sub(r"//[^\n]*", "", match.group(1))
        for direction, msb, lsb, names in re.findall(
                r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body):
            for name in names.split(","):
                name = name.strip()
                if name:
                    ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        if not ports:
            raise Failure(f"no port declarations of {top} in {path}")
        return ports
    raise Failure(f"no netlist defines module {top}")


def port_bit(ports, name, direction):
    match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", name)
    if not match or match.group(1) not in ports or ports[match.group(1)][0] != direction:
        raise Failure(f"{name} is no {direction} of the design")
    return name


def write_bench(top, ports, chains, cycles, scan_en_after):
    """The bench applies one pattern word per cycle and records the scan outputs before each edge.

    Two capture edges with scan_en low come ahead of the shift, and scan_en
    rises scan_en_after ns after the second of them."""
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    for name, (direction, msb, lsb) in sorted(ports.items()):
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {'reg ' if direction == 'input' else 'wire'} {width}{name};")
    lines.append(f"  reg [{len(chains) - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer record;")
    lines.append("  realtime scan_en_changed;")
    lines.append("  integer scan_en_changes = 0;")
    connections = ", ".join(f".{name}({name})" for name in sorted(ports))
    lines += ["", f"  {top} dut ({connections});", "", "  initial begin"]

    # Shift mode holds scan_mode high, the resets inactive and every
    # functional input low. scan_en starts low for the capture edges.
    clocks = []
    for name, (direction, msb, lsb) in sorted(ports.items()):
        if direction != "input":
            continue
        if name.startswith("clk"):
            clocks.append(name)
            value = "'0"
        elif name == "scan_mode":
            value = "'1"
        elif name == "scan_en":
            value = "'0"
        elif name.startswith("rst") and name.endswith("_n"):
            value = "'1"
        else:
            value = "'0"
        lines.append(f"    {name} = {value};")
    if not clocks:
        raise Failure(f"{top} has no clock input (clk*)")

    if "scan_en" not in ports or ports["scan_en"][0] != "input":
        raise Failure(f"{top} has no scan_en input")
    lines.append(f'    $readmemb("pattern.mem", pattern);')
    lines.append('    record = $fopen("shift.out", "w");')

    # Capture edges, then scan_en at the shift period's rule
    half = PERIOD_NS // 2
    for edge in range(2):
        lines.append(f"    #{half};")
        lines += [f"    {clock} = 1'b1;" for clock in clocks]
        if edge == 0:
            lines.append(f"    #{half};")
            lines += [f"    {clock} = 1'b0;" for clock in clocks]
    lines.append(f"    #{scan_en_after};")
    lines.append("    scan_en = 1'b1;")
    lines.append(f"    #{half - scan_en_after};")
    lines += [f"    {clock} = 1'b0;" for clock in clocks]
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for index, (scan_in, _, _) in enumerate(chains):
        lines.append(f"      {scan_in} = pattern[cycle][{index}];")
    lines.append("      #10;")
    outputs = ", ".join(scan_out for _, scan_out, _ in chains)
    lines.append(f'      $fdisplay(record, "%b", {{{outputs}}});')
    lines.append("      #10;")
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append("      #20;")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["    end", "    $fclose(record);", '    $display("SHIFT DONE");', "    $finish;", "  end", ""]

    # scan_en_settle: each change of scan_en comes AFTER_NS after the last
    # rising edge of every clock, and AHEAD_NS ahead of the next one.
    low, high = AFTER_NS
    for clock in clocks:
        lines += [f"  realtime rose_{clock} = -1.0;",
                  f"  reg judged_{clock} = 1'b1;",
                  f"  always @(posedge {clock}) begin",
                  f"    rose_{clock} = $realtime;",
                  f"    if (!judged_{clock} && $realtime > scan_en_changed) begin",
                  f"      judged_{clock} = 1'b1;",
                  f"      if ($realtime - scan_en_changed < {AHEAD_NS:.1f})",
                  f'        $display("SCAN_EN FAIL scan_en_settle: {clock} rises %0.3f ns after a change of scan_en, '
                  f'{AHEAD_NS:.1f} ns needed", $realtime - scan_en_changed);',
                  "      else",
                  f'        $display("SCAN_EN AHEAD {clock} %0.3f ns", $realtime - scan_en_changed);',
                  "    end",
                  "  end"]
    lines += ["  always @(scan_en)",
              "    if ($realtime > 0) begin",
              "      scan_en_changed = $realtime;",
              "      scan_en_changes = scan_en_changes + 1;"]
    for clock in clocks:
        lines += [f"      judged_{clock} = 1'b0;",
                  f"      if (rose_{clock} < 0.0 || $realtime - rose_{clock} < {low:.1f} || $realtime - rose_{clock} > {high:.1f})",
                  f'        $display("SCAN_EN FAIL scan_en_settle: scan_en changes %0.3f ns after {clock} rose, '
                  f'{low:.0f} to {high:.0f} ns needed", $realtime - rose_{clock});',
                  "      else",
                  f'        $display("SCAN_EN AFTER {clock} %0.3f ns", $realtime - rose_{clock});']
    lines += ["    end"]
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def measure(applied, seen):
    """(length, inverted) of the smallest delay at which the output repeats the input, or None."""
    cycles = len(applied)
    inverse = applied.translate(str.maketrans("01", "10"))
    for delay in range(0, cycles - WINDOW + 1):
        if seen[delay:] == applied[:cycles - delay]:
            return delay, False
        if seen[delay:] == inverse[:cycles - delay]:
            return delay, True
    return None


def simulate(top, chains_paths, netlists, scan_en_after=10):
    for path in chains_paths + [CLOCK_GATES, LIBERTY] + SRAM_MODELS + netlists:
        if not os.path.isfile(path):
            raise Failure(f"missing input {path}")
    chains = read_chains(chains_paths[0])
    if len(chains_paths) == 2:
        chains = sorted(partition_chains(chains_paths[1]) + chains,
                        key=lambda chain: int(re.sub(r"\D", "", chain[0]) or 0))
    ports = read_ports(top, netlists)
    for scan_in, scan_out, _ in chains:
        port_bit(ports, scan_in, "input")
        port_bit(ports, scan_out, "output")

    # Cell models
    # The kit's own models change Q in the same time step as the clock edge,
    # so a flip-flop behind clock buffers can race its neighbour in a
    # zero-delay simulation. Models built from the Liberty assign Q with
    # non-blocking assignments, which keeps the shift exact.
    os.makedirs(WORK, exist_ok=True)
    models = os.path.join(WORK, "cells.v")
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {models}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"yosys could not build the cell models: {result.stderr.strip()[:200]}")

    # Bench and pattern
    cycles = 2 * max(count for _, _, count in chains) + MARGIN
    generator = random.Random(1)
    applied = ["".join(generator.choice("01") for _ in range(cycles)) for _ in chains]
    with open(os.path.join(WORK, "pattern.mem"), "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(applied[index][cycle] for index in reversed(range(len(chains)))) + "\n")
    bench = os.path.join(WORK, "scan_shift_tb.sv")
    with open(bench, "w") as stream:
        stream.write(write_bench(top, ports, chains, cycles, scan_en_after))

    # Simulation
    binary = os.path.join(WORK, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", binary, bench, models, CLOCK_GATES] + \
        SRAM_MODELS + netlists
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(WORK, "build.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        raise Failure(f"Icarus could not build the simulation: {'; '.join(errors[:3]) or 'see ' + WORK + '/build.log'}")
    record = os.path.join(WORK, "shift.out")
    if os.path.exists(record):
        os.remove(record)
    try:
        result = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=WORK, capture_output=True, text=True,
                                timeout=TIME_OUT_S)
    except subprocess.TimeoutExpired:
        raise Failure(f"time-out after {TIME_OUT_S} s")
    with open(os.path.join(WORK, "sim.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0 or "SHIFT DONE" not in result.stdout or not os.path.exists(record):
        raise Failure(f"the simulation ended early (exit {result.returncode}, {WORK}/sim.log)")
    # scan_en_settle must have judged the change at every clock, and passed
    output = result.stdout.splitlines()
    settle_failures = [line for line in output if line.startswith("SCAN_EN FAIL")]
    if settle_failures:
        raise Failure(f"scan_en against the clocks ({settle_failures[0][13:]})")
    clock_count = sum(1 for name, (direction, _, _) in ports.items() if direction == "input" and name.startswith("clk"))
    for kind in ("AFTER", "AHEAD"):
        judged = [line.split()[2:] for line in output if line.startswith(f"SCAN_EN {kind} ")]
        if len(judged) != clock_count:
            raise Failure(f"scan_en_settle judged {len(judged)} clocks {kind.lower()} the change of scan_en for {clock_count}")
        for clock, value, _ in judged:
            if kind == "AFTER":
                print(f"scan_en_settle: scan_en rose {value} ns after {clock}")
            else:
                print(f"scan_en_settle: {clock} rose {value} ns after scan_en")
    with open(record) as stream:
        words = [line.strip() for line in stream if line.strip()]
    if len(words) != cycles or any(len(word) != len(chains) for word in words):
        raise Failure(f"{record} holds {len(words)} words for {cycles} cycles")
    seen = ["".join(word[index] for word in words) for index in range(len(chains))]

    # Lengths
    failures = []
    total = 0
    for index, (scan_in, scan_out, count) in enumerate(chains):
        found = measure(applied[index], seen[index])
        if found is None:
            text = f"broken, the output never repeats the input (last bits {seen[index][-16:]})"
            failures.append(f"{scan_in} broken")
        else:
            length, inverted = found
            total += length
            text = f"{length} flip-flops{', inverted' if inverted else ''}, the flow reports {count}"
            if length == 0:
                failures.append(f"{scan_in} has no flip-flop")
            elif length != count:
                failures.append(f"{scan_in} has {length} flip-flops for {count}")
        print(f"chain {scan_in:12s} to {scan_out:13s} {text}")
    return chains, total, failures, cycles


def main(arguments):
    if len(arguments) < 3:
        print(__doc__)
        return 2
    scan_en_after = 10
    if arguments and arguments[0] == "--scan-en-after":
        if len(arguments) < 2 or not arguments[1].isdigit() or not 1 <= int(arguments[1]) < PERIOD_NS // 2:
            print(__doc__)
            return 2
        scan_en_after = int(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 3:
        print(__doc__)
        return 2
    top, chains_paths, netlists = arguments[0], [arguments[1]], arguments[2:]
    if netlists[0] == "--partition":
        if len(netlists) < 3:
            print(__doc__)
            return 2
        chains_paths.append(netlists[1])
        netlists = netlists[2:]
    try:
        chains, total, failures, cycles = simulate(top, chains_paths, netlists, scan_en_after)
    except (Failure, OSError) as error:
        print(f"scan_shift {top}: FAIL, {error}")
        return 1
    if failures:
        print(f"scan_shift {top}: FAIL, {'; '.join(failures)} ({cycles} shift cycles)")
        return 1
    print(f"scan_shift {top}: PASS, {len(chains)} chains shift, {total} flip-flops as the flow reports ({cycles} shift cycles)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
