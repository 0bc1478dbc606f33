#!/usr/bin/env python3
"""One-page hand-off summary (doc/summary.rst): derated timing, clock-trunk compliance, utilisation and clocks."""

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = os.environ.get("DESIGN", "wme")
OUT_DIR = Path(os.environ.get("OUT_DIR", f"build/{DESIGN}"))
SETUP_KINDS = ("setup", "output_setup", "recovery", "gating_setup")
HOLD_KINDS = ("hold", "output_hold", "removal", "gating_hold")
CORNER_ORDER = ("slow", "typ", "fast")


class SummaryError(Exception):
    pass


def read(path, what):
    if not path.is_file():
        raise SummaryError(f"missing {what}: {path}")
    return path.read_text()


def stamp(path):
    return datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def corner_rank(corner):
    return next((i for i, word in enumerate(CORNER_ORDER) if corner.startswith(word)), len(CORNER_ORDER))


def modes():
    path = ROOT / f"signoff/{DESIGN}.toml"
    config = tomllib.loads(read(path, "sign-off configuration"))
    included = config.get("include", [])
    names = [mode["name"] for mode in config.get("mode", [])]
    for name in [included] if isinstance(included, str) else included:
        names += [mode["name"] for mode in tomllib.loads(read(ROOT / name, "included configuration")).get("mode", [])]
    if not names:
        raise SummaryError(f"signoff/{DESIGN}.toml and the files it includes name no mode")
    return names


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Timing from sign-off
def signoff_usable(report, final_database):
    """Why sign-off's report can't stand for the final database, or None."""
    if report.get("early"):
        return "it is an early run"
    if "slack" not in report.get("checks", {}):
        return "its run left timing out"
    databases = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")}
    if not databases:
        return "it names no database"
    if sha256(final_database) not in databases.values():
        return f"it judged {', '.join(databases)}, which differs from {final_database}"
    return None


def missed_total(text):
    match = re.search(r"endpoints miss, by ([-\d.e+]+) ns in all", text)
    return -float(match[1]) if match else 0.0


def signoff_timing(report, mode_names):
    figures = report.get("figures", {})
    items = report["checks"]["slack"].get("items", [])
    rows = []
    for mode in mode_names:
        corners = sorted({match[1] for name in figures if (match := re.fullmatch(rf"setup_slack_{re.escape(mode)}_(\w+?)_ns", name))},
                         key=corner_rank)
        if not corners:
            raise SummaryError(f"sign-off's report has no setup slack of mode {mode}")
        for corner in corners:
            label = f"{mode}/{corner}"
            totals = {}
            for side, kinds in (("setup", SETUP_KINDS), ("hold", HOLD_KINDS)):
                judged = [item for item in items if item["name"] in {f"{kind}/{label}" for kind in kinds}]
                if f"{side}_slack_{mode}_{corner}_ns" not in figures or not judged:
                    raise SummaryError(f"sign-off's report has no {side} slack of {label}")
                totals[side] = sum(missed_total(item["text"]) for item in judged)
            rows.append((mode, corner, figures[f"setup_slack_{mode}_{corner}_ns"], totals["setup"],
                         figures[f"hold_slack_{mode}_{corner}_ns"], totals["hold"]))
    return rows


def group_slacks(path):
    """Worst slack of each path group in one of sign-off's path reports: {group: ns}."""
    text = read(path, "sign-off path report")
    found = {}
    for group, slack in re.findall(r"^Path Group: (.+?)\n(?:.*\n)*?\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", text, re.M):
        found[group] = min(float(slack), found.get(group, float("inf")))
    if not found:
        raise SummaryError(f"{path} has no path group with a slack")
    return found


def clock_timing(timing_dir, mode_names):
    """Rows of mode, path group, setup WNS at the slow corner and hold WNS at the fast corner."""
    rows = []
    for mode in mode_names:
        corners = {}
        for role in ("slow", "fast"):
            found = sorted((timing_dir / mode).glob(f"{role}*"))
            if len(found) != 1:
                raise SummaryError(f"{timing_dir / mode} holds {len(found)} {role} corners, not one")
            corners[role] = found[0]
        setup = group_slacks(corners["slow"] / "setup.rpt")
        hold = group_slacks(corners["fast"] / "hold.rpt")
        for group in sorted(set(setup) | set(hold), key=lambda name: (name in ("asynchronous", "path delay"), name)):
            rows.append((mode, group, f"{setup[group]:.3f}" if group in setup else "-",
                         f"{hold[group]:.3f}" if group in hold else "-"))
    return rows, corners["slow"].name, corners["fast"].name


