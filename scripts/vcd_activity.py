#!/usr/bin/env python3
"""Switching activity of a netlist VCD, written as set_power_activity commands on the driver pins.

The VCD holds the nets of the top netlist module and of each partition
instance. The timer annotates pins, not nets, so each net's toggles and duty
go to the cell output that drives it.
"""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^(){},\s]+)\s*\)")


def cell_outputs(models):
    outputs = {}
    for name, body in re.findall(r"^module (\w+)\s*\((.*?)^endmodule", models.read_text(), re.S | re.M):
        outputs[name] = set(re.findall(r"^\s*output\s+(?:reg\s+|wire\s+)?(\w+)", body, re.M))
    return outputs


# net -> (instance, pin) of its driver, for each module of a netlist
def drivers(netlist, outputs):
    found = {}
    text = netlist.read_text()
    for module, body in re.findall(r"^module (\w+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        nets = found.setdefault(module, {})
        for cell, name, pins in INSTANCE.findall(body):
            if cell not in outputs:
                continue
            name = name[1:] if name.startswith("\\") else name
            for pin, net in CONNECTION.findall(pins):
                if pin in outputs[cell]:
                    nets[net] = (name, pin)
        for net, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+);", body, re.M):
            if source in nets and net not in nets:
                nets[net] = nets[source]
    return found


def read_vcd(path, scopes):
    variables = {}
    stack = []
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                scope = "/".join(stack)
                if scope in scopes:
                    variables.setdefault(code, []).append((scopes[scope], name, width))
            elif words[0] == "$enddefinitions":
                break

        # toggles and time at 1 for every bit of every code
        state = {}
        time = None
        start = None
        for line in vcd:
            if line[0] == "#":
                time = int(line[1:])
                if start is None:
                    start = time
                continue
            if line[0] in "01xz":
                value, code = line[0], line[1:].strip()
                bits = [value]
            elif line[0] == "b":
                text, code = line[1:].split()
                width = variables.get(code, [(None, None, len(text))])[0][2]
                bits = list(text.rjust(width, "0" if text[0] in "01" else text[0]))[::-1]
            else:
                continue
            if code not in variables:
                continue
            entry = state.setdefault(code, [[None, 0, 0, 0] for _ in bits])
            for index, bit in enumerate(bits):
                last, since, toggles, high = entry[index]
                if last == "1":
                    high += time - since
                if last is not None and last != bit and last in "01" and bit in "01":
                    toggles += 1
                entry[index] = [bit, time, toggles, high]
        end = time
    for entry in state.values():
        for record in entry:
            if record[0] == "1":
                record[3] += end - record[1]
    return variables, state, start, end


def pin_pattern(path):
    return re.sub(r"([\[\]])", r"\\\1", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True, type=pathlib.Path)
    parser.add_argument("--scope", required=True, help="scope of the top module in the VCD, as a/b/c")
    parser.add_argument("--netlist", action="append", required=True, type=pathlib.Path)
    parser.add_argument("--models", required=True, type=pathlib.Path)
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    for path in [args.vcd, args.models, *args.netlist]:
        if not path.exists():
            sys.exit(f"vcd_activity: missing {path}")

    outputs = cell_outputs(args.models)
    nets = {}
    for netlist in args.netlist:
        nets.update(drivers(netlist, outputs))
    scopes = {args.scope: ("firn_top", "")}
    for index in range(8):
        scopes[f"{args.scope}/u_part{index}"] = ("firn_part", f"u_part{index}/")

    variables, state, start, end = read_vcd(args.vcd, scopes)
    if start is None or end <= start:
        sys.exit(f"vcd_activity: {args.vcd} holds no time")
    window_ps = end - start
    cycles = window_ps / (1000.0 * args.period_ns)

    lines = [f"# {args.vcd.name}: {window_ps / 1000.0:.1f} ns, {cycles:.0f} cycles of {args.period_ns} ns"]
    annotated = 0
    for code, uses in variables.items():
        entry = state.get(code)
        for (module, prefix), name, width in uses:
            for index in range(width):
                net = name if width == 1 else f"{name}[{index}]"
                driver = nets.get(module, {}).get(net)
                if driver is None:
                    continue
                toggles, high = (entry[index][2], entry[index][3]) if entry else (0, 0)
                activity = toggles / cycles
                duty = high / window_ps
                pin = pin_pattern(f"{prefix}{driver[0]}/{driver[1]}")
                lines.append(f"set_power_activity -pins [get_pins {{{pin}}}] -activity {activity:.6g} -duty {duty:.4f}")
                annotated += 1
    args.out.write_text("\n".join(lines) + "\n")
    print(f"vcd_activity: {annotated} driver pins from {args.vcd.name}, {window_ps / 1000.0:.1f} ns")


if __name__ == "__main__":
    main()
