#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CLOCK_HZ = 140e6
CLOCK_CLASSES = ["trunk", "tap", "gate_buffer", "balance", "split", "root", "tree", "leaf", "dummy_load",
                 "clock_gate"]


def read_tsv(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            yield dict(zip(header, line.rstrip("\n").split("\t")))


def unit_of(name):
    name = name.replace("\\", "")
    match = re.match(r"(g_engine\[\d+\]\.u_engine(?:\.u_\w+)?|u_\w+)", name)
    if not match:
        return "top"
    unit = match.group(1)
    return re.sub(r"g_engine\[\d+\]", "g_engine[*]", unit)


def group_of(name):
    base = name.replace("\\", "").split("$")[0]
    base = re.sub(r"\[\d+\]", "[*]", base)
    return re.sub(r"_copy\d+$", "", base)


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"power_breakdown: no activity lines in {path}")
    return activity


def clock_energies(path):
    """Energy of each rising CLK edge of a port by its enable state, from the macro's Liberty."""
    text = open(path).read()
    energies = {}
    for port in ("A", "B"):
        start = text.index(f"pin({port}_CLK)")
        end = text.index("pin(", start + 10)
        for when, value in re.findall(r'when\s*:\s*"([^"]*)";\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([\d.]+)\)',
                                      text[start:end]):
            state = {}
            for term in when.split("&"):
                term = term.strip()
                state[term.lstrip("!").split("_", 1)[1]] = not term.startswith("!")
            energies[(port, state["MEN"], state["WEN"], state["REN"])] = float(value) * 1e-12
    if len(energies) != 16:
        sys.exit(f"power_breakdown: expected 8 clock power states a port in {path}, found {len(energies)}")
    return energies


def macro_estimate(rows, activity, path):
    """Macro clock power with each port's write and read enables taken as the same signal as its memory enable
    where their duties match, since the timer multiplies the duties of the three pins as if independent."""
    energies = clock_energies(path)
    estimates = {}
    for name, row in rows.items():
        if row["class"] != "macro":
            continue
        power = 0.0
        for port in ("A", "B"):
            pins = {}
            for pin in ("CLK", "MEN", "WEN", "REN"):
                value = activity.get(f"{name}.{port}_{pin}")
                if value is None:
                    sys.exit(f"power_breakdown: no activity for {name}.{port}_{pin}")
                pins[pin] = value
            enable = pins["MEN"][1]
            rises = pins["CLK"][0] / 2.0

            def level(pin, active):
                duty = pins[pin][1]
                if abs(duty - enable) < 1e-6 and duty > 0:
                    return active
                return duty > 0.5

            energy = enable * energies[(port, True, level("WEN", True), level("REN", True))] + \
                (1.0 - enable) * energies[(port, False, level("WEN", False), level("REN", False))]
            power += energy * rises
        estimates[name] = power * 1e3
    return estimates