# Timing from the flow's final stage
def flow_timing(path, mode_names):
    text = read(path, "final-stage report")
    rows = []
    for mode in mode_names:
        section = re.search(rf"^== mode {re.escape(mode)}, extracted parasitics\n((?:\w+ corner: .*\n)+)", text, re.M)
        if not section:
            raise SummaryError(f"{path} has no timing of mode {mode}")
        for line in section[1].splitlines():
            match = re.fullmatch(r"(\w+) corner: setup WNS (\S+) ns TNS (\S+) ns, hold WNS (\S+) ns TNS (\S+) ns", line)
            if not match:
                raise SummaryError(f"{path}: cannot read '{line}'")
            rows.append((mode, match[1], *map(float, match.group(2, 3, 4, 5))))
    return rows


# Fields of the clock-trunk report (scripts/clock_trunks.tcl). Each one is required, so that a change
# of the report's format stops the summary instead of dropping a figure.
TRUNK_FIELDS = {
    "database": r"^Clock trunks of \S+ in (?P<database>\S+)",
    "layer rule": r"^Trunk nets keep to (?P<layers>.+?) at (?P<widths>[\d.]+(?: and [\d.]+)*) um wide, with a rule of (?P<spacing>[\d.]+) x spacing",
    "verdict": r"^clock_trunks: (?P<verdict>PASS|FAIL), (?P<text>.*)$",
    "trunk net count": r"(?P<nets>\d+) trunk nets",
    "worst pin stub": r"^worst pin(?: stub)?\b[:,]?\s*(?P<stub>.*?(?P<length>[\d.]+) um.*?\bbound\b\D*(?P<bound>[\d.]+) um.*)$",
    "wire table": r"^Trunk wire by layer and width\n(?P<wires>(?:  \S+\s+\S+ um wide\s+\S+ um\n)+)",
    "worst spacing": r"^Worst spacing: (?P<spacing_text>.*)$",
}


def trunk_result(path):
    text = read(path, "clock-trunk report")
    fields = {}
    for name, pattern in TRUNK_FIELDS.items():
        match = re.search(pattern, text, re.M | re.I)
        if not match:
            raise SummaryError(f"{path} has no {name} field, which the summary needs (pattern {pattern!r})")
        fields.update(match.groupdict())
    fields["wires"] = re.findall(r"^  (\S+)\s+(\S+) um wide\s+(\S+) um$", fields["wires"], re.M)
    fields["rule"] = " and ".join(f"{width} um wide on {layer}" for layer, width in
                                  zip(fields["layers"].split(" and "), fields["widths"].split(" and ")))
    return fields


def clock_result(path):
    text = read(path, "clock report")
    usage = re.search(r"^utilisation floorplan (\S+) % final (\S+) %", text, re.M)
    database = re.search(r"^Clocks and utilisation of \S+ in (\S+)", text, re.M)
    rows = [line.split() for line in text.splitlines() if re.match(r"\S+\s+\S+\s+all\s+\d+(\s+-?[\d.]+){4}$", line)]
    if not usage or not database or not rows:
        raise SummaryError(f"{path} has no utilisation or clock rows")
    errors = re.findall(r"^ERROR (.*)$", text, re.M)
    if errors:
        raise SummaryError(f"{path} reports: {errors[0]}")
    return float(usage[1]), float(usage[2]), database[1], rows


def commit():
    try:
        return subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise SummaryError(f"git rev-parse failed: {error}")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def core_mhz():
    """clk_core's frequency from design.json, rounded to whole MHz."""
    design = json.loads(Path("design.json").read_text())
    for clock in design["clocks"]:
        if clock["port"] == "clk_core":
            return round(1000.0 / clock["period_ns"])
    raise SummaryError("design.json names no clk_core clock")


