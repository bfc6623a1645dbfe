#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys
import time

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
PROBE = HERE / "dual_probe.sv"
CLOCK_GATE = REPOSITORY / "tests" / "scan_shift" / "sg13g2_slgcp_1.v"
DESIGN = REPOSITORY / "build" / "dual" / "src" / "design.json"
SRAM_MODELS = ["RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

ORDER_CASE = "dual_order"
DRAIN_CASE = "dual_drain"
STALL_CASE = "dual_stall"
STALL_FLAG = "+stall"
STALLS_WANTED = 3
BLOCKED_LEAST = 50
RESET_TEST = "respin"
WORKING = ("loading", "fitting")

CASE_LINE = re.compile(r"^case (\w+): \d+ commands, \d+ records$")
OVERTAKE = re.compile(r"^probe: overtake at .*: engine (\d+) has the result of cluster \d+, engine (\d+) is still (\w+) cluster \d+$")
FILL = re.compile(r"^probe: queue full at .*: (engine \d+ \w+(?:, engine \d+ \w+)*)$")
RESET = re.compile(r"^probe: core reset at .*: (engine \d+ \w+(?:, engine \d+ \w+)*)$")
STALL = re.compile(r"^probe: stall from .*: (engine \d+ \w+(?:, engine \d+ \w+)*)$")
RELEASE = re.compile(r"^probe: stall released at .*, (queue full|engines idle|core reset): \d+ cycles low, \d+ with the "
                     r"queue full, (engine \d+ blocked \d+ cycles(?:, engine \d+ blocked \d+ cycles)*)$")
ENGINES = re.compile(r"^probe: engines (\d+)$")
SUMMARY = re.compile(r"^probe: summary: ")
FAILURE = re.compile(r"^(ERROR|BENCH FAIL|probe: ORDER ERROR)|%Error|%Fatal|Assertion failed")


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=REPOSITORY):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        partial = expired.output or ""
        log.write_text(partial.decode(errors="replace") if isinstance(partial, bytes) else partial)
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    log.write_text(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed with exit code {result.returncode}, see {log}")
    return result.stdout


def read_design(path):
    if not path.is_file():
        raise CheckError(f"no design file {path}, run make dual-source")
    design = json.loads(path.read_text())
    for name in design["files"] + design["bench"]["files"]:
        if not (REPOSITORY / name).is_file():
            raise CheckError(f"{path} names {name}, which does not exist")
    return design


# RUNS OF THE DESIGN FILE
def plusarg(words, key):
    values = [word.split("=", 1)[1] for word in words if word.startswith(f"+{key}=")]
    return values[-1] if values else None


def pick_run(design, what, wanted):
    chosen = [entry for entry in design["bench"]["plusargs"] if wanted(entry.split())]
    if len(chosen) != 1:
        raise CheckError(f"the design file has {len(chosen)} runs for {what}, not one")
    return chosen[0]


def choose_runs(design):
    def plays(name):
        return lambda words: name in (plusarg(words, "case") or "").split(",")

    order = pick_run(design, f"case {ORDER_CASE}", plays(ORDER_CASE))
    drain = pick_run(design, "the drain run", lambda words: plusarg(words, "test") == "drain")
    if plusarg(drain.split(), "case") != DRAIN_CASE:
        raise CheckError(f"the drain run plays {plusarg(drain.split(), 'case')}, not {DRAIN_CASE}")
    reset = pick_run(design, f"the {RESET_TEST} run", lambda words: plusarg(words, "test") == RESET_TEST)

    # The design file already has the sign-off tool's twelve runs, so the stall run is the drain run with another
    # case and the probe's flag, played here alone
    stall = " ".join([word for word in drain.split() if not word.startswith("+case=")] + [f"+case={STALL_CASE}",
                                                                                          STALL_FLAG])
    return {"order": order, "drain": drain, "reset": reset, "stall": stall}


# BUILD
# The bench's main process becomes one coroutine of about 90,000 lines, which g++ takes minutes to optimise and
# seconds to compile without. The runs are short, so everything is compiled without optimisation.
def build(design, rtl_design, work, jobs, timeout):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    models = [pathlib.Path(root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog" / name for name in SRAM_MODELS]
    models.append(CLOCK_GATE)
    for path in models + [PROBE]:
        if not path.is_file():
            raise CheckError(f"missing {path}")
    sources = [str(path) for path in models]
    sources += [str(REPOSITORY / name) for name in rtl_design["files"] + design["bench"]["files"]]
    command = [
        "verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
        "-Wno-ZERODLY", "-Wno-INITIALDLY", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
        "--top-module", "dual_probe", "--Mdir", str(work / "obj"), "-o", "probe",
        *sources, str(PROBE),
    ]
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    run(command, work / "build.log", timeout)
    binary = work / "obj" / "probe"
    if not binary.is_file():
        raise CheckError(f"verilator left no {binary}")
    return binary


# As the sign-off bench runs them: its seed, the design's plusargs, then the first clock's period
def simulate(binary, design, name, entry, work, timeout):
    period = design["clocks"][0]["period_ns"]
    command = [str(binary), "+verilator+seed+1", *entry.split(), f"+period_ns={period}"]
    log = work / f"run.{name}.log"
    (work / f"run.{name}.cmd").write_text(" ".join(command) + "\n")
    started = time.monotonic()
    output = run(command, log, timeout)
    return output, time.monotonic() - started


# EVENTS
def states(text):
    return [word.split()[-1] for word in text.split(", ")]


def read_run(name, entry, output):
    lines = output.splitlines()
    bench_lines = [line for line in lines if line.strip() and not line.startswith(("probe: ", "- "))]
    engines = [int(match[1]) for line in lines if (match := ENGINES.match(line))]
    if not engines or not any(SUMMARY.match(line) for line in lines):
        raise CheckError(f"run {name} printed no probe summary")
    if not bench_lines:
        raise CheckError(f"run {name} printed nothing of the bench")
    report = {
        "name": name,
        "entry": entry,
        "engines": engines[0],
        "passed": bench_lines[-1] == "BENCH PASS" and not any(FAILURE.search(line) for line in lines),
        "failures": [line for line in lines if FAILURE.search(line)][:5],
        "last": bench_lines[-1],
        "events": [],
        "summary": next(line for line in lines if SUMMARY.match(line)),
    }

    # Each event belongs to the case whose line came last, and to the pass of that case
    case, passes = None, {}
    for line in lines:
        if match := CASE_LINE.match(line):
            case = match[1]
            passes[case] = passes.get(case, 0) + 1
        elif match := OVERTAKE.match(line):
            report["events"].append(("overtake", case, passes.get(case, 0), line,
                                     {"later": int(match[1]), "earlier": int(match[2]), "state": match[3]}))
        elif match := FILL.match(line):
            report["events"].append(("fill", case, passes.get(case, 0), line, {"states": states(match[1])}))
        elif match := RESET.match(line):
            report["events"].append(("reset", case, passes.get(case, 0), line, {"states": states(match[1])}))
        elif match := STALL.match(line):
            report["events"].append(("stall", case, passes.get(case, 0), line, {"states": states(match[1])}))
        elif match := RELEASE.match(line):
            blocked = [int(text.split()[-2]) for text in match[2].split(", ")]
            report["events"].append(("release", case, passes.get(case, 0), line, {"why": match[1], "blocked": blocked}))
    return report


def all_working(engine_states):
    return len(engine_states) >= 2 and all(state in WORKING for state in engine_states)


# Each stretch of rec_ready low with the first queue fill inside it, if any
def stretches(events):
    found, current = [], None
    for kind, _, _, line, values in events:
        if kind == "stall":
            current = {"fill": None, "lines": []}
        elif current is not None and kind == "fill" and current["fill"] is None:
            current["fill"] = values["states"]
            current["lines"].append(line)
        elif current is not None and kind == "release":
            current["blocked"] = values["blocked"]
            current["lines"].append(line)
            found.append(current)
            current = None
    return found


# CRITERIA
def judge(reports):
    results = []

    # A later cluster's result on each engine while an earlier one is in the other's sequencer
    order = reports["order"]
    overtakes = [event for event in order["events"] if event[0] == "overtake" and event[1] == ORDER_CASE]
    shown = [event for event in overtakes if event[4]["state"] in WORKING]
    engines = sorted({event[4]["later"] for event in shown})
    evidence = [next(event[3] for event in shown if event[4]["later"] == engine) for engine in engines]
    results.append(("order", order["engines"] >= 2 and engines == list(range(order["engines"])),
                    f"{len(shown)} of {len(overtakes)} overtakes in {ORDER_CASE} find the earlier cluster in its "
                    f"engine's sequencer, with the later result on engines {engines or 'none'}", evidence))

    # Both engines at work when the queue first fills in the pass with rec_ready low
    drain = reports["drain"]
    fills = [event for event in drain["events"] if event[0] == "fill" and event[1] == DRAIN_CASE and event[2] == 2]
    good = bool(fills) and all_working(fills[0][4]["states"])
    results.append(("full", good, f"{len(fills)} queue fills in the second pass of {DRAIN_CASE}, the first with "
                    f"{'every' if good else 'not every'} engine loading or fitting", [fills[0][3]] if fills else []))

    # Long stretches of rec_ready low in the first pass of the stall case, each filling the queue with both engines
    # at work and then holding both engines blocked behind it
    stall = reports["stall"]
    played = [event for event in stall["events"] if event[1] == STALL_CASE and event[2] == 1]
    held = stretches(played)
    good = [stretch for stretch in held if stretch["fill"] and all_working(stretch["fill"])
            and len(stretch["blocked"]) >= 2 and min(stretch["blocked"]) >= BLOCKED_LEAST]
    results.append(("stall", len(good) >= STALLS_WANTED,
                    f"{len(good)} of {len(held)} stretches of rec_ready low in the first pass of {STALL_CASE} fill the "
                    f"queue with every engine loading or fitting and keep every engine blocked {BLOCKED_LEAST} cycles "
                    f"or more, {STALLS_WANTED} wanted", [line for stretch in good or held[:1] for line in stretch["lines"]]))

    # A core reset with both engines at work
    reset = reports["reset"]
    resets = [event for event in reset["events"] if event[0] == "reset"]
    working = [event for event in resets if all_working(event[4]["states"])]
    results.append(("reset", bool(working), f"{len(working)} of {len(resets)} core resets in run "
                    f"{RESET_TEST} with every engine loading or fitting", [event[3] for event in working]))

    for report in reports.values():
        results.append((f"run {report['name']}", report["passed"], f"{report['entry']}: {report['last']}",
                        report["failures"]))
    return results


def main():
    parser = argparse.ArgumentParser(description="Engine events of the dual-engine derivative in its bench runs.")
    parser.add_argument("--design", type=pathlib.Path, default=DESIGN, help="design file of the bench and its runs")
    parser.add_argument("--rtl", type=pathlib.Path, help="design file whose RTL replaces that of --design")
    parser.add_argument("--work", type=pathlib.Path, default=REPOSITORY / "build" / "dual" / "probe")
    parser.add_argument("--expect-fail", action="store_true", help="succeed only if a criterion fails")
    parser.add_argument("-j", type=int, default=4, help="build jobs and parallel runs")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the build and for each run")
    arguments = parser.parse_args()

    work = arguments.work.absolute()
    work.mkdir(parents=True, exist_ok=True)
    for old in work.glob("run.*"):
        old.unlink()
    started = time.monotonic()
    try:
        design = read_design(arguments.design.absolute())
        rtl_design = read_design(arguments.rtl.absolute()) if arguments.rtl else design
        runs = choose_runs(design)
        binary = build(design, rtl_design, work, arguments.j, arguments.timeout)
        built = time.monotonic() - started
        print(f"dual-probe: built {binary} from {len(rtl_design['files'])} RTL files of "
              f"{(arguments.rtl or arguments.design)} in {built:.0f} s")
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.j) as pool:
            futures = {name: pool.submit(simulate, binary, design, name, entry, work, arguments.timeout)
                       for name, entry in runs.items()}
            outputs = {name: future.result() for name, future in futures.items()}
        reports = {name: read_run(name, runs[name], outputs[name][0]) for name in runs}
    except CheckError as error:
        print(f"dual-probe: cannot run: {error}")
        return 2

    for name, (_, seconds) in outputs.items():
        print(f"dual-probe: run {name} ({runs[name]}) took {seconds:.1f} s: {reports[name]['summary']}")
    results = judge(reports)
    for name, good, text, evidence in results:
        print(f"dual-probe: {name}: {'pass' if good else 'FAIL'}, {text}")
        for line in evidence:
            print(f"  {line}")
    failed = [name for name, good, _, _ in results if not good]
    print(f"dual-probe: {time.monotonic() - started:.0f} s in all")

    if arguments.expect_fail:
        if not failed:
            print("dual-probe: FAIL, every criterion passed on an input that must fail")
            return 1
        print(f"dual-probe: failed as it must, on {', '.join(failed)}")
        return 0
    if failed:
        print(f"dual-probe: FAIL on {', '.join(failed)}")
        return 1
    print("dual-probe: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
