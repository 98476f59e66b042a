#!/usr/bin/env python3
"""Switching activity of a netlist VCD, as set_power_activity commands on every pin of each dumped net."""

import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
SCALES = {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 10**3, "ps": 1, "fs": 10**-3}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith("//") and not token.startswith("/*"):
            yield token


# a bit or a whole vector of a declared net, most significant bit first
def expand(name, select, widths):
    if select is None:
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]
    if len(select) == 1:
        return [f"{name}[{select[0]}]"]
    high, low = select
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.pins = {}
        self.constants = {}
        self.children = []
        self.cells = []


# Read modules as a stream of tokens: declarations, assigns and instances.
# Connections are (pin, [net bits]); every instance is kept and sorted into
# leaf cells and hierarchy once all netlists are read.
def read_netlist(path, modules):
    stream = list(tokens(path.read_text()))
    position = 0
    module = None

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def peek():
        return stream[position] if position < len(stream) else ""

    def expression():
        if peek() == "{":
            take()
            bits = []
            while peek() != "}":
                if peek() == ",":
                    take()
                    continue
                bits.extend(expression())
            take()
            return bits
        first = take()
        if "'" in first or first.isdigit():
            return [first]
        name = plain(first)
        select = None
        if peek() == "[":
            take()
            high = int(take())
            select = [high]
            if peek() == ":":
                take()
                select.append(int(take()))
            take()
        return expand(name, select, module.widths)

    while position < len(stream):
        word = take()
        if word == "module":
            module = Module(plain(take()))
            modules[module.name] = module
            while take() != ";":
                pass
        elif word == "endmodule":
            module = None
        elif module is None:
            continue
        elif word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            width = None
            if peek() == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = (high, low)
            while True:
                name = plain(take())
                if width is not None:
                    module.widths[name] = width
                separator = take()
                if separator == ";":
                    break
        elif word == "assign":
            left = expression()
            take()
            right = expression()
            take()
            module.cells.append(("=", None, [(None, left + right)]))
        else:
            cell = plain(word)
            if peek() == "#":
                depth = 0
                while True:
                    token = take()
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
            instance = plain(take())
            take()
            connections = []
            while peek() != ")":
                token = take()
                if token == ",":
                    continue
                if token != ".":
                    sys.exit(f"vcd_activity: {path}: unexpected '{token}' in {instance}")
                pin = plain(take())
                take()
                bits = [] if peek() == ")" else expression()
                take()
                connections.append((pin, bits))
            take()
            if take() != ";":
                sys.exit(f"vcd_activity: {path}: no ';' after {instance}")
            module.cells.append((cell, instance, connections))


# Sort instances: a cell that no netlist defines is a leaf. Assigned nets
# join into one group, so a pin on either name gets the dumped value.
def sort_cells(modules):
    for module in modules.values():
        alias = {}

        def root(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for cell, instance, connections in module.cells:
            if cell == "=":
                bits = connections[0][1]
                half = len(bits) // 2
                for left, right in zip(bits[:half], bits[half:]):
                    if "'" not in right and "'" not in left:
                        alias[root(left)] = root(right)
        module.alias = {net: root(net) for net in alias}
        for cell, instance, connections in module.cells:
            if cell == "=":
                continue
            if cell in modules:
                module.children.append((cell, instance))
                continue
            for pin, bits in connections:
                for index, net in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if "'" in net:
                        module.constants[f"{instance}/{name}"] = net
                    else:
                        module.pins.setdefault(module.alias.get(net, net), []).append(f"{instance}/{name}")
        module.cells = None


def read_vcd(path, scopes):
    variables = {}
    stack = []
    timescale = None
    seen = set()
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if timescale is not None and timescale[-1:] != ["$end"]:
                timescale.extend(words)
            elif words[0] == "$timescale":
                timescale = words[1:]
            elif words[0] == "$scope":
                stack.append(plain(words[2]))
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], plain(words[4])
                scope = "/".join(stack)
                seen.add(scope)
                if scope not in scopes:
                    continue
                low = 0
                if len(words) > 6 and words[5].startswith("["):
                    bounds = words[5].strip("[]").split(":")
                    low = int(bounds[-1])
                    if len(bounds) == 2 and int(bounds[0]) < low:
                        sys.exit(f"vcd_activity: {path}: ascending range of {name} not handled")
                variables.setdefault(code, []).append((scopes[scope], name, width, low))
            elif words[0] == "$enddefinitions":
                break
        scale = None
        match = re.fullmatch(r"(\d+)\s*([munpf]?s)", "".join(timescale[:-1]) if timescale else "")
        if match:
            scale = int(match.group(1)) * SCALES[match.group(2)]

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
            if line[0] in "01xzXZ":
                value, code = line[0].lower(), line[1:].strip()
                bits = [value]
            elif line[0] in "bB":
                text, code = line[1:].split()
                if code not in variables:
                    continue
                width = variables[code][0][2]
                text = text.lower()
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
    return variables, state, start, time, scale, seen


