#!/usr/bin/env python3
"""Line and branch coverage of the RTL over every run of a design's testbench, from Verilator's line coverage."""
import argparse
import concurrent.futures
import csv
import fnmatch
import glob
import json
import os
import re
import shutil
import subprocess
import sys

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '((?:\x01[^\x01\x02]+\x02[^\x01\x02]*)+)' (\d+)$")
RANGE = re.compile(r"^(\d+)(?:-(\d+))?$")
FINISH = re.compile(r"^- \S+:\d+: Verilog \$finish$")
COMMENTS = {"block", "if", "else", "elsif", "case", "cond_then", "cond_else"}
CELL_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v"


class CoverageError(Exception):
    pass


# RUNS
def run_name(plusargs):
    words = [word.lstrip("+") for word in plusargs.split() if not word.startswith("+verilator+")]
    return ",".join(words) or "default"


def run_list(design):
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        name = run_name(plusargs)
        if any(name == other for other, _ in runs):
            name = f"{name},{len(runs)}"
        runs.append((name, plusargs))
    if not runs:
        raise CoverageError("the design lists no bench runs")
    return runs


def file_stem(name):
    return re.sub(r"[^A-Za-z0-9_.=,-]", "_", name)


# BUILD
def macro_models(root, design):
    models = []
    sources = "".join(open(os.path.join(root, name)).read() for name in design["files"])
    for macro in design.get("macros") or []:
        model = os.path.join(root, "tb", "models", f"{macro}.sv")
        if os.path.exists(model):
            models.append(model)
        elif not re.search(rf"\bmodule\s+{re.escape(macro)}\b", sources):
            raise CoverageError(f"macro {macro} has neither a model in tb/models nor RTL")
    return models


def build(root, design, folder, jobs):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cells = sorted(glob.glob(os.path.join(flow_home, CELL_MODELS)))
    if not cells:
        raise CoverageError(f"no ASAP7 cell models under {flow_home}")
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "--coverage-line", "-j", str(jobs),
               "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "--Mdir", os.path.join(folder, "obj"), "-o", "bench"]
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]
    for define in (design.get("defines") or []) + (bench.get("defines") or []):
        command.append(f"-D{define}")
    for include in (design.get("inc") or []) + (bench.get("inc") or []):
        command.append(f"-I{os.path.join(root, include)}")
    for cell_file in cells:
        command += ["-v", cell_file]
    command += macro_models(root, design)
    command += [os.path.join(root, name) for name in design["files"] + bench["files"]]
    log = os.path.join(folder, "build.log")
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=root, stdout=output, stderr=subprocess.STDOUT)
    binary = os.path.join(folder, "obj", "bench")
    if result.returncode != 0 or not os.path.exists(binary):
        raise CoverageError(f"the bench did not build, see {log}")
    return binary


# SIMULATION
def simulate(root, binary, folder, name, plusargs, period_ns, timeout):
    data = os.path.join(folder, "runs", f"{file_stem(name)}.dat")
    log = os.path.join(folder, "runs", f"{file_stem(name)}.log")
    if os.path.exists(data):
        os.remove(data)
    command = [binary, "+verilator+quiet", f"+verilator+coverage+file+{data}"] + plusargs.split()
    command.append(f"+period_ns={period_ns}")
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=root, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"run {name} timed out after {timeout} s"
    lines = [line.strip() for line in open(log, errors="replace") if line.strip() and not FINISH.match(line.strip())]
    if result.returncode != 0:
        return f"run {name} exited with {result.returncode}, see {log}"
    if not lines or lines[-1] != "BENCH PASS":
        return f"run {name} did not end with BENCH PASS, see {log}"
    for line in lines:
        if "BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line:
            return f"run {name} reported a failure ({line}), see {log}"
    if not os.path.exists(data):
        return f"run {name} wrote no coverage file"
    return None


