#!/usr/bin/env python3
"""Outline and pins of the block's abstract LEF against the table of a released abstract."""

import argparse
import os
import re
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

DESIGN = os.environ.get("DESIGN", "wme")


class LefError(Exception):
    pass


def number(text):
    value = Decimal(text)
    return format(value.normalize(), "f") if value != 0 else "0"


def read_lef(path, design):
    """Die size, pins and obstructions of one macro: {size, pins: {name: {direction, use, shapes}}, obstructions}."""
    path = Path(path)
    if not path.is_file():
        raise LefError(f"missing LEF {path}")
    statements = [s.split() for s in re.sub(r"#[^\n]*", "", path.read_text()).replace(";", " ;\n").splitlines()]
    statements = [words for words in statements if words]
    macro = None
    pin = None
    section = None
    layer = None
    for words in statements:
        key = words[0]
        if macro is None:
            if key == "MACRO" and len(words) > 1 and words[1] == design:
                macro = {"size": None, "pins": {}, "obstructions": []}
            continue
        if key == "END" and len(words) > 1 and words[1] == design and pin is None:
            break
        if pin is not None:
            if key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif key == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON", "PATH", "VIA"):
                if key == "VIA" or layer is None:
                    raise LefError(f"pin {pin}: {' '.join(words)} is not read by this script")
                coordinates = [number(word) for word in words[1:] if word != ";"]
                macro["pins"][pin]["shapes"].append(" ".join([layer, key.lower(), *coordinates]))
            continue
        if section == "OBS":
            if key == "END":
                section = None
            elif key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                coordinates = [number(word) for word in words[1:] if word != ";"]
                macro["obstructions"].append((layer, key.lower(), coordinates))
            continue
        if key == "SIZE":
            macro["size"] = (number(words[1]), number(words[3]))
        elif key == "PIN":
            pin = words[1]
            layer = None
            if pin in macro["pins"]:
                raise LefError(f"pin {pin} is listed twice")
            macro["pins"][pin] = {"direction": "-", "use": "-", "shapes": []}
        elif key == "OBS":
            section = "OBS"
            layer = None
    if macro is None:
        raise LefError(f"{path} has no macro {design}")
    if macro["size"] is None or not macro["pins"]:
        raise LefError(f"macro {design} in {path} has no size or no pins")
    return macro


# Table: one row per die, pin shape and obstruction, columns separated by blanks
def table_rows(macro, design):
    rows = [f"size {design} {macro['size'][0]} {macro['size'][1]}"]
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        for shape in sorted(pin["shapes"]):
            rows.append(f"pin {name} {pin['direction']} {pin['use']} {shape}")
    for layer, kind, coordinates in macro["obstructions"]:
        rows.append(f"obstruction {layer} {kind} {' '.join(coordinates)}")
    return rows


def read_table(path, design):
    path = Path(path)
    if not path.is_file():
        raise LefError(f"missing table {path}")
    macro = {"size": None, "pins": {}, "obstructions": []}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "size" and len(words) == 4 and words[1] == design:
            macro["size"] = (words[2], words[3])
        elif words[0] == "pin" and len(words) >= 7:
            pin = macro["pins"].setdefault(words[1], {"direction": words[2], "use": words[3], "shapes": []})
            pin["shapes"].append(" ".join(words[4:]))
        elif words[0] == "obstruction" and len(words) >= 4:
            macro["obstructions"].append((words[1], words[2], words[3:]))
        else:
            raise LefError(f"{path}: unreadable row '{line}'")
    if macro["size"] is None or not macro["pins"]:
        raise LefError(f"{path} holds no size of {design} or no pins")
    return macro


def inside(inner, outer):
    x1, y1, x2, y2 = (Decimal(value) for value in inner)
    a1, b1, a2, b2 = (Decimal(value) for value in outer)
    return a1 <= x1 and b1 <= y1 and x2 <= a2 and y2 <= b2


