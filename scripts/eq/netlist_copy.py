#!/usr/bin/env python3
"""Copy a layout netlist for a comparison with the RTL, without physical-only cells and scan outputs."""
import argparse
import fnmatch
import re
import sys

DECLARATIONS = ("input", "output", "inout", "wire")


def statements(text):
    """Split the netlist at semicolons, keeping escaped names whole."""
    start = 0
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char == "\\":
            while position < length and not text[position].isspace():
                position += 1
            continue
        if char == "/" and text.startswith("//", position):
            position = text.find("\n", position)
            if position < 0:
                position = length
            continue
        if char == ";":
            yield text[start:position + 1]
            start = position + 1
        position += 1
    yield text[start:]


def head_words(statement):
    body = statement.lstrip()
    while body.startswith("//"):
        body = body.split("\n", 1)[1].lstrip() if "\n" in body else ""
    return body.split(None, 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-cell", action="append", default=[], metavar="PATTERN",
                        help="cell type to leave out, whose instances must all be unconnected")
    parser.add_argument("--port-to-wire", action="append", default=[], metavar="PORT",
                        help="output port of the top that becomes an internal wire")
    parser.add_argument("--swap-cell", nargs=2, metavar=("INSTANCE", "CELL"),
                        help="give one instance another cell type, as a bad input for the check")
    parser.add_argument("--swap-first", nargs=2, metavar=("CELL", "NEW_CELL"),
                        help="give the first instance of CELL the type NEW_CELL, as a bad input for the check")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    out = []
    module = None
    dropped = {}
    turned = set()
    swapped = None
    for statement in statements(text):
        words = head_words(statement)
        if not words:
            out.append(statement)
            continue

        # MODULE HEADER
        if words[0] == "module":
            module = re.match(r"\s*(?://[^\n]*\n\s*)*module\s+(\S+)", statement).group(1)
            if module == args.top:
                for port in args.port_to_wire:
                    name = re.escape(port)
                    statement, count = re.subn(r",\s*" + name + r"\s*(?=[,)])", "", statement, count=1)
                    if count == 0:
                        statement, count = re.subn(r"\(\s*" + name + r"\s*(,\s*)?", "(", statement, count=1)
                    if count != 1:
                        sys.exit(f"netlist_copy: port {port} is not in the header of {args.top}")
            out.append(statement)
            continue
        if words[0] == "endmodule":
            module = None
            out.append(statement)
            continue

        # PORT DECLARATIONS
        if words[0] in DECLARATIONS:
            if module == args.top and words[0] == "output":
                name = statement.split()[-1].rstrip(";")
                if name in args.port_to_wire:
                    statement = statement.replace("output", "wire", 1)
                    turned.add(name)
            out.append(statement)
            continue

        # INSTANCES
        cell = words[0]
        instance = words[1] if len(words) > 1 else ""
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.drop_cell):
            pins = statement[statement.find(instance) + len(instance):]
            if re.search(r"\.\s*\\?\S+\s*\(\s*\S", pins):
                sys.exit(f"netlist_copy: {cell} {instance} has a connection and can't be left out")
            dropped[cell] = dropped.get(cell, 0) + 1
            continue
        if args.swap_cell and instance == args.swap_cell[0]:
            statement = statement.replace(cell, args.swap_cell[1], 1)
            swapped = f"{instance} is now {args.swap_cell[1]}"
        elif args.swap_first and cell == args.swap_first[0] and not swapped:
            statement = statement.replace(cell, args.swap_first[1], 1)
            swapped = f"{instance} is now {args.swap_first[1]}"
        out.append(statement)

    missing = set(args.port_to_wire) - turned
    if missing:
        sys.exit(f"netlist_copy: no output declaration for {', '.join(sorted(missing))} in {args.top}")
    if args.swap_cell and not swapped:
        sys.exit(f"netlist_copy: no instance {args.swap_cell[0]}")
    if args.swap_first and not swapped:
        sys.exit(f"netlist_copy: no instance of {args.swap_first[0]}")

    with open(args.out, "w") as handle:
        handle.write("".join(out))
    for cell in sorted(dropped):
        print(f"left out {dropped[cell]} x {cell}")
    for port in sorted(turned):
        print(f"port {port} is a wire")
    if swapped:
        print(f"instance {swapped}")


if __name__ == "__main__":
    main()
