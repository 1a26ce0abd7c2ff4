#!/usr/bin/env python3
"""Clock-gate and reset-flop probe of a four-state run, from the design's Yosys netlist and the run's VCD."""

import argparse
import json
import re
import sys

COMBINATIONAL = {
    "$not", "$logic_not", "$and", "$or", "$xor", "$xnor", "$logic_and", "$logic_or",
    "$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor", "$mux", "$pmux",
    "$eq", "$ne", "$buf", "$pos",
}
SYNCHRONOUS_RESET = {"$sdff", "$sdffe", "$sdffce"}
RESET_NAME = re.compile(r"(rst_n|resetn|reset_n)$")


def bit_names(module):
    """Visible names of every net bit, as (name, index) pairs."""
    names = {}
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            index = offset + (width - 1 - position if upto else position)
            names.setdefault(bit, []).append((name, index, width))
    return names


def from_reset(bit, drivers, names, depth=8):
    """True when a reset net reaches the bit through combinational cells alone."""
    seen = set()
    frontier = [bit]
    for _ in range(depth):
        following = []
        for current in frontier:
            if current in seen or isinstance(current, str):
                continue
            seen.add(current)
            for name, _, _ in names.get(current, []):
                if RESET_NAME.search(name.split(".")[-1]):
                    return True
            cell = drivers.get(current)
            if cell is None or cell["type"] not in COMBINATIONAL:
                continue
            for port, direction in cell["port_directions"].items():
                if direction == "input":
                    following.extend(cell["connections"][port])
        frontier = following
    return False


def design_probes(path, top):
    """Clock gates by instance, and flops with a synchronous reset by their Q bits."""
    module = json.load(open(path))["modules"][top]
    names = bit_names(module)
    drivers = {}
    for cell in module["cells"].values():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = cell

    gates = {}
    gated_clocks = set()
    for instance, cell in module["cells"].items():
        if cell["type"] == "dmt_clock_gate":
            gates[instance] = cell["connections"]["rst_n"][0]
            gated_clocks.add(cell["connections"]["gated_clk"][0])

    flops = []
    for instance, cell in module["cells"].items():
        if cell["type"] not in SYNCHRONOUS_RESET:
            continue
        if not from_reset(cell["connections"]["SRST"][0], drivers, names):
            continue
        gated = cell["connections"]["CLK"][0] in gated_clocks
        for bit in cell["connections"]["Q"]:
            candidates = sorted(names.get(bit, []), key=lambda item: ("$" in item[0], len(item[0])))
            if not candidates:
                flops.append((f"{instance} (unnamed)", None, gated))
            else:
                flops.append((candidates[0][0], candidates[0][1], gated))
    return gates, flops


def read_vcd(path, prefix, wanted, end_ns):
    """Variables below the prefix and the value changes of the wanted ones, in ns."""
    variables = {}
    scopes = []
    changes = {}
    unit_ns = 1.0
    time_ns = 0.0
    with open(path) as vcd:
        header = True
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if header:
                if words[0] == "$timescale":
                    text = " ".join(words[1:]) if len(words) > 1 else next(vcd).strip()
                    match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
                    unit_ns = int(match.group(1)) * scale[match.group(2)]
                elif words[0] == "$scope":
                    scopes.append(words[2].lstrip("\\"))
                elif words[0] == "$upscope":
                    scopes.pop()
                elif words[0] == "$var":
                    code = words[3]
                    name = ".".join(scopes + [words[4].lstrip("\\")])
                    lsb = 0
                    if len(words) > 6 and words[5].startswith("["):
                        bounds = words[5].strip("[]").split(":")
                        lsb = min(int(bound) for bound in bounds)
                    if name.startswith(prefix + "."):
                        variables[name[len(prefix) + 1:]] = (code, int(words[2]), lsb)
                elif words[0] == "$enddefinitions":
                    header = False
                    wanted_codes = {variables[name][0] for name in wanted if name in variables}
                continue
            token = words[0]
            if token[0] == "#":
                time_ns = int(token[1:]) * unit_ns
                if time_ns > end_ns:
                    break
            elif token[0] in "bBrR":
                if words[1] in wanted_codes:
                    changes.setdefault(words[1], []).append((time_ns, token[1:]))
            elif token[0] in "01xXzZ":
                if token[1:] in wanted_codes:
                    changes.setdefault(token[1:], []).append((time_ns, token[0]))
            elif token == "$dumpoff":
                break
    return variables, changes


