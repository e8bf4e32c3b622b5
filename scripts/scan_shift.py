#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 8
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "p2c"}
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
BENCH = Path(__file__).resolve().parent.parent / "tests" / "scan" / "scan_shift_tb.sv"


class Broken(Exception):
    pass


def read_netlist(path):
    text = Path(path).read_text()
    if "endmodule" not in text or ");" not in text:
        raise Broken(f"{path} holds no module")
    instances = {}
    for statement in text.split(");", 1)[1].rsplit("endmodule", 1)[0].split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        found = STATEMENT.match(statement)
        if not found:
            raise Broken(f"cannot read the statement '{' '.join(statement.split())[:80]}'")
        master, name, pins = found.groups()
        instances[name.lstrip("\\")] = (master, {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(pins)})
    return instances


def trace(instances, chain):
    """Follow chain i back from its output buffer to the pad of smp_i[i]: (flop count, inverted)."""
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = name
    exit_name = f"u_scan_out_{chain}"
    if exit_name not in instances:
        raise Broken(f"chain {chain}: no instance {exit_name}")
    net, flops, inverted = instances[exit_name][1].get("A"), 0, False
    while True:
        name = driver.get(net)
        if name is None:
            raise Broken(f"chain {chain}: net {net} has no driver after {flops} flops")
        master, pins = instances[name]
        if name == f"u_pad_smp_i_{chain}":
            return flops, inverted
        if "SCD" in pins:
            flops += 1
            net = pins["SCD"]
        elif re.match(r"sg13g2_(buf|dlygate)", master):
            net = pins["A"]
        elif master.startswith("sg13g2_inv"):
            inverted = not inverted
            net = pins["A"]
        else:
            raise Broken(f"chain {chain}: {master} {name} drives net {net} after {flops} flops")
        if flops > len(instances):
            raise Broken(f"chain {chain}: the chain closes on itself")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        instances = read_netlist(args.netlist)
        chains = [trace(instances, chain) for chain in range(CHAINS)]
    except (OSError, UnicodeDecodeError, Broken) as problem:
        print(f"scan: {problem}, FAIL")
        return 1
    lengths = [length for length, _ in chains]
    print(f"scan: chain lengths {' '.join(map(str, lengths))}")

    # SIMULATION
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = out / "files.f"
    files.write_text("\n".join([*map(str, args.models), str(Path(args.netlist).resolve()), str(BENCH)]) + "\n")
    plusargs = [f"+length{chain}={length}" for chain, (length, _) in enumerate(chains)]
    plusargs += [f"+invert{chain}={int(inverted)}" for chain, (_, inverted) in enumerate(chains)]
    command = shlex.split(args.simulator.format(files=files, top="scan_shift_tb", seed=args.seed)) + plusargs
    log = out / "sim.log"
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("chain "):
            print(f"scan: {line}")
    verdict = [line for line in lines if line.startswith("SCAN ")]
    if status != 0 or verdict != ["SCAN PASS"]:
        reason = "mismatches" if verdict else f"the simulation ended with {status} and no verdict, see {log}"
        print(f"scan: {CHAINS} chains, {sum(lengths)} flops, {reason}, FAIL")
        return 1
    print(f"scan: {CHAINS} chains, {sum(lengths)} flops, PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
