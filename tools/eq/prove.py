#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prove.py : eqcheck proof of a netlist against the RTL
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

TEMPLATE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "job.yaml.in")

# eqcheck exit codes
EXIT_EQUIVALENT = 0
EXIT_DIFFERENT = 1


def fail(message):
    print(f"equivalence: {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json: top, RTL order and clocks")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="input=value held during the proof")
    parser.add_argument("--drop-port", nargs="*", default=[], help="outputs left out of both sides")
    parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    parser.add_argument("--expect-at", help="port at which the expected difference must show")
    parser.add_argument("--budget", type=int, default=300, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--synth-exe", default="gatesyn")
    parser.add_argument("--eq-exe", default="eqcheck")
    return parser.parse_args()


# ============================================================================
# Inputs
# ============================================================================

def run(command, work, log_name):
    try:
        with open(os.path.join(work, log_name), "w") as log:
            return subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")


def real_file(path, what):
    if not os.path.exists(path):
        fail(f"no {what} {path}")
    return os.path.realpath(path)


def write_reference(args, design, work):
    sources = [real_file(name, "RTL file") for name in design["files"]]
    command = [args.synth_exe, "ref", "--top", design["top"], "--threads", str(args.threads)]
    for folder in design.get("inc", []):
        command += ["-I", real_file(folder, "include folder")]
    for lib in args.libs:
        command += ["--lib", lib]
    for port in args.drop_port:
        command += ["--remove-port", port]
    command += ["--findings", "in/findings.txt", "-o", "in/ref.v"] + sources
    status = run(command, work, "ref.log")
    if status != 0:
        fail(f"the reference was not written (exit {status}), see {work}/ref.log")

    # A stop line means the reference is incomplete, and an x or an undriven
    # net is compared as a free value, so both are shown with the result.
    findings = open(os.path.join(work, "in", "findings.txt")).read().splitlines()
    stops = [line for line in findings if line.startswith("stop")]
    if stops:
        fail("the reference stopped: " + "; ".join(stops))
    for line in findings:
        if line.split(" ", 1)[0] in ("x", "undriven", "z", "latch", "async", "full_case", "parallel_case"):
            print(f"equivalence: reference finding: {line}")


def copy_netlist(args, top, work):
    """Copy the netlist with the dropped outputs turned into plain wires."""
    text = open(real_file(args.netlist, "netlist")).read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        fail(f"module {top} is not in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    for port in args.drop_port:
        if port not in ports:
            fail(f"{args.netlist} has no port {port}")
        ports.remove(port)
    head = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):header.end()]
    body = text[header.end():]
    for port in args.drop_port:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            fail(f"the declaration of output {port} was not found")
    with open(os.path.join(work, "in", "netlist.v"), "w") as copy:
        copy.write(head + body)


def write_job(args, design, work, stages):
    clocks = [clock["port"] for clock in design["clocks"]]
    held = []
    for item in args.hold:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"held input {item} needs the value 0 or 1")
        held.append(f"{name}: {value}")
    fields = {
        "TOP": design["top"],
        "LIBS": ", ".join(f"'{lib}'" for lib in args.libs),
        "CLOCKS": ", ".join(f"'{clock}'" for clock in clocks),
        "CONSTANTS": ", ".join(held),
        "STAGES": stages,
        "THREADS": str(args.threads),
        "BUDGET": str(args.budget),
    }
    job = open(TEMPLATE).read()
    for key, value in fields.items():
        job = job.replace(f"@{key}@", value)
    left = re.findall(r"@[A-Z]+@", job)
    if left:
        fail(f"the job template has unfilled fields {left}")
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write(job)


# ============================================================================
# Proof
# ============================================================================

def run_proof(args, work):
    start = time.time()
    status = run([args.eq_exe, "--config", "job.yaml"], work, "run.log")
    wall = time.time() - start

    report_path = os.path.join(work, "report.json")
    if not os.path.exists(report_path):
        fail(f"eqcheck ended with exit {status} and wrote no report, see {work}/run.log")
    report = json.load(open(report_path))
    verdict = report.get("verdict", "")
    verdict_lines = [line.split("[eqcheck] ", 1)[-1]
                     for line in open(os.path.join(work, "run.log"))
                     if "Verdict:" in line or "diagnosis:" in line]
    for line in verdict_lines:
        print(f"equivalence: {line.rstrip()}")
    print(f"equivalence: exit {status}, verdict {verdict}, {wall:.0f} s wall, hints: {report.get('hints')}")
    differences = report.get("comparison", {}).get("differences", [])
    for difference in differences[:8]:
        print(f"equivalence: difference: {json.dumps(difference)[:300]}")
    return status, verdict, [difference.get("golden") for difference in differences]


def main():
    args = parse_arguments()
    design = json.load(open(args.design))
    args.libs = [real_file(lib, "library") for lib in args.libs]
    stages = real_file(args.stages, "stages folder")

    # eqcheck refuses paths through a symbolic link and inputs in the folder
    # it runs in, so it runs in the resolved work folder with inputs in in/.
    os.makedirs(args.work, exist_ok=True)
    work = os.path.realpath(args.work)
    for stale in ("in", "report.json", "eq.log", "run.log", "job.yaml", "ref.log"):
        path = os.path.join(work, stale)
        if os.path.isdir(path):
            shutil.rmtree(path)
        elif os.path.exists(path):
            os.remove(path)
    os.makedirs(os.path.join(work, "in"))

    write_reference(args, design, work)
    copy_netlist(args, design["top"], work)
    write_job(args, design, work, stages)
    status, verdict, points = run_proof(args, work)

    if args.expect == "equivalent":
        if status == EXIT_EQUIVALENT and verdict == "EQUIVALENT":
            print(f"equivalence: PASS, {args.netlist} equals the RTL")
            return 0
        fail(f"FAIL, {args.netlist} is not proved equal to the RTL (exit {status}, {verdict})")
    if status == EXIT_DIFFERENT and verdict == "NOT-EQUIVALENT":
        if args.expect_at and args.expect_at not in points:
            fail(f"FAIL, the differences at {points} miss the changed port {args.expect_at}")
        print(f"equivalence: PASS, the difference in {args.netlist} was found at {', '.join(points)}")
        return 0
    fail(f"FAIL, the changed netlist {args.netlist} was not found different (exit {status}, {verdict})")


if __name__ == "__main__":
    sys.exit(main())
