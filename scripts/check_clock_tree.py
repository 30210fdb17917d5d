#!/usr/bin/env python3
"""Clock skew and insertion delay of the final database, per clock, domain and corner."""

import argparse
import csv
import hashlib
import json
import math
import os
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import checks_common
import kit_library

log = checks_common.Reporter("clock-tree")
ROOT = checks_common.ROOT
SCRIPTS = checks_common.SCRIPTS

# Liberty releases that the platform's configuration names for every corner
RELEASES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
MACROS = ("fakeram7_64x256", "fakeregfile_64x64")
FIELDS = ["corner", "clock", "domain", "kind", "pins", "min_ps", "mean_ps", "max_ps", "skew_ps",
          "reference_mean_ps", "early_ps", "late_ps", "skew_bound_ps", "mean_bound_ps", "result", "note"]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="final database (.odb)")
    parser.add_argument("--parasitics", required=True, help="sign-off's folder of SPEF files, one a corner")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], help="kit corners, one session each")
    parser.add_argument("--sdc", nargs="+", default=[str(ROOT / "constraints" / "mtp_func.sdc")],
                        help="constraints of the mode")
    parser.add_argument("--skew-percent", type=float, default=5.0,
                        help="largest distance of a clock pin from its group's mean, percent of the period")
    parser.add_argument("--domain", default="u_ch1", help="instance of the switched domain")
    parser.add_argument("--change", help="Tcl run on the design before timing (self-test only)")
    parser.add_argument("--work", default="build/checks/clock_tree", help="work folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each corner's session")
    return parser.parse_args()


def liberty_files(corner):
    lib_dir = kit_library.platform_dir() / "lib" / "NLDM"
    files = []
    for flavour in kit_library.FLAVOURS:
        for group, release in RELEASES.items():
            stem = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{release}"
            found = [path for path in (lib_dir / f"{stem}.lib", lib_dir / f"{stem}.lib.gz") if path.is_file()]
            if not found:
                raise checks_common.CheckError(f"no {group} {flavour} {corner} Liberty file ({stem}) in {lib_dir}")
            files.append(found[0])
    for name in MACROS:
        files.append(checks_common.require_file(lib_dir / f"{name}.lib", "macro Liberty file"))
    return files


def check_extraction(design, parasitics):
    """The sign-off report beside the SPEF files must name this database."""
    report = parasitics.parent / "report.json"
    if not report.is_file():
        log(f"no sign-off report at {report}, so only the annotation of the clock nets ties the SPEF to the database")
        return
    try:
        inputs = json.loads(report.read_text()).get("inputs", {})
    except (OSError, ValueError) as error:
        raise checks_common.CheckError(f"{report} cannot be read: {error}") from None
    databases = {name: digest for name, digest in inputs.items() if name.endswith(".odb")}
    if not databases:
        raise checks_common.CheckError(f"{report} lists no database among its inputs")
    digest = hashlib.sha256()
    with open(design, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in databases.values():
        listed = ", ".join(f"{name} {value[:12]}" for name, value in databases.items())
        raise checks_common.CheckError(f"the SPEF in {parasitics} was extracted from another database "
                                       f"({design} is {digest.hexdigest()[:12]}, {report.name} lists {listed})")
    log(f"{report} lists {design.name} by its digest")


def run_corner(args, design, corner, work):
    spef = checks_common.require_file(Path(args.parasitics) / f"{corner}.spef", f"{corner} SPEF")
    libraries = liberty_files(corner)
    prefix = work / corner
    for suffix in (".tsv", ".unannotated"):
        prefix.with_suffix(suffix).unlink(missing_ok=True)
    env = dict(os.environ, CHECKS_DB=str(design.resolve()), CHECKS_SPEF=str(spef.resolve()),
               CHECKS_OUT=str(prefix), CHECKS_LIBERTY=" ".join(str(path) for path in libraries),
               CHECKS_SDC=" ".join(str(Path(path).resolve()) for path in args.sdc),
               CHECKS_CHANGE=str(Path(args.change).resolve()) if args.change else "")
    env.pop("MTP_TEST_PINS_FREE", None)
    started = time.monotonic()
    result = checks_common.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4",
                                SCRIPTS / "clock_tree.tcl"], log, args.timeout, cwd=work, env=env,
                               log_file=f"{prefix}.log", echo="clock_tree:")
    seconds = time.monotonic() - started
    if result.returncode != 0 or not prefix.with_suffix(".tsv").is_file():
        checks_common.show_tail(log, result.stdout)
        raise checks_common.CheckError(f"the {corner} session failed, see {prefix}.log")
    return prefix, seconds


