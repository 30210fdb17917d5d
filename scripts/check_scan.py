#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import checks_common
import kit_library
import netlist as netlist_reader

log = checks_common.Reporter("scan-sim")
ROOT = checks_common.ROOT
CHAINS = 8
HEADER = re.compile(r"^chain (\d+) clock (\S+) supply (\S+) length (\d+) in (\S+) out (\S+) through (\S+)$")
MEMBER = re.compile(r"^(\d+) (\d+) (\S+)$")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="database (.odb) or flat netlist (.v) with stitched chains")
    parser.add_argument("chains", help="chain file that the scan stitching wrote")
    parser.add_argument("--work", default="build/checks/scan", help="work folder")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for build and run each")
    return parser.parse_args()


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = HEADER.match(line)
            if match:
                chain = int(match.group(1))
                if chain in chains:
                    raise checks_common.CheckError(f"{path} line {number}: chain {chain} appears twice")
                chains[chain] = {"clock": match.group(2), "supply": match.group(3),
                                 "length": int(match.group(4)), "in": match.group(5),
                                 "out": match.group(6), "through": match.group(7), "members": []}
                continue
            match = MEMBER.match(line)
            if match:
                chain, position, name = int(match.group(1)), int(match.group(2)), match.group(3)
                if chain not in chains:
                    raise checks_common.CheckError(f"{path} line {number}: chain {chain} has no header")
                members = chains[chain]["members"]
                if position != len(members):
                    raise checks_common.CheckError(f"{path} line {number}: position {position} out of order")
                members.append(name.replace("\\", ""))
                continue
            raise checks_common.CheckError(f"{path} line {number} cannot be read: {line}")
    if sorted(chains) != list(range(CHAINS)):
        raise checks_common.CheckError(f"{path} holds chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, data in chains.items():
        if len(data["members"]) != data["length"]:
            raise checks_common.CheckError(
                f"chain {chain} lists {len(data['members'])} flops but gives length {data['length']}")
        if data["in"] != f"scan_in[{chain}]" or data["out"] != f"scan_out[{chain}]":
            raise checks_common.CheckError(f"chain {chain} runs from {data['in']} to {data['out']}")
    return chains


# Inversion of one stage from its Liberty function: SI in, scan output out, with scan enable high
def stage_inverts(library, master, cache):
    if master in cache:
        return cache[master]
    cell = library.cells.get(master)
    if cell is None or not cell["ff"]:
        raise checks_common.CheckError(f"chain member master {master} is no flip-flop")
    group = cell["ff"]
    inputs = library.inputs(master)
    if "SI" not in inputs or "SE" not in inputs:
        raise checks_common.CheckError(f"chain member master {master} has no SI and SE pins")
    outputs = library.outputs(master)
    if len(outputs) != 1:
        raise checks_common.CheckError(f"chain member master {master} has {len(outputs)} outputs")
    results = set()
    for scan_bit in (0, 1):
        for other in range(1 << len(inputs)):
            values = {pin: (other >> index) & 1 for index, pin in enumerate(inputs)}
            values.update(SE=1, SI=scan_bit)
            state = kit_library.evaluate(group["next_state"], values)
            output = kit_library.evaluate(library.function(master, outputs[0]),
                                          {group["state"]: state, group["inverse"]: 1 - state})
            results.add(output ^ scan_bit)
    if len(results) != 1:
        raise checks_common.CheckError(f"{master} does not pass SI to its output with SE high")
    cache[master] = results.pop()
    return cache[master]


def main():
    args = parse_arguments()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        design_path = Path(args.design)
        if design_path.suffix == ".odb":
            design_path, _ = checks_common.export_database(design_path, work, log)
        checks_common.require_file(design_path, "netlist")
        chains = read_chains(checks_common.require_file(args.chains, "chain file"))
        log(f"{len(chains)} chains, lengths {' '.join(str(chains[c]['length']) for c in range(CHAINS))}")

        library = kit_library.Library(work, log)
        log(f"reading {design_path}")
        design = netlist_reader.Netlist(design_path)
        log(f"{len(design.instances)} cells")

        # Each scan output has one driver, the chain file's output cell, or a port buffer in front of it
        drivers, _ = design.connectivity(library)
        for chain, data in chains.items():
            found = drivers.get(data["out"], [])
            names = [instance for instance, _ in found]
            for _ in range(4):
                if names == [data["through"]] or len(names) != 1 or names[0] not in design.instances:
                    break
                master, pins = design.instances[names[0]]
                if not master.startswith("BUF") or "A" not in pins:
                    break
                names = [instance for instance, _ in drivers.get(pins["A"], [])]
            if names != [data["through"]]:
                raise checks_common.CheckError(
                    f"{data['out']} is driven by {names or 'nothing'}, expected only {data['through']}")

        # Each chain's inversion: every member that inverts SI, the output driver passes it through
        cache = {}
        inversions = {}
        for chain, data in chains.items():
            odd = 0
            for name in data["members"]:
                if name not in design.instances:
                    raise checks_common.CheckError(f"chain {chain} member {name} is not in the netlist")
                odd ^= stage_inverts(library, design.instances[name][0], cache)
            inversions[chain] = odd
        log("inverting stages: " + ", ".join(f"{master} {'inverts' if value else 'does not invert'}"
                                             for master, value in sorted(cache.items())))

        design_json = json.loads((ROOT / "design.json").read_text())
        macro_models = {macro["name"]: ROOT / macro["model"] for macro in design_json["macros"]}
        models = kit_library.gate_models(library, design.masters(), work, macro_models, log)
        bench = checks_common.require_file(ROOT / "tests" / "scan" / "mtp_scan_tb.sv", "bench")
        plusargs = [f"+length{chain}={chains[chain]['length']}" for chain in range(CHAINS)]
        plusargs += [f"+invert{chain}={inversions[chain]}" for chain in range(CHAINS)]

        if args.simulator == "verilator":
            checks_common.require_tool("verilator")
            build = work / "verilator"
            command = ["verilator", "--binary", "--timing", "-j", str(min(8, os.cpu_count() or 1)),
                       "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                       "--x-initial", "unique", "--top-module", "mtp_scan_tb", "--Mdir", build,
                       "-o", "scan_sim", *models, design_path, bench]
            result = checks_common.run(command, log, args.timeout, log_file=work / "build.log")
            binary = build / "scan_sim"
            if result.returncode != 0 or not binary.is_file():
                checks_common.show_tail(log, result.stdout)
                raise checks_common.CheckError("verilator could not build the simulation")
            run_command = [binary, *plusargs]
        else:
            checks_common.require_tool("iverilog")
            image = work / "scan_sim.vvp"
            command = ["iverilog", "-g2012", "-o", image, "-s", "mtp_scan_tb", *models, design_path, bench]
            result = checks_common.run(command, log, args.timeout, log_file=work / "build.log")
            if result.returncode != 0 or not image.is_file():
                checks_common.show_tail(log, result.stdout)
                raise checks_common.CheckError("iverilog could not build the simulation")
            run_command = ["vvp", "-n", image, *plusargs]

        result = checks_common.run(run_command, log, args.timeout, log_file=work / "run.log", echo="scan-sim:")
    except (checks_common.CheckError, kit_library.LibraryError, netlist_reader.NetlistError) as error:
        log(f"cannot run: {error}")
        log("SCAN FAIL")
        return 1

    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    verdicts = [line for line in lines if line in ("SCAN PASS", "SCAN FAIL")]
    if result.returncode != 0 or len(verdicts) != 1:
        checks_common.show_tail(log, result.stdout)
        log("the simulation ended without a verdict")
        log("SCAN FAIL")
        return 1
    log(verdicts[0])
    return 0 if verdicts[0] == "SCAN PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
