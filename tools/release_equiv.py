#!/usr/bin/env python3
# Equivalence of the units with release 2.1's RTL

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

from mutant_equiv import libraries, run

ROOT = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))

# Compared units: top, registers, clocks, resets of a free comparison
# Registers are paired where every register of the unit keeps release 2.1's value in every cycle. The units that
# hold data-gated registers are compared at their ports from reset, with the registers free.
UNITS = [
    ("reg_block", "paired", ["clk"], None),
    ("reg_ring", "paired", ["clk", "ring_clk"], None),
    ("mbist", "paired", ["clk"], None),
    ("ingress", "paired", ["clk"], None),
    ("stream_buffer", "paired", ["clk"], None),
    ("verdict_ctrl", "paired", ["clk"], None),
    ("reply_builder", "paired", ["clk"], None),
    ("beat_pipe", "paired", ["clk"], None),
    ("allow_bank", "free", ["clk"], {"rst": 1}),
    ("allow_list", "free", ["clk"], {"rst": 1}),
    ("dns_parser", "free", ["clk"], {"rst": 1}),
    ("cookie_hash", "free", ["clk"], {"rst": 1}),
]

# Parameters that the guard sets on its units, written into the copies as defaults
# The reference writer takes no parameter, so both designs get the guard's value in the text.
GUARD_PARAMETERS = {
    "rtl/verdict_ctrl.v": [("parameter HALF_ROUNDS = 6", "parameter HALF_ROUNDS = 5")],
    "rtl/cookie_hash.v": [("parameter HALF_ROUNDS = 6", "parameter HALF_ROUNDS = 5")],
}

# Inputs held at 0 in every job
CONSTANT_INPUTS = {"scan_en": 0, "test_mode": 0}
RESET_CYCLES = 2
EXITS = {1: "not equal", 2: "no answer", 3: "netlist refused", 4: "job refused", 5: "could not run"}


def log(message):
    print(f"release_equiv: {message}", flush=True)


def fail(message):
    log(f"FAIL {message}")
    sys.exit(1)


def git_show(commit, path):
    result = subprocess.run(["git", "-C", ROOT, "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{path} of commit {commit} cannot be read: {result.stderr.strip()}")
    return result.stdout


def replace_once(text, original, changed, where):
    count = text.count(original)
    if count != 1:
        fail(f"{where}: the text '{original}' stands {count} times")
    return text.replace(original, changed)


# Port names of a module, from its header
def module_ports(text, module):
    match = re.search(rf"^module\s+{module}\b.*?^\s*\);", text, re.S | re.M)
    if match is None:
        return None, None
    names = re.findall(r"^\s*(?:input|output|inout)\b[^,;\n]*?(\w+)\s*,?\s*(?://.*)?$", match.group(0), re.M)
    return match, names


# Give the golden top the inputs that release 3.0 added
# Only inputs held at a constant may be added; the golden never reads them.
def add_held_inputs(golden, candidate, top):
    for name, text in golden.items():
        match, golden_ports = module_ports(text, top)
        if match is None:
            continue
        _, candidate_ports = module_ports(candidate[name], top)
        added = [port for port in candidate_ports if port not in golden_ports]
        dropped = [port for port in golden_ports if port not in candidate_ports]
        if dropped:
            fail(f"{top}: release 2.1's ports {' '.join(dropped)} are gone")
        for port in added:
            if port not in CONSTANT_INPUTS:
                fail(f"{top}: the new port {port} is no input held at a constant")
        if added:
            header = match.group(0)
            first = re.search(r"^(\s*)input\b", header, re.M)
            lines = "".join(f"{first.group(1)}input wire {port},\n" for port in added)
            start = match.start() + first.start()
            golden[name] = text[:start] + lines + text[start:]
        return added
    fail(f"no module {top} in release 2.1's RTL")


# Apply the functional mends to release 2.1's copy
# The units mended since release 3.0 can no longer equal release 2.1's RTL, so its copy takes the same mends and the
# proof still covers the clock gating alone.
def apply_mends(texts, patch):
    with tempfile.TemporaryDirectory() as folder:
        for name, text in texts.items():
            os.makedirs(os.path.join(folder, os.path.dirname(name)), exist_ok=True)
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", folder, "-i", patch], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply to release 2.1's RTL: {(result.stdout + result.stderr).strip()}")
        changed = re.findall(r"^patching file (\S+)", result.stdout, re.M)
        strange = [name for name in changed if name not in texts]
        if strange:
            fail(f"{patch} patches {' '.join(strange)}, which is no design file")
        for name in changed:
            with open(os.path.join(folder, name)) as handle:
                texts[name] = handle.read()
    return changed


