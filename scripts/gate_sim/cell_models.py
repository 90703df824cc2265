#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")

KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
)
EMPTY_FILE = "empty.v"

MODULE = re.compile(r"^module\s+(\w+)\s*[(;].*?^endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^`ifdef\s+(_udp_def_\w+).*?^endprimitive\s*\n`endif", re.S | re.M)
RVT_SUFFIX = re.compile(r"_ASAP7_75t_R\b")

# BEHAVIOURAL SEQUENTIAL CELLS
# Verilator runs these in place of the kit's UDP tables. With the tables, a flop on a buffered
# clock branch sees the new output of a flop on the unbuffered branch in the same step, so a chain
# shifts twice. The four-state simulator keeps the kit's tables, which hold X on unknown resets.
SEQUENTIAL = {
    "DFFASRHQN": ("QN, D, RESETN, SETN, CLK",
                  "  output reg QN;\n  input D, RESETN, SETN, CLK;\n\n"
                  "  always @(posedge CLK or negedge RESETN or negedge SETN) begin\n"
                  "    if (!RESETN) QN <= 1'b1;\n"
                  "    else if (!SETN) QN <= 1'b0;\n"
                  "    else QN <= !D;\n"
                  "  end\n"),
    "DFFHQN": ("QN, D, CLK",
               "  output reg QN;\n  input D, CLK;\n\n"
               "  always @(posedge CLK) QN <= !D;\n"),
    "DFFHQ": ("Q, D, CLK",
              "  output reg Q;\n  input D, CLK;\n\n"
              "  always @(posedge CLK) Q <= D;\n"),
    "DFFLQN": ("QN, D, CLK",
               "  output reg QN;\n  input D, CLK;\n\n"
               "  always @(negedge CLK) QN <= !D;\n"),
    "DFFLQ": ("Q, D, CLK",
              "  output reg Q;\n  input D, CLK;\n\n"
              "  always @(negedge CLK) Q <= D;\n"),
    "SDFH": ("QN, D, SE, SI, CLK",
             "  output reg QN;\n  input D, SE, SI, CLK;\n\n"
             "  always @(posedge CLK) QN <= !(SE ? SI : D);\n"),
    "SDFL": ("QN, D, SE, SI, CLK",
             "  output reg QN;\n  input D, SE, SI, CLK;\n\n"
             "  always @(negedge CLK) QN <= !(SE ? SI : D);\n"),
    "DHL": ("Q, D, CLK",
            "  output reg Q;\n  input D, CLK;\n\n"
            "  always @(CLK or D) if (CLK) Q = D;\n"),
    "DLL": ("Q, D, CLK",
            "  output reg Q;\n  input D, CLK;\n\n"
            "  always @(CLK or D) if (!CLK) Q = D;\n"),
    "ICG": ("GCLK, ENA, SE, CLK",
            "  output GCLK;\n  input ENA, SE, CLK;\n  reg enabled;\n\n"
            "  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;\n"
            "  assign GCLK = CLK & enabled;\n"),
}
FAMILY = re.compile(r"^(DFFASRHQN|DFFHQN|DFFHQ|DFFLQN|DFFLQ|SDFH|SDFL|DHL|DLL|ICG)x")


def read_kit(stdcell):
    modules = {}
    primitives = {}
    for name in KIT_FILES + (EMPTY_FILE,):
        path = stdcell / name
        if not path.is_file():
            sys.exit(f"cell_models: missing {path}")
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        found = 0
        for match in MODULE.finditer(text):
            modules[match.group(1)] = (name, match.group(0))
            found += 1
        if found == 0:
            sys.exit(f"cell_models: no module in {path}")
    return modules, primitives


def flavour_text(body, flavour):
    return RVT_SUFFIX.sub(f"_ASAP7_75t_{flavour}", body)


def behavioural_module(name):
    family = FAMILY.match(name)
    if not family:
        return None
    ports, body = SEQUENTIAL[family.group(1)]
    return f"module {name} ({ports});\n{body}endmodule"


def write_set(path, modules, primitives, behavioural):
    lines = [f"// Written by scripts/gate_sim/cell_models.py from the ASAP7 platform models "
             f"({'behavioural' if behavioural else 'kit'} sequential cells).",
             "`timescale 1ns/10ps", ""]
    if not behavioural:
        lines += [text + "\n" for text in primitives.values()]
    count = 0
    for name, (source, body) in sorted(modules.items()):
        if behavioural and source.startswith("asap7sc7p5t_SEQ"):
            body = behavioural_module(name)
            if body is None:
                sys.exit(f"cell_models: no behavioural model for {name}")
        for flavour in FLAVOURS:
            lines += ["`celldefine", flavour_text(body, flavour), "`endcelldefine", ""]
            count += 1
    path.write_text("\n".join(lines))
    return count


def main():
    parser = argparse.ArgumentParser(description="Write the ASAP7 cell models in all three flavours.")
    parser.add_argument("--stdcell", required=True, type=pathlib.Path, help="platform verilog/stdcell folder")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="output folder")
    args = parser.parse_args()

    modules, primitives = read_kit(args.stdcell)
    if not any(FAMILY.match(name) for name in modules):
        sys.exit("cell_models: no sequential cell found in the kit files")
    args.out.mkdir(parents=True, exist_ok=True)
    for name, behavioural in (("kit.v", False), ("behavioural.v", True)):
        count = write_set(args.out / name, modules, primitives, behavioural)
        print(f"cell_models: {args.out / name}: {count} modules")


if __name__ == "__main__":
    main()
