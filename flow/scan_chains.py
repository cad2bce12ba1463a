"""Scan chain order by location: each domain's flops in a serpentine, split into its chains."""
import sys

CHAINS = {"core": [0, 1, 2, 3], "sample": [4, 5], "link": [6], "register": [7]}
COLUMN = 40.0


def serpentine(flops):
    columns = {}
    for flop in flops:
        columns.setdefault(int(flop["x"] // COLUMN), []).append(flop)
    order = []
    for position, key in enumerate(sorted(columns, reverse=True)):
        column = sorted(columns[key], key=lambda flop: flop["y"], reverse=position % 2 == 1)
        order.extend(column)
    return order


def first_stage(flop):
    return "first_stage" in flop["name"]


def split(order, count):
    size, extra = divmod(len(order), count)
    parts, start = [], 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        parts.append(order[start:end])
        start = end
    return parts


def end_on_safe_flop(chain):
    # a synchronizer's first stage may go metastable, so it never drives scan_out
    for index in range(len(chain) - 1, -1, -1):
        if not first_stage(chain[index]):
            chain.append(chain.pop(index))
            return chain
    sys.exit("chain holds only synchronizer first stages")


def main():
    flops = {}
    with open(sys.argv[1]) as table:
        for line in table:
            name, domain, x, y = line.rstrip("\n").split("\t")
            flops.setdefault(domain, []).append({"name": name, "x": float(x), "y": float(y)})
    unknown = set(flops) - set(CHAINS)
    if unknown:
        sys.exit("flops in unplanned domains: %s" % sorted(unknown))

    with open(sys.argv[2], "w") as out:
        for domain, numbers in CHAINS.items():
            if not flops.get(domain):
                sys.exit("no scan flops in the %s domain" % domain)
            for number, chain in zip(numbers, split(serpentine(flops[domain]), len(numbers))):
                for flop in end_on_safe_flop(chain):
                    out.write("%d\t%s\n" % (number, flop["name"]))
                print("chain %d (%s): %d flops" % (number, domain, len(chain)))


if __name__ == "__main__":
    main()
