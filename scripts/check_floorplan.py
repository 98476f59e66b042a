#!/usr/bin/env python3
"""Holds a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

TARGET_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.05
TARGET_ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
LEAST_HALO_UM = 2.0
MAX_CHAIN_FLOPS = 800
TOP_LAYER = 6
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, passed, text):
        print(("ok    " if passed else "FAIL  ") + text)
        if not passed:
            self.items.append(text)


def read_text(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: missing input {path}")
    with open(path) as handle:
        return handle.read()


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def tcl_settings(paths):
    settings = {}
    for path in paths:
        for line in read_text(path).splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"check_floorplan: the DEF has no {name} section")
    return [item for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    text = read_text(path)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + count_y * step_y) / units))
    components = {}
    for item in section(text, "COMPONENTS"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)
        else:
            name, master = item.split()[1:3]
            components[name] = (master, None, None, None)
    pins = {}
    for item in section(text, "PINS"):
        words = item.split()
        name = words[1]
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item)
        net = re.search(r"\+ NET (\S+)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "net": net.group(1) if net else name,
        }
    nets = {}
    for item in section(text, "NETS"):
        words = item.split()
        if len(words) < 2 or words[0] != "-":
            continue
        body = item.split("+")[0]
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    routed_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text))
    return die, rows, components, pins, nets, routed_layers


def escape(name):
    return name.replace("\\", "")


def trace_chain(scan_out, pins, nets, components, drivers, pin_nets):
    """Walks a chain back from its output port, through buffers and inverters that repair put in.

    Returns the flops in shift order and the scan input port it starts at, or None where the
    walk meets anything else.
    """
    flops = []
    net = pins[scan_out]["net"]
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            for inst, pin in nets.get(net, []):
                if inst == "PIN" and pin.startswith("test_scan_in"):
                    return list(reversed(flops)), pin
            return list(reversed(flops)), None
        inst, pin = driver
        master = components[inst][0]
        if master.startswith("SDFH") and pin == "QN":
            flops.append(inst)
            net = pin_nets.get((inst, "SI"))
        elif master.startswith(("BUF", "HB", "INV")) and pin == "Y":
            net = pin_nets.get((inst, "A"))
        else:
            return list(reversed(flops)), None
        if net is None:
            return list(reversed(flops)), None
    return list(reversed(flops)), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the level")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    flow_dir = os.path.join("flow", args.level)
    settings = tcl_settings(sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))) or [os.path.join(flow_dir, "setup.tcl")])
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(args.platform, "lef", name + ".lef") for name in ("fakeram7_256x32", "fakeregfile_128x64")]
    sizes = lef_sizes(lefs)
    die, rows, components, pins, nets, routed_layers = read_def(args.def_path)
    components = {escape(name): value for name, value in components.items()}
    failures = Failures()

    # settings
    failures.check(abs(float(settings.get("utilization", 0)) - TARGET_UTILIZATION) < 1e-6,
                   f"flow utilization setting {settings.get('utilization')} is {TARGET_UTILIZATION}")
    failures.check(abs(float(settings.get("aspect", 0)) - TARGET_ASPECT) < 1e-6,
                   f"flow aspect setting {settings.get('aspect')} is {TARGET_ASPECT}")
    chain_length = int(settings.get("scan_chain_length", 10 ** 9))
    failures.check(chain_length <= MAX_CHAIN_FLOPS, f"flow chain length setting {chain_length} is at most {MAX_CHAIN_FLOPS}")
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key, "")
        top = re.search(r"M(\d+)$", value)
        failures.check(bool(top) and int(top.group(1)) <= TOP_LAYER, f"flow {key} {value} ends at M{TOP_LAYER} or below")
    halo = float(settings.get("memory_halo", 0))
    failures.check(halo >= LEAST_HALO_UM, f"flow memory keep-out {halo} um is at least {LEAST_HALO_UM} um")

    # outline and utilization
    width, height = die[2] - die[0], die[3] - die[1]
    failures.check(abs(height / width - TARGET_ASPECT) <= ASPECT_TOLERANCE,
                   f"die {width:.2f} x {height:.2f} um has aspect 1:{height / width:.3f}")
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    unknown = set()
    for master, *_ in components.values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        used += sizes[master][0] * sizes[master][1]
    failures.check(not unknown, f"every cell has a LEF size ({len(unknown)} unknown)")
    utilization = used / core_area
    failures.check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"utilization {utilization:.3f} is within {UTILIZATION_TOLERANCE} of {TARGET_UTILIZATION}")

    # memories: orientation, back-to-back pairs, keep-outs
    macros = {name: value for name, value in components.items() if value[0].startswith("fake")}
    failures.check(len(macros) == 12, f"12 memories placed ({len(macros)})")
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        if x is None:
            failures.check(False, f"{name} is placed")
            continue
        size = sizes[master]
        boxes[name] = (x, y, x + size[0], y + size[1], ORIENTATIONS.get(orient, orient))
    for name, (x0, y0, x1, y1, orient) in boxes.items():
        failures.check(orient in ("R0", "MY"), f"{name} is R0 or MY ({orient})")
        partner_x = x1 if orient == "R0" else x0
        partner = [other for other, box in boxes.items()
                   if other != name and abs(box[1] - y0) < 1e-3
                   and abs((box[0] if orient == "R0" else box[2]) - partner_x) < 1e-3
                   and box[4] != orient]
        failures.check(len(partner) == 1, f"{name} stands back to back with a mirrored twin")
    banks = [box for name, box in boxes.items() if macros[name][0] == "fakeram7_256x32"]
    failures.check(sum(1 for box in banks if box[1] - core[1] < 3.0) == 4, "four partial banks along the bottom edge")
    failures.check(sum(1 for box in banks if core[3] - box[3] < 3.0) == 4, "four partial banks along the top edge")
    halo_violations = 0
    for name, (master, x, y, orient) in components.items():
        if x is None or master.startswith("fake") or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        cell_width, cell_height = sizes.get(master, (0.0, 0.0))
        for x0, y0, x1, y1, _ in boxes.values():
            gap_x = max(x0 - (x + cell_width), x - x1, 0.0)
            gap_y = max(y0 - (y + cell_height), y - y1, 0.0)
            if max(gap_x, gap_y) < LEAST_HALO_UM - 1e-3:
                halo_violations += 1
                break
    failures.check(halo_violations == 0, f"no cell inside a memory keep-out of {LEAST_HALO_UM} um ({halo_violations})")

    # pins by side and layer
    wrong_side = []
    for name, pin in pins.items():
        if pin["x"] is None:
            wrong_side.append(name)
            continue
        side = "right" if abs(pin["x"] - die[2]) < 0.5 else "left" if abs(pin["x"] - die[0]) < 0.5 else "other"
        wanted = "right" if name.startswith("evt_") else "left"
        if name in ("VDD", "VSS"):
            continue
        if side != wanted:
            wrong_side.append(name)
    failures.check(not wrong_side, f"events on the outer edge, all other pins on the inner edge ({len(wrong_side)} wrong)")
    high_pins = [name for name, pin in pins.items() if pin["layer"] and int(pin["layer"][1:]) > TOP_LAYER]
    failures.check(not high_pins, f"no pin above M{TOP_LAYER} ({len(high_pins)})")
    high_routes = [layer for layer in routed_layers if int(layer[1:]) > TOP_LAYER]
    failures.check(not high_routes, f"no wire above M{TOP_LAYER} ({' '.join(sorted(high_routes))})")

    # scan chains
    drivers = {}
    pin_nets = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            pin_nets[(escape(inst), pin)] = net
            master = components.get(escape(inst), ("",))[0]
            if pin in ("QN", "Y", "Q") or (master.startswith("TIE") and pin in ("H", "L")):
                drivers[net] = (escape(inst), pin)
    scan_outs = sorted((name for name in pins if name.startswith("test_scan_out")), key=lambda name: int(re.search(r"\d+", name).group()))
    failures.check(len(scan_outs) == 8, f"8 scan outputs ({len(scan_outs)})")
    on_chains = set()
    for scan_out in scan_outs:
        flops, scan_in = trace_chain(scan_out, pins, nets, components, drivers, pin_nets)
        index = re.search(r"\d+", scan_out).group()
        failures.check(scan_in == f"test_scan_in[{index}]",
                       f"{scan_out} traces back to test_scan_in[{index}] ({scan_in}, {len(flops)} flops)")
        failures.check(0 < len(flops) <= MAX_CHAIN_FLOPS, f"chain {index} holds {len(flops)} flops, at most {MAX_CHAIN_FLOPS}")
        on_chains.update(flops)
    scan_flops = {name for name, value in components.items() if value[0].startswith("SDFH")}
    failures.check(scan_flops == on_chains, f"every scan flop is on a chain ({len(scan_flops - on_chains)} left off)")

    print(f"{len(failures.items)} failed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
