#!/usr/bin/env python3
"""Zero-delay Verilog models of the kit's standard cells, for netlist simulation."""

import argparse
import gzip
import pathlib
import re
import subprocess
import sys
import tempfile

GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Yosys builds a module from each cell's Liberty functions, but not from the
# statetable of an integrated clock gate, so those are written here: the
# enable latch is open while the clock is low, and its output gates the clock.
CLOCK_GATE = """module {name} (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def liberty_files(platform, corner):
    files = []
    for vt, flavour in FLAVOURS.items():
        for group, date in GROUPS.items():
            name = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib"
            path = platform / "lib" / "NLDM" / name
            if group != "SEQ":
                path = path.with_name(name + ".gz")
            if not path.exists():
                sys.exit(f"cell_models: missing {path}")
            files.append(path)
    return files


def clock_gates(liberty):
    text = liberty.read_text()
    return re.findall(r"cell \((\w+)\)\s*\{[^{}]*?clock_gating_integrated_cell", text)


# Cells without signal pins (fill, decap, taps) from the kit's LEF
def physical_cells(platform):
    names = []
    for vt in FLAVOURS:
        lef = platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef"
        if not lef.exists():
            sys.exit(f"cell_models: missing {lef}")
        for name, body in re.findall(r"^MACRO (\w+)\n(.*?)^END \1", lef.read_text(), re.S | re.M):
            pins = re.findall(r"^\s*PIN (\w+)", body, re.M)
            if not [pin for pin in pins if pin not in ("VDD", "VSS")]:
                names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory(dir=args.out.parent) as scratch:
        commands = []
        gates = []
        for path in liberty_files(args.platform, args.corner):
            plain = pathlib.Path(scratch) / path.name.removesuffix(".gz")
            if path.suffix == ".gz":
                plain.write_bytes(gzip.decompress(path.read_bytes()))
            else:
                plain.write_bytes(path.read_bytes())
            gates += clock_gates(plain)
            commands.append(f"read_liberty -ignore_miss_func -ignore_miss_dir {plain}")
        logic = pathlib.Path(scratch) / "logic.v"
        commands.append(f"write_verilog -noattr {logic}")
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True,
                                env={"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin"})
        if result.returncode != 0:
            sys.exit(f"cell_models: yosys failed\n{result.stderr[-2000:]}")
        text = logic.read_text()

    text = re.sub(r"^module (ICG\w+)\(.*?^endmodule\n", "", text, flags=re.S | re.M)
    parts = [text]
    parts += [CLOCK_GATE.format(name=name) for name in sorted(set(gates))]
    parts += [f"module {name};\nendmodule\n" for name in sorted(set(physical_cells(args.platform)))]
    args.out.write_text("\n".join(parts))
    print(f"cell_models: {len(re.findall(r'^module ', parts[0], re.M))} logic cells, {len(set(gates))} clock gates, "
          f"{len(set(physical_cells(args.platform)))} physical cells")


if __name__ == "__main__":
    main()
