#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# The kit deck clears a gate whose net reaches any diffusion, even when only a
# higher metal joins it. These edits drop the net-wide diode flag and instead
# zero a layer's ratio only when a diffusion is joined at or below that layer.
SUBSTITUTIONS = [
    ("diode flag", "s/area(d) > 0.16 ? 1 : 0/0/"),
    ("diffusion per layer", 's/{ var =>/{ "d" => diode, var =>/'),
    ("ratio guard", "s/area(#{var})/area(d) > 0.16 ? 0 : &/"),
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_RATIOS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_RATIOS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# Cumulative ratio property of every category that carries one
RATIO_OF = {}
for metal, prop in zip(METALS, METAL_RATIOS):
    RATIO_OF["Ant.b_" + metal] = prop
    RATIO_OF["Ant.e_" + metal] = prop
for via, prop in zip(VIAS, VIA_RATIOS):
    RATIO_OF["Ant.d_" + via] = prop
    RATIO_OF["Ant.f_" + via] = prop
RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + sorted(RATIO_OF)

# Ratio that each layer adds on its own
LAYER_RATIOS = [("M1", "m1_ratio"), ("M2", "m2_ratio"), ("M3", "m3_ratio"), ("M4", "m4_ratio"),
                ("M5", "m5_ratio"), ("TM1", "tm1_ratio"), ("TM2", "tm2_ratio")]

SHAPE_VALUE = re.compile(r"^(polygon|box|edge|edge-pair|path|text): \((.*)\)$")
TAGGED_VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
LIMIT = re.compile(r"(?:=|:)\s*(\d+(?:\.\d+)?)\.?\s*$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?")


class CheckError(Exception):
    pass


# STRICT DECK
def build_deck(kit_deck, deck):
    if not os.path.isfile(kit_deck):
        raise CheckError("kit antenna deck %s not found" % kit_deck)
    script_dir = os.path.dirname(kit_deck)
    steps = SUBSTITUTIONS + [("script folder", "s|^ *script_dir = .*|script_dir = '%s'|" % script_dir)]
    with open(kit_deck) as handle:
        text = handle.read()
    notes = []
    for name, expression in steps:
        edited = subprocess.run(["sed", "-e", expression], input=text, capture_output=True, text=True)
        if edited.returncode != 0:
            raise CheckError("sed '%s' failed: %s" % (expression, edited.stderr.strip()))
        changed = sum(1 for old, new in zip(text.splitlines(), edited.stdout.splitlines()) if old != new)
        if changed == 0:
            raise CheckError("sed '%s' (%s) matched nothing in %s" % (expression, name, kit_deck))
        notes.append("%s %d line%s" % (name, changed, "" if changed == 1 else "s"))
        text = edited.stdout
    with open(deck, "w") as handle:
        handle.write(text)
    return notes


# KLAYOUT RUN
def run_klayout(deck, gds, top, report, log, deck_log, timeout):
    if shutil.which("klayout") is None:
        raise CheckError("klayout not found on PATH")
    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + gds, "-rd", "topcell=" + top,
               "-rd", "report=" + report, "-rd", "log=" + deck_log]
    start = time.time()
    with open(log, "w") as output:
        # The run gets its own process group, so that a time-out ends
        # KLayout and nothing else
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError("klayout timed out after %d s (log %s)" % (timeout, log))
    seconds = time.time() - start
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    errors = [line.strip() for line in lines if re.search(r"\bERROR\b|\bError\b", line)]
    if status != 0:
        reason = errors[0] if errors else " | ".join(lines[-3:])
        raise CheckError("klayout exited with %d after %.0f s (log %s): %s" % (status, seconds, log, reason))
    if errors:
        raise CheckError("klayout logged an error (log %s): %s" % (log, errors[0]))
    if not lines or "Executing rule Ant.i" not in lines[-1]:
        raise CheckError("klayout log %s does not end with the last rule" % log)
    return seconds


# REPORT
def parse_point_list(text):
    numbers = [float(value) for value in NUMBER.findall(text)]
    if len(numbers) < 2 or len(numbers) % 2:
        return None
    return list(zip(numbers[0::2], numbers[1::2]))


def parse_trans(text):
    match = re.match(r"^(r0|r90|r180|r270|m0|m45|m90|m135) \*(\S+) (\S+),(\S+)$", text.strip())
    if not match:
        raise CheckError("cannot parse cell reference '%s'" % text)
    code, scale, dx, dy = match.group(1), float(match.group(2)), float(match.group(3)), float(match.group(4))
    return code, scale, dx, dy