def write_sources(texts, folder):
    os.makedirs(folder)
    paths = []
    for name, text in texts.items():
        path = os.path.join(folder, os.path.basename(name))
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    return paths


def synthesis_script(path, top, sources, threads):
    lines = [f"set_thread_count {threads}"]
    lines += [f"read_liberty {library}" for library in libraries()]
    lines += [
        "set_design_rules -same_polarity",
        "set_register_policy keep",
        "set_keep_registers",
        f"read_rtl -top {top} " + " ".join(sources),
        f"link_design {top}",
        'set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]',
        "synthesize -stages in/stages",
        "write_netlist in/netlist.v",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def reference(top, sources, work, name):
    command = ["gatesyn", "ref", "--top", top, "--findings", os.path.join(work, f"{name}.findings"),
               "-o", os.path.join(work, "in", f"{name}.v")]
    for library in libraries():
        command += ["--lib", library]
    status = run(command + sources, os.path.join(work, f"{name}.log"))
    if status != 0:
        return f"the reference of {name} exited {status}"
    with open(os.path.join(work, f"{name}.findings")) as handle:
        kinds = sorted({line.split()[0] for line in handle if line.strip()})
    if "stop" in kinds:
        return f"the reference of {name} stopped"
    return None


# Job of one comparison
# Paired registers need controls: plain beside polarity: either, because synthesis maps each register on a flop
# with an inverted output and may store its complement.
def job_file(path, golden, top, registers, clocks, resets, ports, threads, budget, enables):
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    mapping = lambda values: "{" + ", ".join(f"{key}: {value}" for key, value in values.items()) + "}"
    constants = {port: value for port, value in CONSTANT_INPUTS.items() if port in ports}
    lines = [
        "input_paths:",
        f"  - ['in/{golden}.v', 'in/{golden}.v.boxes']",
        f"  - ['in/netlist.v', 'in/{golden}.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries())}",
    ]
    if registers == "paired":
        lines += ["registers: paired", "polarity: either", "controls: plain"]
    else:
        lines += ["mode: reset", f"reset: {mapping(resets)}", f"reset_cycles: {RESET_CYCLES}",
                  "unset_registers: coupled"]
    if enables:
        lines.append("clock_gates: as_enables")
    lines += [
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        f"constants: {mapping(constants)}",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "hints: ['in/stages']",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prove(work, golden, top, registers, clocks, resets, ports, args, enables):
    job = f"{golden}.yaml"
    job_file(os.path.join(work, job), golden, top, registers, clocks, resets, ports, args.threads, args.budget,
             enables)
    status = run(["eqcheck", "--config", job], os.path.join(work, f"{golden}.out"), cwd=work,
                 timeout=args.budget + 120)
    if status is None:
        return "undecided", f"no answer within {args.budget + 120} s"
    reason = ""
    report = os.path.join(work, "report.json")
    if os.path.isfile(report):
        with open(report) as handle:
            reason = json.load(handle).get("why") or ""
        os.replace(report, os.path.join(work, f"{golden}.json"))
    if status == 0:
        return "proved", reason
    if status == 1:
        return "not equal", reason
    return "undecided", f"exit {status} ({EXITS.get(status, 'unknown')}), {reason}"


def compare(unit, golden_texts, candidate_texts, args):
    top, registers, clocks, resets = unit
    work = os.path.join(os.path.realpath(args.work), top)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))

    # Copy both releases' RTL
    golden_texts = dict(golden_texts)
    added = add_held_inputs(golden_texts, candidate_texts, top)
    golden = write_sources(golden_texts, os.path.join(work, "release21"))
    candidate = write_sources(candidate_texts, os.path.join(work, "release30"))
    ports = next(names for match, names in (module_ports(text, top) for text in candidate_texts.values()) if match)
    log(f"{top}: comparing in {work}" + (f", release 2.1 given the held inputs {' '.join(added)}" if added else ""))

    # Write both references and synthesize release 3.0
    for name, sources in (("release21", golden), ("release30", candidate)):
        problem = reference(top, sources, work, name)
        if problem:
            return "undecided", problem, 0
    synthesis_script(os.path.join(work, "synth.tcl"), top, candidate, args.threads)
    status = run(["gatesyn", "synth.tcl"], os.path.join(work, "synth.log"), cwd=work)
    if status != 0:
        return "undecided", f"synthesis exited {status}, see {work}/synth.log", 0
    with open(os.path.join(work, "synth.log")) as handle:
        counts = [line.split("] ")[-1].strip() for line in handle if "FLOW-040" in line]
    log(f"{top}: {counts[-1] if counts else 'no cell count in the synthesis log'}")

    # Prove it against release 2.1's RTL, the clock gates read as enables
    start = time.time()
    log(f"{top}: proving against release 2.1 with {registers} registers, {args.threads} threads, "
        f"budget {args.budget} s")
    verdict, detail = prove(work, "release21", top, registers, clocks, resets, ports, args, True)
    seconds = time.time() - start
    if verdict != "proved" or not args.own_rtl:
        return verdict, detail, seconds

    # Check the netlist against release 3.0's own RTL
    # Without this the proof covers the synthesized netlist, and the RTL only as far as synthesis is right.
    log(f"{top}: proving the netlist against release 3.0's RTL")
    verdict, detail = prove(work, "release30", top, registers, clocks, resets, ports, args, False)
    if verdict != "proved":
        return "undecided", f"the netlist is not proved equal to release 3.0's RTL: {verdict}, {detail}", seconds
    return verdict, "netlist also proved equal to release 3.0's RTL", seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--golden", default="f294728", help="commit of release 2.1's RTL")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1200, help="seconds for each proof")
    parser.add_argument("--only", action="append", help="unit of the table")
    parser.add_argument("--mends", default=os.path.join(ROOT, "tests/equiv/release_mends.patch"),
                        help="patch of the functional mends for release 2.1's copy, '' for none")
    parser.add_argument("--change", nargs=3, metavar=("FILE", "ORIGINAL", "CHANGED"),
                        help="change release 3.0's copy, such as an enable with a term removed")
    parser.add_argument("--free", action="append", default=[], help="unit to compare with free registers from reset")
    parser.add_argument("--own-rtl", action="store_true", help="also prove each netlist equal to release 3.0's RTL")
    args = parser.parse_args()

    # Check the inputs
    for tool in ("gatesyn", "eqcheck"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for library in libraries():
        if not os.path.isfile(library):
            fail(f"missing library {library}")
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    if json.loads(git_show(args.golden, "design.json"))["files"] != files:
        fail(f"the design files differ from those of {args.golden}")
    table = UNITS
    if args.only:
        table = [unit for unit in UNITS if unit[0] in args.only]
        if len(table) != len(args.only):
            fail(f"no unit named {' '.join(args.only)} in the table")

    table = [(top, "free", clocks, resets or {"rst": 1}) if top in args.free else (top, registers, clocks, resets)
             for top, registers, clocks, resets in table]

    # Read both releases
    golden = {path: git_show(args.golden, path) for path in files}
    if args.mends:
        if not os.path.isfile(args.mends):
            fail(f"missing patch {args.mends}")
        mended = apply_mends(golden, os.path.realpath(args.mends))
        log(f"mended release 2.1's {' '.join(mended)} with {os.path.relpath(args.mends, ROOT)}")
    candidate = {}
    for path in files:
        with open(os.path.join(ROOT, path)) as handle:
            candidate[path] = handle.read()
    for path, changes in GUARD_PARAMETERS.items():
        for original, changed in changes:
            golden[path] = replace_once(golden[path], original, changed, f"{args.golden}:{path}")
            candidate[path] = replace_once(candidate[path], original, changed, path)
    if args.change:
        path, original, changed = args.change
        if path not in candidate:
            fail(f"{path} is not a design file")
        candidate[path] = replace_once(candidate[path], original, changed, path)
        log(f"changed {path}: '{original}' into '{changed}'")
    log(f"release 2.1's RTL from {args.golden}, release 3.0's from rtl/")

    # Compare each unit
    results = []
    for unit in table:
        start = time.time()
        verdict, detail, seconds = compare(unit, golden, candidate, args)
        results.append((unit[0], unit[1], verdict, seconds, detail))
        log(f"{unit[0]}: {verdict} after {seconds:.0f} s ({time.time() - start:.0f} s in all)")

    # Print one line for each
    print()
    for top, registers, verdict, seconds, detail in results:
        print(f"{top:14} {registers:7} {verdict:10} {seconds:6.0f} s  {detail}")
    proved = sum(1 for result in results if result[2] == "proved")
    print(f"{proved} passed, {len(results) - proved} failed")
    sys.exit(0 if proved == len(results) else 1)


if __name__ == "__main__":
    main()
