#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
THREADS = 4
TIMEOUT = 1800


def main():
    parser = argparse.ArgumentParser(description="Read a hand-off SDC alone on the hand-off netlist and parasitics.")
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--slow-lib", action="append", default=[])
    parser.add_argument("--fast-lib", action="append", default=[])
    parser.add_argument("--case", type=pathlib.Path,
                        help="lines appended to a copy of the SDC, or for a .drop file, patterns of lines taken out")
    parser.add_argument("--expect", help="text of the FAIL line that the case must give")
    args = parser.parse_args()
    args.views, args.work = args.views.resolve(), args.work.resolve()
    args.lef, args.slow_lib, args.fast_lib = ([str(pathlib.Path(path).resolve()) for path in paths]
                                              for paths in (args.lef, args.slow_lib, args.fast_lib))

    # INPUTS
    sdc = args.views / f"heze_cfu_{args.mode}.sdc"
    inputs = [sdc, args.views / "heze_cfu.v", args.views / "heze_cfu_slow.spef", args.views / "heze_cfu_fast.spef",
              *map(pathlib.Path, args.lef + args.slow_lib + args.fast_lib)]
    if args.case:
        inputs.append(args.case)
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing or not (args.lef and args.slow_lib and args.fast_lib):
        print(f"FAIL handoff sdc {sdc.name}: missing inputs {missing or 'LEF or Liberty files'}")
        return 1
    if bool(args.case) != bool(args.expect):
        print("FAIL handoff sdc: --case and --expect go together")
        return 1

    # The session runs in an empty folder, so that no relative path in the SDC can find a file.
    name = f"{args.mode}_{args.case.stem}" if args.case else args.mode
    work = args.work / name
    shutil.rmtree(work, ignore_errors=True)
    (work / "session").mkdir(parents=True)
    if args.case:
        spoiled = work / sdc.name
        lines = sdc.read_text().splitlines()
        changes = [line for line in args.case.read_text().splitlines() if line.strip()]
        if args.case.suffix == ".drop":
            patterns = [re.compile(change) for change in changes]
            if not all(any(pattern.search(line) for line in lines) for pattern in patterns):
                print(f"FAIL handoff sdc case {args.case.name}: a pattern matches no line of {sdc}")
                return 1
            lines = [line for line in lines if not any(pattern.search(line) for pattern in patterns)]
        else:
            lines += changes
        spoiled.write_text("\n".join(lines) + "\n")
        sdc = spoiled

    # SESSION
    environment = dict(os.environ, CHECK_NETLIST=str(args.views / "heze_cfu.v"), CHECK_SDC=str(sdc.resolve()),
                       CHECK_SPEF_SLOW=str(args.views / "heze_cfu_slow.spef"),
                       CHECK_SPEF_FAST=str(args.views / "heze_cfu_fast.spef"),
                       CHECK_LEFS=" ".join(args.lef), CHECK_SLOW_LIBS=" ".join(args.slow_lib),
                       CHECK_FAST_LIBS=" ".join(args.fast_lib))
    log = work / "check.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(HERE / "check.tcl")]
    try:
        result = subprocess.run(command, cwd=work / "session", env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT)
    except (subprocess.TimeoutExpired, FileNotFoundError) as error:
        print(f"FAIL handoff sdc {sdc.name}: openroad did not finish ({error.__class__.__name__})")
        return 1
    log.write_text(result.stdout)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS handoff sdc", "FAIL handoff sdc"))]
    for line in verdicts:
        print(f"  {line}" if args.case else line)

    # VERDICT
    passed = result.returncode == 0 and any(line.startswith("PASS") for line in verdicts)
    if not verdicts:
        print(f"FAIL handoff sdc {sdc.name}: no verdict, exit {result.returncode}, see {log}")
        return 1
    if not args.case:
        return 0 if passed else 1
    hit = [line for line in verdicts if line.startswith("FAIL") and args.expect in line]
    if result.returncode != 0 and hit:
        print(f"PASS handoff sdc case {args.case.name}: the check fails as it must")
        return 0
    print(f"FAIL handoff sdc case {args.case.name}: expected a FAIL line with '{args.expect}', exit {result.returncode}, "
          f"see {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
