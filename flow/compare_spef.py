#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

UNITS = {"F": 1e12, "PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class SpefError(Exception):
    pass


class Net:
    __slots__ = ("name", "total", "ground", "coupling", "resistance", "couplings", "resistors", "pins",
                 "drivers", "loads", "masters")

    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.couplings = 0
        self.resistors = 0
        self.pins = set()
        self.drivers = []
        self.loads = []
        self.masters = set()


class Spef:
    def __init__(self, path):
        self.path = path
        self.names = {}
        self.nets = {}
        self.ports = {}
        self.c_unit = None
        self.r_unit = None
        self.errors = []

    def error(self, number, text):
        self.errors.append("%s:%d: %s" % (self.path, number, text))
        if len(self.errors) >= 20:
            raise SpefError("\n".join(self.errors))

    def unit(self, number, words, kind):
        if len(words) != 3 or not NUMBER.match(words[1]) or words[2].upper() not in UNITS:
            self.error(number, "unit line not understood: %s" % " ".join(words))
            return 1.0
        return float(words[1]) * UNITS[words[2].upper()]

    # names go through the map and lose their escapes, so that both files key nets alike
    def resolve(self, number, name):
        if name.startswith("*"):
            index = name[1:]
            if index not in self.names:
                self.error(number, "%s is not in the name map" % name)
                return name
            name = self.names[index]
        return name.replace("\\", "")

    def node(self, number, text):
        # instance pin or net node; the delimiter is the last colon outside the mapped index
        head, colon, tail = text.rpartition(":")
        if not colon:
            return self.resolve(number, text), None
        return self.resolve(number, head), tail

    def value(self, number, text):
        if not NUMBER.match(text):
            self.error(number, "not a number: %s" % text)
            return 0.0
        return float(text)

    def read(self):
        section = "header"
        net = None
        with open(self.path) as spef:
            for number, raw in enumerate(spef, 1):
                line = raw.strip()
                if not line or line.startswith("//"):
                    continue
                words = line.split()
                key = words[0]

                # section changes
                if key == "*NAME_MAP":
                    section = "map"
                    continue
                if key == "*PORTS":
                    section = "ports"
                    continue
                if key in ("*POWER_NETS", "*GROUND_NETS"):
                    section = "supplies"
                    continue
                if key == "*D_NET":
                    if net is not None:
                        self.error(number, "*D_NET inside %s" % net.name)
                    if len(words) != 3:
                        self.error(number, "*D_NET line not understood")
                        continue
                    name = self.resolve(number, words[1])
                    if name in self.nets:
                        self.error(number, "net %s appears twice" % name)
                    net = Net(name, self.value(number, words[2]))
                    self.nets[name] = net
                    section = "net"
                    continue
                if key in ("*CONN", "*CAP", "*RES"):
                    if net is None:
                        self.error(number, "%s outside a net" % key)
                    section = key[1:].lower()
                    continue
                if key == "*END":
                    if net is None:
                        self.error(number, "*END outside a net")
                    else:
                        self.close(number, net)
                    net = None
                    section = "between"
                    continue

                # lines within a section
                if section == "header" and key in HEADER:
                    if key == "*C_UNIT":
                        self.c_unit = self.unit(number, words, "capacitance")
                    elif key == "*R_UNIT":
                        self.r_unit = self.unit(number, words, "resistance")
                elif section == "map" and len(words) == 2 and key.startswith("*") and key[1:].isdigit():
                    if key[1:] in self.names:
                        self.error(number, "name map index %s given twice" % key)
                    self.names[key[1:]] = words[1]
                elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    self.ports[self.resolve(number, key)] = words[1]
                elif section == "supplies":
                    pass
                elif section == "conn" and key in ("*P", "*I") and len(words) >= 3 and words[2] in ("I", "O", "B"):
                    self.connection(number, net, words)
                elif section == "conn" and key == "*N":
                    pass
                elif section == "cap" and len(words) == 3 and words[0].isdigit():
                    self.node(number, words[1])
                    net.ground += self.value(number, words[2])
                elif section == "cap" and len(words) == 4 and words[0].isdigit():
                    self.node(number, words[1])
                    self.node(number, words[2])
                    net.coupling += self.value(number, words[3])
                    net.couplings += 1
                elif section == "res" and len(words) == 4 and words[0].isdigit():
                    self.node(number, words[1])
                    self.node(number, words[2])
                    net.resistance += self.value(number, words[3])
                    net.resistors += 1
                else:
                    self.error(number, "line not parsed in section %s: %s" % (section, line[:80]))
        if net is not None:
            self.error(number, "file ends inside net %s" % net.name)
        if self.c_unit is None or self.r_unit is None:
            self.errors.append("%s: no *C_UNIT or *R_UNIT" % self.path)
        if not self.nets:
            self.errors.append("%s: no *D_NET" % self.path)
        if self.errors:
            raise SpefError("\n".join(self.errors))
        for each in self.nets.values():
            each.total *= self.c_unit
            each.ground *= self.c_unit
            each.coupling *= self.c_unit
            each.resistance *= self.r_unit
        return self

    def connection(self, number, net, words):
        if words[0] == "*P":
            pin = (self.resolve(number, words[1]), None)
            master = None
        else:
            pin = self.node(number, words[1])
            if pin[1] is None:
                self.error(number, "instance pin without a pin name: %s" % words[1])
            master = words[words.index("*D") + 1] if "*D" in words[:-1] else None
        net.pins.add(pin)
        if master:
            net.masters.add(master)
        (net.drivers if words[2] == "O" else net.loads).append((pin, master))

    def close(self, number, net):
        # the *D_NET total is the sum of its *CAP lines, to the file's printed precision
        listed = net.ground + net.coupling
        if abs(listed - net.total) > 1e-6 + 1e-3 * abs(net.total):
            self.error(number, "net %s: *D_NET total %g, *CAP lines sum to %g" % (net.name, net.total, listed))


def clock_nets(spef, ports, passing):
    # follow the clock ports through buffers, inverters and clock gates, up to the sinks
    driven = {}
    for net in spef.nets.values():
        for (instance, pin), master in net.drivers:
            if pin is not None:
                driven.setdefault(instance, []).append(net.name)
    found = set()
    pending = [port for port in ports if port in spef.nets]
    missing = [port for port in ports if port not in spef.nets]
    while pending:
        name = pending.pop()
        if name in found:
            continue
        found.add(name)
        for (instance, pin), master in spef.nets[name].loads:
            if master is None or pin is None:
                continue
            if any(fnmatch.fnmatchcase(master, pattern) and pin == clock_pin for pattern, clock_pin in passing):
                pending.extend(driven.get(instance, []))
    return found, missing


def totals(nets):
    sums = {"nets": 0, "ground": 0.0, "coupling": 0.0, "total": 0.0, "resistance": 0.0}
    for net in nets:
        sums["nets"] += 1
        sums["ground"] += net.ground
        sums["coupling"] += net.coupling
        sums["total"] += net.total
        sums["resistance"] += net.resistance
    return sums


def percent(new, old):
    return 100.0 * (new - old) / old if old else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="SPEF taken as right, sign-off's")
    parser.add_argument("candidate", help="SPEF compared with it")
    parser.add_argument("--clock", action="append", default=[], help="clock port whose tree is a class")
    parser.add_argument("--pass-cell", action="append", default=[],
                        help="MASTER_PATTERN:PIN that a clock passes through (buffers, inverters, gates)")
    parser.add_argument("--macro", default="RM_IHPSG13_*", help="master pattern of the SRAMs")
    parser.add_argument("--long-cap", type=float, default=50.0,
                        help="reference capacitance in fF from which a net counts as long")
    parser.add_argument("--top", type=int, default=15, help="nets listed by largest difference")
    parser.add_argument("--nets-out", help="per-net table, tab separated")
    parser.add_argument("--limit", type=float, help="largest total capacitance difference passed, in percent")
    parser.add_argument("--expect-fail", help="messages that a bad input must give, exactly")
    options = parser.parse_args()

    failures = []
    files = []
    for path in (options.reference, options.candidate):
        try:
            files.append(Spef(path).read())
        except SpefError as fault:
            failures.extend(str(fault).splitlines())
        except OSError as fault:
            failures.append("%s: %s" % (path, fault.strerror))
    if options.expect_fail:
        expected = [line.strip() for line in open(options.expect_fail) if line.strip()]
        found = [line.strip() for line in failures]
        for line in expected:
            if line not in found:
                print("the comparison let through: %s" % line)
        for line in found:
            if line not in expected:
                print("the comparison reported more than expected: %s" % line)
        if expected != found:
            return 1
        print("SPEF comparison rejected the bad input as expected")
        return 0
    if failures:
        for line in failures:
            print("FAIL %s" % line)
        return 1
    reference, candidate = files

    # classes from the reference, applied to both
    passing = [tuple(each.rsplit(":", 1)) for each in options.pass_cell] or [
        ("sg13g2_buf_*", "A"), ("sg13g2_inv_*", "A"), ("sg13g2_*lgcp_*", "CLK")]
    clocks, missing = clock_nets(reference, options.clock, passing)
    if missing:
        print("FAIL clock ports with no net in %s: %s" % (reference.path, " ".join(missing)))
        return 1
    macros = {net.name for net in reference.nets.values()
              if any(fnmatch.fnmatchcase(master, options.macro) for master in net.masters)}
    long_nets = {net.name for net in reference.nets.values() if net.total * 1000.0 >= options.long_cap}
    common = sorted(set(reference.nets) & set(candidate.nets))
    classes = [
        ("all nets", set(reference.nets) | set(candidate.nets)),
        ("nets in both", set(common)),
        ("clock nets", clocks),
        ("signal nets", set(common) - clocks),
        ("nets on SRAM pins", macros),
        ("long nets (%g fF or more)" % options.long_cap, long_nets),
    ]

    print("reference %s: %d nets, C_UNIT %g pF" % (reference.path, len(reference.nets), reference.c_unit))
    print("candidate %s: %d nets, C_UNIT %g pF" % (candidate.path, len(candidate.nets), candidate.c_unit))
    print()
    print("%-28s %7s %11s %11s %11s %11s %8s %8s %8s %8s" % (
        "class", "nets", "ref C pF", "cand C pF", "ref R kohm", "cand R kohm",
        "C %", "ground %", "coupl %", "R %"))
    for title, names in classes:
        left = totals(reference.nets[name] for name in names if name in reference.nets)
        right = totals(candidate.nets[name] for name in names if name in candidate.nets)
        print("%-28s %7d %11.3f %11.3f %11.1f %11.1f %+8.2f %+8.2f %+8.2f %+8.2f" % (
            title, len(names), left["total"], right["total"], left["resistance"] / 1e3,
            right["resistance"] / 1e3, percent(right["total"], left["total"]),
            percent(right["ground"], left["ground"]), percent(right["coupling"], left["coupling"]),
            percent(right["resistance"], left["resistance"])))
    whole = totals(reference.nets.values())
    other = totals(candidate.nets.values())
    print()
    print("reference: ground %.3f pF, coupling %.3f pF, %d couplings, %d resistors" % (
        whole["ground"], whole["coupling"], sum(n.couplings for n in reference.nets.values()),
        sum(n.resistors for n in reference.nets.values())))
    print("candidate: ground %.3f pF, coupling %.3f pF, %d couplings, %d resistors" % (
        other["ground"], other["coupling"], sum(n.couplings for n in candidate.nets.values()),
        sum(n.resistors for n in candidate.nets.values())))

    # nets and pins that only one side has
    only_reference = sorted(set(reference.nets) - set(candidate.nets))
    only_candidate = sorted(set(candidate.nets) - set(reference.nets))
    print("nets only in the reference: %d (%.3f pF)%s" % (
        len(only_reference), sum(reference.nets[n].total for n in only_reference),
        (": " + " ".join(only_reference[:10])) if only_reference else ""))
    print("nets only in the candidate: %d (%.3f pF)%s" % (
        len(only_candidate), sum(candidate.nets[n].total for n in only_candidate),
        (": " + " ".join(only_candidate[:10])) if only_candidate else ""))
    rewired = [name for name in common if reference.nets[name].pins != candidate.nets[name].pins]
    print("nets in both with other pins: %d%s" % (len(rewired), (": " + " ".join(rewired[:10])) if rewired else ""))

    # spread of the per-net difference
    ratios = sorted(candidate.nets[name].total / reference.nets[name].total for name in common
                    if reference.nets[name].total > 1e-3)
    if ratios:
        marks = [ratios[int(share * (len(ratios) - 1))] for share in (0.01, 0.1, 0.5, 0.9, 0.99)]
        print("candidate over reference, nets of 1 fF or more: 1%% %.3f, 10%% %.3f, median %.3f, 90%% %.3f, "
              "99%% %.3f" % tuple(marks))

    # largest differences
    print()
    print("largest differences of total capacitance (fF):")
    print("%9s %9s %8s %9s %9s  %s" % ("ref", "cand", "%", "ref R", "cand R", "net"))
    ranked = sorted(common, key=lambda name: -abs(candidate.nets[name].total - reference.nets[name].total))
    for name in ranked[:options.top]:
        left = reference.nets[name]
        right = candidate.nets[name]
        print("%9.2f %9.2f %+8.1f %9.1f %9.1f  %s" % (
            left.total * 1e3, right.total * 1e3, percent(right.total, left.total),
            left.resistance, right.resistance, name))

    if options.nets_out:
        with open(options.nets_out, "w") as out:
            out.write("net\tclass\tref_ground\tref_coupling\tref_res\tcand_ground\tcand_coupling\tcand_res\n")
            for name in sorted(set(reference.nets) | set(candidate.nets)):
                left = reference.nets.get(name)
                right = candidate.nets.get(name)
                kind = "clock" if name in clocks else "sram" if name in macros else "signal"
                out.write("%s\t%s\t%s\t%s\n" % (name, kind,
                          "%.6g\t%.6g\t%.6g" % (left.ground * 1e3, left.coupling * 1e3, left.resistance)
                          if left else "\t\t",
                          "%.6g\t%.6g\t%.6g" % (right.ground * 1e3, right.coupling * 1e3, right.resistance)
                          if right else "\t\t"))

    difference = percent(other["total"], whole["total"])
    if options.limit is not None:
        verdict = "pass" if abs(difference) <= options.limit else "FAIL"
        print()
        print("%s total capacitance %+.2f %%, limit %.2f %%" % (verdict, difference, options.limit))
        return 0 if verdict == "pass" else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
