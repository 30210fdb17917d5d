#!/usr/bin/env python3
"""Register handshake check of the RTL in Icarus: the answer word is still while the slave can take it."""

import argparse
import concurrent.futures
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import checks_common

log = checks_common.Reporter("handshake")
ROOT = checks_common.ROOT


# Parts of the bench, run side by side: resets over single reads at the rated periods, and short fabric
# and core resets over back-to-back reads at four pairs of clock periods within 2% of the rated ones.
# Four burst parts delay handshake crossings (ps), by their bounds or within them, and three of them
# let a first stage that saw a change within 100 ps resolve either way. burst4 has plain synchronizers
# with only the core's readiness 1,000 ps late.
PARTS = [
    ("resets", ["+part=resets"]),
    ("burst0", ["+part=burst", "+period_set=0"]),
    ("burst1", ["+part=burst", "+period_set=1", "+delay_req=1111", "+delay_ack=1111", "+delay_tag=555",
                "+delay_ready=1111", "+window=100", "+seed=1"]),
    ("burst2", ["+part=burst", "+period_set=2", "+delay_req=1111", "+delay_tag=555", "+window=100", "+seed=2"]),
    ("burst3", ["+part=burst", "+period_set=3", "+delay_ack=1111", "+delay_ready=1111", "+window=100",
                "+seed=3"]),
    ("burst4", ["+part=burst", "+period_set=0", "+delay_ready=1000"]),
    ("burst5", ["+part=burst", "+period_set=2", "+delay_ready=1111", "+delay_ack=300", "+delay_tag=150",
                "+delay_req=700", "+window=100", "+seed=5"]),
]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/checks/handshake", help="work folder")
    parser.add_argument("--replace", help="folder of RTL files that replace those of the same name")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for compile and for each part")
    return parser.parse_args()


def run_part(image, work, name, plusargs, timeout):
    """Run one part of the bench; its verdict, or None when it ended without one."""
    result = checks_common.run(["vvp", "-n", image, *plusargs], log, timeout, log_file=work / f"{name}.log",
                               echo="handshake:")
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    verdicts = [line for line in lines if line in ("HANDSHAKE PASS", "HANDSHAKE FAIL")]
    if result.returncode != 0 or len(verdicts) != 1:
        checks_common.show_tail(log, result.stdout)
        log(f"part {name} ended without a verdict")
        return None
    log(f"part {name}: {verdicts[0]}")
    return verdicts[0]


def main():
    args = parse_arguments()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        checks_common.require_tool("iverilog")
        checks_common.require_tool("vvp")
        files = checks_common.rtl_sources(args.replace, log)
        bench = checks_common.require_file(ROOT / "tests" / "handshake" / "mtp_handshake_tb.sv", "bench")

        # Use the synchronizer model, which adds the crossing delay and a metastable first stage
        model = checks_common.require_file(ROOT / "tests" / "handshake" / "mtp_sync.sv", "synchronizer model")
        if not any(Path(name).name == "mtp_sync.sv" for name in files):
            raise checks_common.CheckError("no mtp_sync.sv among the RTL files")
        files = [model if Path(name).name == "mtp_sync.sv" else name for name in files]
        log(f"compiling {len(files)} RTL and model files with the bench")
        image = work / "handshake.vvp"
        if image.exists():
            image.unlink()
        result = checks_common.run(["iverilog", "-g2012", "-o", image, "-s", "mtp_handshake_tb", *files, bench],
                                   log, args.timeout, log_file=work / "compile.log")
        if result.returncode != 0 or not image.is_file():
            checks_common.show_tail(log, result.stdout)
            raise checks_common.CheckError("iverilog failed")
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(PARTS)) as pool:
            futures = [pool.submit(run_part, image, work, name, plusargs, args.timeout) for name, plusargs in PARTS]
            verdicts = [future.result() for future in futures]
    except checks_common.CheckError as error:
        log(f"cannot run: {error}")
        log("HANDSHAKE FAIL")
        return 1

    log(f"done in {log.elapsed():.0f} s")
    if all(verdict == "HANDSHAKE PASS" for verdict in verdicts):
        log("HANDSHAKE PASS")
        return 0
    log("HANDSHAKE FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
