#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "corr" / "corr_unit_tb.sv"
CASES = ROOT / "tests" / "cases"
RESULT = re.compile(
    r"CORR lanes (\d+) records (\d+) compared (\d+) equal (\d+) differ (\d+) missing (\d+) extra (\d+)"
    r" latency (-?\d+) limit (\d+) errors (\d+)$"
)


def run(lanes, args, sources):
    """Simulate the bench at one lane count: the bench's counts, or a reason."""
    out = Path(args.out) / f"lanes_{lanes}"
    out.mkdir(parents=True, exist_ok=True)
    top = out / "corr_unit_top.sv"
    top.write_text(f"module corr_unit_top;\n  corr_unit_tb #(.LANES({lanes})) bench ();\nendmodule\n")
    files = out / "files.f"
    files.write_text("\n".join(map(str, [*args.models, *sources, BENCH, top])) + "\n")

    command = shlex.split(args.simulator.format(files=files, top="corr_unit_top", seed=args.seed))
    command += [f"+smp={CASES / 'corr.smp'}", f"+reg={CASES / 'corr.reg'}", f"+eval={Path(args.eval).resolve()}",
                f"+limit={args.limit}"]
    log = out / "sim.log"
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode

    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("corr: "):
            print(f"corr: LANES {lanes}: {line[6:]}")
    results = [found for found in map(RESULT.match, lines) if found]
    if status != 0 or len(results) != 1 or int(results[0].group(1)) != lanes:
        return f"no result (exit {status}), see {log}"
    names = ["records", "compared", "equal", "differ", "missing", "extra", "latency", "limit", "errors"]
    counts = dict(zip(names, map(int, results[0].groups()[1:])))
    counts["passed"] = "BENCH PASS" in lines
    return counts


def describe(counts):
    records = counts["records"]
    if counts["equal"] == records:
        text = f"{records} records equal"
    else:
        text = f"{counts['equal']} of {records} records equal"
    for name in ["differ", "missing", "extra", "errors"]:
        if counts[name]:
            text += f", {counts[name]} {name}"
    text += f", latency {counts['latency']}"
    if counts["latency"] > counts["limit"]:
        text += f" over {counts['limit']}"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[16, 20, 24])
    parser.add_argument("--limit", type=int, default=12, help="cycles from the first history read to eval_valid")
    parser.add_argument("--eval", default=str(CASES / "corr.eval"), help="expected evaluation records")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--out", default="build/corr_unit")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        sources = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    except (OSError, ValueError, KeyError) as problem:
        print(f"corr: {problem}, FAIL")
        return 1
    inputs = [*map(Path, args.models), *sources, BENCH, CASES / "corr.smp", CASES / "corr.reg", Path(args.eval)]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        print(f"corr: missing {' '.join(missing)}, FAIL")
        return 1

    failed = []
    for lanes in args.lanes:
        start = time.monotonic()
        counts = run(lanes, args, sources)
        seconds = time.monotonic() - start
        if isinstance(counts, str):
            print(f"corr: LANES {lanes}: {counts}, FAIL")
            failed.append(lanes)
            continue
        passed = counts["passed"] and counts["latency"] <= args.limit
        print(f"corr: LANES {lanes}: {describe(counts)}, {'PASS' if passed else 'FAIL'} ({seconds:.0f} s)")
        if not passed:
            failed.append(lanes)

    lanes = "/".join(map(str, args.lanes))
    if failed:
        print(f"corr: LANES {lanes}, limit {args.limit}, FAIL at {'/'.join(map(str, failed))}")
        return 1
    print(f"corr: LANES {lanes}, limit {args.limit}, PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
