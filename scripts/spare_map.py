import argparse
import collections
import csv
import os
import re
import sys
import textwrap

import klayout.db as db
import klayout.lay as lay

ROLES = ["flop", "mux", "nand", "nor", "inv", "logic", "high", "low"]
RECORD_COLUMNS = ["change", "group", "instance", "master", "function", "x", "y"]


class Failure(Exception):
    pass


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def read_dump(path):
    database = {"path": None, "die": None, "macros": [], "spares": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "database":
                database["path"] = fields[1]
            elif fields[0] == "die":
                database["die"] = [float(value) for value in fields[1:5]]
            elif fields[0] == "macro":
                database["macros"].append((fields[1], [float(value) for value in fields[3:7]]))
            elif fields[0] == "spare":
                database["spares"][fields[1]] = {
                    "master": fields[2], "origin": (float(fields[3]), float(fields[4])),
                    "box": [float(value) for value in fields[5:9]], "orient": fields[9], "pins": {}}
            elif fields[0] == "pin":
                loads = set(fields[5].split()) if len(fields) > 5 else set()
                database["spares"][fields[1]]["pins"][fields[2]] = (fields[3], fields[4], loads)
            else:
                raise ValueError(fields[0])
        except (IndexError, KeyError, ValueError):
            raise Failure(f"{path}:{number}: cannot parse '{line[:80]}'")
    if database["die"] is None or not database["spares"]:
        raise Failure(f"{path} holds no die area or no spare cell")
    return database


def group_of(instance):
    match = re.fullmatch(r"spare_(\d+)_([a-z]+)", instance)
    if not match or match.group(2) not in ROLES:
        raise Failure(f"{instance} is not a spare cell name")
    return int(match.group(1)), match.group(2)


def read_record(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))
    except OSError as error:
        raise Failure(f"cannot read the spare-use record {path}: {error}")
    if not rows or [column.strip() for column in rows[0]] != RECORD_COLUMNS:
        raise Failure(f"{path} must begin with the columns {' '.join(RECORD_COLUMNS)}")
    record = {}
    for number, row in enumerate(rows[1:], 2):
        if not any(field.strip() for field in row):
            continue
        if len(row) != len(RECORD_COLUMNS):
            raise Failure(f"{path}:{number}: {len(row)} columns, not {len(RECORD_COLUMNS)}")
        entry = dict(zip(RECORD_COLUMNS, (field.strip() for field in row)))
        try:
            entry["x"] = float(entry["x"])
            entry["y"] = float(entry["y"])
        except ValueError:
            raise Failure(f"{path}:{number}: x and y must be numbers in um")
        if entry["instance"] in record:
            raise Failure(f"{path}:{number}: {entry['instance']} is listed twice")
        record[entry["instance"]] = entry
    return record


# USE IN THE RESPIN
# An input is used when its net differs from the base. An output is used when its net, or the pins on its net other
# than those of its own group, differ from the base. The tie cells lose loads when their group's gates are taken,
# which is not a use.
def used_cells(base, respin):
    used = {}
    for instance, cell in base["spares"].items():
        group, _ = group_of(instance)
        own = re.compile(rf"spare_{group:03d}_[a-z]+/")
        reasons = []
        for pin, (direction, net, loads) in cell["pins"].items():
            _, respin_net, respin_loads = respin["spares"][instance]["pins"].get(pin, (None, None, set()))
            if respin_net != net:
                reasons.append(f"{pin} on {respin_net}, was {net}")
            elif direction == "output":
                outside = {load for load in loads if not own.match(load)}
                respin_outside = {load for load in respin_loads if not own.match(load)}
                if outside != respin_outside:
                    reasons.append(f"{pin} drives {len(respin_outside)} pins outside the group, was {len(outside)}")
        if reasons:
            used[instance] = reasons
    return used