def summary(out_dir, signoff_path, release=""):
    mode_names = modes()
    final_database = out_dir / "6_final.odb"
    if not final_database.is_file():
        raise SummaryError(f"missing final database: {final_database}")

    # Timing source
    reason = None if signoff_path.is_file() else f"{signoff_path} does not exist"
    if reason is None:
        try:
            report = json.loads(signoff_path.read_text())
        except json.JSONDecodeError as error:
            raise SummaryError(f"cannot read {signoff_path}: {error}")
        reason = signoff_usable(report, final_database)
    if reason is None:
        rows = signoff_timing(report, mode_names)
        clock_rows, slow_corner, fast_corner = clock_timing(signoff_path.parent / "timing", mode_names)
        run = f"sign-off run {signoff_path} of {stamp(signoff_path)} (verdict {report.get('verdict', 'unknown')})"
        source = (f"Timing is sign-off's, with parasitics extracted from the final layout, from the {run}.")
    else:
        final_report = out_dir / "reports/6_final.rpt"
        rows = flow_timing(final_report, mode_names)
        clock_rows = []
        if final_report.stat().st_mtime < final_database.stat().st_mtime:
            raise SummaryError(f"{final_report} is older than {final_database}")
        run = f"final stage of the flow ({final_report} of {stamp(final_report)}), without a sign-off run"
        source = (f"Timing is the flow's own, from {final_report} of {stamp(final_report)}, because sign-off's report "
                  f"can't be used ({reason}). The flow times both corners in one session per mode, so its fast corner "
                  "carries the slow corner's late derate, and slack by clock is not given.")

    trunks = trunk_result(out_dir / "reports/clock_trunks.rpt")
    floorplan_usage, final_usage, clock_database, clock_report_rows = clock_result(out_dir / "reports/clock_report.rpt")
    for database, what, name in ((trunks["database"], "clock-trunk", "clock_trunks.rpt"),
                                 (clock_database, "clock", "clock_report.rpt")):
        if Path(database).resolve() != final_database.resolve():
            raise SummaryError(f"the {what} report measured {database}, not {final_database}")
        if (out_dir / "reports" / name).stat().st_mtime < final_database.stat().st_mtime:
            raise SummaryError(f"the {what} report is older than {final_database}")

    title = "Waveform math engine hand-off summary"
    lines = [title, "=" * len(title), ""]
    lines += [f"This page is generated by scripts/summary.py (``make summary``) from the {run}, the clock-trunk "
              f"report and the clock report of the final database {final_database} of {stamp(final_database)}, "
              f"at commit {commit()[:12]}. The block is the waveform math engine on IHP SG13G2 at {core_mhz()} MHz under "
              "the long-life grade" + (f", release {release}." if release else "."), ""]

    lines += ["Derated timing", "--------------", "", source + " The slow corner carries the 6% end-of-life derate on "
              "top of OCV (late cell delay 1.113), and the other corners OCV alone. Setup is judged at the slow corner "
              "and hold at the fast one. Slacks and totals are in ns, and a total of 0 means that no endpoint misses.", ""]
    if clock_rows:
        lines += [f"Worst slack of each mode and clock, setup at {slow_corner} and hold at {fast_corner}. The group "
                  "asynchronous holds the recovery and removal checks of the resets, and path delay the bounded "
                  "crossings and reset inputs.", ""]
        lines += table(("mode", "clock", "setup WNS", "hold WNS"), clock_rows)
        lines += ["", "Every timed corner of each mode:", ""]
    lines += table(("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS"),
                   [(mode, corner, f"{setup:.3f}", f"{setup_total:.3f}", f"{hold:.3f}", f"{hold_total:.3f}")
                    for mode, corner, setup, setup_total, hold, hold_total in rows])
    lines += [""]

    lines += ["Clock trunks", "------------", "",
              f"Every clock net from the root to the last buffer before the registers is a trunk net. It must lie on "
              f"{trunks['layers']}, {trunks['rule']}, with a rule of {trunks['spacing']} x the layer spacing, "
              f"and only its pin stubs may use lower layers. Result: **{trunks['verdict']}**, {trunks['text']}. "
              f"Worst pin stub: {trunks['stub']}. Nearest shape of another net to a trunk shape on Metal4 or Metal5, "
              f"via pads and patches included: {trunks['spacing_text']} (scripts/clock_trunks.tcl, "
              f"{out_dir}/reports/clock_trunks.rpt).", ""]
    lines += table(("layer", "width um", "trunk wire um"), trunks["wires"])
    lines += [""]

    lines += ["Utilisation and clocks", "----------------------", "",
              f"Utilisation is {floorplan_usage:.2f}% at the floorplan and {final_usage:.2f}% in the final database "
              "(standard cells and macros over the core, without fill). Insertion delay is the mean arrival at the "
              "register and macro clock pins in the functional mode, and skew the spread from first to last "
              f"(scripts/clock_report.tcl, {out_dir}/reports/clock_report.rpt).", ""]
    lines += table(("clock", "corner", "pins", "insertion ns", "first ns", "last ns", "skew ns"),
                   [(clock, corner, pins, mean, low, high, skew)
                    for clock, corner, _, pins, low, mean, high, skew in clock_report_rows])
    return "\n".join(lines) + "\n"


