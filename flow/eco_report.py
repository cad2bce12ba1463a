"""Report of a metal-only ECO trial: straps, spares, rerouted nets and the slack of every touched path."""
import argparse
import csv
import json
import os
import re
import sys


def count_violations(path):
    if not os.path.exists(path):
        sys.exit("eco report: %s is missing" % path)
    text = open(path).read()
    return len(re.findall(r"^\s*violation type", text, re.M | re.I))


def antenna_nets(path):
    if not os.path.exists(path):
        sys.exit("eco report: %s is missing" % path)
    return sorted(set(re.findall(r"^\s*Net:?\s+(\S+)", open(path).read(), re.M)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patch = json.load(open(args.patch))
    rerouted = open(os.path.join(args.layout, "reports", "nets_rerouted.txt")).read().split()
    drc = count_violations(os.path.join(args.layout, "reports", "eco_drc.rpt"))
    antennas = antenna_nets(os.path.join(args.layout, "reports", "eco_antenna.rpt"))
    with open(os.path.join(args.layout, "reports", "touched_slack.tsv")) as handle:
        paths = list(csv.DictReader(handle, delimiter="\t"))
    if not paths and rerouted:
        sys.exit("eco report: no slack was read for the touched nets")

    worst = {}
    for row in paths:
        if row["slack_ns"] == "-":
            continue
        key = (row["mode"], row["check"], row["corner"])
        if key not in worst or float(row["slack_ns"]) < float(worst[key]["slack_ns"]):
            worst[key] = row

    spares = patch["spares_used"]
    flops = [entry for entry in spares if entry["gate"].startswith("register")]
    lines = []
    lines.append("changed endpoints %d, revision straps rewired %d, spares used %d (%d flops), nets rerouted %d, "
                 "base gates swept %d (dead cone %d)" % (len(patch["changed"]), len(patch["straps"]), len(spares),
                                                        len(flops), len(rerouted), len(patch["swept"]),
                                                        len(patch["dead"])))
    lines.append("router DRC violations %d, antenna violations %d" % (drc, len(antennas)))
    for key in sorted(worst):
        row = worst[key]
        lines.append("worst touched %s %s %s: %s ns (%s to %s)" % (key[0], key[1], key[2], row["slack_ns"],
                                                                  row["startpoint"], row["endpoint"]))
    negative = [row for row in worst.values() if float(row["slack_ns"]) < 0]
    lines.append("touched paths %s" % ("meet their checks" if not negative else "FAIL: negative slack"))
    lines.append("")

    lines.append("endpoints whose function changed")
    lines += ["  " + key for key in patch["changed"]] or ["  none"]
    lines.append("")

    lines.append("revision straps rewired")
    lines.append("  bit\tfrom\tto\tloads\tnew cell")
    for strap in patch["straps"]:
        lines.append("  %d\t%d\t%d\t%d\t%s" % (strap["bit"], strap["from"], strap["to"], strap["loads"],
                                              strap["new_cell"]))
    lines.append("")

    lines.append("spares used")
    lines.append("  spare\tkind\tserves\tx_um\ty_um\tload_um")
    for entry in spares:
        lines.append("  %s\t%s\t%s\t%.2f\t%.2f\t%.1f" % (entry["spare"], entry["kind"], entry["gate"],
                                                       entry["place"][0], entry["place"][1], entry["load_um"]))
    lines.append("")

    lines.append("base gates left without loads (output disconnected, cell in place)")
    lines += ["  " + name for name in patch["swept"]] or ["  none"]
    lines.append("")

    lines.append("notes")
    lines += ["  " + note for note in patch["notes"]] or ["  none"]
    lines.append("")

    lines.append("nets rerouted")
    lines += ["  " + name for name in rerouted]
    lines.append("")

    lines.append("touched paths (setup and hold at both corners, sign-off constraints, extracted parasitics; "
                 "through the net, or through its loads' outputs where the net starts no path)")
    lines.append("  net\tthrough\tmode\tcheck\tcorner\tslack_ns\tstartpoint\tendpoint")
    for row in paths:
        lines.append("  " + "\t".join(row[column] for column in ("net", "through", "mode", "check", "corner",
                                                                  "slack_ns", "startpoint", "endpoint")))
    if antennas:
        lines.append("")
        lines.append("antenna violations left")
        lines += ["  " + name for name in antennas]

    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if negative or drc or antennas else 0


if __name__ == "__main__":
    sys.exit(main())