def check_respin(base, respin, record):
    problems = []
    for instance, cell in base["spares"].items():
        other = respin["spares"].get(instance)
        if other is None:
            problems.append(f"{instance} is missing from the respin")
        elif (other["master"], other["origin"], other["orient"]) != (cell["master"], cell["origin"], cell["orient"]):
            problems.append(f"{instance} is {other['master']} at {other['origin']} {other['orient']} in the respin, "
                            f"{cell['master']} at {cell['origin']} {cell['orient']} in the base")
    for instance in sorted(set(respin["spares"]) - set(base["spares"])):
        problems.append(f"{instance} is in the respin only")
    if problems:
        return problems, {}

    used = used_cells(base, respin)
    for instance, entry in sorted(record.items()):
        cell = respin["spares"].get(instance)
        if cell is None:
            problems.append(f"record lists {instance}, which is not a spare cell")
            continue
        group, _ = group_of(instance)
        digits = re.sub(r"\D", "", entry["group"])
        if not digits or int(digits) != group:
            problems.append(f"record gives {instance} group {entry['group']}")
        if entry["master"] != cell["master"]:
            problems.append(f"record gives {instance} as {entry['master']}, the database as {cell['master']}")

        # The place may be the origin or the centre of the cell, rounded to 10 nm.
        box = cell["box"]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if not any(abs(entry["x"] - x) < 0.01 and abs(entry["y"] - y) < 0.01 for x, y in (cell["origin"], centre)):
            problems.append(f"record places {instance} at {entry['x']} {entry['y']}, the database at "
                            f"{cell['origin'][0]} {cell['origin'][1]}")
        if instance not in used:
            problems.append(f"record lists {instance}, but its connections are those of the base")
    for instance in sorted(set(used) - set(record)):
        problems.append(f"{instance} is used in the respin ({'; '.join(used[instance])}) but not in the record")
    return problems, used


# TABLE
def table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule, ""]


def groups_of(database):
    groups = collections.defaultdict(dict)
    for instance, cell in database["spares"].items():
        group, role = group_of(instance)
        groups[group][role] = instance
    return groups


def centre(database, instances):
    boxes = [database["spares"][instance]["box"] for instance in instances]
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)


# Functions are set as literals, since they are written as expressions.
def literal(text):
    return f"``{text}``" if text else ""


def short(master):
    return master.replace("sg13g2_", "")


def write_table(path, picture, base, respin, record, target):
    groups = groups_of(base)
    used_groups = {group_of(instance)[0] for instance in record}
    sources = [shown(base["path"])] + ([shown(respin["path"])] if respin else [])
    lines = ["Spare-cell map", "==============", ""]
    sources = ", ".join(sources) + (" and the spare-use record of the respin" if respin else "")
    paragraphs = [f"Generated by ``make {target}`` (scripts/spare_map.tcl and scripts/spare_map.py) from {sources}. "
                  "Edits are lost when it is made again.",
                  f"The base revision places {len(groups)} spare groups of {len(ROLES)} cells each, all of them "
                  "free. "
                  + (f"The respin uses {len(record)} cells in {len(used_groups)} groups. Their use is read from the "
                     "record and matches the connections of the respin database, and every spare cell keeps the "
                     "master and placement of the base." if respin else "The respin is not included.")]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 110) + [""]
    lines += [f".. image:: {os.path.relpath(picture, os.path.dirname(os.path.abspath(path)))}", ""]

    # REMAINING SPARES
    lines += ["Remaining spares", "----------------", ""]
    placed = collections.Counter(cell["master"] for cell in base["spares"].values())
    taken = collections.Counter(base["spares"][instance]["master"] for instance in record)
    rows = [[short(master), placed[master], placed[master], placed[master] - taken[master]]
            for master in sorted(placed)]
    rows.append(["total", sum(placed.values()), sum(placed.values()), sum(placed.values()) - sum(taken.values())])
    header = ["cell", "placed", "free in the base", "free in the respin"]
    lines += table(header if respin else header[:3], [row if respin else row[:3] for row in rows])

    # CELLS USED
    if respin:
        lines += ["Cells used in the respin", "------------------------", ""]
        rows = [[entry["change"], f"{group_of(instance)[0]:03d}", instance, short(entry["master"]),
                 literal(entry["function"]), f"{entry['x']:.2f}", f"{entry['y']:.2f}"]
                for instance, entry in sorted(record.items(), key=lambda item: (item[1]["change"], item[0]))]
        if rows:
            lines += table(["change", "group", "instance", "cell", "function", "x (um)", "y (um)"], rows)
        else:
            lines += ["The respin uses no spare cell.", ""]

    # GROUPS
    lines += ["Groups", "------", ""]
    lines += textwrap.wrap("A group's place is the centre of its cells in um. Each group holds a scan flop, a mux, a "
                           "nand, a nor, an inverter, an and2 or or2 gate by turns, and the two tie cells, in that "
                           "order.", 110) + [""]
    rows = []
    for group in sorted(groups):
        instances = [groups[group][role] for role in ROLES if role in groups[group]]
        x, y = centre(base, instances)
        cells = " ".join(short(base["spares"][instance]["master"]) for instance in instances)
        row = [f"{group:03d}", f"{x:.1f}", f"{y:.1f}", cells, "free"]
        if respin:
            entries = [(role, record[groups[group][role]]) for role in ROLES if groups[group].get(role) in record]
            uses = [f"{role} ({entry['change']}: {literal(entry['function'])})" for role, entry in entries]
            row.append(", ".join(uses) + ", others free" if uses else "free")
        rows.append(row)
    lines += table(["group", "x", "y", "cells", "base", "respin"][:len(rows[0])], rows)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# PICTURE