def value_at(changes, time_ns):
    value = "x"
    for when, new in changes:
        if when > time_ns:
            break
        value = new
    return value


def bit_of(value, width, index):
    value = value.lower().rjust(width, value[0] if value[0] in "xz" else "0")
    return value[width - 1 - index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--reset-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, default=float("inf"))
    arguments = parser.parse_args()
    label = arguments.top
    failures = 0

    gates, flops = design_probes(arguments.json, arguments.top)
    if not gates:
        print(f"FAIL {label} no clock gate found in the netlist, so the probe cannot run")
        return 1

    wanted = set()
    for instance in gates:
        wanted.update({f"{instance}.rst_n", f"{instance}.gated_clk", f"{instance}.clk"})
    wanted.update(name for name, _, _ in flops)
    variables, changes = read_vcd(arguments.vcd, arguments.prefix, wanted, arguments.end_ns)

    # Clock gates. A gate whose reset input is asserted must pass the clock, and no gated clock
    # may be unknown once the reset has been released.
    tied = 0
    opened = 0
    problems = []
    for instance in sorted(gates):
        missing = [port for port in ("rst_n", "gated_clk", "clk") if f"{instance}.{port}" not in variables]
        if missing:
            problems.append(f"gate {instance}: {', '.join(missing)} not in the waveform")
            continue
        reset = changes.get(variables[f"{instance}.rst_n"][0], [])
        clock = changes.get(variables[f"{instance}.gated_clk"][0], [])
        if isinstance(gates[instance], str):
            tied += 1
        else:
            edges = 0
            previous = "x"
            for when, value in clock:
                if when > arguments.reset_ns:
                    break
                if previous == "0" and value == "1" and value_at(reset, when) == "0":
                    edges += 1
                previous = value
            if edges == 0:
                problems.append(f"gate {instance} passed no clock edge while its reset was asserted")
            else:
                opened += 1
        unknown = [when for when, value in clock if when >= arguments.reset_ns and value in "xXzZ"]
        if value_at(clock, arguments.reset_ns) in "xXzZ":
            unknown.insert(0, arguments.reset_ns)
        if unknown:
            problems.append(f"gate {instance} clock unknown after reset, first at {unknown[0]:.1f} ns")
    for problem in problems[:10]:
        print(f"FAIL {label} {problem}")
    if len(problems) > 10:
        print(f"FAIL {label} {len(problems) - 10} more gate failures")
    failures += len(problems)
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"{verdict} {label} clock gates: {len(gates)} found, {opened} passed the clock while "
          f"their reset was asserted, {tied} have their reset input tied off")

    # Flops with a synchronous reset from a reset net, sampled as the reset port is released
    unknown_flops = []
    absent = set()
    gated_count = 0
    for name, index, gated in flops:
        gated_count += gated
        if index is None or name not in variables:
            absent.add(name)
            continue
        code, width, lsb = variables[name]
        value = value_at(changes.get(code, []), arguments.reset_ns)
        if bit_of(value, width, index - lsb) in "xz":
            unknown_flops.append(f"{name}[{index}]" + (" (gated)" if gated else ""))
    if absent:
        print(f"FAIL {label} {len(absent)} reset flops not in the waveform, for example "
              + ", ".join(sorted(absent)[:5]))
        failures += 1
    if unknown_flops:
        print(f"FAIL {label} {len(unknown_flops)} reset flop bits unknown at reset release, for example "
              + ", ".join(unknown_flops[:8]))
        failures += 1
    else:
        print(f"PASS {label} reset flops: {len(flops)} bits known at reset release, "
              f"{gated_count} of them behind clock gates")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