def main():
    parser = argparse.ArgumentParser(description="Clock and register power by clock-network class, gating and unit")
    parser.add_argument("--classes", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--instances")
    parser.add_argument("--activity")
    parser.add_argument("--macro-liberty")
    args = parser.parse_args()

    rows = {row["instance"]: row for row in read_tsv(args.classes)}
    if not rows:
        sys.exit("power_breakdown: no instances in the class table")
    source = "flow estimate"
    if args.instances:
        source = "sign-off"
        matched = 0
        for row in read_tsv(args.instances):
            name = row["instance"]
            if name in rows:
                matched += 1
                for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
                    rows[name][key] = row[key]
            else:
                cell = row["cell"]
                rows[name] = dict(row, **{"class": "macro" if cell.startswith("RM_") else "combinational",
                                          "gated": "-"})
        if matched < 0.99 * len(rows):
            sys.exit(f"power_breakdown: only {matched} of {len(rows)} instances match sign-off's table")

    def mw(value):
        return float(value) * 1e3

    totals = collections.defaultdict(float)
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, collections.Counter()])
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, row in rows.items():
        kind = row["class"]
        total = mw(row["total_w"])
        if kind in CLOCK_CLASSES:
            totals["clock network"] += total
            entry = by_class[(kind, row["gated"])]
            entry[0] += 1
            entry[1] += mw(row["internal_w"])
            entry[2] += mw(row["switching_w"])
            entry[3] += total
            entry[4][row["cell"]] += 1
        elif kind == "register":
            totals["sequential"] += total
            entry = registers[(unit_of(name), row["gated"])]
            entry[0] += 1
            entry[1] += mw(row["internal_w"])
            entry[2] += total
        elif kind == "macro":
            totals["macros"] += total
        else:
            totals["combinational"] += total
    totals["total"] = sum(totals.values())

    print(f"Power by group ({source}, mW)")
    for key in ("clock network", "sequential", "combinational", "macros", "total"):
        print(f"  {key:<16} {totals[key]:8.3f}")

    print("\nClock network by class (mW)")
    print(f"  {'class':<12} {'branch':<6} {'cells':>6} {'internal':>9} {'switching':>9} {'total':>8}  cells used")
    for (kind, gated), entry in sorted(by_class.items(), key=lambda item: -item[1][3]):
        cells = ", ".join(f"{cell.replace('sg13g2_', '')} {count}" for cell, count in entry[4].most_common())
        print(f"  {kind:<12} {gated:<6} {entry[0]:6d} {entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:8.3f}  {cells}")

    # Switching power of each clock net split by the share of its capacitance that the load pins and the wire
    # hold, with the driver's switching power as the net's.
    split = collections.defaultdict(float)
    counts = collections.Counter()
    for net in read_tsv(args.nets):
        driver = rows.get(net["driver"])
        if driver is None:
            continue
        pin_cap = float(net["pin_cap_pf"])
        wire_cap = float(net["wire_cap_pf"])
        total_cap = pin_cap + wire_cap
        if total_cap <= 0:
            continue
        switching = mw(driver["switching_w"])
        split[(net["gated"], "pins")] += switching * pin_cap / total_cap
        split[(net["gated"], "wire")] += switching * wire_cap / total_cap
        split[(net["gated"], "pin_pf")] += pin_cap
        split[(net["gated"], "wire_pf")] += wire_cap
        counts[net["gated"]] += 1
    print("\nClock nets: switching power by load pins and wire (mW), capacitance (pF)")
    for gated in ("free", "gated"):
        print(f"  {gated:<6} {counts[gated]:5d} nets  pins {split[(gated, 'pins')]:7.3f} mW "
              f"({split[(gated, 'pin_pf')]:7.2f} pF)  wire {split[(gated, 'wire')]:7.3f} mW "
              f"({split[(gated, 'wire_pf')]:7.2f} pF)")

    print("\nRegisters by unit (mW)")
    print(f"  {'unit':<40} {'branch':<6} {'flops':>6} {'internal':>9} {'total':>8}")
    for (unit, gated), entry in sorted(registers.items(), key=lambda item: -item[1][2]):
        print(f"  {unit:<40} {gated:<6} {entry[0]:6d} {entry[1]:9.3f} {entry[2]:8.3f}")

    if not args.activity:
        return
    activity = read_activity(args.activity)
    if args.macro_liberty:
        estimates = macro_estimate(rows, activity, args.macro_liberty)
        print("\nMacros: clock power of each access, with enables that share a signal counted together (mW)")
        for name in sorted(estimates):
            print(f"  {name:<28} timer {mw(rows[name]['total_w']):7.3f}  by access {estimates[name]:7.3f}")
        print(f"  {'all':<28} timer {totals['macros']:7.3f}  by access {sum(estimates.values()):7.3f}")

    print("\nClock gates: enable duty in the workload (GATE high)")
    gates = []
    for name, row in rows.items():
        if row["class"] == "clock_gate":
            value = activity.get(f"{name}.GATE")
            if value is None:
                sys.exit(f"power_breakdown: no activity for {name}.GATE")
            gates.append((group_of(name), value[1]))
    duty = collections.defaultdict(list)
    for group, value in gates:
        duty[group].append(value)
    for group, values in sorted(duty.items(), key=lambda item: -max(item[1])):
        print(f"  {group:<56} {len(values):4d} gates  duty mean {sum(values) / len(values):6.3f}  "
              f"max {max(values):6.3f}")

    print("\nRegisters without a clock gate: share of cycles in which outputs change")
    groups = collections.defaultdict(list)
    for name, row in rows.items():
        if row["class"] == "register" and row["gated"] == "free":
            key = f"{name}.Q"
            value = activity.get(key)
            if value is None:
                continue
            groups[group_of(name)].append((value[0] / CLOCK_HZ, mw(row["total_w"])))
    listed = sorted(groups.items(), key=lambda item: -sum(power for _, power in item[1]))
    for group, values in listed:
        if len(values) < 4:
            continue
        changes = [share for share, _ in values]
        power = sum(p for _, p in values)
        print(f"  {group:<56} {len(values):4d} flops {power:7.3f} mW  changes mean {sum(changes) / len(changes):6.3f}"
              f"  max {max(changes):6.3f}")


if __name__ == "__main__":
    main()