def apply_trans(trans, point):
    code, scale, dx, dy = trans
    x, y = point
    rotations = {
        "r0": (x, y), "r90": (-y, x), "r180": (-x, -y), "r270": (y, -x),
        "m0": (x, -y), "m45": (y, x), "m90": (-x, y), "m135": (-y, -x),
    }
    rx, ry = rotations[code]
    return rx * scale + dx, ry * scale + dy


def read_report(report, top):
    if not os.path.isfile(report):
        raise CheckError("report %s was not written" % report)
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CheckError("cannot parse report %s: %s" % (report, error))
    if root.tag != "report-database":
        raise CheckError("%s is not a KLayout report database" % report)

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        if name is None:
            continue
        match = LIMIT.search(description)
        limits[name] = float(match.group(1)) if match else None
    missing = [rule for rule in RULES if rule not in limits]
    if missing:
        raise CheckError("report %s has no category %s" % (report, ", ".join(missing)))

    # Marker locations up to the top cell
    references = {}
    cells = root.find("cells")
    if cells is None:
        raise CheckError("report %s has no cells section" % report)
    for cell in cells.findall("cell"):
        name = cell.findtext("name")
        variant = cell.findtext("variant") or ""
        key = name + (":" + variant if variant else "")
        refs = cell.find("references")
        for ref in refs.findall("ref") if refs is not None else []:
            references.setdefault(key, (ref.findtext("parent"), parse_trans(ref.findtext("trans"))))

    def to_top(cell, point):
        seen = set()
        while cell != top:
            if cell in seen or cell not in references:
                return None
            seen.add(cell)
            cell, trans = references[cell]
            point = apply_trans(trans, point)
        return point

    items_node = root.find("items")
    if items_node is None:
        raise CheckError("report %s has no items section" % report)
    markers = []
    for number, item in enumerate(items_node.findall("item"), 1):
        category = (item.findtext("category") or "").strip().strip("'")
        if category not in limits:
            raise CheckError("item %d has unknown category '%s'" % (number, category))
        cell = (item.findtext("cell") or "").strip()
        multiplicity = int(item.findtext("multiplicity") or "1")
        points = None
        properties = {}
        values = item.find("values")
        for value in values.findall("value") if values is not None else []:
            text = (value.text or "").strip()
            shape = SHAPE_VALUE.match(text)
            tagged = TAGGED_VALUE.match(text)
            if shape and points is None:
                points = parse_point_list(shape.group(2))
            elif tagged:
                try:
                    properties[tagged.group(1)] = float(tagged.group(2))
                except ValueError:
                    raise CheckError("item %d (%s) has a value that cannot be parsed: '%s'" % (number, category, text))
            else:
                raise CheckError("item %d (%s) has a value that cannot be parsed: '%s'" % (number, category, text))
        if points is None:
            raise CheckError("item %d (%s) has no shape" % (number, category))
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        prop = RATIO_OF.get(category)
        if prop is not None and prop not in properties:
            raise CheckError("item %d (%s) carries no %s" % (number, category, prop))
        markers.append({
            "category": category,
            "cell": cell,
            "multiplicity": multiplicity,
            "centre": centre,
            "top": to_top(cell, centre),
            "ratio": properties.get(prop) if prop else None,
            "gate_key": (cell, tuple(points)),
            "layers": [(label, properties.get(name, 0.0)) for label, name in LAYER_RATIOS],
            "net_key": (cell, tuple(sorted((name, round(value, 6)) for name, value in properties.items()
                                           if name.endswith("_ratio") and name != "has_diode"))),
        })
    return limits, markers


def where(marker, top):
    x, y = marker["centre"]
    text = "%.2f,%.2f in %s" % (x, y, marker["cell"])
    if marker["top"] is not None and marker["cell"] != top:
        text += " (%.2f,%.2f in the top)" % marker["top"]
    if marker["multiplicity"] > 1:
        text += " x%d" % marker["multiplicity"]
    return text


