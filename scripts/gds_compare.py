import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# LAYER CLASSES
# GDS layer numbers of the SG13G2 interconnect and of the marking layers, as named in the platform's layer table.
# Every other layer number, known to the table or not, counts as below Metal1.
INTERCONNECT = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
    67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}
MARKING = {63: "TEXT", 189: "prBoundary"}


class Failure(Exception):
    pass


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def layer_class(number):
    if number in INTERCONNECT:
        return "metal"
    if number in MARKING:
        return "marking"
    return "device"


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer table {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source") or ""
        layer, _, datatype = source.partition("@")[0].partition("/")
        if name and layer.isdigit() and datatype.isdigit():
            names[(int(layer), int(datatype))] = name

    # The stated numbers must match the table, or the classes above are wrong.
    for number, expected in {**INTERCONNECT, **MARKING}.items():
        found = {name.split(".")[0] for (layer, _), name in names.items() if layer == number}
        if expected not in found:
            raise Failure(f"layer table {path} gives layer {number} as {sorted(found) or 'nothing'}, "
                          f"not {expected}")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        raise Failure(f"no such file: {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Failure(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])})")
    return layout


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


# Texts are counted by a hash of string and placement, since the SRAM macros hold over a million of them.
def flat_texts(layout, index):
    texts = collections.Counter()
    if index is not None:
        for text in db.Texts(layout.top_cell().begin_shapes_rec(index)).each():
            texts[hash((text.string, text.x, text.y, text.trans.rot, text.trans.is_mirror()))] += 1
    return texts


# CELL KINDS
# A cell is a device cell when it or a cell below it draws on any layer below Metal1. Only the placements of device
# cells must stay exactly: via cells and other cells of pure interconnect are routing, which a metal-only change
# may add, remove or move.
def device_cells(layout):
    own = {}
    for cell in layout.each_cell():
        own[cell.cell_index()] = any(layer_class(layout.get_info(index).layer) == "device"
                                     and not cell.shapes(index).is_empty() for index in layout.layer_indexes())
    return {cell.cell_index() for cell in layout.each_cell()
            if own[cell.cell_index()] or any(own[child] for child in cell.called_cells())}


def placements(layout):
    devices = device_cells(layout)
    placed = collections.Counter()
    names = {}
    routing = collections.Counter()
    for instance in layout.top_cell().each_inst():
        array = instance.cell_inst
        key = (instance.cell.name, str(instance.cplx_trans), str(array.a), str(array.b), array.na, array.nb)
        if instance.cell_index in devices:
            placed[key] += 1
            name = instance.property(1) if instance.has_prop_id() else None
            if name is not None:
                names[key] = str(name)
        else:
            routing[key] += 1
    return placed, names, routing


def compare(arguments):
    started = time.time()
    names = read_layer_names(arguments.layers)
    base = read_layout(arguments.base)
    respin = read_layout(arguments.respin)

    problems = []
    base_top = base.top_cell().name
    respin_top = respin.top_cell().name
    if base_top != respin_top:
        problems.append(f"top cell {base_top} in the base, {respin_top} in the respin")
    if abs(base.dbu - respin.dbu) > 1e-12:
        problems.append(f"database unit {base.dbu} um in the base, {respin.dbu} um in the respin")

    # LAYERS
    base_layers = layer_indexes(base)
    respin_layers = layer_indexes(respin)
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for key in sorted(set(base_layers) | set(respin_layers)):
        base_index = base_layers.get(key)
        respin_index = respin_layers.get(key)
        base_region = db.Region() if base_index is None else db.Region(base.top_cell().begin_shapes_rec(base_index),
                                                                        store)
        respin_region = db.Region() if respin_index is None else db.Region(
            respin.top_cell().begin_shapes_rec(respin_index), store)
        difference = base_region ^ respin_region
        xor_area = difference.area() * base.dbu * base.dbu
        xor_shapes = difference.count()

        base_texts = flat_texts(base, base_index)
        respin_texts = flat_texts(respin, respin_index)
        text_changes = sum(((base_texts - respin_texts) + (respin_texts - base_texts)).values())

        # Shape counts are of the flat shapes as drawn, since the deep store splits large polygons.
        counts = []
        for layout, index, texts in ((base, base_index, base_texts), (respin, respin_index, respin_texts)):
            drawn = 0 if index is None else db.Region(layout.top_cell().begin_shapes_rec(index)).count()
            counts.append(drawn + sum(texts.values()))

        kind = layer_class(key[0])
        changed = xor_shapes > 0 or text_changes > 0
        if not changed:
            verdict = "same"
        elif kind == "device":
            verdict = "FAIL"
            problems.append(f"layer {key[0]}/{key[1]} ({names.get(key, 'not in the layer table')}) changed below "
                            f"Metal1: {counted(xor_shapes, 'XOR polygon')}, {counted(text_changes, 'text')}")
        else:
            verdict = "changed"
        rows.append((f"{key[0]}/{key[1]}", names.get(key, "?"), kind, counts[0], counts[1], xor_shapes, text_changes,
                     xor_area, verdict))
        del base_region, respin_region, difference

    # PLACEMENTS
    base_placed, base_names, base_routing = placements(base)
    respin_placed, respin_names, respin_routing = placements(respin)
    only_base = base_placed - respin_placed
    only_respin = respin_placed - base_placed
    placement_changes = sum(only_base.values()) + sum(only_respin.values())
    if placement_changes:
        problems.append(f"{sum(only_base.values())} device cell placements of the base are not in the respin and "
                        f"{sum(only_respin.values())} of the respin are not in the base")
    routing_changes = sum((base_routing - respin_routing).values()) + sum((respin_routing - base_routing).values())

    # REPORT
    interconnect = ", ".join(f"{number} {INTERCONNECT[number]}" for number in sorted(INTERCONNECT))
    marking = ", ".join(f"{number} {MARKING[number]}" for number in sorted(MARKING))
    lines = [
        f"base    {shown(arguments.base)} (top cell {base_top}, {base.dbu} um database unit)",
        f"respin  {shown(arguments.respin)} (top cell {respin_top})",
        f"layers  {shown(arguments.layers)}; interconnect {interconnect}; marking {marking}; every other layer is "
        "below Metal1",
        "",
    ]
    header = ("layer", "name", "class", "base shapes", "respin shapes", "XOR polygons", "texts changed",
              "XOR area um2", "verdict")
    table = [header] + [(*row[:7], f"{row[7]:.3f}", row[8]) for row in rows]
    widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]
    layer_lines = ["  ".join(str(value).ljust(width) if column < 3 else str(value).rjust(width)
                             for column, (value, width) in enumerate(zip(row, widths))).rstrip()
                   for row in table]
    lines += layer_lines
    lines += [
        "",
        f"device cell placements in the top cell: {sum(base_placed.values())} in the base, "
        f"{sum(respin_placed.values())} in the respin, {placement_changes} differ",
        f"routing cell placements in the top cell: {sum(base_routing.values())} in the base, "
        f"{sum(respin_routing.values())} in the respin, {routing_changes} differ",
    ]
    for label, differing, cell_names in (("only in the base", only_base, base_names),
                                         ("only in the respin", only_respin, respin_names)):
        for key in sorted(differing)[:arguments.listed]:
            instance = cell_names.get(key, "unnamed")
            lines.append(f"  {label}: {key[0]} {instance} at {key[1]}" + (f" array {key[4]}x{key[5]}"
                                                                           if key[4] * key[5] > 1 else ""))
        if sum(differing.values()) > arguments.listed:
            lines.append(f"  {label}: {sum(differing.values()) - arguments.listed} more")

    changed = [row for row in rows if row[8] != "same"]
    lines.append("")
    if changed:
        lines.append("layers changed: " + ", ".join(
            f"{row[0]} {row[1]} ({counted(row[5], 'polygon')}, {counted(row[6], 'text')})" for row in changed))
    else:
        lines.append("layers changed: none")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    lines.append(f"RESULT {'FAIL' if problems else 'PASS'}: {len(rows)} layers compared, "
                 f"{sum(1 for row in rows if row[8] == 'FAIL')} changed below Metal1, "
                 f"{sum(1 for row in rows if row[8] == 'changed')} changed at Metal1 and above, "
                 f"{placement_changes} device placements differ")

    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")

    # The excerpt leaves out the layers that are the same.
    if arguments.excerpt:
        kept = [line for line, row in zip(layer_lines, [header] + rows) if row is header or row[8] != "same"]
        excerpt = [f"Generated by make gds-compare (scripts/gds_compare.py); the full report is "
                   f"{shown(arguments.report)}. Layers that are the same are left out.", ""]
        excerpt += lines[:4] + kept + lines[4 + len(layer_lines):]
        with open(arguments.excerpt, "w") as handle:
            handle.write("\n".join(excerpt) + "\n")

    print("\n".join(lines[4:]))
    print(f"{time.time() - started:.0f} s, report in {shown(arguments.report)}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR and placement comparison of two GDS files.")
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--layers", required=True, help="layer table (.lyp)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--excerpt")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--listed", type=int, default=20, help="placement differences listed")
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except Failure as error:
        lines = [f"FAIL {error}", "RESULT FAIL: comparison not run"]
        for path in (arguments.report, arguments.excerpt):
            if path:
                with open(path, "w") as handle:
                    handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1


if __name__ == "__main__":
    sys.exit(main())
