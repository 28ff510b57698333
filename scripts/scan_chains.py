#!/usr/bin/env python3
import argparse
import re
import sys

PARTITIONS = ["xpos", "xneg", "ypos", "yneg"]
SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\w+_ASAP7_75t_\w+\s")
CHAIN = re.compile(r"^CHAIN (\d+) length (\d+) (inverting|non-inverting), (\d+) pattern bits through$")
TOTAL = re.compile(r"^SCAN CHAINS (\d+) STAGES (\d+)$")


def count(path, pattern):
    with open(path) as netlist:
        return sum(1 for line in netlist if pattern.match(line))


def read_log(path):
    chains = {}
    total = None
    verdict = None
    errors = []
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = CHAIN.match(line)
            if match:
                chains[int(match.group(1))] = (int(match.group(2)), match.group(3), int(match.group(4)))
            match = TOTAL.match(line)
            if match:
                total = (int(match.group(1)), int(match.group(2)))
            if line in ("SCAN PASS", "SCAN FAIL"):
                verdict = line
            if line.startswith("ERROR"):
                errors.append(line)
    return chains, total, verdict, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--top", required=True, help="netlist of the simulated top")
    parser.add_argument("--partition", help="netlist of rtr_port, when the top instantiates it")
    parser.add_argument("--partition-log", help="log of the partition's own run, whose chains the slice must repeat")
    parser.add_argument("--chains", type=int, required=True)
    args = parser.parse_args()

    chains, total, verdict, errors = read_log(args.log)
    if verdict != "SCAN PASS":
        for error in errors:
            print(f"FAIL {error}")
        print(f"FAIL {args.log}: simulation verdict {verdict or 'missing'}")
        print("scan chains: FAIL")
        return 1
    if sorted(chains) != list(range(args.chains)):
        errors.append(f"{args.log}: {len(chains)} chains reported, {args.chains} expected")

    flops = count(args.top, SCAN_FLOP)
    sources = [f"{flops} in {args.top}"]
    if args.partition:
        instances = count(args.top, re.compile(r"^\s*rtr_port\s"))
        partition_flops = count(args.partition, SCAN_FLOP)
        flops += instances * partition_flops
        sources.append(f"{instances} x {partition_flops} in {args.partition}")

    # a flop on a chain that no scan output reaches leaves the sum short
    stages = sum(length for length, _, _ in chains.values())
    if total is not None and total[1] != stages:
        errors.append(f"{args.log}: total of {total[1]} stages, chains add up to {stages}")

    print("chain  scan ports        length  polarity       pattern bits")
    for index in sorted(chains):
        length, polarity, bits = chains[index]
        if args.chains == 40:
            owner = PARTITIONS[index // 8] if index < 32 else "top"
            place = f"{owner} {index % 8}"
        else:
            place = f"partition {index}"
        print(f"{index:5d}  {place:16s}  {length:6d}  {polarity:13s}  {bits:12d}")
    print(f"stages on chains: {stages}; scan flops: {flops} ({', '.join(sources)})")
    if stages != flops:
        errors.append(f"{flops - stages} scan flops are on no chain that reaches a scan output"
                      if stages < flops else f"{stages - flops} stages more than scan flops")

    if args.partition_log:
        partition_chains = read_log(args.partition_log)[0]
        for index in sorted(chains):
            if index < 32 and index % 8 in partition_chains and chains[index][0] != partition_chains[index % 8][0]:
                errors.append(f"scan port {index} ({PARTITIONS[index // 8]} {index % 8}) has {chains[index][0]} stages, "
                              f"where the partition's chain {index % 8} has {partition_chains[index % 8][0]}")

    for error in errors:
        print(f"FAIL {error}")
    print("scan chains: " + ("pass" if not errors else "FAIL"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
