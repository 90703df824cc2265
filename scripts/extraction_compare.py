#!/usr/bin/env python3
"""Endpoint slack on the layout's own extraction against the sign-off tool's, per mode and corner."""

import argparse
import csv
import math
import sys


def fail(text):
    print(f"FAIL extraction_compare: {text}")
    sys.exit(1)


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", metavar="NAME=SLACKS.csv")
    parser.add_argument("--near", type=float, default=50.0,
                        help="endpoints whose sign-off slack is under this many ps form the near set")
    arguments = parser.parse_args()

    print("session,check,set,endpoints,mean,p50,p90,p99,p99.9,worst,least")
    for word in arguments.tables:
        name, _, path = word.partition("=")
        try:
            with open(path) as source:
                rows = list(csv.DictReader(source))
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        if not rows:
            fail(f"{path} has no endpoints")
        for check in ("setup", "hold"):
            every, near = [], []
            for row in rows:
                try:
                    signoff, own = row[f"{check}_signoff"], row[f"{check}_own"]
                except KeyError:
                    fail(f"{path} has no {check} columns")
                try:
                    difference = float(own) - float(signoff)
                except ValueError:
                    if "untimed" in (own, signoff) or "Inf" in (own, signoff):
                        continue
                    fail(f"{path}: {row['endpoint']} has no number for {check}")
                if not math.isfinite(difference):
                    continue
                every.append(difference)
                if float(signoff) < arguments.near:
                    near.append(difference)
            if not every:
                fail(f"{path} times no {check} endpoint")
            # Positive: the own extraction reads more slack than sign-off.
            for label, values in (("all", every), ("near", near)):
                if not values:
                    continue
                figures = [sum(values) / len(values)] + [percentile(values, share) for share in
                                                         (0.5, 0.9, 0.99, 0.999)] + [max(values), min(values)]
                print(f"{name},{check},{label},{len(values)}," + ",".join(f"{value:.1f}" for value in figures))


if __name__ == "__main__":
    main()
