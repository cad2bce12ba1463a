#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# name, command, time limit in seconds
STEPS = [
    ("model", "python3 -m pytest -q -p no:cacheprovider tests/model", 300),
    ("units", "make units", 900),
    ("function", "make function", 3600),
    ("saturation", "make bench-saturation", 300),
    ("synthesis", "make synth", 1800),
    ("layout", "make place route check_clocks_test", 4800),
    ("views", "make views check_views check_views_test compare_spef_test", 900),
    ("correlation_test", "make model-correlation-test", 300),
    ("correlation", "make model-correlation", 900),
    ("power_breakdown_test", "make power-breakdown-test", 300),
    ("grid_currents_test", "make grid-currents-test", 300),
    ("early", "make early-placed", 1800),
    ("floorplan", "make check-floorplan check_floorplan_test", 600),
    ("macro_inputs", "make check-macro-inputs", 600),
    ("reset_flags", "make check-reset-flags", 300),
    ("scan_shift", "make scan-shift", 900),
    ("x_after_reset", "make x-after-reset", 600),
    ("assertions", "make bench-assertions", 1200),
    ("power_profile", "make power-profile-test power-profile", 600),
    ("equivalence", "make equivalence", 1800),
    ("eco_test", "make eco-test", 300),
    ("mutant_proofs", "make mutant-proofs", 300),
]


def listed_misses():
    path = ROOT / "tests" / "known_misses.txt"
    misses = {}
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, reason = line.partition(" ")
        misses[name] = reason.strip()
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="comma-separated step names")
    args = parser.parse_args()
    wanted = set(args.only.split(",")) if args.only else None
    misses = listed_misses()
    unknown = [name for name in misses if name not in {step[0] for step in STEPS}]
    passed = 0
    failed = 0
    listed = 0
    for name in unknown:
        print(f"FAIL  {name}: listed as a miss but no such step")
        failed += 1

    for name, command, limit in STEPS:
        if wanted is not None and name not in wanted:
            continue
        start = time.monotonic()
        print(f"==> {name}: {command}", flush=True)
        try:
            result = subprocess.run(command, shell=True, cwd=ROOT, timeout=limit)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
        seconds = time.monotonic() - start
        ok = code == 0
        if name in misses:
            if ok:
                print(f"FAIL  {name}: passes but is listed as a miss ({seconds:.0f} s)")
                failed += 1
            else:
                print(f"MISS  {name}: exit {code}, listed: {misses[name]} ({seconds:.0f} s)")
                listed += 1
        elif ok:
            print(f"PASS  {name} ({seconds:.0f} s)")
            passed += 1
        else:
            print(f"FAIL  {name}: exit {code} ({seconds:.0f} s)")
            failed += 1

    if listed:
        print(f"{listed} listed misses, counted neither as passed nor as failed")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
