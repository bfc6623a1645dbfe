#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
BENCH = HERE / "heze_cfu_scan_tb.sv"
CLOCK_GATE = HERE / "sg13g2_slgcp_1.v"
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
THREADS = 4


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd):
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


# CHAIN REPORT
# The flow's scan_chains.txt: chain, clock, flops, first and last flop.
def read_report(path):
    chains = []
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit():
            chains.append({"index": int(fields[0]), "clock": fields[1], "length": int(fields[2])})
    if not chains or [chain["index"] for chain in chains] != list(range(len(chains))):
        raise CheckError(f"{path} lists no chains numbered from 0")
    for chain in chains:
        if chain["clock"] not in ("clk", "pclk"):
            raise CheckError(f"chain {chain['index']} is on clock {chain['clock']}, which the bench does not drive")
    return chains


# NETLIST
def read_netlist(path):
    cells = {}
    for match in INSTANCE.finditer(path.read_text()):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[match.group(2)] = (match.group(1), pins)
    if not cells:
        raise CheckError(f"{path} holds no kit cells")
    return cells


# Follows each chain from its scan_in port through buffers, hold delay cells and scan flops, for the diagnosis
# and for the swap.
def trace_chains(cells, count):
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    def next_flop(net, seen):
        for name, pin in loads.get(net, []):
            cell = cells[name][0]
            if cell.startswith("sg13g2_sdf") and pin == "SCD":
                return name
            if cell.startswith(("sg13g2_buf", "sg13g2_dlygate")) and pin == "A" and name not in seen:
                seen.add(name)
                found = next_flop(cells[name][1]["X"], seen)
                if found:
                    return found
        return None

    chains = []
    for index in range(count):
        flops = []
        flop = next_flop(f"scan_in[{index}]", set())
        while flop and len(flops) <= len(cells):
            flops.append(flop)
            flop = next_flop(cells[flop][1]["Q"], set())
        chains.append(flops)
    return chains


def swapped_netlist(source, target, cells, chains):
    if len(chains) < 2 or len(chains[0]) < 200 or len(chains[1]) < 400:
        raise CheckError("the chains are too short for the swap")
    first, second = chains[0][100], chains[1][300]
    text = source.read_text()
    spans = []
    for name in (first, second):
        match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(.*?\);", text, re.S | re.M)
        scan_input = re.search(r"\.SCD\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(0))
        spans.append((match.start() + scan_input.start(1), match.start() + scan_input.end(1), scan_input.group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(spans)
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    target.write_text(text)
    return first, second


# CELL MODELS
# Models come from the kit's Liberty through Yosys, which leaves out the clock gate, so that one is our own.
def cell_models(work, netlist_cells, timeout):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    refs = pathlib.Path(root) / "ihp-sg13g2" / "libs.ref"
    liberty = refs / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    sram = [refs / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
            refs / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for path in [liberty] + sram:
        if not path.is_file():
            raise CheckError(f"missing kit file {path}")
    models = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
        work / "cells.log", timeout, work)
    from_liberty = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))
    if CLOCK_GATE.stem in from_liberty:
        raise CheckError(f"Yosys now writes a model of {CLOCK_GATE.stem}, which would clash with {CLOCK_GATE.name}")
    defined = from_liberty | {CLOCK_GATE.stem, "RM_IHPSG13_2P_256x32_c2_bm_bist"}
    missing = sorted({cell for cell, _ in netlist_cells.values()} - defined)
    if missing:
        raise CheckError(f"no model for the cells {', '.join(missing)}")
    return [models, CLOCK_GATE] + sram


def write_chain_header(path, chains):
    lengths = "\n".join(f"    {chain['index']}: return {chain['length']};" for chain in chains)
    on_pclk = " || ".join(f"chain == {chain['index']}" for chain in chains if chain["clock"] == "pclk") or "0"
    path.write_text(f"localparam int CHAINS = {len(chains)};\n\n"
                    "function automatic int chain_length(int chain);\n  case (chain)\n"
                    f"{lengths}\n    default: return 0;\n  endcase\nendfunction\n\n"
                    f"function automatic bit on_pclk(int chain);\n  return {on_pclk};\nendfunction\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a heze_cfu netlist.")
    parser.add_argument("--netlist", type=pathlib.Path, required=True, help="scan-stitched netlist")
    parser.add_argument("--chains", type=pathlib.Path, required=True, help="the flow's scan_chains.txt for it")
    parser.add_argument("--swap", action="store_true",
                        help="swap the scan inputs of flop 100 of chain 0 and flop 300 of chain 1 first")
    parser.add_argument("--expect-fail", action="store_true",
                        help="succeed only if the simulation runs and some chain fails (for a known bad input)")
    parser.add_argument("--work", type=pathlib.Path, default=REPOSITORY / "build" / "verify" / "scan")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
    arguments = parser.parse_args()

    name = "swapped" if arguments.swap else "netlist"
    work = arguments.work.absolute() / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    started = time.monotonic()
    try:
        for path in (arguments.netlist, arguments.chains):
            if not path.is_file():
                raise CheckError(f"{path} does not exist")
        report = read_report(arguments.chains)
        netlist = arguments.netlist.resolve()
        cells = read_netlist(netlist)
        traced = trace_chains(cells, len(report))
        if arguments.swap:
            netlist = work / "swapped.v"
            first, second = swapped_netlist(arguments.netlist, netlist, cells, traced)
            print(f"check-scan ({name}): scan inputs of {first} and {second} swapped")
        for chain, flops in zip(report, traced):
            if len(flops) != chain["length"]:
                print(f"check-scan ({name}): chain {chain['index']} traces to {len(flops)} flops in the netlist, "
                      f"the report gives {chain['length']}")
        models = cell_models(work, cells, arguments.timeout)
        write_chain_header(work / "scan_chains.svh", report)

        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "-DFUNCTIONAL", f"-I{work}", "--top-module", "heze_cfu_scan_tb",
                   "--Mdir", str(work / "obj"), "-o", "scan", "-j", str(THREADS)]
        command += [str(path) for path in models + [netlist, BENCH]]
        run(command, work / "build.log", arguments.timeout, work)
        built = time.monotonic()
        output = run([str(work / "obj" / "scan")], work / "sim.log", arguments.timeout, work)
    except CheckError as error:
        print(f"check-scan ({name}): cannot run: {error}")
        return 2
    finished = time.monotonic()

    lines = output.splitlines()
    for line in lines:
        if line.startswith("CHAIN ") and (arguments.swap or "FAIL" in line):
            print(line)
    verdict = [line for line in lines if line.startswith("SCAN ")]
    chain_lines = [line for line in lines if line.startswith("CHAIN ")]
    timing = f"build {built - started:.0f} s, shift {finished - built:.1f} s"
    if not verdict or len(chain_lines) != len(report):
        print(f"check-scan ({name}): the simulation ended without a verdict for every chain, see {work / 'sim.log'}")
        return 2
    passed = verdict[-1] == "SCAN PASS"
    if arguments.expect_fail:
        if passed:
            print(f"check-scan ({name}): FAIL, the bad input was not detected ({timing})")
            return 1
        print(f"check-scan ({name}): bad input detected as expected, {verdict[-1]} ({timing})")
        return 0
    if not passed:
        print(f"check-scan ({name}): FAIL, {verdict[-1]}, see {work / 'sim.log'} ({timing})")
        return 1
    total = sum(chain["length"] for chain in report)
    print(f"check-scan ({name}): PASS, {len(report)} chains of {total} flops shifted exactly ({timing})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
