#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "onset" / "onset_latency_tb.sv"
RESULT = re.compile(r"LATENCY lanes (\d+) evaluations (\d+) worst (-?\d+) errors (\d+)$")


def run(lanes, args, sources):
    """Simulate the bench at one lane count: (evaluations, worst latency, errors) or a reason."""
    out = Path(args.out) / f"lanes_{lanes}"
    out.mkdir(parents=True, exist_ok=True)
    top = out / "onset_latency_top.sv"
    top.write_text(f"module onset_latency_top;\n  onset_latency_tb #(.LANES({lanes})) bench ();\nendmodule\n")
    files = out / "files.f"
    files.write_text("\n".join(map(str, [*args.models, *sources, BENCH, top])) + "\n")
    command = shlex.split(args.simulator.format(files=files, top="onset_latency_top", seed=args.seed))
    log = out / "sim.log"
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("onset: "):
            print(f"onset: LANES {lanes}: {line[7:]}")
    results = [found for found in map(RESULT.match, lines) if found]
    if status != 0 or len(results) != 1 or int(results[0].group(1)) != lanes:
        return f"no result (exit {status}), see {log}"
    evaluations, worst, errors = map(int, results[0].groups()[1:])
    if evaluations == 0:
        return "no evaluation measured"
    if errors:
        return f"{errors} bursts and evaluations do not pair"
    return evaluations, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[16, 20, 24])
    parser.add_argument("--limit", type=int, default=12, help="cycles from the first history read to eval_valid")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--out", default="build/checks/onset")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        sources = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    except (OSError, ValueError, KeyError) as problem:
        print(f"onset: {problem}, FAIL")
        return 1
    missing = [str(path) for path in [*map(Path, args.models), *sources, BENCH] if not path.is_file()]
    if missing:
        print(f"onset: missing {' '.join(missing)}, FAIL")
        return 1

    worst, failed = 0, []
    for lanes in args.lanes:
        result = run(lanes, args, sources)
        if isinstance(result, str):
            print(f"onset: LANES {lanes}: {result}")
            failed.append(lanes)
            continue
        evaluations, latency = result
        print(f"onset: LANES {lanes}: {evaluations} evaluations, worst {latency} cycles")
        worst = max(worst, latency)
        if latency > args.limit:
            failed.append(lanes)

    lanes = "/".join(map(str, args.lanes))
    if failed:
        print(f"onset: LANES {lanes}, worst {worst} cycles, limit {args.limit}, FAIL")
        return 1
    print(f"onset: LANES {lanes}, worst {worst} cycles, limit {args.limit}, PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
