#!/usr/bin/env python3
import argparse
import importlib.util
import json
import pathlib
import re
import subprocess
import sys

sys.dont_write_bytecode = True

# The case runs and the cases that each plays, in order. The drain run plays its case twice, with one window of
# three one-strip clusters and its trailer between the two passes.
CASE_RUNS = {
    "test=workload": [("workload", 0)],
    "test=random": [("random", 0), ("replace", 0)],
    "test=gaps": [("gaps", 0)],
    "test=settings": [("settings", 0), ("fit", 0)],
    "test=drain": [("drain", 0), ("drain", 4)],
}
MAX_ERRORS = 12

RECORD_ERROR = re.compile(r"record (\d+) mismatch: got (\w+) .*, expected (\w+) \(")
READ_ERROR = re.compile(r"read of (\w+) gave (\w+), the case expects (\w+)")
FIT_STATUS_COUNTERS = re.compile(r"register 030: register 030 reads (\w+), expected (\w+) \(mask ffffffff\)")
FIT_STATUS_POLL = re.compile(r"FIT_STATUS reads (\w+): reserved or absent engine bits set")
RECORD_LEVEL = re.compile(r"record \d+ mismatch|unexpected record|records of \w+ never came|time-out waiting for records")


def fail(text):
    raise SystemExit(f"eco-base-bench: {text}")


