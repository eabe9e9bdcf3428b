#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_cases.py : scan check and shift simulation on the kept cases
# ----------------------------------------------------------------------------

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "scan")

# case, whether it passes, words that its failure must print
CHECK_CASES = [
    ("good", True, ""),
    ("bad_lockup", False, "with no lockup latch"),
    ("bad_sync_end", False, "a synchronizer's first stage"),
    ("bad_sync_lockup", False, "feeds lockup latch scan_lockup_6_apb"),
    ("bad_balance", False, "differ by more than 10%"),
    ("bad_orphan", False, "in no chain"),
    ("bad_edge_order", False, "takes the same bit in the same cycle"),
]
SHIFT_CASES = [
    ("good", True, "SCAN SHIFT PASS"),
    ("bad_shift", False, "SCAN SHIFT FAIL"),
]


def run(command):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "ci", "scan_cases")
    os.makedirs(out, exist_ok=True)
    wrong = []

    for case, passes, words in CHECK_CASES:
        code, text = run([sys.executable, os.path.join(ROOT, "scripts", "check_scan.py"),
                          "--def", os.path.join(CASES, case + ".def"),
                          "--json", os.path.join(out, case + ".json")])
        seen = (code == 0) if passes else (code != 0 and words in text)
        print("check_scan %-14s %s" % (case, "as expected" if seen else "NOT as expected"))
        if not seen:
            print(text)
            wrong.append("check_scan " + case)

    for case, passes, words in SHIFT_CASES:
        code, text = run([sys.executable, os.path.join(ROOT, "tests", "scan", "scan_shift.py"),
                          "--netlist", os.path.join(CASES, case + ".v"), "--top", "scan_case",
                          "--chains", os.path.join(out, "good.json"),
                          "--out", os.path.join(out, "shift_" + case)])
        log = os.path.join(out, "shift_" + case, "sim.log")
        if os.path.isfile(log):
            with open(log) as source:
                text += source.read()
        seen = (code == 0) == passes and words in text
        print("scan_shift %-14s %s" % (case, "as expected" if seen else "NOT as expected"))
        if not seen:
            print(text)
            wrong.append("scan_shift " + case)

    if wrong:
        print("check_cases: FAIL %s" % ", ".join(wrong))
        return 1
    print("check_cases: PASS %d cases" % (len(CHECK_CASES) + len(SHIFT_CASES)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
