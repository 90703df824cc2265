#!/usr/bin/env python3
"""Write a small flat design for the clock-tree report: four partitions with a divider each."""
import argparse
from pathlib import Path

FLOP = "DFFHQNx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
FILLERS = 1000  # the flat session wants a partition of at least 1000 instances


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports  # {name: "input" or "output"}
        self.cells = []  # (master, name, {pin: net})
        self.drivers = {}  # net: "inst:pin" or port
        self.loads = {}

    def cell(self, master, name, inputs, outputs):
        self.cells.append((master, name, {**inputs, **outputs}))
        for pin, net in inputs.items():
            self.loads.setdefault(net, []).append(f"{name}:{pin}")
        for pin, net in outputs.items():
            self.drivers[net] = f"{name}:{pin}"

    def chain(self, start, prefix, stages):
        net = start
        for stage in range(stages):
            out = f"{prefix}_{stage}"
            self.cell(BUFFER, f"{prefix}_buffer_{stage}", {"A": net}, {"Y": out})
            net = out
        return net

    def verilog(self):
        nets = sorted((set(self.drivers) | set(self.loads)) - set(self.ports))
        lines = [f"module {self.name} ({', '.join(self.ports)});"]
        lines += [f"  {direction} {port};" for port, direction in self.ports.items()]
        lines += [f"  wire {net};" for net in nets]
        for master, name, pins in self.cells:
            connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
            lines.append(f"  {master} {name} ({connections});")
        lines += [f"  FILLER_ASAP7_75t_R filler_{index} ();" for index in range(FILLERS if self.name == "hlb_chan" else 0)]
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self):
        lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{self.name}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
                 '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
                 "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
        for net in sorted(set(self.drivers) | set(self.loads)):
            driver = self.drivers.get(net)
            connections = []
            if net in self.ports:
                connections.append(f"*P {net} {'I' if self.ports[net] == 'input' else 'O'}")
            if driver:
                connections.append(f"*I {driver} O")
            connections += [f"*I {load} I" for load in self.loads.get(net, [])]
            # One resistor from the driver to every other pin, so that each pin is annotated
            nodes = [connection.split()[1] for connection in connections]
            source = driver or net
            resistors = [f"{index} {source} {node} 1.0"
                         for index, node in enumerate([node for node in nodes if node != source], 1)]
            lines += [f"*D_NET {net} 0.5", "*CONN", *connections, "*CAP", f"1 {source} 0.5", "*RES", *resistors,
                      "*END", ""]
        return "\n".join(lines)


def partition(core_stages, late_stages, divided_stages, data_stages):
    chan = Module("hlb_chan", {"clk_core": "input", "test_mode": "input", "din": "input", "dout": "output"})

    # Divider and bypass muxes
    chan.cell("INVx1_ASAP7_75t_R", "select_inverter", {"A": "test_mode"}, {"Y": "test_mode_n"})
    for divider in ("div2", "div4"):
        chan.cell(FLOP, f"{divider}_flop", {"CLK": "clk_core", "D": f"{divider}_n"}, {"QN": f"{divider}_n"})
        chan.cell("AO22x2_ASAP7_75t_R", f"{divider}_mux",
                  {"A1": f"{divider}_n", "A2": "test_mode_n", "B1": "clk_core", "B2": "test_mode"},
                  {"Y": f"clk_{divider}"})

    # Clock branches
    core_clock = chan.chain("clk_core", "core_clock", core_stages)
    late_clock = chan.chain(core_clock, "late_clock", late_stages)
    div2_clock = chan.chain("clk_div2", "div2_clock", divided_stages)

    # A status register behind three core registers. The long path is the worst for setup, the direct
    # one the worst for hold, and the one in between has the latest clock.
    chan.cell(FLOP, "long_launch", {"CLK": core_clock, "D": "din"}, {"QN": "long_q"})
    chan.cell(FLOP, "late_launch", {"CLK": late_clock, "D": "din"}, {"QN": "late_q"})
    chan.cell(FLOP, "short_launch", {"CLK": core_clock, "D": "din"}, {"QN": "short_q"})
    long_data = chan.chain("long_q", "long_data", data_stages)
    late_data = chan.chain("late_q", "late_data", 1)
    chan.cell("AND3x1_ASAP7_75t_R", "status_logic", {"A": long_data, "B": late_data, "C": "short_q"},
              {"Y": "status_d"})
    chan.cell(FLOP, "status", {"CLK": "clk_div4", "D": "status_d"}, {"QN": "status_q"})

    # Core to clk_div2 and back
    chan.cell(FLOP, "command", {"CLK": div2_clock, "D": "long_q"}, {"QN": "command_q"})
    chan.cell(FLOP, "credit", {"CLK": core_clock, "D": "command_q"}, {"QN": "dout"})
    return chan


def top(top_stages):
    module = Module("hlb_top", {"clk_core": "input", "clk_cfg": "input", "test_mode": "input", "din": "input",
                                "dout": "output"})

    # A requester register of the top's own, earlier than the partitions' core registers
    top_clock = module.chain("clk_core", "top_clock", top_stages)
    module.cell(FLOP, "request", {"CLK": top_clock, "D": "din"}, {"QN": "request_q"})
    link = "request_q"
    for q in range(4):
        out = f"link_{q}"
        module.cell("hlb_chan", f"u_chan{q}", {"clk_core": "clk_core", "test_mode": "test_mode", "din": link},
                    {"dout": out})
        link = out
    module.cell(FLOP, "ring", {"CLK": "clk_cfg", "D": link}, {"QN": "dout"})
    return module


TOP_SDC = """create_clock -name clk_core -period 952 [get_ports clk_core]
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core -divide_by 2 [get_pins u_chan*/ctl_clk_div2]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core -divide_by 4 [get_pins u_chan*/ctl_clk_div4]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_case_analysis 0 [get_ports test_mode]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 380 [get_ports din]
set_input_delay {*}$core_clock -min 0 [get_ports din]

# PARTITION VIEWS ON DIVIDED CLOCKS
# The partitions are netlists here.
"""

CHAN_SDC = """set div2_mux [get_pins div2_mux/Y]
set div4_mux [get_pins div4_mux/Y]

# CONFIGURATION CROSSINGS
# The partitions have no clk_cfg register here, so this names no path.
set_false_path -hold -from [all_registers -clock clk_cfg] -to [all_registers -clock clk_div2]
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the netlists, parasitics and constraints")
    parser.add_argument("--core-stages", type=int, default=8, help="buffers from clk_core to the core registers")
    parser.add_argument("--late-stages", type=int, default=0, help="further buffers to the late launch register")
    parser.add_argument("--divided-stages", type=int, default=4, help="buffers from the clk_div2 mux to its register")
    parser.add_argument("--data-stages", type=int, default=20, help="buffers on the long data path")
    parser.add_argument("--top-stages", type=int, default=6, help="buffers from clk_core to the top's register")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chan = partition(args.core_stages, args.late_stages, args.divided_stages, args.data_stages)
    (out / "chan.v").write_text(chan.verilog())
    (out / "chan.spef").write_text(chan.spef())
    module = top(args.top_stages)
    (out / "top.v").write_text(module.verilog())
    (out / "top.spef").write_text(module.spef())
    (out / "top.sdc").write_text(TOP_SDC)
    (out / "chan.sdc").write_text(CHAN_SDC)


if __name__ == "__main__":
    main()
