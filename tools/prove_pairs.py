#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
ASSIGN = re.compile(r"^(\s*assign\s+)(\S+)(\s*=\s*)[^;]*;", re.M)


class Refused(Exception):
    pass


def tie_low(text, outputs):
    return ASSIGN.sub(lambda match: match.group(1) + match.group(2) + match.group(3) + "1'b0;"
                      if match.group(2) in outputs else match.group(0), text)


def run_pass(folder, sources, outputs, differ, args):
    """One run of eqcheck with the outputs already known to differ tied low on both sides; returns
    the outputs that it found to differ, or none when it proved the rest equal."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "in"))
    for name, text in sources.items():
        with open(os.path.join(folder, "in", name), "w") as handle:
            handle.write(tie_low(text, differ) if differ else text)
    job = ["input_paths: ['in/golden.v', 'in/candidate.v']",
           "verilog_design1_top: 'cones'",
           "verilog_design2_top: 'cones'",
           "liberty_files: ['%s']" % LIBERTY,
           "max_reported_differences: %d" % (len(outputs) + 1),
           "threads: %d" % args.threads,
           "budget_wall_s: %d" % args.wall,
           "report_json: 'report.json'",
           "log_file: 'eqcheck.log'"]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    try:
        with open(os.path.join(folder, "run.log"), "w") as log:
            status = subprocess.run([args.eqcheck, "--config", "job.yaml"], cwd=folder, stdout=log,
                                    stderr=subprocess.STDOUT).returncode
    except OSError as error:
        raise Refused("eqcheck could not start: %s" % error)

    report_path = os.path.join(folder, "report.json")
    if status not in (0, 1) or not os.path.exists(report_path):
        tail = "".join(open(os.path.join(folder, "run.log")).readlines()[-10:])
        raise Refused("eqcheck ended with exit %d in %s\n%s" % (status, folder, tail))
    report = json.load(open(report_path))
    comparison = report.get("comparison", {})
    compared = comparison.get("compare_points_compared")
    if compared != len(outputs):
        raise Refused("eqcheck compared %s outputs of %d" % (compared, len(outputs)))

    if status == 0:
        if report.get("verdict") != "EQUIVALENT" or comparison.get("differences"):
            raise Refused("eqcheck passed with verdict %s" % report.get("verdict"))
        for design in report.get("designs", []):
            points = design.get("compare_points", {})
            left = {name: points.get(name, 0) for name in ("one_sided", "open", "agreed_open", "broken")}
            left.update(points.get("skipped", {}))
            left = {name: count for name, count in left.items() if count}
            if left:
                raise Refused("eqcheck left outputs of the %s unjudged: %s" % (design.get("role"), left))
        return []

    found = [entry["golden"] for entry in comparison.get("differences", [])]
    if not found:
        raise Refused("eqcheck found a difference and named no output")
    strange = sorted(set(found) - (set(outputs) - differ))
    if strange:
        raise Refused("eqcheck names outputs that were not asked for or are tied low: %s" % ", ".join(strange[:10]))
    return found


def main():
    parser = argparse.ArgumentParser(description="Proves the pairs of cones in WORK (golden.v, candidate.v, "
                                     "pairs.tsv) and lists those not proved equal in WORK/unproved.txt.")
    parser.add_argument("work")
    parser.add_argument("--eqcheck", default="eqcheck")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--passes", type=int, default=6)
    args = parser.parse_args()

    # eqcheck refuses a path through a link and inputs in its own folder
    work = os.path.realpath(args.work)
    outputs = [line.split("\t")[0] for line in open(os.path.join(work, "pairs.tsv")) if line.strip()]
    sources = {name: open(os.path.join(work, name)).read() for name in ("golden.v", "candidate.v")}
    shutil.rmtree(os.path.join(work, "eqcheck"), ignore_errors=True)

    # A run that finds differences may stop before it has judged every output, and which ones it
    # lists varies from run to run. Those found are tied low and the run repeated, so that every
    # output counted as equal was proved so by a run that ended EQUIVALENT.
    differ = set()
    for number in range(1, args.passes + 1):
        folder = os.path.join(work, "eqcheck", "pass%d" % number)
        try:
            found = run_pass(folder, sources, outputs, differ, args)
        except Refused as error:
            print(error)
            return 1
        report = json.load(open(os.path.join(folder, "report.json")))
        print("eqcheck pass %d: %d outputs, %d found to differ, %.1f s" %
              (number, len(outputs), len(found), report.get("resources", {}).get("wall_s", 0.0)))
        if not found:
            with open(os.path.join(work, "unproved.txt"), "w") as handle:
                handle.write("".join(name + "\n" for name in outputs if name in differ))
            return 0
        differ.update(found)
    print("eqcheck still found differences after %d passes" % args.passes)
    return 1


if __name__ == "__main__":
    sys.exit(main())