# Die, macros and groups are drawn as shapes of a new layout, so that the view renders them at scale.
def write_picture(path, base, record, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spare_map")
    names = ["die", "macro", "free", "used", "label"]
    layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}
    die = db.DBox(*base["die"])
    top.shapes(layers["die"]).insert(die)
    for _, box in base["macros"]:
        top.shapes(layers["macro"]).insert(db.DBox(*box))

    radius = die.width() / 250
    groups = groups_of(base)
    used_groups = {group_of(instance)[0] for instance in record}
    for group, roles in groups.items():
        x, y = centre(base, roles.values())
        used = group in used_groups
        dot = db.DPolygon.ellipse(db.DBox(x - radius, y - radius, x + radius, y + radius), 24)
        if used:
            dot = db.DPolygon.ellipse(db.DBox(x - 2 * radius, y - 2 * radius, x + 2 * radius, y + 2 * radius), 24)
            top.shapes(layers["label"]).insert(db.DText(f"{group:03d}", x + 2.5 * radius, y + 1.5 * radius))
        top.shapes(layers["used" if used else "free"]).insert(dot)

    # Legend under the die, spaced for the fixed-size font of the view (about 8 pixels a character)
    frame = die.enlarged(db.DVector(6 * radius, 6 * radius))
    legend_y = die.bottom - 8 * radius
    frame.bottom = legend_y - 6 * radius
    character = 8 * frame.width() / width
    x = die.left
    for layer, text in [("free", "free spare group"), ("used", "group used in the respin, with its number"),
                        ("macro", "SRAM macro")]:
        mark = db.DBox(x, legend_y - 2 * radius, x + 4 * radius, legend_y + 2 * radius)
        top.shapes(layers[layer]).insert(mark if layer == "macro" else db.DPolygon.ellipse(mark, 24))
        top.shapes(layers["label"]).insert(db.DText(text, x + 6 * radius, legend_y - radius))
        x += 6 * radius + len(text) * character + 12 * radius

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", f"{3 * radius}")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for name, fill, border, pattern in [("die", "#ffffff", "#000000", 1), ("macro", "#b0b0b0", "#707070", 0),
                                       ("free", "#3070d0", "#3070d0", 0), ("used", "#d02020", "#d02020", 0),
                                       ("label", "#000000", "#000000", 0)]:
        properties = lay.LayerProperties()
        properties.source = f"{names.index(name) + 1}/0@{index + 1}"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(border[1:], 16)
        properties.dither_pattern = pattern
        properties.width = 2 if name == "die" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(frame)
    view.save_image(path, width, int(width * frame.height() / frame.width()))


def main():
    parser = argparse.ArgumentParser(description="Spare-cell map of the base and the respin.")
    parser.add_argument("--base", required=True, help="dump of the base database by spare_map.tcl")
    parser.add_argument("--respin", help="dump of the respin database by spare_map.tcl")
    parser.add_argument("--use", help="spare-use record of the respin")
    parser.add_argument("--table", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--target", default="spare-map")
    arguments = parser.parse_args()
    try:
        if bool(arguments.respin) != bool(arguments.use):
            raise Failure("the respin database and its spare-use record go together")
        base = read_dump(arguments.base)
        respin = read_dump(arguments.respin) if arguments.respin else None
        record = read_record(arguments.use) if arguments.use else {}
        if respin:
            problems, _ = check_respin(base, respin, record)
            if problems:
                for problem in problems:
                    print(f"FAIL {problem}")
                plural = "s" if len(problems) > 1 else ""
                raise Failure(f"{len(problems)} problem{plural} in the respin or its record, no map written")
        write_table(arguments.table, arguments.picture, base, respin, record, arguments.target)
        write_picture(arguments.picture, base, record, arguments.width)
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        return 1
    groups = groups_of(base)
    print(f"PASS {len(groups)} groups, {len(base['spares'])} cells, {len(record)} used in the respin; "
          f"{shown(arguments.table)}, {shown(arguments.picture)} ({os.path.getsize(arguments.picture)} bytes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
