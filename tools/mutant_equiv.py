#!/usr/bin/env python3
# Equivalence proofs of the surviving mutants

import argparse
import json
import os
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))
LIB_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
MACROS = ["fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64"]

# Surviving mutants: name, unit, file, original text, mutated text
MUTANTS = [
    ("credits_full", "ingress", "rtl/ingress.v",
     "wire credits_full = (beat_credit == BEATS[6:0]) &",
     "wire credits_full = 1'b1 &"),
    ("lookup_open", "allow_list", "rtl/allow_list.v",
     "assign lookup_request[b] = lookup_open & lookup_head_valid",
     "assign lookup_request[b] = 1'b1 & lookup_head_valid"),
    ("frame_option_stopped", "dns_parser", "rtl/dns_parser.v",
     "frame_option_stopped <= option_stopped_now;",
     "frame_option_stopped <= 1'b0;"),
]

# Reset of each compared top, held for RESET_CYCLES ticks
RESETS = {
    "ingress": {"rst": 1, "rst_port": 1},
    "allow_list": {"rst": 1},
    "dns_parser": {"rst": 1},
    "dsv_guard": {"rst_n": 0, "ring_rst_n": 0},
}
RESET_CYCLES = {"dsv_guard": 4}
CLOCKS = {"dsv_guard": ["clk", "ring_clk", "scan_clk"]}
CONSTANTS = {"dsv_guard": {"scan_en": 0, "test_mode": 0}}
VERDICTS = {0: "proved", 1: "not equal"}
EXITS = {2: "no answer", 3: "netlist refused", 4: "job refused", 5: "could not run"}


def log(message):
    print(f"mutant_equiv: {message}", flush=True)


def fail(message):
    log(f"FAIL {message}")
    sys.exit(1)


def libraries():
    names = sorted(os.listdir(LIB_DIR))
    files = [os.path.join(LIB_DIR, name) for name in names
             if name.startswith("asap7sc7p5t_") and "_RVT_SS_nldm_" in name and ".lib" in name]
    return files + [os.path.join(LIB_DIR, f"{macro}.lib") for macro in MACROS]


# Run a tool in a process group of its own
# The checker starts helper processes, so a time-out ends the whole group and not the first process alone.
def run(command, log_path, cwd=None, timeout=None):
    with open(log_path, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def last_line(path, word):
    with open(path) as handle:
        lines = [line.strip() for line in handle if word in line]
    return lines[-1] if lines else ""


def copy_sources(sources, folder, change=None):
    os.makedirs(folder)
    for source in sources:
        with open(os.path.join(ROOT, source)) as handle:
            text = handle.read()
        if change and change[0] == source:
            text = text.replace(change[1], change[2])
        with open(os.path.join(folder, os.path.basename(source)), "w") as handle:
            handle.write(text)
    return [os.path.join(folder, os.path.basename(source)) for source in sources]


def synthesis_script(path, top, sources, threads):
    lines = [f"set_thread_count {threads}"]
    lines += [f"read_liberty {library}" for library in libraries()]
    lines += [
        "set_design_rules -same_polarity",
        "set_register_policy keep",
        "set_keep_registers",
        f"read_rtl -top {top} " + " ".join(sources),
        f"link_design {top}",
        "synthesize -stages in/stages",
        "write_netlist in/netlist.v",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def job_file(path, top, threads, budget):
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    mapping = lambda values: "{" + ", ".join(f"{name}: {value}" for name, value in values.items()) + "}"
    constants = {"scan_en": 0, **CONSTANTS.get(top, {})}
    clocks = CLOCKS.get(top, ["clk"])
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries())}",
        "mode: reset",
        f"reset: {mapping(RESETS[top])}",
        f"reset_cycles: {RESET_CYCLES.get(top, 1)}",
        # Pair the power-up values of registers without a reset, so that only the change can part the designs
        "unset_registers: coupled",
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


