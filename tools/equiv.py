#!/usr/bin/env python3
# Equivalence of the placed netlist with the RTL

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

LIB_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
MACROS = ["fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64"]
CLOCKS = ["clk", "ring_clk", "scan_clk"]
SCAN_OUTPUTS = "scan_out"


def log(message):
    print(f"equiv: {message}", flush=True)


def fail(message):
    log(f"FAIL {message}")
    sys.exit(1)


def libraries():
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        pattern = re.compile(rf"^asap7sc7p5t_.*_{vt}_SS_nldm_.*\.lib(\.gz)?$")
        files += sorted(os.path.join(LIB_DIR, name) for name in os.listdir(LIB_DIR) if pattern.match(name))
    files += [os.path.join(LIB_DIR, f"{macro}.lib") for macro in MACROS]
    return files


def link_or_copy(source, target):
    try:
        os.link(source, target)
    except OSError:
        shutil.copy2(source, target)


def run(command, log_path, timeout=None):
    with open(log_path, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


# Drop the scan outputs from the top module's ports
# Their nets stay as plain wires, so the chains' last flops still load them.
def strip_scan_outputs(source, target):
    with open(source) as handle:
        text = handle.read()
    top = re.search(r"^module dsv_guard \((.*?)\);", text, re.S | re.M)
    if top is None:
        fail(f"no module dsv_guard in {source}")
    ports = [port.strip() for port in top.group(1).split(",")]
    if SCAN_OUTPUTS not in ports:
        fail(f"the netlist has no port {SCAN_OUTPUTS}")
    ports.remove(SCAN_OUTPUTS)
    header = "module dsv_guard (" + ",\n    ".join(ports) + ");"
    text = text[:top.start()] + header + text[top.end():]
    text, count = re.subn(rf"^(\s*)output (\[\d+:\d+\] )?{SCAN_OUTPUTS};", rf"\1wire \2{SCAN_OUTPUTS};", text,
                          count=1, flags=re.M)
    if count != 1:
        fail(f"no declaration of {SCAN_OUTPUTS} in {source}")
    with open(target, "w") as handle:
        handle.write(text)


# Change one gate of the netlist
# Used only to see the check fail: the first inverter that drives an output port becomes a buffer of the same
# threshold, so the port shows the complement.
def break_one_gate(path):
    with open(path) as handle:
        text = handle.read()
    top_start = text.index("module dsv_guard ")
    top_end = text.index("endmodule", top_start)
    outputs = {name for width, name in re.findall(r"^\s*output (\[\d+:\d+\] )?(\w+);", text[top_start:top_end], re.M)}
    pattern = re.compile(r"^(\s*)INVx\d+_ASAP7_75t_(R|L|SL) (\S+) \(\.A\(([^()]*)\),\s*\.Y\((\w+)(\[\d+\])?\)\);", re.M)
    for match in pattern.finditer(text, top_start, top_end):
        if match.group(5) in outputs:
            port = match.group(5) + (match.group(6) or "")
            replacement = (f"{match.group(1)}BUFx2_ASAP7_75t_{match.group(2)} {match.group(3)} "
                           f"(.A({match.group(4)}), .Y({port}));")
            with open(path, "w") as handle:
                handle.write(text[:match.start()] + replacement + text[match.end():])
            log(f"changed inverter {match.group(3)} before {port} into a buffer")
            return
    fail("no inverter before an output port to change")


def job_file(path, liberty, threads, budget):
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/placed.v', 'in/reference.v.boxes']",
        "verilog_design1_top: 'dsv_guard'",
        "verilog_design2_top: 'dsv_guard'",
        f"liberty_files: {quoted(liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        # Checked with the functional clocks only: crossings and glitches are left to timing
        "control_rule: off",
        # Functional mode, shift off
        "constants: {scan_en: 0, test_mode: 0}",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "hints: ['in/stages']",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed layout database")
    parser.add_argument("--synthesis", required=True, help="netlist of the synthesis run, without .v")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="seconds")
    parser.add_argument("--break-gate", action="store_true")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()
    start = time.time()

    # Check the inputs
    for path in [args.odb] + args.rtl:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    stages = args.synthesis + ".stages"
    source_copy = args.synthesis + ".rtl"
    for path in (stages, source_copy):
        if not os.path.isdir(path):
            fail(f"missing {path} of the synthesis run")

    # Check that synthesis read the current RTL
    # The reference is built from the copy that synthesis kept, and an RTL file edited since then fails the check
    # rather than passing an old netlist.
    copied = sorted(os.listdir(source_copy))
    current = sorted(os.path.basename(path) for path in args.rtl)
    if copied != current:
        fail(f"synthesis read {len(copied)} RTL files, the design now has {len(current)}; run the flow again")
    for path in args.rtl:
        with open(path, "rb") as now, open(os.path.join(source_copy, os.path.basename(path)), "rb") as then:
            if now.read() != then.read():
                fail(f"{path} changed after synthesis; run the flow again")
    liberty = libraries()
    for path in liberty:
        if not os.path.isfile(path):
            fail(f"missing library {path}")

    # Lay out the work folder
    # The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the resolved
    # folder with every input one level down.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    odb = os.path.realpath(args.odb)
    rtl = [os.path.realpath(os.path.join(source_copy, name)) for name in copied]

    # Write the placed netlist
    export = os.path.join(work, "export.tcl")
    with open(export, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog {inputs}/placed_full.v\n")
    status = run(["laypnr", "-no_splash", "-threads", "1", "-exit", export], os.path.join(work, "export.log"))
    if status != 0 or not os.path.isfile(os.path.join(inputs, "placed_full.v")):
        fail(f"netlist export exited {status}, see {work}/export.log")
    strip_scan_outputs(os.path.join(inputs, "placed_full.v"), os.path.join(inputs, "placed.v"))
    os.remove(os.path.join(inputs, "placed_full.v"))
    log(f"placed netlist written from {odb}")
    if args.break_gate:
        break_one_gate(os.path.join(inputs, "placed.v"))

    # Write the reference from the current RTL
    command = ["gatesyn", "ref", "--top", "dsv_guard", "--remove-port", SCAN_OUTPUTS,
               "--findings", os.path.join(work, "findings.txt"), "-o", os.path.join(inputs, "reference.v")]
    for path in liberty:
        command += ["--lib", path]
    status = run(command + rtl, os.path.join(work, "reference.log"))
    if status != 0:
        fail(f"reference exited {status}, see {work}/reference.log")
    with open(os.path.join(work, "findings.txt")) as handle:
        kinds = sorted({line.split()[0] for line in handle if line.strip()})
    log(f"reference written from the {len(rtl)} RTL files that synthesis read, findings: {' '.join(kinds)}")
    if "stop" in kinds:
        fail("the reference stopped")

    # Link the synthesis stages as hints
    shutil.copytree(stages, os.path.join(inputs, "stages"), copy_function=link_or_copy)

    # Prove
    # Only exit 0 is a proof. A time-out, 2 (no answer) and every refusal fail the step.
    job_file(os.path.join(work, "job.yaml"), liberty, args.threads, args.budget)
    log(f"proving in {work} with {args.threads} threads, budget {args.budget} s")
    os.chdir(work)
    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "eqcheck.out"), timeout=args.budget + 120)
    with open(os.path.join(work, "eqcheck.out")) as handle:
        lines = handle.read().splitlines()
    for line in lines[-8:]:
        print(f"  {line}")
    elapsed = time.time() - start
    if status is None:
        fail(f"no answer within {args.budget + 120} s")
    if status != 0:
        meaning = {1: "not equivalent", 2: "no answer", 3: "netlist refused", 4: "job refused", 5: "could not run"}
        fail(f"exit {status} ({meaning.get(status, 'unknown')}) after {elapsed:.0f} s, see {work}/eqcheck.log")
    log(f"pass: placed netlist equals the RTL ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
