#!/usr/bin/env python3

import argparse
import collections
import csv
import re
import sys

from netlist import NetlistError, read_cell_outputs, read_netlist

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx|HB\d)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
RESET_FLOP = re.compile(r"^DFFASRHQNx")
CLOCK_GATE = re.compile(r"^ICGx")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_MUX = re.compile(r"(^|\.)u_div(2|4)_mux\.u_mux$")
MUX_PARTNER = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}
PORT = "<port>"
ASSIGN = "<assign>"


class ChainError(Exception):
    pass


def base_cell(cell):
    return FLAVOUR.sub("", cell)


class Level:
    """One module of a netlist with its connections by bit."""

    def __init__(self, module, cell_outputs, submodules):
        self.module = module
        self.submodules = submodules
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name in module.ports:
            direction = module.directions.get(name)
            for bit in module.port_bits(name):
                if direction == "input":
                    self.driver[bit] = (PORT, name, bit[1])
                elif direction == "output":
                    self.loads[bit].append((PORT, name, bit[1]))
        for lhs, rhs in module.assigns:
            self.driver[lhs] = (ASSIGN, rhs, None)
            self.loads[rhs].append((ASSIGN, lhs, None))
        for instance in module.instances:
            if instance.cell in submodules:
                sub = submodules[instance.cell].module
                outputs = {n for n, d in sub.directions.items() if d == "output"}
            elif instance.cell in cell_outputs:
                outputs = cell_outputs[instance.cell]
            else:
                raise ChainError(f"{module.name}: no model for cell {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                if instance.cell in submodules:
                    indexes = [b[1] for b in submodules[instance.cell].module.port_bits(pin)]
                    if len(indexes) != len(bits):
                        raise ChainError(f"{instance.name}.{pin}: {len(bits)} bits for a port of {len(indexes)}")
                else:
                    indexes = [None] * len(bits)
                for bit, index in zip(bits, indexes):
                    if bit[0].startswith("1'b"):
                        continue
                    if pin in outputs:
                        self.driver[bit] = (instance, pin, index)
                    else:
                        self.loads[bit].append((instance, pin, index))
        self.scan_enable = self.fanout_parity(("scan_en", None))
        self.clock_roots = {}

    def fanout_parity(self, start):
        """Nets reached from start through buffers and inverters, with their inversion."""
        parity = {start: 0}
        queue = collections.deque([start])
        while queue:
            bit = queue.popleft()
            for load, pin, _ in self.loads.get(bit, ()):
                following = self.through(load, pin)
                if following and following[0] not in parity:
                    parity[following[0]] = parity[bit] ^ following[1]
                    queue.append(following[0])
        return parity

    def through(self, load, pin):
        """The output net and inversion of a buffer, inverter or assign driven on pin."""
        if load is PORT:
            return None
        if load is ASSIGN:
            return (pin, 0)
        cell = base_cell(load.cell)
        if BUFFER.match(cell) and pin == "A":
            return (load.pins["Y"][0], 0)
        if INVERTER.match(cell) and pin == "A":
            return (load.pins["Y"][0], 1)
        return None

    def clock_root(self, bit):
        if bit in self.clock_roots:
            return self.clock_roots[bit]
        start = bit
        parity = 0
        for _ in range(1000):
            driver = self.driver.get(bit)
            if driver is None:
                raise ChainError(f"{self.module.name}: clock net {bit} has no driver")
            source, pin, _ = driver
            if source is PORT:
                root = pin
                break
            if source is ASSIGN:
                bit = pin
                continue
            cell = base_cell(source.cell)
            if source.cell in self.submodules:
                root = f"{source.name}/{pin}"
                break
            if CLOCK_MUX.search(source.name):
                root = f"clk_div{CLOCK_MUX.search(source.name).group(2)}"
                break
            if BUFFER.match(cell):
                bit = source.pins["A"][0]
            elif INVERTER.match(cell):
                bit = source.pins["A"][0]
                parity ^= 1
            elif CLOCK_GATE.match(cell):
                bit = source.pins["CLK"][0]
            else:
                raise ChainError(f"{self.module.name}: clock net {start} passes {source.cell} {source.name}")
        else:
            raise ChainError(f"{self.module.name}: clock net {start} loops")
        self.clock_roots[start] = (root, parity)
        return root, parity

    def flop_domain(self, flop):
        root, parity = self.clock_root(flop.pins["CLK"][0])
        falling = base_cell(flop.cell).startswith("SDFL")
        if parity ^ falling:
            raise ChainError(f"{self.module.name}: {flop.name} is clocked on the falling edge of {root}")
        return root

    def shift_selects(self, instance, pin):
        """Whether an enable pin (SE, or a scan mux pair's) is scan_en itself rather than its inverse."""
        bits = instance.pins.get(pin) or [("1'bx", None)]
        parity = self.scan_enable.get(bits[0])
        if parity is None:
            raise ChainError(f"{self.module.name}: {instance.name}.{pin} is not driven from scan_en ({bits[0][0]})")
        return parity == 0

    def chain_steps(self, bit):
        """Chain elements fed from bit through buffers and inverters."""
        found = []
        seen = {bit}
        queue = collections.deque([(bit, 0, 0)])
        while queue:
            net, parity, inverters = queue.popleft()
            for load, pin, index in self.loads.get(net, ()):
                following = self.through(load, pin)
                if following:
                    if following[0] not in seen:
                        seen.add(following[0])
                        queue.append((following[0], parity ^ following[1], inverters + following[1]))
                    continue
                if load is PORT:
                    if pin == "scan_out":
                        found.append(("out", load, index, parity, inverters))
                    continue
                cell = base_cell(load.cell)
                if load.cell in self.submodules:
                    if pin == "scan_in":
                        found.append(("sub", load, index, parity, inverters))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    if not self.shift_selects(load, "SE"):
                        raise ChainError(f"{self.module.name}: SE of {load.name} is inverted scan_en")
                    found.append(("flop", load, None, parity, inverters))
                elif cell.startswith("AO22x") and load.name.endswith("_scan_mux") and pin in MUX_PARTNER:
                    if self.shift_selects(load, MUX_PARTNER[pin]):
                        found.append(("mux", load, None, parity, inverters))
        return found

    def mux_flop(self, mux):
        """The reset flop behind a scan mux, through any buffers and inverters, with their count."""
        flops = []
        others = []
        queue = collections.deque([(mux.pins["Y"][0], 0)])
        while queue:
            net, inverters = queue.popleft()
            for load, pin, _ in self.loads.get(net, ()):
                following = self.through(load, pin)
                if following:
                    queue.append((following[0], inverters + following[1]))
                elif load not in (PORT, ASSIGN) and RESET_FLOP.match(base_cell(load.cell)) and pin == "D":
                    flops.append((load, inverters))
                else:
                    others.append(load)
        if len(flops) != 1 or others:
            raise ChainError(f"{self.module.name}: scan mux {mux.name} drives {len(flops)} reset flops "
                             f"and {len(others)} other loads")
        return flops[0]

    def trace(self, chain, partition_first):
        bit = ("scan_in", chain)
        flops = []
        inverters = 0
        invert = 0
        domains = set()
        entered = []
        visited = set()
        while True:
            steps = self.chain_steps(bit)
            if len(steps) != 1:
                names = ", ".join(f"{kind} {getattr(load, 'name', 'port')}" for kind, load, *_ in steps) or "nothing"
                raise ChainError(f"{self.module.name} chain {chain}: net {bit[0]}"
                                 f"{'' if bit[1] is None else f'[{bit[1]}]'} after {len(flops)} flops "
                                 f"feeds {names}")
            kind, load, index, parity, through_inverters = steps[0]
            inverters += through_inverters
            invert ^= parity
            if kind == "out":
                if index != chain:
                    raise ChainError(f"{self.module.name}: scan_in[{chain}] arrives at scan_out[{index}]")
                break
            if kind == "sub":
                summary = self.submodules[load.cell].chains[index]
                first = partition_first.get(load.name)
                if first is None or chain - first != index:
                    raise ChainError(f"{self.module.name}: scan_in[{chain}] enters {load.name}.scan_in[{index}]")
                flops.append((load.name, summary["flops"]))
                inverters += summary["inverters"]
                invert ^= summary["invert"]
                domains.add(summary["domain"])
                entered.append(f"{load.name}.scan_in[{index}]")
                bit = load.pins["scan_out"][len(load.pins["scan_out"]) - 1 - index]
                continue
            if kind == "mux":
                flop, mux_inverters = self.mux_flop(load)
                inverters += mux_inverters
                invert ^= mux_inverters & 1
            else:
                flop = load
            if flop.name in visited:
                raise ChainError(f"{self.module.name} chain {chain}: loops at {flop.name}")
            visited.add(flop.name)
            flops.append((flop.name, 1))
            invert ^= 1
            domains.add(self.flop_domain(flop))
            bit = flop.pins["QN"][0]
        if len(domains) != 1:
            raise ChainError(f"{self.module.name} chain {chain}: flops of {len(domains)} clocks ({sorted(domains)})")
        return {
            "chain": chain,
            "flops": sum(count for _, count in flops),
            "inverters": inverters,
            "invert": invert,
            "domain": domains.pop(),
            "first": flops[0][0] if flops else "",
            "last": flops[-1][0] if flops else "",
            "entered": " ".join(entered),
            "members": [name for name, count in flops if count == 1],
        }

    def scan_flops(self):
        flops = set()
        for instance in self.module.instances:
            cell = base_cell(instance.cell)
            if SCAN_FLOP.match(cell):
                flops.add(instance.name)
            elif RESET_FLOP.match(cell):
                driver = self.driver.get(instance.pins["D"][0])
                while driver and driver[0] not in (PORT, ASSIGN) and \
                        (BUFFER.match(base_cell(driver[0].cell)) or INVERTER.match(base_cell(driver[0].cell))):
                    driver = self.driver.get(driver[0].pins["A"][0])
                if driver and driver[0] not in (PORT, ASSIGN) and driver[0].name.endswith("_scan_mux"):
                    flops.add(instance.name)
        return flops

    def other_flops(self, scan):
        return sorted(i.name for i in self.module.instances
                      if SEQUENTIAL.match(base_cell(i.cell)) and i.name not in scan)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of the netlists.", fromfile_prefix_chars="@")
    parser.add_argument("--cells", action="append", required=True, help="model file that gives the cells' pins")
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=FILE",
                        help="netlist of a level, lower levels first")
    parser.add_argument("--domains", action="append", default=[], metavar="LEVEL=D0,D1,...",
                        help="expected clock of each chain")
    parser.add_argument("--partition", action="append", default=[], metavar="INSTANCE=FIRST",
                        help="the chain of the parent that enters the instance's scan_in[0]")
    parser.add_argument("--off-chain", action="append", default=[], metavar="REGEX",
                        help="flops allowed off the chains")
    parser.add_argument("--probe", action="append", default=[], metavar="LEVEL:NAME=REGEX:PIN",
                        help="define NAME as the pin of the one instance that matches")
    parser.add_argument("--csv", help="chain table to write")
    parser.add_argument("--svh", help="chain table for the testbenches")
    parser.add_argument("--source", default="", help="what the CSV names as its input")
    args = parser.parse_args()

    cell_outputs = read_cell_outputs(args.cells)
    expected = dict(item.split("=", 1) for item in args.domains)
    partition_first = {name: int(first) for name, first in (item.split("=", 1) for item in args.partition)}
    allowed = [re.compile(pattern) for pattern in args.off_chain]
    levels = {}
    rows = []
    failures = 0
    for item in args.netlist:
        name, path = item.split("=", 1)
        try:
            modules = read_netlist(path)
        except (OSError, NetlistError) as error:
            sys.exit(f"scan_chains: {error}")
        if name not in modules:
            sys.exit(f"scan_chains: {path} has no module {name}")
        try:
            level = Level(modules[name], cell_outputs, levels)
        except ChainError as error:
            sys.exit(f"scan_chains: {error}")
        width = len(level.module.port_bits("scan_in"))
        if width != len(level.module.port_bits("scan_out")) or width < 1:
            sys.exit(f"scan_chains: {name} has {width} scan inputs and "
                     f"{len(level.module.port_bits('scan_out'))} scan outputs")

        level.chains = []
        members = collections.Counter()
        for chain in range(width):
            try:
                result = level.trace(chain, partition_first)
            except ChainError as error:
                print(f"FAIL {error}")
                failures += 1
                continue
            members.update(result["members"])
            level.chains.append(result)
            want = expected.get(name, "").split(",")
            if name in expected and (len(want) != width or want[chain] != result["domain"]):
                print(f"FAIL {name} chain {chain}: clock {result['domain']}, expected "
                      f"{want[chain] if len(want) == width else 'a list of ' + str(width)}")
                failures += 1
            print(f"{name} chain {chain}: {result['flops']} flops on {result['domain']}, "
                  f"{result['inverters']} inverters, output {'inverted' if result['invert'] else 'true'}"
                  f"{', through ' + result['entered'] if result['entered'] else ''}")
            rows.append([name, chain, result["domain"], result["flops"], result["inverters"],
                         "inverted" if result["invert"] else "true", result["entered"]])
        if failures:
            break

        scan = level.scan_flops()
        doubled = [flop for flop, count in members.items() if count > 1]
        missing = sorted(scan - set(members))
        for flop in doubled:
            print(f"FAIL {name}: {flop} is on more than one chain")
        for flop in missing[:20]:
            print(f"FAIL {name}: scan flop {flop} is on no chain")
        others = level.other_flops(scan)
        stray = [flop for flop in others if not any(p.search(flop) for p in allowed)]
        for flop in stray[:20]:
            print(f"FAIL {name}: {flop} is off the chains and not an allowed exception")
        failures += len(doubled) + len(missing) + len(stray)
        print(f"{name}: {len(members)} flops on {width} chains, {len(scan)} scan flops, {len(others)} off the chains")
        levels[name] = level

    if failures:
        print(f"SCAN CHAINS FAIL ({failures})")
        sys.exit(1)

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            handle.write(f"# Written by scripts/gate_sim/scan_chains.py from {args.source}\n")
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["level", "chain", "clock", "flops", "inverters", "output", "through"])
            writer.writerows(rows)

    if args.svh:
        lines = ["// Written by scripts/gate_sim/scan_chains.py"]
        for name, level in levels.items():
            lengths = ", ".join(str(c["flops"]) for c in level.chains)
            inverts = ", ".join(str(c["invert"]) for c in level.chains)
            lines += [f"localparam int CHAINS_{name} = {len(level.chains)};",
                      f"localparam int CHAIN_FLOPS_{name} [{len(level.chains)}] = '{{{lengths}}};",
                      f"localparam bit CHAIN_INVERT_{name} [{len(level.chains)}] = '{{{inverts}}};"]
            # A scan flop in the middle of the longest chain, whose SE the benches can force low
            longest = max(level.chains, key=lambda c: len(c["members"]))
            cells = {i.name: base_cell(i.cell) for i in level.module.instances}
            order = longest["members"]
            middle = sorted(range(len(order)), key=lambda k: abs(k - len(order) // 2))
            flop = next((order[k] for k in middle if SCAN_FLOP.match(cells[order[k]])), None)
            if flop:
                lines.append(f"`define FAULT_SE_{name} \\{flop} .SE")
                lines.append(f"`define FAULT_SE_NAME_{name} \"{flop}\"")
        for item in args.probe:
            scope, rest = item.split(":", 1)
            macro, rest = rest.split("=", 1)
            pattern, pin = rest.rsplit(":", 1)
            if scope not in levels:
                sys.exit(f"scan_chains: probe {macro} names level {scope}, which was not read")
            matches = [i for i in levels[scope].module.instances if re.search(pattern, i.name) and pin in i.pins]
            if len(matches) != 1:
                sys.exit(f"scan_chains: probe {macro} matches {len(matches)} instances with pin {pin} in {scope}")
            lines.append(f"`define {macro} \\{matches[0].name} .{pin}")
        with open(args.svh, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("SCAN CHAINS PASS")


if __name__ == "__main__":
    main()
