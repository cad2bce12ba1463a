#!/usr/bin/env python3
"""Compare the model run with the flat run, port by port, against the correlation acceptance."""
import argparse
import sys

# acceptance, in ns: |model - flat| within the larger of the floor and the share of the flat path
# delay, and the model's hold slack no more than the hold margin above the flat one
FLOOR = 0.020
SHARE = 0.02
HOLD_MARGIN = 0.010

COLUMNS = ["port", "check", "slack_ns", "delay_ns", "launch", "capture", "startpoint", "endpoint"]
CHECKS = ("setup", "hold")
GROUP_ORDER = ("beam_inputs", "cable_outputs", "cable_ready", "register_inputs", "register_outputs",
               "stop_acknowledges")


class Findings:
    def __init__(self):
        self.lines = []

    def fail(self, message):
        self.lines.append(message)
        print("FAIL " + message)


def read_ports(path, findings):
    ports = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != ["port", "direction", "clock", "group", "register"]:
            findings.fail("ports: unexpected header in %s" % path)
            return ports
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                findings.fail("ports: line %d not parsed" % number)
                continue
            port, direction, clock, group, register = fields
            ports[port] = (clock, group)
    return ports


def read_run(path, name, findings):
    """{(port, check): (slack, delay, launch, capture)}, or None for a port without a path."""
    rows = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            findings.fail("%s: unexpected header" % name)
            return rows
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 3 and fields[1] in CHECKS and fields[2] == "none":
                rows[(fields[0], fields[1])] = None
                continue
            if len(fields) != len(COLUMNS) or fields[1] not in CHECKS:
                findings.fail("%s: line %d not parsed" % (name, number))
                continue
            try:
                slack = float(fields[2])
                delay = float(fields[3])
            except ValueError:
                findings.fail("%s: line %d not parsed" % (name, number))
                continue
            key = (fields[0], fields[1])
            if key in rows:
                findings.fail("%s: %s %s given twice" % (name, fields[0], fields[1]))
            rows[key] = (slack, delay, fields[4], fields[5])
    return rows


def compare(corner, ports, flat, model, findings):
    """Worst differences by group as {group: {check: (difference, port)}} and missed groups."""
    worst = {}
    missed = set()
    for name, rows in (("flat", flat), ("model", model)):
        for port, check in sorted(set(rows)):
            if port not in ports:
                findings.fail("%s %s: %s is no port of the test top" % (corner, name, port))

    for port in sorted(ports):
        clock, group = ports[port]
        for check in CHECKS:
            key = (port, check)
            usable = True
            for name, rows in (("flat", flat), ("model", model)):
                if key not in rows:
                    findings.fail("%s %s %s: missing from the %s run" % (corner, port, check, name))
                    usable = False
                elif rows[key] is None:
                    findings.fail("%s %s %s: no path in the %s run" % (corner, port, check, name))
                    usable = False
                elif rows[key][2] != clock or rows[key][3] != clock:
                    findings.fail("%s %s %s: %s run path from %s to %s, expected %s" %
                                  (corner, port, check, name, rows[key][2], rows[key][3], clock))
                    usable = False
            if not usable:
                missed.add(group)
                continue

            flat_slack, flat_delay = flat[key][:2]
            model_slack = model[key][0]
            difference = model_slack - flat_slack
            tolerance = max(FLOOR, SHARE * abs(flat_delay))
            entry = worst.setdefault(group, {})
            if check not in entry or abs(difference) > abs(entry[check][0]):
                entry[check] = (difference, port)
            if abs(difference) > tolerance + 5e-5:
                findings.fail("%s %s %s: model %.4f, flat %.4f, difference %+.4f ns over %.4f ns" %
                              (corner, port, check, model_slack, flat_slack, difference, tolerance))
                missed.add(group)
            if check == "hold" and difference > HOLD_MARGIN + 5e-5:
                findings.fail("%s %s hold: model optimistic by %.4f ns, over %.4f ns" %
                              (corner, port, difference, HOLD_MARGIN))
                missed.add(group)
    return worst, missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="ports.tsv of the test top")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("CORNER", "FLAT", "MODEL"))
    parser.add_argument("--expect-fail", help="failures that a bad input must give, exactly")
    options = parser.parse_args()

    findings = Findings()
    ports = read_ports(options.ports, findings)
    if not ports:
        findings.fail("ports: none listed")
    groups = [group for group in GROUP_ORDER if group in {group for _, group in ports.values()}]
    groups += sorted({group for _, group in ports.values()} - set(groups))

    table = []
    for corner, flat_path, model_path in options.run:
        flat = read_run(flat_path, "%s flat" % corner, findings)
        model = read_run(model_path, "%s model" % corner, findings)
        worst, missed = compare(corner, ports, flat, model, findings)
        for group in groups:
            cells = []
            for check in CHECKS:
                if check in worst.get(group, {}):
                    difference, port = worst[group][check]
                    cells.append("%+8.1f %-20s" % (difference * 1000, port))
                else:
                    cells.append("%8s %-20s" % ("-", ""))
            verdict = "miss" if group in missed or group not in worst else "pass"
            table.append("%-6s %-18s %s %s %s" % (corner, group, cells[0], cells[1], verdict))

    print("worst model minus flat slack (ps), by port group")
    print("%-6s %-18s %8s %-20s %8s %-20s %s" % ("corner", "group", "setup", "port", "hold", "port", "verdict"))
    for line in table:
        print(line)

    if options.expect_fail:
        expected = {line.strip() for line in open(options.expect_fail) if line.strip()}
        found = set(findings.lines)
        for line in sorted(expected - found):
            print("the comparison missed an expected failure: %s" % line)
        for line in sorted(found - expected):
            print("the comparison reported more than expected: %s" % line)
        if expected != found:
            sys.exit(1)
        print("correlation comparison rejected the bad input as expected")
        return

    if findings.lines:
        print("model correlation: %d failures" % len(findings.lines))
        sys.exit(1)
    print("model correlation: every port within the acceptance")


if __name__ == "__main__":
    main()
