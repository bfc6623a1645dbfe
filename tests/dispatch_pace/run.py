#!/usr/bin/env python3
import argparse
import concurrent.futures
import importlib.util
import os
import pathlib
import re
import shutil
import sys
import time

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "tests" / "dual_probe"))
sys.dont_write_bytecode = True

from run import CLOCK_GATE, SRAM_MODELS, CheckError, read_design, run  # noqa: E402

DESIGN = REPOSITORY / "build" / "dual" / "src" / "design.json"
ENGINE_PARAMETER = re.compile(r"(parameter int FIT_ENGINES = )\d")
RECORD = re.compile(r"^record \d+ at cycle (\d+): ([0-9a-f]{16}) ")
WINDOWS = 4
CLUSTERS_PER_WINDOW = 22
TOLERANCE = 0.05


# ENGINE TIME
# Cycles from one first beat to the next on one engine, with the cycle between load_ready and the first beat
def engine_cycles(size, refits):
    if refits:
        return 4 * size + 36
    return 15 if size == 1 else 2 * size + 15


# CASES
# Clusters of one size, one empty strip apart, each strip of charge 200 at drift time 1000 + 10 u. The refit
# clusters move two strips off the line so that the model rejects both at a cut of 30.
def write_cases(model_folder, folder, sizes):
    spec = importlib.util.spec_from_file_location("gen_cases", model_folder / "gen_cases.py")
    generator = importlib.util.module_from_spec(spec)
    sys.path.insert(0, str(model_folder))
    spec.loader.exec_module(generator)
    folder.mkdir(parents=True, exist_ok=True)
    cases = []
    for size in sizes:
        for refits in (0, 2):
            if refits and size < 5:
                continue
            case = generator.Case(f"pace_{size}_{refits}")
            case.write_settings(seed=16, gap=0, t0=0, velocity=64, cut=30 if refits else 0xFFFF)
            times = [1000 + 10 * u for u in range(size)]
            if refits:
                times[1] += 600
                times[size - 2] -= 300
            shape = [(200, time) for time in times]
            cluster = generator.Cluster([generator.Strip(u, charge, time) for u, (charge, time) in enumerate(shape)])
            fit = generator.fit_cluster(cluster, case.settings)
            if fit.refits != refits:
                raise CheckError(f"the model fits a {size}-strip cluster of case {case.name} with {fit.refits} refits")
            count = min(CLUSTERS_PER_WINDOW, (generator.STRIPS + 1) // (size + 1))
            for _ in range(WINDOWS):
                case.window([strip for k in range(count) for strip in generator.place(k * (size + 1), shape)])
            case.finish()
            for name, text in case.files().items():
                (folder / name).write_text(text)
            cases.append((case.name, size, refits, count * WINDOWS))
    return cases


# BUILD
# One binary for each engine count, from a copy of the RTL with the top's default changed
def build(design, rtl_design, engines, work, jobs, timeout):
    folder = work / f"engines_{engines}"
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    sources = []
    for name in rtl_design["files"]:
        source = REPOSITORY / name
        copy = folder / "rtl" / source.name
        text = source.read_text()
        if source.name == "heze_cfu.sv":
            text, found = ENGINE_PARAMETER.subn(rf"\g<1>{engines}", text)
            if found != 1:
                raise CheckError(f"{source} declares FIT_ENGINES {found} times, not once")
        copy.write_text(text)
        sources.append(str(copy))
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    models = [pathlib.Path(root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog" / name for name in SRAM_MODELS]
    models.append(CLOCK_GATE)
    for path in models:
        if not path.is_file():
            raise CheckError(f"missing {path}")
    command = [
        "verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
        "-Wno-ZERODLY", "-Wno-INITIALDLY", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
        "--top-module", design["bench"]["top"], "--Mdir", str(folder / "obj"), "-o", "bench",
        *map(str, models), *sources, *(str(REPOSITORY / name) for name in design["bench"]["files"]),
    ]
    run(command, folder / "build.log", timeout)
    binary = folder / "obj" / "bench"
    if not binary.is_file():
        raise CheckError(f"verilator left no {binary}")
    return binary


# RUNS
# The interval is taken over a whole number of rounds of the engines, from the first quarter of the cluster
# records to the last, because engines that finish together send their records in bursts.
def simulate(binary, design, engines, case, cases_folder, work, timeout):
    name, size, refits, clusters = case
    period = design["clocks"][0]["period_ns"]
    command = [str(binary), "+verilator+seed+1", "+test=workload", f"+cases={cases_folder}", f"+case={name}",
               f"+period_ns={period}", "+trace"]
    output = run(command, work / f"engines_{engines}" / f"{name}.log", timeout)
    bench_lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if bench_lines[-1:] != ["BENCH PASS"]:
        raise CheckError(f"{name} with {engines} engines did not pass the bench, see its log")
    cycles = [int(match[1]) for line in output.splitlines()
              if (match := RECORD.match(line)) and int(match[2][0], 16) < 8]
    if len(cycles) != clusters:
        raise CheckError(f"{name} with {engines} engines gave {len(cycles)} cluster records, not {clusters}")
    last = len(cycles) - 1
    span = (last - len(cycles) // 4) // engines * engines
    return (cycles[last] - cycles[last - span]) / span


def main():
    parser = argparse.ArgumentParser(description="Sustained cluster interval for each engine count and cluster size.")
    parser.add_argument("--design", type=pathlib.Path, default=DESIGN, help="design file of the bench and its model")
    parser.add_argument("--rtl", type=pathlib.Path, help="design file whose RTL replaces that of --design")
    parser.add_argument("--work", type=pathlib.Path, default=REPOSITORY / "build" / "dual" / "pace")
    parser.add_argument("--expect-fail", action="store_true", help="succeed only if some interval misses its bound")
    parser.add_argument("--engines", default="1,2,3", help="engine counts to build, a comma-separated list")
    parser.add_argument("--sizes", default=",".join(map(str, range(1, 17))), help="cluster sizes, a comma-separated list")
    parser.add_argument("-j", type=int, default=4, help="build jobs and parallel runs")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each build and each run")
    arguments = parser.parse_args()

    counts = sorted({int(text) for text in arguments.engines.split(",")})
    sizes = sorted({int(text) for text in arguments.sizes.split(",")})
    if not set(counts) <= {1, 2, 3} or not set(sizes) <= set(range(1, 17)):
        print("dispatch-pace: engine counts must be 1 to 3 and sizes 1 to 16")
        return 2
    work = arguments.work.absolute()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    started = time.monotonic()
    try:
        design = read_design(arguments.design.absolute())
        rtl_design = read_design(arguments.rtl.absolute()) if arguments.rtl else design
        cases = write_cases(REPOSITORY / pathlib.Path(design["model"]).parent, work / "cases", sizes)
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(counts)) as pool:
            binaries = dict(zip(counts, pool.map(
                lambda engines: build(design, rtl_design, engines, work, max(1, arguments.j // len(counts)),
                                      arguments.timeout), counts)))
        print(f"dispatch-pace: built benches for {counts} engines from {arguments.rtl or arguments.design} in "
              f"{time.monotonic() - started:.0f} s")
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.j) as pool:
            futures = {(engines, case[0]): pool.submit(simulate, binaries[engines], design, engines, case,
                                                       work / "cases", work, arguments.timeout)
                       for engines in counts for case in cases}
            intervals = {key: future.result() for key, future in futures.items()}
    except CheckError as error:
        print(f"dispatch-pace: cannot run: {error}")
        return 2

    # One engine must take the engine time, and more engines that divided by their count, but never less than
    # one cycle for each beat and the idle cycle between clusters on the load bus
    misses = []
    print("dispatch-pace: size refits | " + " | ".join(f"{engines} engines, bound" for engines in counts))
    for name, size, refits, _ in cases:
        row = [f"{size:4d} {refits:6d}"]
        for engines in counts:
            bound = max(engine_cycles(size, refits) / engines, size + 1 if engines > 1 else 0)
            measured = intervals[(engines, name)]
            row.append(f"{measured:8.2f}, {bound:6.2f}")
            late = measured > bound + TOLERANCE
            if late or (engines == 1 and measured < bound - TOLERANCE):
                misses.append(f"{name}: {engines} engines {measured:.2f}, bound {bound:.2f}")
                row[-1] += " MISS"
        print("dispatch-pace: " + " | ".join(row))
    print(f"dispatch-pace: {len(intervals)} runs, {time.monotonic() - started:.0f} s in all")

    if arguments.expect_fail:
        if not misses:
            print("dispatch-pace: FAIL, every interval met its bound on an input that must miss")
            return 1
        print(f"dispatch-pace: missed as it must, {len(misses)} intervals, first {misses[0]}")
        return 0
    if misses:
        for miss in misses:
            print(f"dispatch-pace: MISS {miss}")
        print(f"dispatch-pace: FAIL, {len(misses)} intervals over their bound")
        return 1
    print("dispatch-pace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
