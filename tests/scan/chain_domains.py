#!/usr/bin/env python3
"""Domain of every scan chain from the stitching record, against the planned assignment."""
import argparse
import sys


def read_table(path, fields):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            row = line.rstrip("\n").split("\t")
            if len(row) != fields:
                sys.exit("%s:%d: cannot read %r" % (path, number, line))
            rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain and instance name a line, in shift order")
    parser.add_argument("flops", help="instance, domain, x and y a line")
    parser.add_argument("--plan", required=True, help="domain of each chain in order, comma-separated")
    parser.add_argument("--expect-fail", help="file of the failure lines that the record must give")
    args = parser.parse_args()

    domain_of = {name: domain for name, domain, _, _ in read_table(args.flops, 4)}
    plan = args.plan.split(",")
    members = {chain: [] for chain in range(len(plan))}
    failures = []
    for chain, name in read_table(args.chains, 2):
        if not chain.isdigit() or int(chain) not in members:
            failures.append("FAIL chain %s is not in the plan" % chain)
            continue
        members[int(chain)].append(name)

    listed = set()
    for chain, names in members.items():
        domains = sorted({domain_of.get(name, "unknown") for name in names})
        repeated = len(names) - len(set(names))
        listed.update(names)
        if not names:
            failures.append("FAIL chain %d is empty" % chain)
        elif domains != [plan[chain]]:
            failures.append("FAIL chain %d holds %s flops, planned %s" % (chain, "+".join(domains), plan[chain]))
        elif repeated:
            failures.append("FAIL chain %d lists %d flops twice" % (chain, repeated))
        else:
            print("pass chain %d %s %d flops" % (chain, plan[chain], len(names)))
    unlisted = len(set(domain_of) - listed)
    if unlisted:
        failures.append("FAIL %d scan flops in no chain" % unlisted)

    for line in failures:
        print(line)
    if args.expect_fail:
        with open(args.expect_fail) as expected:
            wanted = [line.rstrip("\n") for line in expected if line.strip()]
        if failures != wanted:
            sys.exit("the bad record failed otherwise than %s lists" % args.expect_fail)
        print("bad record fails as %s lists" % args.expect_fail)
        return
    if failures:
        sys.exit(1)
    print("load length %d shift cycles (longest chain)" % max(len(names) for names in members.values()))


if __name__ == "__main__":
    main()
