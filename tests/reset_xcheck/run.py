#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
BENCH = HERE / "heze_cfu_xreset_tb.sv"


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


def kit_models():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    refs = pathlib.Path(root) / "ihp-sg13g2" / "libs.ref"
    models = [
        refs / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        refs / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        refs / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        refs / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    liberty = [
        refs / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
        refs / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
    ]
    for path in models + liberty:
        if not path.is_file():
            raise CheckError(f"missing kit file {path}")
    return models, liberty


# CLOCK-TO-OUTPUT DELAY
# The kit's flop models switch Q with no delay, so in a netlist a flop on a clock branch of fewer buffers
# updates before a flop on a deeper branch samples it, which no layout does (sign-off times hold). The
# derivative's final netlist failed on such a race: close_slot changed before queue_slot took it (run R12). A
# netlist therefore runs with a copy of the models, made in the work folder, whose flops give Q 50 ps after the
# clock edge.
FLOP_DELAY_PS = 50


def delayed_models(models, work):
    cells = next(path for path in models if path.name == "sg13g2_stdcell.v")
    text = cells.read_text()
    pattern = re.compile(r"\((posedge CLK => \(Q(?:_N)? : D\))\) = \(0\.0,0\.0\);")
    delay = FLOP_DELAY_PS / 1000.0
    text, count = pattern.subn(lambda match: f"({match.group(1)}) = ({delay},{delay});", text)
    if count == 0:
        raise CheckError(f"no clock-to-output path found in {cells}")
    copy = work / cells.name
    copy.write_text(text)
    return [copy if path == cells else path for path in models], count


# RTL COPY
# A patch names files from the repository root, as git diff writes them. Icarus also refuses a conditional
# between two enum constants assigned to an enum variable without a cast, so the copy gets that cast.
def enum_casts(text):
    types = {}
    for type_name in re.findall(r"typedef\s+enum\b[^{]*\{[^}]*\}\s*(\w+)\s*;", text):
        for variable in re.findall(r"^\s*" + type_name + r"\s+(\w+)\s*;", text, re.M):
            types[variable] = type_name
    pattern = re.compile(r"^(\s*)(\w+)(\s*=\s*)([^;?]+\?\s*[A-Z][A-Z0-9_]*\s*:\s*[A-Z][A-Z0-9_]*)\s*;", re.M)

    def cast(match):
        if match.group(2) not in types:
            return match.group(0)
        return f"{match.group(1)}{match.group(2)}{match.group(3)}{types[match.group(2)]}'({match.group(4)});"

    return pattern.subn(cast, text)


def source_copy(files, patch, work):
    copy = work / "source"
    for name in files:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(REPOSITORY / name, target)
    if patch:
        run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(copy), "-i", str(patch.resolve())],
            work / "patch.log", 60)
    for name in files:
        text, count = enum_casts((copy / name).read_text())
        if count:
            (copy / name).write_text(text)
    return [copy / name for name in files]


# ELABORATED MODULES
# Icarus cannot elaborate cfu_fit_csa_tree (a packed-array parameter and constant functions that return arrays)
# nor the constant function that cfu_fit_multiplier passes to it. Yosys elaborates every instance of the two from
# the same sources, a multiplier with its tree and clock gate flattened into it. A generated module of the RTL
# name, with the RTL header, picks the elaborated instance by its port widths. Every other module runs as written.
ELABORATED = ["cfu_fit_multiplier", "cfu_fit_csa_tree"]


def rtl_header(sources, module):
    for path in sources:
        match = re.search(r"^module\s+" + module + r"\b.*?\);", pathlib.Path(path).read_text(), re.S | re.M)
        if match:
            # an untyped parameter stands in for a packed-array one
            return re.sub(r"parameter\s+logic\s*(\[[^\]]*\]\s*)+(\w+)", r"parameter \2", match.group(0))
    raise CheckError(f"no module {module} in the sources")