# Differences, one line each
# Pins must match in name, direction, use, layer and every shape. An obstruction may shrink but
# must not reach beyond the released one on its layer, since the chip routes over the rest.
def differences(released, current):
    found = []
    if released["size"] != current["size"]:
        found.append("die {} x {} um in the table, {} x {} um in the LEF".format(*released["size"], *current["size"]))
    for name in sorted(set(released["pins"]) - set(current["pins"])):
        found.append(f"pin {name} is missing from the LEF")
    for name in sorted(set(current["pins"]) - set(released["pins"])):
        found.append(f"pin {name} is not in the table")
    for name in sorted(set(released["pins"]) & set(current["pins"])):
        old = released["pins"][name]
        new = current["pins"][name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                found.append(f"pin {name} {field} {old[field]} in the table, {new[field]} in the LEF")
        if sorted(old["shapes"]) != sorted(new["shapes"]):
            found.append(f"pin {name} shapes {'; '.join(sorted(old['shapes']))} in the table, "
                         f"{'; '.join(sorted(new['shapes']))} in the LEF")
    for layer, kind, coordinates in current["obstructions"]:
        if kind != "rect" or not any(
                old_layer == layer and old_kind == "rect" and inside(coordinates, old_coordinates)
                for old_layer, old_kind, old_coordinates in released["obstructions"]):
            found.append(f"obstruction on {layer} {kind} {' '.join(coordinates)} reaches beyond the table's")
    return found


def compare(table, lef, design):
    released = read_table(table, design)
    current = read_lef(lef, design)
    found = differences(released, current)
    for line in found:
        print(f"FAIL {line}")
    if found:
        print(f"lef_compare: FAIL, {len(found)} differences of {lef} from {table}")
        return 1
    print(f"lef_compare: PASS, {lef} matches {table}: die {current['size'][0]} x {current['size'][1]} um, "
          f"{len(current['pins'])} pins, {sum(len(pin['shapes']) for pin in current['pins'].values())} pin shapes")
    return 0


def write_table(lef, table, design, source):
    macro = read_lef(lef, design)
    rows = table_rows(macro, design)
    header = [f"# {source}",
              "# size DESIGN WIDTH HEIGHT; pin NAME DIRECTION USE LAYER SHAPE COORDINATES; obstruction LAYER SHAPE "
              "COORDINATES (um)"]
    Path(table).write_text("\n".join(header + rows) + "\n")
    print(f"wrote {table}: {len(macro['pins'])} pins, {len(rows)} rows")
    return 0


# Self-test
# Copies of the LEF with one pin moved by two tracks along its edge, one pin renamed and the die
# widened by one track must each be rejected with that difference named. A missing LEF and a LEF
# without the macro must stop the script.
def shift_rect(line, dx, dy):
    words = line.split()
    values = [Decimal(word) for word in words[1:5]]
    moved = [values[0] + dx, values[1] + dy, values[2] + dx, values[3] + dy]
    return re.sub(r"RECT.*;", "RECT " + " ".join(str(value) for value in moved) + " ;", line)


def broken_copies(text, design):
    macro_start = text.index(f"MACRO {design}")
    signal = [match for match in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text[macro_start:], re.M | re.S)
              if re.search(r"USE SIGNAL", match.group(2))]
    if len(signal) < 2:
        raise LefError("fewer than two signal pins to break")
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    width, height = Decimal(size.group(1)), Decimal(size.group(2))

    moved_pin = signal[0].group(1)
    block = signal[0].group(0)
    first_rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", block)
    y1, y2 = Decimal(first_rect.group(2)), Decimal(first_rect.group(4))
    dx, dy = (Decimal("0.96"), Decimal(0)) if y1 <= 0 or y2 >= height else (Decimal(0), Decimal("0.84"))
    moved_block = re.sub(r"^\s*RECT .*;\s*$", lambda match: shift_rect(match.group(0), dx, dy), block, flags=re.M)
    start = macro_start + signal[0].start()
    moved = text[:start] + moved_block + text[start + len(block):]

    renamed_pin = signal[1].group(1)
    new_name = renamed_pin + "_renamed"
    block = signal[1].group(0)
    renamed_block = re.sub(rf"^(\s*(PIN|END) ){re.escape(renamed_pin)}(\s*)$", rf"\g<1>{new_name}\3", block, flags=re.M)
    start = macro_start + signal[1].start()
    renamed = text[:start] + renamed_block + text[start + len(block):]

    wider = text[:size.start()] + f"SIZE {width + Decimal('0.48')} BY {height} ;" + text[size.end():]
    other = text.replace(f"MACRO {design}", f"MACRO {design}_other").replace(f"END {design}", f"END {design}_other")
    return [
        ("moved", moved, 1, [f"FAIL pin {moved_pin} shapes"]),
        ("renamed", renamed, 1, [f"FAIL pin {renamed_pin} is missing", f"FAIL pin {new_name} is not in the table"]),
        ("die", wider, 1, ["FAIL die "]),
        ("other", other, 2, [f"has no macro {design}"]),
    ]


def self_test(table, lef, scratch, design):
    scratch = Path(scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    if not Path(lef).is_file():
        raise LefError(f"missing LEF {lef}")
    cases = broken_copies(Path(lef).read_text(), design)
    cases.append(("missing", None, 2, ["missing LEF"]))
    failures = 0
    for name, text, wanted_code, wanted_lines in cases:
        path = scratch / f"{name}.lef"
        path.unlink(missing_ok=True)
        if text is not None:
            path.write_text(text)
        run = subprocess.run([sys.executable, __file__, "compare", str(table), str(path), "--design", design],
                             capture_output=True, text=True)
        output = run.stdout + run.stderr
        (scratch / f"{name}.log").write_text(output)
        missing = [line for line in wanted_lines if line not in output]
        if run.returncode != wanted_code or missing:
            print(f"FAIL self-test: {name} ended with {run.returncode}, not {wanted_code}, "
                  f"or without {missing} (see {scratch / name}.log)")
            failures += 1
        else:
            found = [line for line in output.splitlines() if any(line.startswith(w) or w in line for w in wanted_lines)]
            print(f"PASS self-test: {name} rejected ({found[0][:110]})")
    if failures:
        print(f"lef_compare self-test: {failures} failures")
        return 1
    print("lef_compare self-test: the comparison rejected every broken copy")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=DESIGN)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="write the table of a LEF")
    table.add_argument("lef")
    table.add_argument("table")
    table.add_argument("--source", required=True, help="header line: which script wrote it from which build")
    check = commands.add_parser("compare", help="compare a LEF with a table")
    check.add_argument("table")
    check.add_argument("lef")
    check.add_argument("--design", default=argparse.SUPPRESS)
    test = commands.add_parser("self-test", help="broken copies of a LEF must fail the comparison")
    test.add_argument("table")
    test.add_argument("lef")
    test.add_argument("scratch")
    options = parser.parse_args()
    try:
        if options.command == "table":
            return write_table(options.lef, options.table, options.design, options.source)
        if options.command == "compare":
            return compare(options.table, options.lef, options.design)
        return self_test(options.table, options.lef, options.scratch, options.design)
    except LefError as error:
        print(f"ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
