#!/usr/bin/env python3
# ----------------------------------------------------------------------
# workload_activity.py        Gate-level workload run for top activity
# ----------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.dirname(HERE))
import scan_shift

WINDOW = re.compile(r"^ACTIVITY WINDOW (\d+) cycles from (\S+) ns to (\S+) ns, (\d+) lines returned$", re.M)
CLOCK_GATE = "ICGx1_ASAP7_75t_R"


def fail(message):
    print(f"ACTIVITY FAIL: {message}")
    sys.exit(1)


# Netlist and cell model errors are reported under this run's name
scan_shift.fail = fail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--bank-rtl", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--macro-models", required=True)
    parser.add_argument("--cell-libs", required=True)
    parser.add_argument("--cycles", type=int, default=1000)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    if shutil.which("verilator") is None or shutil.which("yosys") is None:
        fail("verilator or yosys not found")
    sources = args.bank_rtl.split() + args.bench.split() + args.macro_models.split()
    for path in sources:
        if not os.path.isfile(path):
            fail(f"source {path} not found")
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)
    if os.path.exists(args.vcd):
        os.remove(args.vcd)
    start = time.time()

    # Netlist, with the banks as RTL
    slice_copy = f"{args.work}/llc_slice.v"
    slice_modules = scan_shift.read_netlist(args.slice_netlist, slice_copy)
    if "llc_slice" not in slice_modules:
        fail(f"{args.slice_netlist} holds no module llc_slice")
    slice_modules.pop("llc_bank", None)

    # Fillers, decaps and taps connect nothing and only slow the build
    kept = []
    physical = 0
    for line in open(slice_copy):
        if re.match(r"^\s*\S+ \S+ \(\);$", line):
            physical += 1
            continue
        kept.append(line)
    with open(slice_copy, "w") as out:
        out.writelines(kept)
    print(f"{physical} instances without a connection left out")
    renamed = sum(1 for line in open(slice_copy) if re.match(r"^ \S+ \S+_cell ", line))
    print(f"netlist {args.slice_netlist}, {len(slice_modules['llc_slice'])} instances, "
          f"{renamed} renamed for sharing a net's name")

    # Cell models. The bank RTL's clock gate takes the same model as the
    # netlist's, or the local one where the netlist has none.
    models = scan_shift.cell_models(args.work, args.cell_libs.split(), [], [slice_modules, {"llc_bank": {}}])
    if not re.search(rf"^module {CLOCK_GATE} ", open(f"{args.work}/extra_cells.v").read(), re.M):
        with open(f"{args.work}/extra_cells.v", "a") as out:
            out.write(f"module {CLOCK_GATE} (input CLK, input ENA, input SE, output GCLK);\n"
                      f"  scan_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                      f"endmodule\n")

    # Build
    # Verilator 5.046 stops with an internal error in its localize step
    # when this netlist is traced, so its optimizations are off (-O0). The
    # C++ is compiled plainly and in many groups, one at a time, to keep
    # the compiler's memory small.
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--trace-vcd", "--timescale", "1ns/1ps",
               "--top-module", "llc_slice_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Wno-UNOPTFLAT", "-O0", "--output-split-cfuncs", "1000", "--output-groups", "60",
               "--Mdir", f"{args.work}/obj", "-o", "workload", f"{HERE}/activity_trace.vlt"]
    command += args.bank_rtl.split() + models + [slice_copy] + args.macro_models.split()
    command += args.bench.split() + [f"{HERE}/activity_window.sv"]
    compile_command = ["make", "-s", "-C", f"{args.work}/obj", "-f", "Vllc_slice_tb.mk", "-j", str(args.threads),
                       "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0", "workload"]
    with open(f"{args.work}/verilator.log", "w") as log:
        for step in (command, compile_command):
            try:
                result = subprocess.run(step, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                                        env={**os.environ, "MAKEFLAGS": ""})
            except subprocess.TimeoutExpired:
                fail(f"{step[0]} took over {args.timeout} s")
            if result.returncode != 0:
                fail(f"{step[0]} failed, see {args.work}/verilator.log")
    built = time.time()

    # Workload
    vcd = f"{args.work}/workload.vcd"
    plusargs = ["+test=workload", f"+activity_cycles={args.cycles}", f"+activity_vcd={vcd}"]
    try:
        result = subprocess.run([f"{args.work}/obj/workload"] + plusargs, cwd=ROOT,
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation took over {args.timeout} s")
    output = result.stdout + result.stderr
    with open(f"{args.work}/simulation.log", "w") as log:
        log.write(output)
    finished = time.time()
    print(f"build {built - start:.0f} s, run {finished - built:.0f} s")

    # Verdict
    failure = re.search(r"^BENCH FAIL .*$", output, re.M)
    if failure:
        fail(failure.group(0))
    window = WINDOW.search(output)
    if result.returncode != 0 or window is None:
        fail(f"the run ended without its window (status {result.returncode}), see {args.work}/simulation.log")
    cycles, first_ns, last_ns, lines = window.groups()
    print(window.group(0))
    if int(cycles) != args.cycles or int(lines) < int(cycles):
        fail(f"{lines} lines in {cycles} cycles, not one line per cycle over {args.cycles}")
    if not os.path.isfile(vcd):
        fail(f"no dump {vcd}")
    os.makedirs(os.path.dirname(os.path.abspath(args.vcd)), exist_ok=True)
    shutil.move(vcd, args.vcd)
    print(f"ACTIVITY PASS {args.vcd}, {os.path.getsize(args.vcd) / 1e6:.0f} MB")


if __name__ == "__main__":
    main()