def elaborate_modules(sources, liberty, work, timeout):
    json_path = work / "elaborated.json"
    raw = work / "elaborated_raw.v"
    lines = [f"read_liberty -lib {path}" for path in liberty]
    lines += [
        "read_slang --top heze_cfu -j 1 --ignore-assertions --keep-hierarchy " + " ".join(str(s) for s in sources),
        "select " + " ".join(f"{name}$*" for name in ELABORATED),
        "flatten",
        f"write_json -selected {json_path}",
        f"write_verilog -noattr -selected {raw}",
    ]
    script = work / "elaborate.ys"
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "elaborate.log", timeout)

    modules = json.loads(json_path.read_text())["modules"]
    paths = {name.split("$", 1)[1] for name in modules}
    text = raw.read_text()
    variants = {name: {} for name in ELABORATED}
    for name, module in sorted(modules.items()):
        base, path = name.split("$", 1)
        if any(path.startswith(other + ".") for other in paths):
            continue
        ports = tuple((port, len(value["bits"])) for port, value in module["ports"].items())
        variant = base + "".join(f"_{width}" for _, width in ports)
        escaped = "module \\" + name + " "
        start = text.index(escaped)
        body = text[start:text.index("endmodule", start) + len("endmodule")].replace(escaped, f"module {variant} ", 1)
        if variants[base].get(ports, body) != body:
            raise CheckError(f"two different elaborations of {base} with ports {ports}")
        variants[base][ports] = body

    output = []
    for base in ELABORATED:
        if not variants[base]:
            raise CheckError(f"yosys elaborated no instance of {base}")
        output += list(variants[base].values())
        wrapper = [rtl_header(sources, base), ""]
        keyword = "if"
        for ports in variants[base]:
            variant = base + "".join(f"_{width}" for _, width in ports)
            condition = " && ".join(f"$bits({port}) == {width}" for port, width in ports)
            connections = ", ".join(f".{port}({port})" for port, _ in ports)
            wrapper += [f"  {keyword} ({condition}) begin : g_variant",
                        f"    {variant} u_elaborated ({connections});", "  end"]
            keyword = "else if"
        wrapper += ["  else begin : g_missing",
                    f"    initial $fatal(1, \"%m: no elaborated {base} with these port widths\");", "  end", "",
                    "endmodule"]
        output.append("\n".join(wrapper))
    elaborated = work / "elaborated.v"
    elaborated.write_text("\n\n".join(output) + "\n")
    return elaborated


# SIMULATION
def simulate(design_files, models, work, timeout, plusargs, specify=False):
    binary = work / "xreset.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL"] + (["-gspecify"] if specify else []) + \
              ["-s", "heze_cfu_xreset_tb", "-o", str(binary)] + [str(path) for path in models + design_files + [BENCH]]
    run(command, work / "compile.log", timeout)
    return run(["vvp", "-n", str(binary)] + plusargs, work / "sim.log", timeout)


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of heze_cfu from unknown inputs through both resets.")
    parser.add_argument("--netlist", type=pathlib.Path, help="gate netlist of heze_cfu instead of the RTL")
    parser.add_argument("--patch", type=pathlib.Path, help="patch applied to a copy of the RTL first")
    parser.add_argument("--expect-fail", action="store_true",
                        help="succeed only if the simulation runs and reports an error (for a known bad input)")
    parser.add_argument("--work", type=pathlib.Path, default=REPOSITORY / "build" / "verify" / "xreset")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    arguments = parser.parse_args()

    name = "netlist" if arguments.netlist else ("patched" if arguments.patch else "rtl")
    work = arguments.work.absolute() / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    try:
        models, liberty = kit_models()
        if arguments.netlist:
            if arguments.patch:
                raise CheckError("--patch applies to the RTL only")
            if not arguments.netlist.is_file():
                raise CheckError(f"netlist {arguments.netlist} does not exist")
            design_files = [arguments.netlist.resolve()]
            models, paths = delayed_models(models, work)
            print(f"check-xreset ({name}): {paths} flop output paths at {FLOP_DELAY_PS} ps")
        else:
            files = json.loads((REPOSITORY / "design.json").read_text())["files"]
            sources = source_copy(files, arguments.patch, work)
            elaborated = elaborate_modules(sources, liberty, work, arguments.timeout)
            rtl = [path for path in sources if path.stem not in ELABORATED]
            design_files = rtl + [elaborated]
        output = simulate(design_files, models, work, arguments.timeout,
                          ["+data_warn"] if arguments.netlist else [], specify=bool(arguments.netlist))
    except CheckError as error:
        print(f"check-xreset ({name}): cannot run: {error}")
        return 2

    lines = output.splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    passed = any(line == "XRESET PASS" for line in lines) and not errors
    finished = any(line.startswith("XRESET ") for line in lines)
    warnings = [line for line in lines if line.startswith("WARNING")]
    for line in errors[:3 if arguments.expect_fail else 20] + warnings[:5]:
        print(line)
    summary = next((line for line in lines if line.endswith("data outputs while valid")), "")
    if not finished:
        print(f"check-xreset ({name}): the simulation ended without a verdict, see {work / 'sim.log'}")
        return 2
    if arguments.expect_fail:
        if not any(" unknown " in line for line in errors):
            print(f"check-xreset ({name}): FAIL, the bad input gave no unknown output")
            return 1
        if passed:
            print(f"check-xreset ({name}): FAIL, the bad input was not detected")
            return 1
        print(f"check-xreset ({name}): bad input detected as expected ({len(errors)} errors)")
        return 0
    if not passed:
        print(f"check-xreset ({name}): FAIL, see {work / 'sim.log'}")
        return 1
    print(f"check-xreset ({name}): PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
