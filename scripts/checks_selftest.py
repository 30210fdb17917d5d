#!/usr/bin/env python3
"""Run each of the project's own checks on its bad input and require the failure it should find."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/checks/selftest", help="work folder")
    parser.add_argument("--design", help="database or netlist for the X-propagation case")
    parser.add_argument("--parasitics", help="sign-off's SPEF folder of that database, for the clock tree case")
    parser.add_argument("--only", nargs="*", help="names of the cases to run")
    return parser.parse_args()


def cases(work, design, parasitics):
    python = sys.executable
    scripts = ROOT / "scripts"
    clamp_nets = ["out_c", "region_buffer_out", "u_ch1/b_q", "u_ch1/d_q", "u_ch1/e_q", "u_ch1/f_q"]
    yield ("xreset",
           [python, scripts / "check_xreset.py", "--work", work / "xreset",
            "--replace", CASES / "xreset_sync_ignores_reset"],
           [r"^xreset: m2s_req_ready is x", r"^xreset: XRESET FAIL$"])
    yield ("handshake-check",
           [python, scripts / "check_handshake.py", "--work", work / "handshake",
            "--replace", CASES / "handshake_answer_rewritten"],
           [r"^handshake: violation at the hclk edge at .* -> [01]00000000 at ", r"^handshake: HANDSHAKE FAIL$"])
    yield ("handshake-left-over",
           [python, scripts / "check_handshake.py", "--work", work / "handshake_left_over",
            "--replace", CASES / "handshake_left_over_ack"],
           [r"^handshake: answer taken at .* on acknowledge pulse \d+ while the core has raised pulse \d+$",
            r"^handshake: violation at the hclk edge at .*, taken$", r"^handshake: part resets: HANDSHAKE PASS$",
            r"^handshake: part burst0: HANDSHAKE FAIL$", r"^handshake: HANDSHAKE FAIL$"])
    yield ("handshake-core-reset",
           [python, scripts / "check_handshake.py", "--work", work / "handshake_core_reset",
            "--replace", CASES / "handshake_core_reset_drop"],
           [r"^handshake: burst read of 0x[0-9a-f]{3} ending at .* gave [0-9a-f]{8} with OKAY, expected ",
            r"^handshake: the core captured the request at .* ps after the slave changed its word$",
            r"^handshake: answer taken at .* on acknowledge pulse \d+ while the core has raised pulse \d+$",
            r"^handshake: part resets: HANDSHAKE PASS$", r"^handshake: part burst4: HANDSHAKE FAIL$",
            r"^handshake: HANDSHAKE FAIL$"])
    yield ("scan-sim",
           [python, scripts / "check_scan.py", CASES / "scan_broken_chain.v", CASES / "scan_broken_chain.txt",
            "--work", work / "scan"],
           [r"^scan-sim: chain 3 length 4 .* [1-9]\d* wrong$", r"^scan-sim: chain 6 length 3 .* [1-9]\d* wrong$"]
           + [rf"^scan-sim: chain {chain} length \d+ .* 0 wrong$" for chain in (0, 1, 2, 4, 5, 7)]
           + [r"^scan-sim: SCAN FAIL$"])
    yield ("clamp-check",
           [python, scripts / "check_clamps.py", CASES / "clamp_faults.v", "--placement",
            CASES / "clamp_faults.place", "--work", work / "clamp"],
           [rf"^clamp-check: violation: net {re.escape(net)} " for net in clamp_nets]
           + [r"^clamp-check: 6 violations on 6 nets$", r"^clamp-check: CLAMP FAIL$"])
    yield ("vt-report",
           [python, scripts / "check_vt.py", CASES / "vt_over_limit.place", "--work", work / "vt"],
           [r"SLVT share 40\.0% .*: FAIL$", r"utilization 70\.0%.*: FAIL$", r"^vt-report: VT FAIL$"])
    if design:
        yield ("xprop",
               [python, scripts / "check_xprop.py", design, "--work", work / "xprop",
                "--extra-force", CASES / "xprop_clamp_enable_unknown.txt"],
               [r"^xprop: forcing ch1_clamp_en too", r"^xprop: unknown reached ", r"^xprop: XPROP FAIL$"])
    if design and parasitics:
        yield ("clock-tree",
               [python, scripts / "check_clock_tree.py", design, "--parasitics", parasitics, "--corners", "SS",
                "--change", CASES / "clock_tree_gate_open.tcl", "--work", work / "clock_tree"],
               [r"^clock-tree: SS: \d+ register clock pins in PD_CH1 have no single clock",
                r"^clock-tree: SS: \d+ macro clock pins in PD_CH1 have no single clock",
                r"^clock-tree: SS clk PD_TOP registers: .*: PASS$", r"^clock-tree: SS: FAIL$",
                r"^clock-tree: CLOCK TREE FAIL$"])


def main():
    args = parse_arguments()
    work = Path(args.work).resolve()
    failures = 0
    ran = 0
    caught = 0
    if not args.design:
        print("checks-selftest: no design given, so the X-propagation case is not run", flush=True)
        failures += 1
    if not args.parasitics:
        print("checks-selftest: no parasitics given, so the clock tree case is not run", flush=True)
        failures += 1
    for name, command, expected in cases(work, args.design, args.parasitics):
        if args.only and name not in args.only:
            continue
        ran += 1
        print(f"checks-selftest: {name} on its bad input", flush=True)
        process = subprocess.Popen([str(part) for part in command], cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        lines = []
        for line in process.stdout:
            lines.append(line.rstrip())
            print(f"checks-selftest:   | {line.rstrip()}", flush=True)
        returncode = process.wait()
        missing = [pattern for pattern in expected if not any(re.search(pattern, line) for line in lines)]
        if returncode == 1 and not missing:
            print(f"checks-selftest: {name} failed as it should", flush=True)
            caught += 1
            continue
        failures += 1
        print(f"checks-selftest: {name} exit code {returncode}, expected 1", flush=True)
        for pattern in missing:
            print(f"checks-selftest: {name} printed no line matching {pattern}", flush=True)
    print(f"checks-selftest: {caught} of {ran} cases failed as they should", flush=True)
    print("CHECKS SELFTEST " + ("PASS" if failures == 0 else "FAIL"), flush=True)
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