def read_session(prefix):
    periods = {}
    pins = []
    drivers = set()
    with open(prefix.with_suffix(".tsv")) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "clock" and len(words) == 3:
                    periods[words[1]] = float(words[2])
                elif words[0] == "pin" and len(words) == 6:
                    # Take the middle of the early and late arrival, as sign-off does for its port skew
                    arrival = (float(words[4]) + float(words[5])) / 2 if words[4] and words[5] else math.nan
                    clocks = [] if words[3] == "-" else words[3].split(",")
                    pins.append({"kind": words[1], "name": words[2], "clocks": clocks, "arrival": arrival})
                elif words[0] == "driver" and len(words) == 2:
                    drivers.add(words[1])
                else:
                    raise ValueError
            except ValueError:
                raise checks_common.CheckError(f"{prefix}.tsv line {number} cannot be read: {line.strip()}") from None
    unannotated = set()
    counted = 0
    with open(checks_common.require_file(prefix.with_suffix(".unannotated"), "annotation report")) as handle:
        for line in handle:
            if line.startswith("Found "):
                counted += int(line.split()[1])
            elif line.strip():
                unannotated.add(line.strip())
    if counted != len(unannotated):
        raise checks_common.CheckError(f"{prefix}.unannotated lists {len(unannotated)} drivers and counts {counted}")
    return periods, pins, drivers, unannotated


def statistics(arrivals, reference=None):
    mean = sum(arrivals) / len(arrivals)
    reference = mean if reference is None else reference
    return {"pins": len(arrivals), "min_ps": min(arrivals), "mean_ps": mean, "max_ps": max(arrivals),
            "skew_ps": max(arrivals) - min(arrivals), "reference_mean_ps": reference,
            "early_ps": min(arrivals) - reference, "late_ps": max(arrivals) - reference}


def judge_corner(args, corner, periods, pins, drivers, unannotated):
    """Group the clock pins and hold each group to the bounds; return the rows and the faults found."""
    faults = []
    domain_prefix = args.domain + "/"

    def domain(name):
        return "PD_CH1" if name.startswith(domain_prefix) else "PD_TOP"

    # Every clock pin needs one clock and an arrival
    groups = {}
    unclocked = {}
    for pin in pins:
        if len(pin["clocks"]) != 1 or not math.isfinite(pin["arrival"]):
            unclocked.setdefault((pin["kind"], domain(pin["name"])), []).append(pin)
            continue
        groups.setdefault((pin["clocks"][0], domain(pin["name"]), pin["kind"]), []).append(pin["arrival"])
    for (kind, where), missing in sorted(unclocked.items()):
        shown = ", ".join(f"{pin['name']} ({','.join(pin['clocks']) or 'no clock'})" for pin in missing[:3])
        faults.append(f"{len(missing)} {kind} clock pins in {where} have no single clock with an arrival: {shown}")

    # Every clock net must carry extracted wires
    bare = sorted(drivers & unannotated)
    if bare:
        faults.append(f"{len(bare)} of {len(drivers)} clock drivers have no extracted wires: {', '.join(bare[:3])}")
    log(f"{corner}: {len(drivers)} clock drivers, {len(drivers) - len(bare)} with extracted wires")

    rows = []
    for clock, period in sorted(periods.items()):
        bound = period * args.skew_percent / 100.0
        registers = {key[1]: value for key, value in groups.items() if key[0] == clock and key[2] == "register"}
        if not registers:
            faults.append(f"no register clock pin has {clock}")
            continue
        order = sorted(registers, key=lambda where: (where != "PD_TOP", where))
        lines = [(where, "registers", statistics(registers[where]), "") for where in order]
        # Report both domains together without a bound: each domain's tree is balanced on its own,
        # and the offset between them is timed by sign-off's setup and hold checks
        if len(registers) > 1:
            every = [arrival for where in order for arrival in registers[where]]
            lines.append(("+".join(order), "registers", statistics(every), "reported, not bounded"))
        # Hold the macros to the mean of their own domain's registers, beside which their tree puts them
        for (name, where, kind), arrivals in sorted(groups.items(), key=lambda item: (item[0][1] != "PD_TOP", item[0])):
            if name != clock or kind != "macro":
                continue
            reference = statistics(registers[where])["mean_ps"] if where in registers else None
            note = "estimate: typical macro view"
            if reference is None:
                faults.append(f"{clock} macros in {where} have no registers of their domain to compare with")
            lines.append((where, "macros", statistics(arrivals, reference), note))
        for where, kind, figures, note in lines:
            distance = max(-figures["early_ps"], figures["late_ps"], figures["early_ps"], -figures["late_ps"])
            passed = figures["skew_ps"] <= 2 * bound and distance <= bound
            if note == "reported, not bounded":
                result = "REPORTED"
            else:
                result = "PASS" if passed else "FAIL"
            rows.append(dict(figures, corner=corner, clock=clock, domain=where, kind=kind,
                             skew_bound_ps=2 * bound, mean_bound_ps=bound, result=result, note=note))
    return rows, faults


