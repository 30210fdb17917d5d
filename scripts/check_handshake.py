#!/usr/bin/env python3
"""Register handshake check of the RTL in Icarus: the answer word is still while the slave can take it."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import checks_common

log = checks_common.Reporter("handshake")
ROOT = checks_common.ROOT


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/checks/handshake", help="work folder")
    parser.add_argument("--replace", help="folder of RTL files that replace those of the same name")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for compile and run each")
    return parser.parse_args()


def main():
    args = parse_arguments()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        checks_common.require_tool("iverilog")
        checks_common.require_tool("vvp")
        files = checks_common.rtl_sources(args.replace, log)
        bench = checks_common.require_file(ROOT / "tests" / "handshake" / "mtp_handshake_tb.sv", "bench")
        log(f"compiling {len(files)} RTL and model files with the bench")
        image = work / "handshake.vvp"
        if image.exists():
            image.unlink()
        result = checks_common.run(["iverilog", "-g2012", "-o", image, "-s", "mtp_handshake_tb", *files, bench],
                                   log, args.timeout, log_file=work / "compile.log")
        if result.returncode != 0 or not image.is_file():
            checks_common.show_tail(log, result.stdout)
            raise checks_common.CheckError("iverilog failed")
        result = checks_common.run(["vvp", "-n", image], log, args.timeout, log_file=work / "run.log",
                                   echo="handshake:")
    except checks_common.CheckError as error:
        log(f"cannot run: {error}")
        log("HANDSHAKE FAIL")
        return 1

    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    verdicts = [line for line in lines if line in ("HANDSHAKE PASS", "HANDSHAKE FAIL")]
    if result.returncode != 0 or len(verdicts) != 1:
        checks_common.show_tail(log, result.stdout)
        log("the simulation ended without a verdict")
        log("HANDSHAKE FAIL")
        return 1
    verdict = verdicts[0]
    log(f"done in {log.elapsed():.0f} s")
    log(verdict)
    return 0 if verdict == "HANDSHAKE PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