def simulate_all(root, binary, folder, runs, period_ns, jobs, timeout):
    os.makedirs(os.path.join(folder, "runs"), exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {name: pool.submit(simulate, root, binary, folder, name, plusargs, period_ns, timeout)
                   for name, plusargs in runs}
    problems = []
    for name, _ in runs:
        problem = futures[name].result()
        print(f"  {name:<24} {'failed' if problem else 'passed'}")
        if problem:
            problems.append(problem)
    return problems


# COVERAGE FILES
def line_numbers(text, where):
    numbers = set()
    for part in text.split(","):
        found = RANGE.match(part)
        if not found:
            raise CoverageError(f"{where}: unreadable line range {text!r}")
        first = int(found.group(1))
        last = int(found.group(2) or first)
        numbers.update(range(first, last + 1))
    return numbers


def read_points(path):
    try:
        text = open(path, encoding="latin-1").read().splitlines()
    except OSError as error:
        raise CoverageError(f"{path}: {error.strerror}")
    if not text or text[0] != HEADER:
        raise CoverageError(f"{path}: not a Verilator coverage file")
    points = []
    for number, line in enumerate(text[1:], start=2):
        where = f"{path}:{number}"
        found = POINT.match(line)
        if not found:
            raise CoverageError(f"{where}: unparsed line")
        fields = dict(item.split("\x02", 1) for item in found.group(1).split("\x01")[1:])
        for key in ("f", "l", "n", "t", "o"):
            if key not in fields:
                raise CoverageError(f"{where}: point without the field {key}")
        if fields["t"] not in ("line", "branch") or fields["o"] not in COMMENTS:
            raise CoverageError(f"{where}: unknown point kind {fields['t']}/{fields['o']}")
        if not fields["l"].isdigit() or not fields["n"].isdigit():
            raise CoverageError(f"{where}: unreadable position")
        lines = line_numbers(fields["S"], where) if "S" in fields else set()
        points.append((fields, lines, int(found.group(2))))
    if not points:
        raise CoverageError(f"{path}: no coverage points")
    return points


# MEASURE
# Instances and parameter sets of one module share each point, reached when any of them reaches it.
# A line counts as reached when a block that contains it ran. Every point other than a plain block is
# one arm of a decision (if, else, else if, case item, either side of ?:), and these arms are the branches.
def measure(points, root, files):
    merged = {}
    for fields, lines, count in points:
        name = os.path.relpath(os.path.join(root, fields["f"]), root)
        if name not in files:
            continue
        key = (name, int(fields["l"]), int(fields["n"]), fields["t"], fields["o"])
        if key in merged:
            merged[key][0] += count
            merged[key][1] |= lines
        else:
            merged[key] = [count, set(lines)]
    table = {name: {"lines": {}, "branches": []} for name in files}
    for (name, line, column, kind, comment), (count, lines) in merged.items():
        entry = table[name]
        for number in lines:
            entry["lines"][number] = entry["lines"].get(number, 0) + count
        if comment != "block":
            entry["branches"].append((line, column, comment, count))
    return table


def percent(hit, total):
    return f"{100.0 * hit / total:.1f}" if total else "-"


def report(table, files, root, csv_path, uncovered_path, stamp):
    rows = []
    total_lines = hit_lines = total_branches = hit_branches = 0
    with open(uncovered_path, "w") as listing:
        for name in files:
            entry = table[name]
            lines = len(entry["lines"])
            lines_hit = sum(1 for count in entry["lines"].values() if count > 0)
            branches = len(entry["branches"])
            branches_hit = sum(1 for *_, count in entry["branches"] if count > 0)
            rows.append([name, lines, lines_hit, percent(lines_hit, lines),
                         branches, branches_hit, percent(branches_hit, branches)])
            total_lines += lines
            hit_lines += lines_hit
            total_branches += branches
            hit_branches += branches_hit
            source = open(os.path.join(root, name)).read().splitlines() + [""] * (1 + max(entry["lines"], default=0))
            missed_lines = sorted(number for number, count in entry["lines"].items() if count == 0)
            missed_branches = sorted(item for item in entry["branches"] if item[3] == 0)
            if not missed_lines and not missed_branches:
                continue
            listing.write(f"{name}\n")
            for number in missed_lines:
                listing.write(f"  line {number:<5} {source[number - 1].strip()}\n")
            for line, column, comment, _ in missed_branches:
                listing.write(f"  arm  {line}:{column} {comment:<9} {source[line - 1].strip()}\n")
    rows.append(["all RTL", total_lines, hit_lines, percent(hit_lines, total_lines),
                 total_branches, hit_branches, percent(hit_branches, total_branches)])
    with open(csv_path, "w", newline="") as output:
        output.write(f"# generated by scripts/coverage.py from Verilator line coverage over {stamp}\n")
        writer = csv.writer(output)
        writer.writerow(["file", "lines", "lines_hit", "line_pct", "branches", "branches_hit", "branch_pct"])
        writer.writerows(rows)
    print(f"  {'file':<28} {'lines':>11} {'%':>6} {'branches':>11} {'%':>6}")
    for row in rows:
        print(f"  {row[0]:<28} {row[2]:>5}/{row[1]:<5} {row[3]:>6} {row[5]:>5}/{row[4]:<5} {row[6]:>6}")
    if not total_lines or not total_branches:
        raise CoverageError("the RTL has no coverage points")
    return 100.0 * hit_lines / total_lines, 100.0 * hit_branches / total_branches


def rtl_files(root, design, pattern):
    files = [name for name in design["files"] if fnmatch.fnmatch(name, pattern)]
    missing = sorted(set(os.path.relpath(name, root) for name in glob.glob(os.path.join(root, pattern))) - set(files))
    if missing:
        raise CoverageError(f"not in the design's file list, so not measured: {' '.join(missing)}")
    if not files:
        raise CoverageError(f"no design file matches {pattern}")
    return files


def revision(root):
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=root, capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "rtl", "tb", "designs"], cwd=root,
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return f"commit {commit}{' with local changes' if changed else ''}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/hlb_top.json")
    parser.add_argument("--build", default="build/coverage", help="folder for the bench and its runs")
    parser.add_argument("--csv", default="runs/coverage.csv")
    parser.add_argument("--rtl", default="rtl/*.sv", help="files that are measured")
    parser.add_argument("--target", type=float, default=90.0, help="percent of lines and of branches")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("--no-build", action="store_true", help="take the bench already built in the folder")
    parser.add_argument("--runs-from", help="take the runs' coverage files from this folder and simulate nothing")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folder = os.path.abspath(args.build)
    os.makedirs(folder, exist_ok=True)
    design = json.load(open(os.path.join(root, args.design)))
    try:
        files = rtl_files(root, design, args.rtl)
        runs = run_list(design)

        # BENCH AND RUNS
        if args.runs_from:
            data_folder = os.path.abspath(args.runs_from)
        else:
            binary = os.path.join(folder, "obj", "bench")
            if args.no_build:
                if not os.path.exists(binary):
                    raise CoverageError(f"no bench built in {folder}")
            else:
                print(f"building the bench in {folder}")
                binary = build(root, design, folder, args.jobs)
            period_ns = design["clocks"][0]["period_ns"]
            print(f"running {len(runs)} runs at {period_ns} ns")
            problems = simulate_all(root, binary, folder, runs, period_ns, args.jobs, args.timeout)
            if problems:
                raise CoverageError("; ".join(problems))
            data_folder = os.path.join(folder, "runs")

        # MERGE
        inputs = []
        for name, _ in runs:
            data = os.path.join(data_folder, f"{file_stem(name)}.dat")
            if not os.path.exists(data):
                raise CoverageError(f"run {name} has no coverage file {data}")
            read_points(data)
            inputs.append(data)
        merged = os.path.join(folder, "merged.dat")
        if os.path.exists(merged):
            os.remove(merged)
        result = subprocess.run(["verilator_coverage", "--write", merged] + inputs, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(merged):
            raise CoverageError(f"verilator_coverage could not merge the runs: {result.stdout}{result.stderr}")
        annotated = os.path.join(folder, "annotated")
        shutil.rmtree(annotated, ignore_errors=True)
        result = subprocess.run(["verilator_coverage", "--annotate", annotated, "--annotate-min", "1", merged],
                                cwd=root, capture_output=True, text=True)
        if result.returncode != 0:
            raise CoverageError(f"verilator_coverage could not annotate the sources: {result.stdout}{result.stderr}")

        # TABLE
        table = measure(read_points(merged), root, files)
        stamp = f"the {len(runs)} runs of {args.design} at {revision(root)}"
        uncovered = os.path.join(folder, "uncovered.txt")
        line_pct, branch_pct = report(table, files, root, args.csv, uncovered, stamp)
    except CoverageError as error:
        print(f"COVERAGE FAIL: {error}")
        return 1

    print(f"lines {line_pct:.1f}%, branches {branch_pct:.1f}%, target {args.target:.0f}%; "
          f"table in {args.csv}, unreached code in {uncovered}")
    if line_pct < args.target or branch_pct < args.target:
        print("COVERAGE FAIL: below target")
        return 1
    print("COVERAGE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
