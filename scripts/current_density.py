#!/usr/bin/env python3
"""DC current density of the supply grid against the kit's limits."""

import argparse
import csv
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BLOCKS = {"LAYER", "VIA", "VIARULE", "END", "MACRO", "SITE", "UNITS", "PROPERTYDEFINITIONS",
          "NONDEFAULTRULE", "PIN", "PORT", "OBS"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
BUCKET = 20000


class CheckError(Exception):
    pass


def lef_statements(text):
    pending = []
    for line in text.splitlines():
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        words[0] = words[0].upper()
        if not pending and ";" not in words and words[0] in BLOCKS:
            yield True, words
            continue
        pending.extend(words)
        while ";" in pending:
            end = pending.index(";")
            yield False, pending[:end]
            pending = pending[end + 1:]


# Technology LEF
def read_lef(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the technology LEF: {error}")

    layers = {}
    order = []
    vias = {}
    block = None
    widths = None
    for header, words in lef_statements(text):
        if not words:
            continue
        if block is None:
            if not header:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                block = {"kind": "layer", "name": words[1], "type": None, "width": None, "limit": None}
            elif words[0] == "VIA" and len(words) >= 2:
                block = {"kind": "via", "name": words[1], "layer": None, "cut": None, "cuts": 0, "rule": {}}
            elif words[0] != "END":
                block = {"kind": "other", "name": words[1] if len(words) > 1 else words[0]}
            continue
        if header and words[0] == "END" and words[1:2] == [block["name"]]:
            if block["kind"] == "layer":
                layers[block["name"]] = block
                order.append(block["name"])
            elif block["kind"] == "via":
                vias[block["name"]] = block
            block = None
            continue

        if block["kind"] == "layer":
            if words[0] == "TYPE":
                block["type"] = words[1]
            elif words[0] == "WIDTH" and len(words) == 2:
                block["width"] = float(words[1])
            elif words[0] == "DCCURRENTDENSITY":
                if words[1].upper() != "AVERAGE" or len(words) < 3:
                    raise CheckError(f"{block['name']}: unexpected DCCURRENTDENSITY {' '.join(words[1:])}")
                if len(words) == 3:
                    block["limit"] = float(words[2])
                elif words[2].upper() == "WIDTH":
                    widths = [float(value) for value in words[3:]]
                else:
                    raise CheckError(f"{block['name']}: a DCCURRENTDENSITY {words[2]} table is not handled")
            elif words[0] == "TABLEENTRIES" and widths is not None:
                values = [float(value) for value in words[1:]]
                if len(values) != len(widths):
                    raise CheckError(f"{block['name']}: the DCCURRENTDENSITY table sizes differ")
                block["limit"] = list(zip(widths, values))
                widths = None
        elif block["kind"] == "via":
            if words[0] == "LAYER":
                block["layer"] = words[1]
            elif words[0] in ("RECT", "POLYGON") and layers.get(block["layer"], {}).get("type") == "CUT":
                block["cut"] = block["layer"]
                block["cuts"] += 1
            elif words[0] in ("LAYERS", "ROWCOL"):
                block["rule"][words[0]] = words[1:]

    if not order:
        raise CheckError(f"no LAYER found in {path}")
    cuts = {}
    for name, via in vias.items():
        if "LAYERS" in via["rule"]:
            rows, columns = (int(value) for value in via["rule"].get("ROWCOL", ["1", "1"]))
            cuts[name] = (via["rule"]["LAYERS"][1], rows * columns)
        elif via["cuts"]:
            cuts[name] = (via["cut"], via["cuts"])
    return layers, order, cuts


def metal_limit(layer, width):
    limit = layer["limit"]
    if isinstance(limit, float):
        return limit * width
    # Between two table widths the smaller density is taken
    below = [value for table_width, value in limit if table_width <= width] or [limit[0][1]]
    above = [value for table_width, value in limit if table_width > width] or [below[-1]]
    return min(below[-1], above[0]) * width


# Supply wiring from the layout DEF
def def_sections(path):
    section = None
    buffer = []
    try:
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if section is None:
                    words = stripped.split()
                    if words[:1] == ["UNITS"]:
                        yield "UNITS", words
                    elif words[:1] in (["VIAS"], ["SPECIALNETS"]):
                        section = words[0]
                    continue
                if stripped == f"END {section}":
                    section = None
                    continue
                buffer.append(stripped)
                if stripped.endswith(";"):
                    yield section, " ".join(buffer).rstrip(";").split()
                    buffer = []
    except OSError as error:
        raise CheckError(f"cannot read the layout DEF: {error}")


def read_def(path, layers, lef_vias):
    units = None
    via_cuts = dict(lef_vias)
    nets = {}
    for section, words in def_sections(path):
        if section == "UNITS":
            units = int(words[3])
        elif section == "VIAS":
            via_cuts[words[1]] = def_via(words, layers)
        else:
            name, use, rects, vias = special_net(words, via_cuts, layers)
            if use in ("POWER", "GROUND"):
                nets[name] = (rects, vias)
    if units is None:
        raise CheckError(f"no UNITS DISTANCE in {path}")
    if not nets:
        raise CheckError(f"no supply net (USE POWER or GROUND) in the SPECIALNETS of {path}")
    return units, nets


def def_via(words, layers):
    name = words[1]
    fields = {}
    cut_rects = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        key = words[index + 1]
        index += 2
        values = []
        while index < len(words) and words[index] != "+":
            values.append(words[index])
            index += 1
        fields[key] = values
        if key in ("RECT", "POLYGON") and layers.get(values[0], {}).get("type") == "CUT":
            cut_rects.append(values[0])
    if "PATTERN" in fields:
        raise CheckError(f"via {name}: + PATTERN is not handled")
    if "LAYERS" in fields:
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        return fields["LAYERS"][1], rows * columns
    if not cut_rects:
        raise CheckError(f"via {name}: no cut found")
    return cut_rects[0], len(cut_rects)


def special_net(words, via_cuts, layers):
    name = words[1]
    use = None
    rects = {}
    vias = {}
    index = 2
    layer = width = None
    point = None

    def take_point(at):
        nonlocal point
        close = words.index(")", at)
        values = words[at + 1:close]
        x = point[0] if values[0] == "*" else int(values[0])
        y = point[1] if values[1] == "*" else int(values[1])
        return (x, y), close + 1

    def add_via(via_name, at, repeat=(1, 1, 0, 0)):
        if via_name not in via_cuts:
            raise CheckError(f"{name}: via {via_name} is defined in neither the DEF nor the LEF")
        cut_layer, cuts = via_cuts[via_name]
        columns, rows, step_x, step_y = repeat
        for column in range(columns):
            for row in range(rows):
                key = (cut_layer, at[0] + column * step_x, at[1] + row * step_y)
                vias[key] = max(vias.get(key, 0), cuts)

    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            index += 2
            if keyword == "USE":
                use = words[index]
                index += 1
            elif keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if keyword == "SHIELD":
                    index += 1
                layer, width = words[index], int(words[index + 1])
                index += 2
                point = None
            elif keyword in ("SHAPE", "STYLE", "MASK"):
                index += 1
            elif keyword == "RECT":
                layer_name = words[index]
                first, index = take_point(index + 1)
                second, index = take_point(index)
                box = (min(first[0], second[0]), min(first[1], second[1]),
                       max(first[0], second[0]), max(first[1], second[1]))
                rects.setdefault(layer_name, []).append(box + (min(box[2] - box[0], box[3] - box[1]),))
            elif keyword == "VIA":
                via_name = words[index]
                index += 1
                if words[index] != "(":
                    index += 1
                while index < len(words) and words[index] == "(":
                    point, index = take_point(index)
                    add_via(via_name, point)
            elif keyword == "POLYGON":
                raise CheckError(f"{name}: POLYGON special wiring is not handled")
            else:
                layer = None
            continue
        if word == "NEW":
            layer, width = words[index + 1], int(words[index + 2])
            index += 3
            point = None
            continue
        if word == "(" and layer is not None:
            previous = point
            point, index = take_point(index)
            if previous is not None and width > 0:
                if previous[0] != point[0] and previous[1] != point[1]:
                    raise CheckError(f"{name}: diagonal special wire on {layer}")
                half = width // 2
                if previous[1] == point[1]:
                    box = (min(previous[0], point[0]), point[1] - half, max(previous[0], point[0]), point[1] + half)
                else:
                    box = (point[0] - half, min(previous[1], point[1]), point[0] + half, max(previous[1], point[1]))
                rects.setdefault(layer, []).append(box + (width,))
            continue
        if layer is not None and point is not None and word not in ("(", ")") and word not in ORIENTATIONS:
            repeat = (1, 1, 0, 0)
            if words[index + 1:index + 2] == ["DO"]:
                repeat = (int(words[index + 2]), int(words[index + 4]), int(words[index + 6]), int(words[index + 7]))
                add_via(word, point, repeat)
                index += 8
            else:
                add_via(word, point)
                index += 1
            continue
        index += 1

    return name, use, rects, vias


def bucket_rects(rects):
    index = {}
    for layer, boxes in rects.items():
        grid = index.setdefault(layer, {})
        for box in boxes:
            for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                    grid.setdefault((column, row), []).append(box)
    return index


def wire_width(grid, first, second):
    best = None
    for box in grid.get((first[0] // BUCKET, first[1] // BUCKET), ()):
        if all(box[0] - 1 <= point[0] <= box[2] + 1 and box[1] - 1 <= point[1] <= box[3] + 1
               for point in (first, second)):
            if best is None or box[4] < best:
                best = box[4]
    return best


def finished_rows(log):
    if not log.is_file():
        raise CheckError(f"{log} is missing, so the current file may be incomplete")
    found = re.search(r"Number of resistors:\s*(\d+)", log.read_text())
    if not found:
        raise CheckError(f"{log} has no EM summary, so the analysis did not finish")
    return int(found.group(1))


# One net's current file
def check_net(path, net, layers, order, units, rects, vias):
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    cut_between = {}
    for lower, upper in zip(routing, routing[1:]):
        between = [name for name in order[order.index(lower) + 1:order.index(upper)] if layers[name]["type"] == "CUT"]
        if len(between) == 1:
            cut_between[(lower, upper)] = cut_between[(upper, lower)] = between[0]

    grids = bucket_rects(rects)
    results = {}
    guessed_widths = 0
    guessed_cuts = 0
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != HEADER:
            raise CheckError(f"{path}: the header is not {','.join(HEADER)}")
        for line_number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError("expected 7 fields")
                first_layer, second_layer = row[0], row[3]
                first = (round(float(row[1]) * units), round(float(row[2]) * units))
                second = (round(float(row[4]) * units), round(float(row[5]) * units))
                current = abs(float(row[6])) * 1000.0
                if not math.isfinite(current):
                    raise ValueError("current is not finite")
            except ValueError as error:
                raise CheckError(f"{path}:{line_number}: cannot parse {','.join(row)} ({error})")
            rows += 1

            # The current file gives no width. A wire row takes the narrowest special wire of the
            # net that holds both its ends, else the layer's minimum width (cell and macro pins),
            # and a via row with no via at either end counts as one cut, so a ratio can only err high.
            if first_layer == second_layer:
                layer = layers.get(first_layer)
                if layer is None or layer["type"] != "ROUTING" or layer["limit"] is None:
                    raise CheckError(f"{path}:{line_number}: no current limit for {first_layer} in the LEF")
                width = wire_width(grids.get(first_layer, {}), first, second)
                if width is None:
                    if layer["width"] is None:
                        raise CheckError(f"{first_layer} has no WIDTH in the LEF")
                    guessed_widths += 1
                    width = round(layer["width"] * units)
                limit = metal_limit(layer, width / units)
                key, size = first_layer, f"{width / units:.2f} um"
            else:
                cut_name = cut_between.get((first_layer, second_layer))
                if cut_name is None or layers[cut_name]["limit"] is None:
                    raise CheckError(f"{path}:{line_number}: no current limit for the via {first_layer} to {second_layer}")
                if not isinstance(layers[cut_name]["limit"], float):
                    raise CheckError(f"{cut_name}: a table limit on a cut layer is not handled")
                # The grid analysis can merge a via's node on one side into a node nearby
                found = [vias[(cut_name, *point)] for point in (first, second) if (cut_name, *point) in vias]
                if found:
                    cuts = min(found)
                else:
                    guessed_cuts += 1
                    cuts = 1
                limit = layers[cut_name]["limit"] * cuts
                key, size = cut_name, f"{cuts} cut" + ("s" if cuts > 1 else "")

            ratio = current / limit
            entry = results.setdefault(key, {"rows": 0, "over": 0, "ratio": -1.0})
            entry["rows"] += 1
            if ratio > 1.0:
                entry["over"] += 1
            if ratio > entry["ratio"]:
                entry.update(ratio=ratio, current=current, limit=limit, size=size,
                             where=f"({row[1]}, {row[2]})" + ("" if first == second else f" to ({row[4]}, {row[5]})"))

    if rows == 0:
        raise CheckError(f"{path} holds no rows")
    expected = finished_rows(path.with_name(f"{net}.log"))
    if rows != expected:
        raise CheckError(f"{path} has {rows} rows, and the analysis reported {expected} resistors")
    return results, guessed_widths, guessed_cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_folder", nargs="?", default=str(ROOT / "build/signoff/cre/ir"))
    parser.add_argument("--lef", help="technology LEF (default: the kit's sg13g2_tech.lef)")
    parser.add_argument("--def", dest="layout", help="routed DEF (default: layout/final.def beside the ir folder)")
    arguments = parser.parse_args()

    try:
        folder = Path(arguments.ir_folder)
        if not folder.is_dir():
            raise CheckError(f"no ir folder at {folder}")
        if arguments.lef:
            lef = Path(arguments.lef)
        elif os.environ.get("PDK_ROOT"):
            lef = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
        else:
            raise CheckError("PDK_ROOT is not set and no --lef was given")
        layout = Path(arguments.layout) if arguments.layout else folder.parent / "layout" / "final.def"

        # The LEF states no temperature for these limits. The SG13G2 process specification
        # (Maximum Current Densities) gives the same figures for 11 years at 105 C, per um of
        # width on metals and per via on cuts, which is how they are read here.
        layers, order, lef_vias = read_lef(lef)
        units, nets = read_def(layout, layers, lef_vias)

        files = {path.name[:-len(".current.csv")]: path for path in folder.glob("*.current.csv")}
        if not files:
            raise CheckError(f"no *.current.csv in {folder}")
        missing = sorted(set(nets) - set(files))
        if missing:
            raise CheckError(f"no current file for supply net {', '.join(missing)} in {folder}")
        strangers = sorted(set(files) - set(nets))
        if strangers:
            raise CheckError(f"{', '.join(strangers)} is not a supply net of {layout}")

        print(f"{'net':<5} {'layer':<10} {'rows':>7} {'worst':>7} {'mA':>9} {'limit mA':>9} {'size':>9} {'over':>5}  location (um)")
        worst = {}
        notes = []
        failed = False
        for net in sorted(nets):
            results, guessed_widths, guessed_cuts = check_net(files[net], net, layers, order, units, *nets[net])
            for key in sorted(results, key=order.index):
                entry = results[key]
                print(f"{net:<5} {key:<10} {entry['rows']:>7} {entry['ratio']:>7.3f} {entry['current']:>9.4f} "
                      f"{entry['limit']:>9.3f} {entry['size']:>9} {entry['over']:>5}  {entry['where']}")
                failed |= entry["over"] > 0
                if entry["ratio"] > worst.get(net, ("", -1.0))[1]:
                    worst[net] = (key, entry["ratio"], entry["where"])
            notes.append(f"{net}: {guessed_widths} wire rows on no special wire taken at the minimum width, "
                         f"{guessed_cuts} via rows with no via at either end taken as one cut")

        print()
        for net, (key, ratio, where) in sorted(worst.items()):
            print(f"{net} worst {ratio:.3f} of its limit, on {key} at {where}")
        for note in notes:
            print(f"note: {note}")
    except CheckError as error:
        print(f"error: {error}")
        print("CURRENT DENSITY FAIL")
        return 1
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        print("CURRENT DENSITY FAIL")
        return 1

    print("CURRENT DENSITY FAIL" if failed else "CURRENT DENSITY PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