# The netlist run writes its bench run and window beside the dump (NAME.window).
def read_window(path):
    if not path.exists():
        sys.exit(f"vcd_activity: missing {path}, which gives the window of the run")
    window = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        window[key] = value.strip()
    for key in ("run", "from_ns", "to_ns"):
        if not window.get(key):
            sys.exit(f"vcd_activity: {path} gives no {key}")
    return window


def pin_pattern(path):
    return re.sub(r"([\[\]])", r"\\\1", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True, type=pathlib.Path)
    parser.add_argument("--scope", required=True, help="scope of the top module in the VCD, as a/b/c")
    parser.add_argument("--netlist", action="append", required=True, type=pathlib.Path)
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    window_file = args.vcd.with_suffix(".window")
    for path in [args.vcd, *args.netlist]:
        if not path.exists():
            sys.exit(f"vcd_activity: missing {path}")
    window = read_window(window_file)
    from_ps = round(float(window["from_ns"]) * 1000)
    to_ps = round(float(window["to_ns"]) * 1000)

    modules = {}
    for netlist in args.netlist:
        read_netlist(netlist, modules)
    sort_cells(modules)
    children = {child for module in modules.values() for child, _ in module.children}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        sys.exit(f"vcd_activity: the netlists have {len(tops)} top modules ({' '.join(tops)}), one expected")

    # each scope of the dump, as (module, path prefix in the timer)
    scopes = {}
    pending = [(args.scope, tops[0], "")]
    while pending:
        scope, name, prefix = pending.pop()
        scopes[scope] = (name, prefix)
        for cell, instance in modules[name].children:
            pending.append((f"{scope}/{instance}", cell, f"{prefix}{instance}/"))

    variables, state, start, last, scale, seen = read_vcd(args.vcd, scopes)
    if scale is None:
        sys.exit(f"vcd_activity: {args.vcd} gives no $timescale")
    if start is None:
        sys.exit(f"vcd_activity: {args.vcd} holds no time")
    missing = sorted(scope for scope in scopes if scope not in seen)
    if start * scale != from_ps:
        sys.exit(f"vcd_activity: {args.vcd} starts at {start * scale / 1000:.3f} ns, the window at {from_ps / 1000:.3f} ns")
    end = to_ps // scale
    if last > end:
        sys.exit(f"vcd_activity: {args.vcd} runs to {last * scale / 1000:.3f} ns, past the window's end")
    for entry in state.values():
        for record in entry:
            if record[0] == "1":
                record[3] += end - record[1]
    window_ps = to_ps - from_ps
    cycles = window_ps / (1000.0 * args.period_ns)

    source = (f"netlist run {window['run']}, {window['from_ns']} to {window['to_ns']} ns "
              f"({cycles:.0f} cycles of {args.period_ns} ns), {args.vcd.name}")
    lines = [f"# {source}", f"set power_activity_source {{{source}}}", f"set power_activity_period_ns {args.period_ns}"]
    # Loads and clock pins get the net's activity as well as its driver, so
    # the timer propagates nothing and its count of annotated pins is ours.
    annotated = {}
    done = set()
    for code, uses in variables.items():
        entry = state.get(code)
        for (module, prefix), name, width, low in uses:
            for index in range(width):
                net = name if width == 1 and low == 0 and name not in modules[module].widths else f"{name}[{low + index}]"
                net = modules[module].alias.get(net, net)
                pins = modules[module].pins.get(net)
                if not pins or (prefix, net) in done:
                    continue
                done.add((prefix, net))
                toggles, high = (entry[index][2], entry[index][3] * scale) if entry else (0, 0)
                activity = toggles / cycles
                duty = high / window_ps
                patterns = " ".join(pin_pattern(prefix + pin) for pin in pins)
                lines.append(f"set_power_activity -pins [get_pins {{{patterns}}}] -activity {activity:.6g} -duty {duty:.4f}")
                annotated[prefix] = annotated.get(prefix, 0) + len(pins)

    # pins tied to a constant
    for scope, (module, prefix) in scopes.items():
        for pin, value in modules[module].constants.items():
            duty = 0 if value.rstrip("_")[-1] == "0" else 1
            lines.append(f"set_power_activity -pins [get_pins {{{pin_pattern(prefix + pin)}}}] -activity 0 -duty {duty}")
            annotated[prefix] = annotated.get(prefix, 0) + 1

    args.out.write_text("\n".join(lines) + "\n")
    for scope, (module, prefix) in sorted(scopes.items()):
        total = sum(len(pins) for pins in modules[module].pins.values()) + len(modules[module].constants)
        print(f"vcd_activity: {scope} ({module}): {annotated.get(prefix, 0)} of {total} pins from {args.vcd.name}")
    if missing:
        print(f"vcd_activity: {args.vcd.name} has no scope {', '.join(missing)}")


if __name__ == "__main__":
    main()
