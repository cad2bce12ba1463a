#!/usr/bin/env python3
"""Chain lengths for the scan shift testbench, from the stitching record."""
import argparse
import re
import sys

CHAINS = 8
FLOP = re.compile(r"^\s*(sg13g2_s?df\w+)\s+(\\\S+|\S+)\s*\(")


def netlist_flops(path):
    scan = set()
    plain = set()
    with open(path) as netlist:
        for line in netlist:
            match = FLOP.match(line)
            if match:
                name = match.group(2).lstrip("\\")
                (scan if match.group(1).startswith("sg13g2_sdf") else plain).add(name)
    return scan, plain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain and instance name a line, in shift order")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--expect-fail", help="file with the failure line that the check must give")
    args = parser.parse_args()

    lengths = [0] * CHAINS
    listed = set()
    with open(args.chains) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= CHAINS:
                sys.exit("%s:%d: cannot read %r" % (args.chains, number, line))
            # the router's record escapes brackets as Tcl does
            name = fields[1].replace("\\", "")
            if name in listed:
                sys.exit("%s:%d: %s is listed twice" % (args.chains, number, name))
            listed.add(name)
            lengths[int(fields[0])] += 1

    # spare flops stay off the chains, since nothing reads them until a metal fix takes one
    flops, plain = netlist_flops(args.netlist)
    spares = sorted(name for name in plain | flops if name.startswith("spare_"))
    missing = sorted(listed - flops)
    unlisted = sorted(flops - listed - set(spares))
    off_chain = sorted(plain - set(spares))
    chained_spares = sorted(listed & set(spares))
    for name in missing[:5]:
        print("listed but not a scan flop in the netlist: %s" % name)
    for name in unlisted[:5]:
        print("scan flop in no chain: %s" % name)
    for name in off_chain[:5]:
        print("flop without scan: %s" % name)
    for name in chained_spares[:5]:
        print("spare flop in a chain: %s" % name)
    failure = None
    if missing or unlisted or off_chain or chained_spares or 0 in lengths:
        failure = ("record and netlist disagree: %d listed flops missing, %d flops unlisted, %d flops without scan, "
                   "%d spare flops in chains, chain lengths %s"
                   % (len(missing), len(unlisted), len(off_chain), len(chained_spares), lengths))
    if args.expect_fail:
        with open(args.expect_fail) as expected_file:
            expected = expected_file.read().strip()
        if failure != expected:
            sys.exit("chain lengths: the bad case gave %r, expected %r" % (failure, expected))
        print("chain lengths: the bad case failed as expected")
        return
    if failure:
        sys.exit(failure)

    with open(args.output, "w") as out:
        for chain, length in enumerate(lengths):
            out.write("%d %d\n" % (chain, length))
    print("%d scan flops in %d chains: %s" % (len(flops), CHAINS, " ".join(map(str, lengths))))
    print("%d spare flops (spare_*) are outside the chains" % len(spares))


if __name__ == "__main__":
    main()