# SUMMARY
def summarize(limits, markers, top, allowed):
    limit = limits["Ant.b_Metal1"]
    if limit is None:
        raise CheckError("report gives no limit for Ant.b_Metal1")
    scale = allowed / limit
    lines = []
    failures = []
    for marker in markers:
        rule_limit = limits[marker["category"]]
        marker["allowed"] = rule_limit * scale if rule_limit is not None else None
        if marker["ratio"] is None:
            failures.append("FAIL %s marker at %s gives no ratio" % (marker["category"], where(marker, top)))
        elif marker["ratio"] > marker["allowed"]:
            failures.append("FAIL %s ratio %.1f > %.1f at %s" % (
                marker["category"], marker["ratio"], marker["allowed"], where(marker, top)))

    gates = {marker["gate_key"] for marker in markers}
    lines.append("markers %d on %d gate shape%s" % (len(markers), len(gates), "" if len(gates) == 1 else "s"))
    if markers:
        lines.append("")
        lines.append("%-18s %7s %8s %8s %8s  %s" % ("category", "markers", "limit", "allowed", "worst", "location of worst"))
    for category in sorted({marker["category"] for marker in markers}, key=RULES.index):
        group = [marker for marker in markers if marker["category"] == category]
        rated = [marker for marker in group if marker["ratio"] is not None]
        worst = max(rated, key=lambda marker: marker["ratio"]) if rated else group[0]
        rule_limit = limits[category]
        lines.append("%-18s %7d %8s %8s %8s  %s" % (
            category, len(group),
            "%.1f" % rule_limit if rule_limit is not None else "-",
            "%.1f" % worst["allowed"] if worst["allowed"] is not None else "-",
            "%.1f" % worst["ratio"] if worst["ratio"] is not None else "none",
            where(worst, top)))

    metal = [marker for marker in markers if marker["ratio"] is not None and marker["category"].startswith("Ant.b_")]
    if metal:
        worst = max(metal, key=lambda marker: marker["ratio"])
        lines.append("")
        lines.append("worst metal ratio %.1f (%s) at %s" % (worst["ratio"], worst["category"], where(worst, top)))
    # Gate shapes in one cell with equal ratios on every layer are taken as
    # one net, because the report names no nets
    nets = {}
    for marker in metal:
        nets.setdefault(marker["net_key"], []).append(marker)
    if nets:
        lines.append("")
        lines.append("%d net%s over the kit limit on a metal rule" % (len(nets), "" if len(nets) == 1 else "s"))
        lines.append("%8s  %-10s %6s  %-40s %s" % ("worst", "from", "shapes", "ratio added by layer", "location"))
    for group in sorted(nets.values(), key=lambda group: -max(marker["ratio"] for marker in group)):
        worst = max(group, key=lambda marker: marker["ratio"])
        first = min(group, key=lambda marker: RULES.index(marker["category"]))
        shapes = len({marker["gate_key"] for marker in group})
        added = ", ".join("%s %.1f" % (label, value) for label, value in worst["layers"] if value > 0)
        lines.append("%8.1f  %-10s %6d  %-40s %s" % (
            worst["ratio"], first["category"].split("_", 1)[1], shapes, added, where(worst, top)))
    standing = [marker for marker in markers if marker["ratio"] is not None and marker["ratio"] <= marker["allowed"]]
    if standing:
        lines.append("%d markers stand within the allowed ratio" % len(standing))
    lines.append("")
    lines.extend(failures)
    if failures:
        lines.append("%d markers over the allowed ratio or without one" % len(failures))
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--name", default="antenna_strict")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--allowed", type=float, default=200.0, help="metal ratio that may stand")
    parser.add_argument("--timeout", type=int, default=10800, help="seconds")
    parser.add_argument("--report", help="parse this report, without a KLayout run")
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    # The deck opens its report beside the GDS unless the path is absolute
    base = os.path.join(os.path.abspath(args.out_dir), args.name)
    summary_path = base + ".txt"
    kit_deck = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                            "rule_decks", "antenna.drc")
    lines = ["strict antenna check of %s (top cell %s)" % (args.gds, args.top)]
    failed = True
    try:
        if args.report:
            report = args.report
            lines.append("report %s, parsed alone" % report)
        else:
            if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
                raise CheckError("GDS %s not found or empty" % args.gds)
            deck = base + ".drc"
            notes = build_deck(kit_deck, deck)
            lines.append("deck %s from %s (%s)" % (deck, kit_deck, ", ".join(notes)))

            # A report left from an earlier run is never read
            report = base + ".lyrdb"
            if os.path.exists(report):
                os.remove(report)
            seconds = run_klayout(deck, os.path.abspath(args.gds), args.top, report, base + ".log",
                                  base + "_deck.log", args.timeout)
            lines.append("klayout finished in %.0f s, report %s" % (seconds, report))

        limits, markers = read_report(report, args.top)
        body, failures = summarize(limits, markers, args.top, args.allowed)
        lines.append("allowed ratio %.0f against the kit metal limit %.0f, scaled alike for the via rules"
                     % (args.allowed, limits["Ant.b_Metal1"]))
        lines.extend(body)
        failed = bool(failures)
    except CheckError as error:
        lines.append("FAIL %s" % error)
    except Exception as error:
        lines.append("FAIL %s: %s" % (type(error).__name__, error))
    lines.append("FAILED" if failed else "PASSED")

    with open(summary_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    shown = lines if len(lines) <= 60 else lines[:40] + ["... (%d lines in %s)" % (len(lines), summary_path)] + lines[-3:]
    print("\n".join(shown))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
