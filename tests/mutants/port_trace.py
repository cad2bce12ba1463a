#!/usr/bin/env python3
"""Compare the port traces of the sign-off runs with each listed mutant against the unmutated design.

The mutant bench of a sign-off run (its mutants folder) is built again with a trace module bound into the
testbench, which prints every cable word, register answer and stop acknowledge edge with its time. Each
run of design.json is repeated with no mutant and with each mutant, and the traces are compared word by
word and in time.
"""
import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
NO_MUTANT = 150


def build(mutants, out, jobs):
    command = (mutants / "bench0" / "build.log.cmd").read_text().strip()
    match = re.match(r"cd (\S+) && (verilator .*)$", command)
    if not match:
        sys.exit(f"port_trace: cannot read the bench's build command in {mutants}/bench0/build.log.cmd")
    arguments = shlex.split(match.group(2))
    arguments[arguments.index("--Mdir") + 1] = str(out / "obj")
    arguments.append(str(ROOT / "tests" / "mutants" / "port_trace.sv"))
    subprocess.run(arguments, cwd=match.group(1), check=True, stdout=subprocess.DEVNULL)
    subprocess.run(["make", "-s", "-C", str(out / "obj"), "-f", "Vbench.mk", f"-j{jobs}",
                    "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="], check=True, stdout=subprocess.DEVNULL)


def run(out, mutant, plusargs, period):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = out / "runs" / f"{mutant}_{name}.log"
    command = ["prlimit", "--stack=1000000000", str(out / "obj" / "bench"), "+verilator+seed+1"]
    command += plusargs.split() + [f"+period_ns={period}", f"+signoff_mutant={mutant}"]
    with open(log, "w") as handle:
        subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=300)
    traces = {"cable": [], "register": [], "acknowledge": []}
    passed = False
    for line in log.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["TRACE"]:
            traces[fields[1]].append((int(fields[2]), tuple(fields[3:])))
        passed = line.strip() == "BENCH PASS" or (passed and line.startswith("- "))
    return name, passed, traces


def compare(reference, other):
    notes = []
    for kind in ("cable", "register", "acknowledge"):
        values = [entry[1] for entry in reference[kind]]
        other_values = [entry[1] for entry in other[kind]]
        if values != other_values:
            notes.append(f"{kind}: values differ ({len(values)} against {len(other_values)})")
            continue
        moved = [b[0] - a[0] for a, b in zip(reference[kind], other[kind]) if b[0] != a[0]]
        if moved:
            notes.append(f"{kind}: {len(moved)} of {len(values)} moved by {min(moved)} to {max(moved)} ps")
    return "; ".join(notes) if notes else "equal"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", required=True, help="the mutants folder of a sign-off run")
    parser.add_argument("--out", default="build/mutants/port_trace")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="keep the bench already built in --out")
    parser.add_argument("numbers", nargs="+", type=int)
    options = parser.parse_args()

    mutants = pathlib.Path(options.mutants).resolve()
    out = (ROOT / options.out).resolve()
    (out / "runs").mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    plusargs = design["bench"]["plusargs"]

    if not (options.reuse and (out / "obj" / "bench").exists()):
        build(mutants, out, options.jobs)
    jobs = [(mutant, entry) for mutant in [NO_MUTANT] + options.numbers for entry in plusargs]
    with ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(lambda job: (job[0],) + run(out, job[0], job[1], period), jobs))
    traces = {(mutant, name): trace for mutant, name, _, trace in results}

    unmutated_failed = [name for mutant, name, passed, _ in results if mutant == NO_MUTANT and not passed]
    if unmutated_failed:
        print("port_trace: unmutated runs without BENCH PASS: " + ", ".join(unmutated_failed))
    verdicts = {(mutant, name): passed for mutant, name, passed, _ in results}
    for mutant in options.numbers:
        for entry in plusargs:
            name = entry.replace("+", "").replace(" ", ",")
            verdict = "pass" if verdicts[(mutant, name)] else "FAIL"
            difference = compare(traces[(NO_MUTANT, name)], traces[(mutant, name)])
            print(f"mutant {mutant:3d} {name:20s} {verdict:4s} {difference}")
    return 1 if unmutated_failed else 0

if __name__ == "__main__":
    sys.exit(main())
