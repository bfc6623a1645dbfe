import argparse
import hashlib
import json
import os
import re
import sys
import time
from pathlib import Path

STAGES = ["synth", "floorplan", "place"]

OUTPUTS = {
    "synth": ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc",
              "1_synth.odb", "1_synth.sdc"],
    "floorplan": ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb",
                  "2_3_floorplan_tapcell.odb", "2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"],
    "place": ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_3_place_gp.odb", "3_4_place_resized.odb",
              "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"],
}

# Sections of the flow configurations by stage. Lines before the first section and any section not named here
# count for synthesis, so that a new setting reruns too much rather than too little. Settings of the clock tree
# belong to the stages after placement, which have no stamp.
SECTIONS = {"FLOORPLAN": "floorplan", "PLACEMENT": "place", "CLOCK TREE": None}

# Scripts by stage. The checks are not inputs of any stage, nor are the scripts that flow/backend.mk names
# for the clock tree and routing, nor those that only the stages after placement run (the ECO repair and
# the hand-off views). A script named nowhere counts for synthesis.
SCRIPTS = {
    "synth": ["synth.tcl"],
    "floorplan": ["outline.tcl", "tracks.tcl", "fastroute.tcl", "scan_replace.tcl", "macros.tcl", "pins.tcl",
                  "rows.tcl", "pdn.tcl"],
    "place": ["keepouts.tcl", "engine_regions.tcl", "global_place_post.tcl", "duplicate_registers.tcl", "capture_registers.tcl", "spares.tcl", "scan_chains.tcl", "resize_post.tcl",
              "detail_place_post.tcl"],
    None: ["check_placed.tcl", "check_floorplan.tcl", "check_timing.tcl", "eco_repair.tcl", "handoff.tcl",
             "respin_eco.tcl"],
}


def config_sections(configs):
    parts = {stage: [] for stage in STAGES}
    for config in configs:
        stage = "synth"
        for line in config.read_text().splitlines():
            heading = re.fullmatch(r"# ([A-Z][A-Z ]+)", line.strip())
            if heading:
                stage = SECTIONS.get(heading.group(1), "synth")
            if stage is not None:
                parts[stage].append(line)
    return {stage: "\n".join(lines) for stage, lines in parts.items()}


def stage_inputs(root, settings, design_file, configs):
    design = json.loads(design_file.read_text())
    claimed = {name for names in SCRIPTS.values() for name in names}
    backend = root / "flow" / "backend.mk"
    if backend.exists():
        claimed |= set(re.findall(r"scripts/([\w.]+\.tcl)", backend.read_text()))
    inputs = {stage: [] for stage in STAGES}
    # Of the design file, only the top and the RTL files are inputs: the bench's runs are not.
    inputs["synth"] += [root / name for name in design["files"]]
    inputs["synth"] += sorted((root / "constraints").glob("*.sdc"))
    for script in sorted((root / "flow" / "scripts").glob("*.tcl")):
        if script.name not in claimed:
            inputs["synth"].append(script)
    for stage in STAGES:
        inputs[stage] += [root / "flow" / "scripts" / name for name in SCRIPTS[stage]]
    sections = config_sections(configs)
    digests = {}
    previous = ""
    for stage in STAGES:
        digest = hashlib.sha256(previous.encode())
        digest.update(sections[stage].encode())
        if stage == "synth":
            digest.update(settings.encode())
            digest.update(json.dumps([design["top"], design["files"], design["inc"]]).encode())
        for path in inputs[stage]:
            digest.update(str(path.relative_to(root)).encode())
            digest.update(path.read_bytes())
        previous = digest.hexdigest()
        digests[stage] = previous
    return digests


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["prepare", "record"])
    parser.add_argument("stage", choices=STAGES)
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--stamps", type=Path, required=True)
    parser.add_argument("--settings", default="")
    # The design file and flow configurations of a derivative; the base's by default.
    parser.add_argument("--design", type=Path)
    parser.add_argument("--config", type=Path, action="append")
    args = parser.parse_args()

    design_file = args.design or args.root / "design.json"
    configs = args.config or [args.root / "flow" / "config.mk"]
    digests = stage_inputs(args.root, args.settings, design_file, configs)
    args.stamps.mkdir(parents=True, exist_ok=True)
    stamp = args.stamps / f"{args.stage}.sha256"
    pending = args.stamps / f"{args.stage}.pending"

    if args.action == "record":
        if not pending.exists():
            sys.exit(f"stamp: no pending stamp for {args.stage}")
        entry = json.loads(pending.read_text())
        # The flow may still rebuild a stage that was kept, for a prerequisite outside the stamp. Later
        # stages must then follow, or their outputs would come from the older netlist.
        rebuilt = [name for name, moment in entry["kept"].items()
                   if not (args.results / name).exists() or (args.results / name).stat().st_mtime != moment]
        if rebuilt:
            for later in STAGES[STAGES.index(args.stage) + 1:]:
                (args.stamps / f"{later}.sha256").unlink(missing_ok=True)
            print(f"stamp: the flow rebuilt {args.stage} ({rebuilt[0]}), so later stages are rebuilt too")
        stamp.write_text(entry["digest"] + "\n")
        pending.unlink()
        print(f"stamp: {args.stage} recorded")
        return

    # Stages whose inputs are unchanged get their outputs' dates renewed in order, so that the flow's own
    # date rules keep them. The first changed stage loses its outputs and those of every later stage.
    moment = time.time()
    kept = {}
    for index, stage in enumerate(STAGES[:STAGES.index(args.stage) + 1]):
        recorded = args.stamps / f"{stage}.sha256"
        outputs = [args.results / name for name in OUTPUTS[stage]]
        current = recorded.exists() and recorded.read_text().strip() == digests[stage]
        if current and all(path.exists() for path in outputs):
            for path in outputs:
                moment += 0.01
                os.utime(path, (moment, moment))
                if stage == args.stage:
                    kept[path.name] = path.stat().st_mtime
            continue
        reason = "inputs changed" if recorded.exists() else "no stamp"
        for later in STAGES[index:]:
            for name in OUTPUTS[later]:
                (args.results / name).unlink(missing_ok=True)
            (args.stamps / f"{later}.sha256").unlink(missing_ok=True)
        print(f"stamp: {stage} and later stages are rebuilt ({reason})")
        break
    pending.write_text(json.dumps({"digest": digests[args.stage], "kept": kept}))


if __name__ == "__main__":
    main()