def show_row(row):
    note = f" ({row['note']})" if row["note"] else ""
    log(f"{row['corner']} {row['clock']} {row['domain']} {row['kind']}: {row['pins']} pins, insertion "
        f"{row['min_ps']:.1f} / {row['mean_ps']:.1f} / {row['max_ps']:.1f} ps, skew {row['skew_ps']:.1f} ps "
        f"(at most {row['skew_bound_ps']:.2f}), {row['early_ps']:+.1f} to {row['late_ps']:+.1f} ps from the mean "
        f"{row['reference_mean_ps']:.1f} (at most {row['mean_bound_ps']:.2f}){note}: {row['result']}")


def main():
    args = parse_arguments()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    report = work / "clock_tree.csv"
    report.unlink(missing_ok=True)
    rows = []
    failures = 0
    try:
        checks_common.require_tool("openroad")
        design = checks_common.require_file(args.design, "database")
        for path in args.sdc:
            checks_common.require_file(path, "constraints")
        parasitics = Path(args.parasitics)
        if not parasitics.is_dir():
            raise checks_common.CheckError(f"parasitics folder {parasitics} does not exist")
        check_extraction(design, parasitics)
    except checks_common.CheckError as error:
        log(f"cannot run: {error}")
        log("CLOCK TREE FAIL")
        return 1

    # Load one corner a session, because clock latencies mix between corners loaded together
    for corner in args.corners:
        log(f"{corner}: timing {design} with {Path(args.parasitics) / (corner + '.spef')}")
        try:
            prefix, seconds = run_corner(args, design, corner, work)
            log(f"{corner}: session took {seconds:.0f} s")
            corner_rows, faults = judge_corner(args, corner, *read_session(prefix))
        except checks_common.CheckError as error:
            log(f"{corner}: cannot run: {error}")
            log(f"{corner}: FAIL")
            failures += 1
            continue
        for row in corner_rows:
            show_row(row)
        for fault in faults:
            log(f"{corner}: {fault}")
        rows += corner_rows
        corner_failed = bool(faults) or any(row["result"] == "FAIL" for row in corner_rows)
        log(f"{corner}: {'FAIL' if corner_failed else 'PASS'}")
        failures += corner_failed

    # Write the figures of every group
    with open(report, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.2f}" if isinstance(value, float) else value for key, value in row.items()})
    log(f"wrote {report}")
    log("CLOCK TREE PASS" if failures == 0 else "CLOCK TREE FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