# Self-test: each broken copy of the inputs must stop the summary
def self_test(out_dir, signoff_path):
    summary(out_dir, signoff_path)
    failures = 0
    with tempfile.TemporaryDirectory(prefix="summary-bad-", dir=out_dir) as scratch:
        scratch = Path(scratch)

        def copy_inputs(name):
            target = scratch / name
            (target / "reports").mkdir(parents=True)
            (target / "6_final.odb").symlink_to(out_dir.resolve() / "6_final.odb")
            for name in ("6_final.rpt", "clock_trunks.rpt", "clock_report.rpt"):
                if (out_dir / "reports" / name).is_file():
                    shutil.copy(out_dir / "reports" / name, target / "reports" / name)
            return target

        def rewrite(path, pattern, replacement):
            text = path.read_text()
            changed = re.sub(pattern, replacement, text, flags=re.M)
            if changed == text:
                raise SummaryError(f"self-test: nothing to break in {path}")
            path.write_text(changed)

        cases = []
        target = copy_inputs("trunks")
        rewrite(target / "reports/clock_trunks.rpt", r"^clock_trunks: .*$", "")
        cases.append(("a trunk report without its verdict", target, signoff_path))

        target = copy_inputs("stub")
        rewrite(target / "reports/clock_trunks.rpt", r"(?i)^worst pin\b.*$", "")
        cases.append(("a trunk report without its worst pin stub", target, signoff_path))

        if signoff_path.is_file() and signoff_usable(json.loads(signoff_path.read_text()), out_dir / "6_final.odb") is None:
            report = json.loads(signoff_path.read_text())
            dropped = modes()[-1]
            report["figures"] = {name: value for name, value in report["figures"].items() if f"_slack_{dropped}_" not in name}
            broken = scratch / "report.json"
            broken.write_text(json.dumps(report))
            cases.append((f"a sign-off report without mode {dropped}", out_dir, broken))

            # a copy of sign-off's path reports in which one report has lost its path groups
            timing = scratch / "signoff" / "timing"
            for path in (signoff_path.parent / "timing").rglob("*.rpt"):
                copy = timing / path.relative_to(signoff_path.parent / "timing")
                copy.parent.mkdir(parents=True, exist_ok=True)
                copy.symlink_to(path.resolve())
            victim = next(iter(sorted(timing.rglob("hold.rpt"))))
            text = victim.read_text()
            victim.unlink()
            victim.write_text(re.sub(r"^Path Group: .*$", "", text, flags=re.M))
            shutil.copy(signoff_path, scratch / "signoff" / "report.json")
            cases.append((f"sign-off path reports without path groups in {victim.relative_to(timing)}", out_dir,
                          scratch / "signoff" / "report.json"))
        else:
            target = copy_inputs("flow")
            rewrite(target / "reports/6_final.rpt", rf"^== mode {re.escape(modes()[-1])}, extracted parasitics$", "== mode")
            cases.append((f"a final-stage report without mode {modes()[-1]}", target, signoff_path))

        target = copy_inputs("clock")
        (target / "reports/clock_report.rpt").unlink()
        cases.append(("a missing clock report", target, signoff_path))

        for what, folder, report in cases:
            try:
                summary(folder, report)
                print(f"FAIL self-test: the summary accepted {what}")
                failures += 1
            except SummaryError as error:
                print(f"PASS self-test: {what} stops the summary ({error})")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out-dir", type=Path, default=OUT_DIR, help="the flow's build folder")
    parser.add_argument("--signoff", type=Path, default=Path(f"build/signoff/{DESIGN}/report.json"),
                        help="sign-off's report.json")
    parser.add_argument("--output", type=Path, default=Path("doc/summary.rst"))
    parser.add_argument("--release", default="", help="the release that the final database is, for the first line")
    parser.add_argument("--self-test", action="store_true", help="check that broken copies of the inputs stop the summary")
    args = parser.parse_args()
    os.chdir(ROOT)
    try:
        if args.self_test:
            failures = self_test(args.out_dir, args.signoff)
            print(f"summary self-test: {'every broken copy stopped the summary' if not failures else f'{failures} failures'}")
            return 1 if failures else 0
        text = summary(args.out_dir, args.signoff, args.release)
    except SummaryError as error:
        print(f"summary: ERROR {error}", file=sys.stderr)
        return 1
    output = args.output
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(f"summary: {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