def prove(name, top, change, sources, args):
    work = os.path.join(os.path.realpath(args.work), name)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # Copy the original and the mutated RTL
    golden = copy_sources(sources, os.path.join(work, "golden"))
    mutated = copy_sources(sources, os.path.join(work, "mutated"), change)
    log(f"{name}: comparing {top} in {work}")

    # Write the reference from the original RTL
    command = ["gatesyn", "ref", "--top", top, "--findings", os.path.join(work, "findings.txt"),
               "-o", os.path.join(inputs, "reference.v")]
    for library in libraries():
        command += ["--lib", library]
    status = run(command + golden, os.path.join(work, "reference.log"))
    if status != 0:
        return "undecided", f"reference exited {status}, see {work}/reference.log"
    with open(os.path.join(work, "findings.txt")) as handle:
        kinds = sorted({line.split()[0] for line in handle if line.strip()})
    if "stop" in kinds:
        return "undecided", "the reference stopped"
    log(f"{name}: reference written, findings: {' '.join(kinds)}")

    # Synthesize the mutated RTL
    synthesis_script(os.path.join(work, "synth.tcl"), top, mutated, args.threads)
    status = run(["gatesyn", "synth.tcl"], os.path.join(work, "synth.log"), cwd=work)
    if status != 0:
        return "undecided", f"synthesis exited {status}, see {work}/synth.log"
    log(f"{name}: {last_line(os.path.join(work, 'synth.log'), 'FLOW-040').split('] ')[-1]}")

    # Prove from reset
    # Only exit 0 is a proof. A time-out, no answer and every refusal leave the mutant a survivor.
    job_file(os.path.join(work, "job.yaml"), top, args.threads, args.budget)
    log(f"{name}: proving with {args.threads} threads, budget {args.budget} s")
    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "eqcheck.out"), cwd=work,
                 timeout=args.budget + 120)
    if status is None:
        return "undecided", f"no answer within {args.budget + 120} s"
    verdict = last_line(os.path.join(work, "eqcheck.out"), "Verdict:").split("Verdict: ")[-1]
    reason = verdict.split(":")[0]
    if os.path.isfile(os.path.join(work, "report.json")):
        with open(os.path.join(work, "report.json")) as handle:
            reason = json.load(handle).get("why") or reason
    if status in VERDICTS:
        return VERDICTS[status], reason
    return "undecided", f"exit {status} ({EXITS.get(status, 'unknown')}), {reason}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="scratch folder outside the repository")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("--only", action="append", help="name of a mutant in the table")
    parser.add_argument("--guard", action="store_true", help="compare at the ports of dsv_guard")
    parser.add_argument("--change", nargs=4, metavar=("UNIT", "FILE", "ORIGINAL", "MUTATED"),
                        help="prove this change in place of the table, such as a mutant the testbench catches")
    parser.add_argument("--unchanged", action="store_true", help="prove each unit equal to its own synthesis")
    args = parser.parse_args()

    # Check the inputs
    work = os.path.realpath(args.work)
    if work == ROOT or work.startswith(ROOT + os.sep):
        fail(f"the work folder {work} lies inside the repository")
    for tool in ("gatesyn", "eqcheck"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for library in libraries():
        if not os.path.isfile(library):
            fail(f"missing library {library}")
    with open(os.path.join(ROOT, "design.json")) as handle:
        sources = json.load(handle)["files"]
    table = [("change", args.change[0], args.change[1], args.change[2], args.change[3])] if args.change else MUTANTS
    if args.only:
        table = [row for row in table if row[0] in args.only]
        if len(table) != len(args.only):
            fail(f"no mutant named {' '.join(args.only)} in the table")

    # Check that each original text stands once
    for name, unit, path, original, mutated in table:
        if path not in sources:
            fail(f"{name}: {path} is not a design file")
        with open(os.path.join(ROOT, path)) as handle:
            count = handle.read().count(original)
        if count != 1:
            fail(f"{name}: the original text stands {count} times in {path}")

    # Prove each mutant
    results = []
    for name, unit, path, original, mutated in table:
        top = "dsv_guard" if args.guard else unit
        change = None if args.unchanged else (path, original, mutated)
        if args.unchanged:
            name = f"{top}_unchanged"
        start = time.time()
        verdict, detail = prove(name, top, change, sources, args)
        seconds = time.time() - start
        results.append((name, top, verdict, seconds, detail))
        log(f"{name}: {verdict} after {seconds:.0f} s")

    # Print one line for each
    print()
    for name, top, verdict, seconds, detail in results:
        print(f"{name:22} {top:11} {verdict:10} {seconds:5.0f} s  {detail}")
    proved = sum(1 for result in results if result[2] == "proved")
    print(f"{proved} proved, {len(results) - proved} not proved")
    sys.exit(0 if proved == len(results) else 1)


if __name__ == "__main__":
    main()
