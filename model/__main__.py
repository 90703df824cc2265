import argparse
import os
import sys

from . import cases
from . import trace


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("gen", help="write the testbench cases into tests/cases/")
    generate.add_argument("--root", default=os.getcwd())
    checker = commands.add_parser("check", help="check a testbench log with TRACE lines")
    checker.add_argument("log")
    args = parser.parse_args()

    if args.command == "gen":
        cases.generate(args.root)
        return 0

    with open(args.log) as log:
        try:
            result = trace.check(log)
        except trace.TraceError as fault:
            print(f"TRACE CHECK FAIL: {fault}")
            return 1
    for text in result.errors[:50]:
        print(text)
    counts = " ".join(f"{kind} {count}" for kind, count in result.counts.items())
    verdict = "FAIL" if result.errors else "PASS"
    print(f"TRACE CHECK {verdict}: {counts}, {len(result.errors)} mismatches")
    return 1 if result.errors else 0


sys.exit(main())
