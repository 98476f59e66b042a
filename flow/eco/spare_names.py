"""A level's netlist in which every spare flop that a change uses takes the
name of its register in the patched RTL's synthesized netlist. Names alone
change, so a proof of the copy holds for the netlist, and the proof can pair
each such flop with its register."""
import argparse
import re
import sys

REGISTER = re.compile(r"^\s*(?:SDF|DFF)\w*\s+\\(\S+?)\$(\S*)\s", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the changed level's netlist")
    parser.add_argument("--synth", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--spares", required=True, help="the change's spare report, lines 'used INSTANCE KIND X Y DISTANCE FUNCTION'")
    args = parser.parse_args()

    registers = {}
    with open(args.synth) as synth:
        for match in REGISTER.finditer(synth.read()):
            registers.setdefault(match.group(1), "\\%s$%s" % (match.group(1), match.group(2)))

    renamed = {}
    with open(args.spares) as spares:
        for line in spares:
            fields = line.split()
            if len(fields) < 7 or fields[0] != "used" or not fields[2].startswith(("SDF", "DFF")):
                continue
            instance, function = fields[1], fields[6]
            if function not in registers:
                sys.exit("spare_names: %s serves %s, which is no register of %s" % (instance, function, args.synth))
            renamed[instance] = registers[function]

    with open(args.netlist) as netlist:
        text = netlist.read()
    for instance, name in renamed.items():
        text, count = re.subn(r"^(\s*(?:SDF|DFF)\w*\s+)%s(\s*\()" % re.escape(instance), lambda match: match.group(1) + name + " " + match.group(2),
                              text, flags=re.M)
        if count != 1:
            sys.exit("spare_names: %s found %d times in %s" % (instance, count, args.netlist))
        print("spare_names: %s as %s" % (instance, name), file=sys.stderr)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
