#!/usr/bin/env python3
import argparse
import sys

WINDOWS = ["workload", "idle"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", nargs="+", help="files of scripts/power_windows.tcl")
    parser.add_argument("--scopes", required=True, help="instances that must be measured in every window")
    parser.add_argument("--share", type=float, required=True, help="largest idle share of workload power")
    parser.add_argument("--windows", required=True, help="file of window names with start and end in ns")
    args = parser.parse_args()

    errors = []
    spans = {}
    with open(args.windows) as file:
        for line in file:
            name, start, end = line.split()
            spans[name] = (float(start), float(end))

    power = {}
    for path in args.figures:
        with open(path) as file:
            for line in file:
                fields = line.split()
                if len(fields) != 7:
                    errors.append(f"{path}: unreadable line: {line.strip()}")
                    continue
                window, design, scope, cells_mw, macro_mw, annotated, pins = fields
                power[(window, scope)] = (design, float(cells_mw), float(macro_mw), int(annotated), int(pins))

    scopes = args.scopes.split()
    print(f"{'instance':24s}  {'design':9s}  " + "  ".join(f"{window + ' mW':>11s}" for window in WINDOWS) +
          "  pins annotated")
    totals = dict.fromkeys(WINDOWS, 0.0)
    for scope in scopes:
        row = []
        design = "?"
        annotation = ""
        for window in WINDOWS:
            if (window, scope) not in power:
                errors.append(f"no {window} power of {scope}")
                row.append(f"{'missing':>11s}")
                continue
            design, cells_mw, _, annotated, pins = power[(window, scope)]
            totals[window] += cells_mw
            row.append(f"{cells_mw:11.3f}")
            annotation = f"{annotated} of {pins}"
        print(f"{scope:24s}  {design:9s}  " + "  ".join(row) + f"  {annotation}")
    print(f"{'slice, standard cells':24s}  {'':9s}  " + "  ".join(f"{totals[window]:11.3f}" for window in WINDOWS))

    for window in WINDOWS:
        if window not in spans:
            errors.append(f"no {window} window in {args.windows}")
        else:
            start, end = spans[window]
            print(f"{window} window: {start:.1f} to {end:.1f} ns")
    if totals["workload"] <= 0.0:
        errors.append("workload power is not positive")
    else:
        share = totals["idle"] / totals["workload"]
        print(f"idle / workload: {share:.4f}, at most {args.share:.2f}")
        if share > args.share:
            errors.append(f"idle power {totals['idle']:.3f} mW is {100 * share:.1f}% of the workload's "
                          f"{totals['workload']:.3f} mW, more than {100 * args.share:.0f}%")

    for error in errors:
        print(f"FAIL {error}")
    print("idle power: " + ("pass" if not errors else "FAIL"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
