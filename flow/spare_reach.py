#!/usr/bin/env python3
"""Distance from every register to the nearest spare of each kind, on a placed or routed DEF."""
import argparse
import os
import re
import sys

import numpy

REACH = 150.0
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
REGISTER = re.compile(r"^sg13g2_s?df")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")


def cell_sizes(path):
    sizes = {}
    macro = None
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path, sizes):
    units = None
    registers = []
    spares = {}
    in_components = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit("%s: cannot read component line %r" % (path, line.strip()))
                name, master = match.group(1).replace("\\", ""), match.group(2)
                if units is None:
                    sys.exit("%s: components before UNITS" % path)
                is_spare = name.startswith("spare_")
                if not is_spare and not REGISTER.match(master):
                    continue
                if master not in sizes:
                    sys.exit("%s: no size for cell %s" % (path, master))
                orient = match.group(5)
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(match.group(3)) / units + width / 2
                y = int(match.group(4)) / units + height / 2
                if is_spare:
                    if not TIE.match(master):
                        spares.setdefault(master, []).append((x, y, name))
                elif REGISTER.match(master):
                    registers.append((x, y, name))
    if not in_components:
        sys.exit("%s: no COMPONENTS section" % path)
    return registers, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--kinds", required=True, help="comma-separated spare cells that every register needs in reach")
    parser.add_argument("--lef", default=LEF)
    parser.add_argument("--expect-fail", help="file with the failure lines the check must print")
    args = parser.parse_args()

    registers, spares = read_def(args.def_file, cell_sizes(args.lef))
    if not registers:
        sys.exit("%s: no registers" % args.def_file)

    failures = []
    lines = []
    points = numpy.array([(x, y) for x, y, _ in registers])
    for kind in args.kinds.split(","):
        if kind not in spares:
            failures.append("FAIL no spare %s" % kind)
            continue
        places = numpy.array([(x, y) for x, y, _ in spares[kind]])
        nearest = numpy.full(len(points), numpy.inf)
        for place in places:
            nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - place[0], points[:, 1] - place[1]))
        worst = int(numpy.argmax(nearest))
        lines.append("%-22s %4d spares, farthest register %7.1f um (%s), median %5.1f um"
                     % (kind, len(places), nearest[worst], registers[worst][2], numpy.median(nearest)))
        if nearest[worst] > REACH:
            far = int(numpy.sum(nearest > REACH))
            failures.append("FAIL %s: %d registers beyond %.0f um, farthest %.1f um" % (kind, far, REACH, nearest[worst]))

    print("spare reach: %d registers, %d spares" % (len(registers), sum(len(v) for v in spares.values())))
    for line in lines:
        print(line)
    for line in failures:
        print(line)

    if args.expect_fail:
        with open(args.expect_fail) as expected_file:
            expected = [line.rstrip("\n") for line in expected_file if line.strip()]
        if failures != expected:
            sys.exit("spare reach: the bad case gave %r, expected %r" % (failures, expected))
        print("spare reach: the bad case failed as expected")
        return
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
