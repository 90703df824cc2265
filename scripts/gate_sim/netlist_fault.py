#!/usr/bin/env python3

import argparse
import re
import sys


INSTANCE = re.compile(r"(?m)^\s*(?!module\b)\w+\s+(\\\S+|\w+)\s*\(")


def tie_pin(text, pattern, pin, value, exact):
    """Connect one pin of the first instance whose name matches to a constant."""
    heads = [m for m in INSTANCE.finditer(text)
             if (m.group(1).lstrip("\\") == pattern if exact else re.search(pattern, m.group(1).lstrip("\\")))]
    if not heads:
        sys.exit(f"netlist_fault: no instance matches {pattern}")
    head = heads[0]
    start = head.end()
    end = text.index(";", start)
    body = text[start:end]
    found = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)", body)
    if not found:
        sys.exit(f"netlist_fault: {head.group(1)} has no pin {pin}")
    print(f"netlist_fault: {head.group(1).lstrip(chr(92))}.{pin} was {found.group(1).strip()}, now {value} "
          f"(first of {len(heads)} matches)")
    body = body[:found.start(1)] + value + body[found.end(1):]
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with pins tied to constants.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--tie", action="append", required=True, metavar="REGEX:PIN=VALUE",
                        help="pin of the first instance whose name matches, for example '_DFF_P_$:SE=1'b0'")
    parser.add_argument("--exact", action="store_true", help="the patterns are whole instance names")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    for item in args.tie:
        target, value = item.rsplit("=", 1)
        pattern, pin = target.rsplit(":", 1)
        text = tie_pin(text, pattern, pin, value, args.exact)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
