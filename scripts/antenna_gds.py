#!/usr/bin/env python3
"""Antenna ratios on the final GDS, with the metal and gates inside the SRAMs counted."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# Cumulative metal steps of the kit's deck and the property that holds each one's ratio
METAL_STEPS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
METAL_LIMIT = 200.0

# The stricter deck's ratio is an upper bound: up to this much over the limit may stand, and is
# listed. Anything else that the deck reports is a miss.
METAL_STANDING = 220.0

# The kit's deck counts a diode on a net from the lowest metal. These edits count it only from the
# metal that joins it to the gate, as the process does while the wafer is built.
DECK_EDITS = [
    ("s/area(d) > 0.16 ? 1 : 0/0/", "area(d) > 0.16 ? 1 : 0", 1),
    ('s/{ var =>/{ "d" => diode, var =>/', "{ var =>", 1),
    ("s/area(#{var})/area(d) > 0.16 ? 0 : &/", "area(#{var})", 1),
]


class AntennaError(Exception):
    pass


def strict_deck(kit_deck, path):
    text = kit_deck.read_text()
    for _, pattern, count in DECK_EDITS:
        if text.count(pattern) != count:
            raise AntennaError(f"{kit_deck}: expected {count} of '{pattern}', found {text.count(pattern)}")
    script_dir = f"script_dir = '{kit_deck.parent}'"
    command = ["sed"]
    for edit, _, _ in DECK_EDITS:
        command += ["-e", edit]
    command += ["-e", f"s|^ *script_dir = .*|  {script_dir}|", str(kit_deck)]
    result = subprocess.run(command, capture_output=True, text=True, check=True)
    deck = result.stdout
    if "has_diode', 0)" not in deck or deck.count('"d" => diode') != 1 or script_dir not in deck:
        raise AntennaError("the stricter deck did not take every edit")
    path.write_text(deck)


def read_report(path):
    if not path.is_file():
        raise AntennaError(f"missing report {path}")
    root = ElementTree.parse(path).getroot()
    categories = {element.findtext("name") for element in root.iter("category")}
    missing = [f"Ant.b_{step}" for step in METAL_STEPS if f"Ant.b_{step}" not in categories]
    if missing:
        raise AntennaError(f"{path}: the deck did not reach {', '.join(missing)}")
    items = []
    for item in root.find("items").iter("item"):
        category = item.findtext("category").strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text.split(": ", 1)[1]
        if polygon is None:
            raise AntennaError(f"{path}: an item of {category} has no shape")
        items.append((category, polygon, values))
    return items


def centre(polygon):
    points = [tuple(float(number) for number in point.split(",")) for point in polygon.strip("()").split(";")]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def judge(items):
    lines = []
    misses = 0
    standing = 0
    for category, polygon, values in sorted(items):
        x, y = centre(polygon)
        step = category.removeprefix("Ant.b_")
        if category.startswith("Ant.b_") and step in METAL_STEPS:
            ratio = values.get(METAL_STEPS[step])
            if ratio is None:
                raise AntennaError(f"an item of {category} has no ratio {METAL_STEPS[step]}")
            if ratio > METAL_STANDING:
                verdict = "miss"
                misses += 1
            else:
                verdict = "stands"
                standing += 1
            lines.append(f"{verdict:6} {category:18} ratio {ratio:8.1f} against {METAL_LIMIT:.0f}  gate at {x:.2f} {y:.2f}")
        else:
            misses += 1
            lines.append(f"miss   {category:18} gate at {x:.2f} {y:.2f}")
    return lines, misses, standing


def run(args):
    # KLayout takes a relative report path from the GDS's folder
    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    kit_deck = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not kit_deck.is_file():
        raise AntennaError(f"missing the kit's antenna deck {kit_deck}")
    if not Path(args.gds).is_file():
        raise AntennaError(f"missing GDS {args.gds}")
    if shutil.which("klayout") is None:
        raise AntennaError("klayout is not on the PATH")
    deck = out_dir / "antenna_strict.drc"
    strict_deck(kit_deck, deck)
    report = out_dir / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    with open(out_dir / "antenna.log", "w") as log:
        result = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}", "-rd",
                                 f"topcell={args.top}", "-rd", f"report={report}", "-rd", f"threads={args.threads}"],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise AntennaError(f"klayout ended with {result.returncode}, see {out_dir / 'antenna.log'}")
    return read_report(report)


def self_test():
    """A planted report with the ratio of the 1.6 layout's A_ADDR[6] must fail, and a missing one must stop."""
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "planted.lyrdb"
        categories = "".join(f"<category><name>Ant.b_{step}</name></category>" for step in METAL_STEPS)
        path.write_text(
            "<report-database><categories>" + categories + "</categories><items><item>"
            "<category>'Ant.b_Metal4'</category><values><value>polygon: (0,0;0,1;1,1;1,0)</value>"
            "<value>[#sum_m1_m4] float: 262</value></values></item></items></report-database>")
        _, misses, _ = judge(read_report(path))
        if misses != 1:
            print("FAIL self-test: a ratio of 262 on Metal4 passed")
            failures += 1
        else:
            print("PASS self-test: a ratio of 262 on Metal4 is a miss")
        try:
            read_report(Path(folder) / "absent.lyrdb")
            print("FAIL self-test: a missing report passed")
            failures += 1
        except AntennaError as error:
            print(f"PASS self-test: a missing report stops the check ({error})")
        path.write_text("<report-database><categories></categories><items></items></report-database>")
        try:
            read_report(path)
            print("FAIL self-test: a report without the metal steps passed")
            failures += 1
        except AntennaError as error:
            print(f"PASS self-test: a cut-short report stops the check ({error})")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds")
    parser.add_argument("--top", default="wme")
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="judge an existing report instead of running the deck")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            failures = self_test()
            print(f"antenna self-test: {failures} failures")
            return 1 if failures else 0
        if args.report:
            items = read_report(Path(args.report))
        else:
            if not args.gds or not args.out:
                raise AntennaError("--gds and --out are needed")
            items = run(args)
        lines, misses, standing = judge(items)
    except (AntennaError, ElementTree.ParseError, subprocess.CalledProcessError) as error:
        print(f"FAIL antenna on the GDS: {error}")
        return 1
    for line in lines:
        print(line)
    verdict = "PASS" if misses == 0 else "FAIL"
    print(f"{verdict} antenna on the GDS: {misses} misses over a ratio of {METAL_STANDING:.0f}, "
          f"{standing} between {METAL_LIMIT:.0f} and {METAL_STANDING:.0f}")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
