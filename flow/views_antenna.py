import argparse
import os
import re
import sys
from collections import Counter

FIGURE = re.compile(r"\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)(?:\s+LAYER\s+\S+)?\s+;\s*")


def fail(message):
    sys.exit(f"VIEWS ANTENNA ERROR: {message}")


def area(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


# KIT FIGURES
# A pin that gives its area on several layers gives the area that a wire on each layer reaches, so the largest
# is taken, never the sum.
def read_kit(path, figures):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    macro = pin = None
    with open(path) as lef:
        for number, line in enumerate(lef, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                figures[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                figures[macro][pin] = {"gate": 0.0, "diff": 0.0}
            elif words[0] == "END" and len(words) == 2 and words[1] in (pin, macro):
                if words[1] == pin:
                    pin = None
                else:
                    macro = None
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                match = FIGURE.fullmatch(line)
                if not match or pin is None:
                    fail(f"{path}:{number}: line not understood: {line.strip()}")
                kind = match.group(1).lower()
                figures[macro][pin][kind] = max(figures[macro][pin][kind], float(match.group(2)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="LEF from write_abstract_lef")
    parser.add_argument("connections", help="pin, direction, master and master pin, one a line")
    parser.add_argument("cell_lef", help="the kit's standard-cell LEF")
    parser.add_argument("macro_lef_dir", help="folder of the kit's SRAM LEFs, one a master")
    parser.add_argument("output")
    args = parser.parse_args()

    kit = {}
    read_kit(args.cell_lef, kit)

    # NET FIGURES
    directions = {}
    figures = {}
    with open(args.connections) as connections:
        for number, line in enumerate(connections, start=1):
            words = line.split()
            if len(words) != 4:
                fail(f"{args.connections}:{number}: line not understood: {line.strip()}")
            pin, direction, master, master_pin = words
            directions[pin] = direction
            totals = figures.setdefault(pin, {"gate": 0.0, "diff": 0.0})
            if master == "-":
                continue
            if master not in kit:
                read_kit(os.path.join(args.macro_lef_dir, f"{master}.lef"), kit)
            if master not in kit or master_pin not in kit[master]:
                fail(f"{master} {master_pin} is not in the kit's LEF")
            cell = kit[master][master_pin]
            if not cell["gate"] and not cell["diff"]:
                fail(f"{master} {master_pin} has neither gate nor diffusion area in the kit's LEF")
            totals["gate"] += cell["gate"]
            totals["diff"] += cell["diff"]
    if not figures:
        fail(f"{args.connections} holds no pin")

    # ABSTRACT WITH FIGURES
    # The figures go ahead of the first PORT of each pin, in the order of the kit's own LEF.
    with open(args.abstract) as abstract:
        lines = abstract.read().splitlines()
    written = []
    done = set()
    pin = None
    use = None
    for line in lines:
        match = re.fullmatch(r"  PIN (\S+)", line)
        if match:
            pin = match.group(1)
            use = None
        elif pin and re.fullmatch(r"    USE \S+ ;", line):
            use = line.split()[1]
        elif pin and re.fullmatch(r"    DIRECTION \S+ ;", line):
            if pin in directions and line.split()[1] != directions[pin]:
                fail(f"{pin}: {line.strip()} in the abstract, {directions[pin]} in the database")
        elif pin and line == "    PORT" and pin not in done and use not in ("POWER", "GROUND"):
            if pin not in figures:
                fail(f"{args.abstract}: signal pin {pin} has no connections")
            totals = figures[pin]
            if totals["diff"]:
                written.append(f"    ANTENNADIFFAREA {area(totals['diff'])} ;")
            if totals["gate"]:
                written.append("    ANTENNAMODEL OXIDE1 ;")
                written.append(f"      ANTENNAGATEAREA {area(totals['gate'])} ;")
            done.add(pin)
        elif pin and line == f"  END {pin}":
            pin = None
        written.append(line)
    missing = sorted(set(figures) - done)
    if missing:
        fail(f"{args.abstract}: no PORT for pins {' '.join(missing)}")

    with open(args.output + ".new", "w") as output:
        output.write("\n".join(written) + "\n")
    os.replace(args.output + ".new", args.output)

    # SUMMARY
    name = os.path.basename(args.output)
    for direction in sorted(set(directions.values())):
        pins = [pin for pin in figures if directions[pin] == direction]
        for kind in ("gate", "diff"):
            values = Counter(round(figures[pin][kind], 5) for pin in pins if figures[pin][kind])
            if not values:
                continue
            listed = ", ".join(f"{area(value)} um2 on {count}" for value, count in sorted(values.items()))
            print(f"{name}: ANTENNA{kind.upper()}AREA on {sum(values.values())} of {len(pins)} "
                  f"{direction.lower()} pins: {listed}")


if __name__ == "__main__":
    main()