def load_model(root):
    path = root / "build/eco/src/model/cfu_model.py"
    if not path.is_file():
        fail(f"no patched model at {path}, run make eco-source")
    spec = importlib.util.spec_from_file_location("patched_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# EXPECTED DIFFERENCES
# The frozen stimulus of a case goes through the patched model. Each record or read where the model and the frozen
# expectation differ is a difference that the frozen bench must report on the patched RTL.
def case_differences(model, cases, name, first_record):
    core = model.Core()
    reads = []
    for line in (cases / f"{name}.stim").read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        if kind == "H":
            core.hit(int(words[1], 16), int(words[2], 16))
        elif kind == "C":
            core.close(int(words[1], 16))
        elif kind == "W":
            core.write(int(words[1], 16), int(words[2], 16))
        elif kind == "R":
            address, frozen = int(words[1], 16), int(words[2], 16)
            patched = core.read(address)
            if patched != frozen:
                reads.append(("read", f"{address:03x}", f"{patched:08x}", f"{frozen:08x}"))
        elif kind not in ("B", "E", "D"):
            fail(f"{name}.stim: unknown line {line!r}")

    frozen = [int(line, 16) for line in (cases / f"{name}.rec").read_text().splitlines() if line and not line.startswith("#")]
    patched = core.records
    records = []
    for index, (got, wanted) in enumerate(zip(patched, frozen)):
        if got != wanted:
            records.append(("record", str(first_record + index + 1), f"{got:016x}", f"{wanted:016x}"))
    records += [("unexpected", f"{got:016x}") for got in patched[len(frozen):]]
    if len(patched) < len(frozen):
        records.append(("missing", str(len(frozen) - len(patched)), name))
    return records, reads, len(patched)


def expected_differences(model, cases):
    expected = {}
    for run, played in CASE_RUNS.items():
        records, reads, seen = [], [], 0
        for name, before in played:
            more_records, more_reads, count = case_differences(model, cases, name, seen + before)
            records += more_records
            reads += more_reads
            seen += before + count
        expected[run] = {"records": records, "reads": reads}
    return expected


# BENCH ON THE PATCHED RTL
def write_configuration(root, work):
    frozen = json.loads((root / "design.json").read_text())
    patched = json.loads((root / "build/eco/src/design.json").read_text())
    frozen["files"] = patched["files"]
    (work / "design.json").write_text(json.dumps(frozen, indent=2) + "\n")
    config = work / "heze_cfu_base_bench.toml"
    config.write_text(
        'include = "signoff/heze_cfu.limits.toml"\n'
        f'design = "{(work / "design.json").relative_to(root)}"\n\n'
        "[[macro]]\n"
        'name = "RM_IHPSG13_2P_256x32_c2_bm_bist"\n'
    )
    return config, [word for word in frozen["bench"]["plusargs"]]


def run_bench(root, work, config, jobs):
    out = work / "signoff"
    command = ["signoff", "run", str(config.relative_to(root)), "--only", "bench", "--out", str(out.relative_to(root)), "-j", str(jobs)]
    print("eco-base-bench:", " ".join(command))
    try:
        done = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the sign-off command did not finish: {error}")
    print(done.stdout.strip())
    if done.returncode not in (0, 1):
        fail(f"the sign-off command ended with {done.returncode}: {done.stderr.strip()[-400:]}")
    report = json.loads((out / "report.json").read_text())
    items = {item["name"]: item for item in report["checks"]["bench"]["items"]}
    return out, items


def log_lines(out, run):
    path = out / "bench" / f"run.{run}.log"
    if not path.is_file():
        fail(f"no log of run {run} at {path}")
    lines = path.read_text(errors="replace").splitlines()
    errors = [line.split(": ", 1)[1] for line in lines if line.startswith("ERROR at ")]
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    if not verdicts:
        fail(f"run {run} printed no verdict, see {path}")
    return errors, verdicts[-1].startswith("BENCH PASS")


def parse_case_error(text):
    if match := RECORD_ERROR.search(text):
        return ("record", match[1], match[2], match[3])
    if match := READ_ERROR.search(text):
        return ("read", match[1], match[2], match[3])
    if match := re.match(r"unexpected record (\w+)", text):
        return ("unexpected", match[1])
    if match := re.match(r"(\d+) records of (\w+) never came", text):
        return ("missing", match[1], match[2])
    return ("other", text)


# A case run shows exactly its expected differences. When it stops at the error limit, each kind of difference
# that it printed is a leading part of the expected ones of that kind.
def judge_case_run(run, errors, passed, expected):
    problems = []
    wanted = expected["records"] + expected["reads"]
    found = [parse_case_error(text) for text in errors]
    for item, text in zip(found, errors):
        if item not in wanted:
            problems.append(f"{run}: not a predicted difference: {text}")
    if not wanted and not passed:
        problems.append(f"{run}: no difference predicted, but the run failed")
    if wanted and passed:
        problems.append(f"{run}: {len(wanted)} differences predicted, but the run passed")
    if len(found) < MAX_ERRORS:
        problems += [f"{run}: predicted difference not reported: {item}" for item in wanted if item not in found]
    else:
        for kind in ("records", "reads"):
            shown = [item for item in found if item in expected[kind]]
            if shown != expected[kind][: len(shown)]:
                problems.append(f"{run}: the reported {kind} skip a predicted difference")
    return problems, found


# A run judged by the bench's own model knows nothing of the new gap rule, so the records it reports are not
# predicted here. A FIT_STATUS read differs only in bit 3, which is set exactly when the count is not 0.
def judge_model_run(run, errors):
    problems, record_level, status_reads = [], 0, 0
    for text in errors:
        if match := FIT_STATUS_COUNTERS.search(text):
            got, wanted = int(match[1], 16), int(match[2], 16)
            if got != wanted | 0x8 or wanted >> 16 == 0:
                problems.append(f"{run}: FIT_STATUS differs by more than its bit 3: {text}")
            status_reads += 1
        elif match := FIT_STATUS_POLL.search(text):
            got = int(match[1], 16)
            if got & 0xFFF8 != 0x8 or got >> 16 == 0:
                problems.append(f"{run}: FIT_STATUS differs by more than its bit 3: {text}")
            status_reads += 1
        elif RECORD_LEVEL.search(text):
            record_level += 1
        else:
            problems.append(f"{run}: not a difference of the revision: {text}")
    return problems, status_reads, record_level


def main():
    parser = argparse.ArgumentParser(description="Run the frozen bench and cases on the patched RTL and compare.")
    parser.add_argument("--root", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("-j", type=int, default=4)
    parser.add_argument("--drop-one", action="store_true", help="leave the first predicted difference out of the list")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the comparison fails")
    arguments = parser.parse_args()
    root, work = arguments.root.absolute(), arguments.work.absolute()
    work.mkdir(parents=True, exist_ok=True)

    model = load_model(root)
    expected = expected_differences(model, root / "tests/cases")
    if arguments.drop_one:
        run = next(run for run, kinds in expected.items() if kinds["records"] + kinds["reads"])
        kind = "records" if expected[run]["records"] else "reads"
        print(f"eco-base-bench: leaving out {expected[run][kind][0]} of {run}")
        expected[run][kind] = expected[run][kind][1:]
    listing = [f"{run} {' '.join(item)}" for run, kinds in expected.items() for item in kinds["records"] + kinds["reads"]]
    (work / "expected.txt").write_text("\n".join(listing) + "\n")

    config, plusargs = write_configuration(root, work)
    out, items = run_bench(root, work, config, arguments.j)
    runs = [word.lstrip("+") for word in plusargs]
    if sorted(runs) != sorted(name.removeprefix("run/") for name in items if name.startswith("run/")):
        fail(f"the runs of the report differ from the frozen bench's: {sorted(items)}")

    problems, lines = [], []
    for run in runs:
        errors, passed = log_lines(out, run)
        if run in CASE_RUNS:
            more, found = judge_case_run(run, errors, passed, expected[run])
            wanted = len(expected[run]["records"]) + len(expected[run]["reads"])
            lines.append(f"{run}: {'pass' if passed else 'fail'}, {len(found)} differences reported, {wanted} predicted")
        else:
            more, status_reads, record_level = judge_model_run(run, errors)
            lines.append(f"{run}: {'pass' if passed else 'fail'}, {status_reads} FIT_STATUS bit 3, "
                         f"{record_level} record differences not predicted by the case model")
        problems += more
    (work / "summary.txt").write_text("\n".join(lines + problems) + "\n")
    print(*lines, sep="\n")
    print(*problems, sep="\n")

    if arguments.expect_fail:
        if not problems:
            fail("the comparison passed on a list with a difference left out")
        print(f"eco-base-bench: the comparison failed as it must ({len(problems)} problems)")
        return 0
    if problems:
        fail(f"{len(problems)} differences are not the predicted ones")
    print("eco-base-bench: the frozen bench shows exactly the predicted differences")
    return 0


if __name__ == "__main__":
    sys.exit(main())
