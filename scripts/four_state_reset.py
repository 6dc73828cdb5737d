#!/usr/bin/env python3
"""Four-state reset simulation of the RTL or of a netlist."""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/four_state/fte_reset_tb.sv"
BENCH_TOP = "fte_reset_tb"
MACRO_MODEL = ROOT / "tb/models/fakeregfile_64x64.sv"
CLOCK_GATE_MODEL = ROOT / "tb/models/icg_model.sv"
PASS_LINE = "four-state reset: PASS"

# Flops and latches get a small delay from clock to output. Without it a flop behind a clock gate or clock
# buffer, which ticks a few delta steps later, would already see the new value of the flop before it.
CLOCK_TO_OUTPUT_PS = 10

CELL_PATTERN = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s+\S+\s*\(", re.MULTILINE)


def fail(message):
    print(f"four-state: FAIL: {message}", flush=True)
    sys.exit(1)


def rtl_files(design_file, rtl_dir):
    design = json.loads((ROOT / design_file).read_text())
    files = []
    for name in design["files"]:
        path = ROOT / name
        if rtl_dir is not None:
            path = Path(rtl_dir).resolve() / path.name
        if not path.is_file():
            fail(f"missing source {path}")
        files.append(path)
    return files + [MACRO_MODEL, CLOCK_GATE_MODEL]


def kit_modules(model_dir):
    modules = {}
    model_files = sorted(Path(model_dir).glob("*.v"), key=lambda path: (not path.name.startswith("asap7sc7p5t_"), path.name))
    if not model_files:
        fail(f"no cell models in {model_dir}")

    # Take each module from the first file that defines it, since the kit's dff.v repeats some flops.
    for path in model_files:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
            name, ports, body = match.groups()
            if name in modules:
                continue
            ports = [port.strip() for port in ports.split(",")] if ports else []
            declarations = re.findall(r"^\s*((?:input|output)\s+[^;]+);", body, re.MULTILINE)
            modules[name] = (path, ports, declarations)
    return modules


def cell_wrappers(netlist, model_dir, out_dir):
    """Write one module for every LVT and SLVT cell of the netlist around the kit's RVT model of that cell.

    The kit ships behavioural models for the RVT cells only, and the threshold flavours share their function.
    """
    used = sorted(set(CELL_PATTERN.findall(Path(netlist).read_text())))
    if not used:
        fail(f"no standard cells found in {netlist}")
    modules = kit_modules(model_dir)
    lines = ["`timescale 1ps/1ps", ""]
    model_files = set()
    missing = []
    for cell in used:
        base = re.sub(r"_(L|SL|R)$", "_R", cell)
        if base not in modules:
            missing.append(cell)
            continue
        path, ports, declarations = modules[base]
        model_files.add(path)
        if cell == base:
            continue
        lines.append(f"module {cell} ({', '.join(ports)});" if ports else f"module {cell};")
        lines.extend(f"    {declaration};" for declaration in declarations)
        outputs = [name.strip() for declaration in declarations if declaration.startswith("output")
                   for name in declaration.split(None, 1)[1].split(",")]
        delayed = "CLK" in ports and not cell.startswith("ICG")
        if delayed:
            lines.extend(f"    wire {name}_model;" for name in outputs)
        connections = ", ".join(f".{port}({port}_model)" if delayed and port in outputs else f".{port}({port})"
                                for port in ports)
        lines.append(f"    {base} u_cell ({connections});")
        if delayed:
            lines.extend(f"    assign #{CLOCK_TO_OUTPUT_PS} {name} = {name}_model;" for name in outputs)
        lines.append("endmodule")
        lines.append("")
    if missing:
        fail(f"no kit model for {len(missing)} cells, such as {missing[0]}")
    wrapper_file = out_dir / "cell_flavours.v"
    wrapper_file.write_text("\n".join(lines))
    print(f"four-state: {len(used)} cell types in the netlist, models from {len(model_files)} kit files", flush=True)
    return sorted(model_files) + [wrapper_file]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command with the fields {top}, {seed} and {files}")
    parser.add_argument("--out", required=True, help="folder for the file list and the log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--netlist", help="netlist to simulate in place of the RTL")
    parser.add_argument("--cell-models", help="folder of the kit's cell models, for a netlist")
    parser.add_argument("--rtl-dir", help="folder holding a changed copy of every RTL file")
    parser.add_argument("--design", default="design.json", help="design description whose file list is simulated")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--clk-period", type=float, help="core clock period in ps, rounded to whole ps")
    args = parser.parse_args()

    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)

    # collect the sources
    if args.netlist:
        netlist = Path(args.netlist).resolve()
        if not netlist.is_file():
            fail(f"missing netlist {netlist}")
        if not args.cell_models:
            fail("a netlist needs --cell-models")
        print(f"four-state: netlist {netlist}", flush=True)
        files = [netlist, MACRO_MODEL] + cell_wrappers(netlist, args.cell_models, out_dir)
    else:
        files = rtl_files(args.design, args.rtl_dir)
        print(f"four-state: RTL from {args.rtl_dir or 'rtl'}", flush=True)
    files.append(BENCH)
    file_list = out_dir / "files.f"
    defines = [f"+define+CLK_PERIOD_PS={round(args.clk_period)}\n"] if args.clk_period else []
    file_list.write_text("".join(defines) + "".join(f"{path}\n" for path in files))

    # run the bench
    command = args.simulator.format(top=BENCH_TOP, seed=args.seed, files=shlex.quote(str(file_list)))
    log_path = out_dir / f"seed{args.seed}.log"
    print(f"four-state: seed {args.seed}, log {log_path}", flush=True)
    passed = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=out_dir, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)
        timer = threading.Timer(args.timeout, os.killpg, (process.pid, signal.SIGKILL))
        timer.start()
        for line in process.stdout:
            log.write(line)
            if "four-state" in line:
                print(line.rstrip(), flush=True)
            if line.strip() == PASS_LINE:
                passed = True
        returncode = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()

    if timed_out:
        fail(f"no end after {args.timeout} s")
    if returncode != 0:
        tail = [line for line in log_path.read_text().splitlines()[-20:] if "four-state" not in line]
        print("\n".join(tail))
        fail(f"simulator exit code {returncode}")
    if not passed:
        fail("the bench did not report a pass")
    print(f"four-state: PASS ({'netlist' if args.netlist else 'RTL'}, seed {args.seed})", flush=True)


if __name__ == "__main__":
    main()
