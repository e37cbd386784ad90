#!/usr/bin/env python3
# Overflow by layer and crossing counts of a trial global route

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of scripts/trial_global_route.tcl")
    parser.add_argument("crossings", help="crossing counts written by the same run")
    args = parser.parse_args()

    # Read the last congestion table of the log
    with open(args.log, errors="replace") as log:
        text = log.read()
    tables = re.findall(r"Final congestion report:\n(.*?)\nTotal\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)",
                        text, re.S)
    if not tables:
        sys.exit("trial_grt_summary: FAIL no final congestion report in the log")
    body, resource, demand, usage, max_h, max_v, total = tables[-1]
    layers = re.findall(r"^(Metal\d)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", body, re.M)
    if len(layers) < 5:
        sys.exit("trial_grt_summary: FAIL the congestion table has fewer than five layers")

    # Print the overflow by layer
    print("trial_grt_summary: layer     usage  overflow")
    for name, _, _, layer_usage, _, _, overflow in layers:
        print(f"trial_grt_summary: {name:8s} {float(layer_usage):6.2f}% {int(overflow):8d}")
    print(f"trial_grt_summary: total    {float(usage):6.2f}% {int(total):8d}")

    # Print the crossing counts
    with open(args.crossings) as counts:
        lines = [line.rstrip() for line in counts if line.strip()]
    if not any(line.startswith("column") for line in lines) or not any(line.startswith("channel") for line in lines):
        sys.exit("trial_grt_summary: FAIL the crossing counts are missing")
    for line in lines:
        print(f"trial_grt_summary: {line}")

    # Judge
    if int(total):
        print(f"trial_grt_summary: FAIL {total} overflows")
        return 1
    print("trial_grt_summary: PASS no overflow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
