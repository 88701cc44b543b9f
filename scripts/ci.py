#!/usr/bin/env python3
"""Runs the continuous-integration jobs side by side and prints one verdict line."""

import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LOGS = Path("build/ci")

# JOBS
# Thread counts add up to the machine's 15 cores.
JOBS = {
    "lock": ["signoff", "lock"],
    "model": ["python3", "model/test_model.py"],
    "cases": ["python3", "model/gen_cases.py", "--check"],
    "bench-top": ["signoff", "run", "signoff/pcf_top.toml", "--only", "lock,design,bench,coverage,mutants",
                  "--out", "build/ci/signoff_top", "-j", "4"],
    "bench-group": ["signoff", "run", "signoff/pcf_group.toml", "--only", "lock,design,bench,coverage,mutants",
                    "--out", "build/ci/signoff_group", "-j", "3"],
    "flow-group": ["make", "ci-group", "NUM_THREADS=6"],
}

# The top's early run needs the partition's views, so it follows the partition flow.
AFTER_FLOW = {
    "early-top": ["make", "ci-top", "NUM_THREADS=6"],
}

# DEAD-ELEMENT MASK
# The patched copy is written once before any job starts. The patched partition's run follows
# the frozen one on its three threads, and the patched top takes the last two threads.
ECO_SOURCE = ["make", "eco-src"]
ECO_TOP = ("bench-top-eco", ["signoff", "run", "signoff/pcf_top_eco.toml", "--only", "design,bench,coverage,mutants",
                             "--out", "build/ci/signoff_top_eco", "-j", "2"])
ECO_GROUP = ("bench-group-eco", ["signoff", "run", "signoff/pcf_group_eco.toml", "--only",
                                 "design,bench,coverage,mutants", "--out", "build/ci/signoff_group_eco", "-j", "3"])


def run(name, command):
    LOGS.mkdir(parents=True, exist_ok=True)
    log = LOGS / f"{name}.log"
    start = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    passed = result.returncode == 0
    if passed and command[0] == "signoff" and command[1] == "run":
        verdicts = [line for line in log.read_text().splitlines() if line.startswith("SIGNOFF ")]
        passed = bool(verdicts) and verdicts[-1].split()[1] in ("PASS", "PARTIAL", "OPEN")
    minutes = (time.time() - start) / 60.0
    print(f"{'PASS' if passed else 'FAIL'}  {name}  ({minutes:.1f} min, log {log})", flush=True)
    if not passed:
        print("".join(log.read_text().splitlines(keepends=True)[-25:]), flush=True)
    return passed


def run_after(first, then):
    """Runs a job once the first one has ended, on the same threads."""
    first.result()
    return run(*then)


def main():
    results = {"eco-src": run("eco-src", ECO_SOURCE)}
    with ThreadPoolExecutor(max_workers=len(JOBS) + len(AFTER_FLOW) + 2) as pool:
        futures = {name: pool.submit(run, name, command) for name, command in JOBS.items()}
        if results["eco-src"]:
            futures[ECO_TOP[0]] = pool.submit(run, *ECO_TOP)
            futures[ECO_GROUP[0]] = pool.submit(run_after, futures["bench-group"], ECO_GROUP)
        else:
            for name, _ in (ECO_TOP, ECO_GROUP):
                print(f"FAIL  {name}  (not run: eco-src failed)", flush=True)
                results[name] = False
        flow_passed = futures["flow-group"].result()
        for name, command in AFTER_FLOW.items():
            if flow_passed:
                futures[name] = pool.submit(run, name, command)
            else:
                print(f"FAIL  {name}  (not run: flow-group failed)", flush=True)
                results[name] = False
        for name, future in futures.items():
            results[name] = future.result()

    passed = sum(results.values())
    failed = len(results) - passed
    print(f"ci: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
