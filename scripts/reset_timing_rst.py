#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tempfile

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("recovery", "removal")
HEADER = ("tree", "pins", "recovery", "removal", "clock", "release", "earliest", "latest")

# Trees by the reset that they release, in the order of the tables
RESETS = (
    (r"u_core_reset_sync\.sync_n", "global"),
    (r"g_slice\[(\d+)\]\.u_adc_reset_sync\.sync_n", "global"),
    (r"u_chan(\d+)/u_reset\.u_sync_global\.sync_n", "global"),
    (r"g_slice\[(\d+)\]\.u_slice_reset_sync\.sync_n", "channel"),
    (r"u_chan(\d+)/u_reset\.u_sync_channel\.sync_n", "channel"),
    (r"u_chan(\d+)/u_reset\.release_n", "channel"),
)

NUMBER = r"-?\d+\.\d+"
EDGE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+clock (\S+) \((rise|fall) edge\)")
TIME = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time)$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
SECTION = re.compile(r"^(recovery|removal), (\S+)$")


class InputError(Exception):
    pass


def reset_of(tree):
    for order, (pattern, reset) in enumerate(RESETS):
        match = re.fullmatch(pattern, tree)
        if match:
            channel = int(match.group(1)) if match.groups() else -1
            if reset == "global":
                return "global", (0, order, channel)
            return f"channel {channel}", (1, channel, order)
    return None, None


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# TABLE
def parse_table(path, lines, errors):
    if not lines or tuple(lines[0].split()) != HEADER:
        errors.append(f"{path}:1: expected the table header ({' '.join(HEADER)})")
        return {}, 1
    rows = {}
    number = 1
    for number in range(1, len(lines)):
        line = lines[number]
        if not line.strip():
            break
        fields = line.split()
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            tree, pins, recovery, removal, clock, release, earliest, latest = fields
            row = {
                "pins": int(pins),
                "recovery": float(recovery),
                "removal": float(removal),
                "clock": clock,
                "release": float(release),
                "earliest": float(earliest),
                "latest": float(latest),
            }
        except ValueError:
            errors.append(f"{path}:{number + 1}: cannot parse table line '{line}'")
            continue
        if tree in rows:
            errors.append(f"{path}:{number + 1}: {tree} is listed twice")
        rows[tree] = row
    return rows, number


# PATHS
def parse_path(path, where, body, errors):
    def missing(what):
        errors.append(f"{path}: {where} has no {what}")
        return None

    start = next((i for i, line in enumerate(body) if line.startswith("Startpoint: ")), None)
    end = next((i for i, line in enumerate(body) if line.startswith("Endpoint: ")), None)
    columns = next((i for i, line in enumerate(body) if line.split()[-2:] == ["Time", "Description"]), None)
    if start is None or end is None or columns is None:
        return missing("startpoint, endpoint or path table")
    startpoint = body[start].split()[1]
    endpoint = body[end].split()[1]
    heading = []
    for line in body[start:columns]:
        if not line.strip() or line.startswith("Path "):
            break
        heading.append(line.rstrip())

    times = [(i, TIME.match(line)) for i, line in enumerate(body)]
    arrival = next((i for i, match in times if match and match.group(2) == "data arrival time"), None)
    required = next((i for i, match in times if match and match.group(2) == "data required time"), None)
    slack = next((i for i, line in enumerate(body) if SLACK.match(line)), None)
    if arrival is None or required is None or slack is None or not columns < arrival < required < slack:
        return missing("data arrival, data required and slack in order")

    launch_edge = next((i for i in range(columns, arrival) if EDGE.match(body[i])), None)
    capture_edge = next((i for i in range(arrival, required) if EDGE.match(body[i])), None)
    if launch_edge is None or capture_edge is None:
        return missing("clock edge at both ends")

    # A port starts after its input delay, which counts from a clock pin
    if "input port" in " ".join(heading):
        external = next((i for i in range(launch_edge, arrival) if "input external delay" in body[i]), None)
        launch_clock = external - 1 if external is not None and external - 1 > launch_edge else None
    else:
        launch_clock = next((i for i in range(launch_edge, arrival) if f" {startpoint}/" in body[i]), None)
    capture_clock = next((i for i in range(capture_edge, required) if f" {endpoint}/" in body[i]), None)
    if launch_clock is None or capture_clock is None:
        return missing("clock arrival at both ends")

    # The fanout, cap and slew columns are left out of the excerpt
    header = body[columns]
    cut = header.index("Slew") + len("Slew") if "Slew" in header else 0
    picked = [launch_edge, launch_clock, arrival, capture_edge]
    picked += list(range(capture_clock, required + 1)) + [slack]
    excerpt = [header[cut:].rstrip()]
    for i in picked:
        if body[i][:cut].strip(" 0123456789.-"):
            return missing(f"plain fanout, cap and slew columns in '{body[i]}'")
        excerpt.append(body[i][cut:].rstrip())

    return {
        "heading": heading,
        "excerpt": excerpt,
        "startpoint": startpoint,
        "endpoint": endpoint,
        "clock": EDGE.match(body[capture_edge]).group(3),
        "launch_edge": float(EDGE.match(body[launch_edge]).group(2)),
        "capture_edge": float(EDGE.match(body[capture_edge]).group(2)),
        "arrival": float(TIME.match(body[arrival]).group(1)),
        "required": float(TIME.match(body[required]).group(1)),
        "slack": float(SLACK.match(body[slack]).group(1)),
    }


def parse_report(path, errors):
    lines = read_lines(path)
    rows, table_end = parse_table(path, lines, errors)
    if not rows:
        errors.append(f"{path}: the table lists no tree")
    sections = {}
    current = None
    for line in lines[table_end:]:
        match = SECTION.match(line)
        if match:
            current = (match.group(1), match.group(2))
            if current in sections:
                errors.append(f"{path}: {current[0]} path of {current[1]} is given twice")
            sections[current] = []
        elif current:
            sections[current].append(line)

    paths = {}
    for tree, row in rows.items():
        for check in CHECKS:
            where = f"{check} path of {tree}"
            if (check, tree) not in sections:
                errors.append(f"{path}: no {where}")
                continue
            parsed = parse_path(path, where, sections[(check, tree)], errors)
            if parsed is None:
                continue
            if abs(parsed["slack"] - row[check]) > 0.0005:
                errors.append(f"{path}: {where} has slack {parsed['slack']:.3f}, its table row {row[check]:.3f}")
            if parsed["clock"] != row["clock"] and check == "recovery":
                errors.append(f"{path}: {where} is checked on {parsed['clock']}, its table row on {row['clock']}")
            paths[(check, tree)] = parsed
    for check, tree in sections:
        if tree not in rows:
            errors.append(f"{path}: {check} path of {tree}, which has no table row")
    return rows, paths


# SUMMARY
def parse_summary(path, build, errors):
    inputs = {}
    early = None
    lines = read_lines(path)
    for line in lines:
        if not line.strip():
            break
        role, *files = line.split()
        if role not in ("partition", "top") or not files:
            errors.append(f"{path}: cannot parse input line '{line}'")
            continue
        inputs[role] = [os.path.relpath(file, build) if file.startswith(build.rstrip("/") + "/") else file
                        for file in files]
    for role in ("partition", "top"):
        if role not in inputs:
            errors.append(f"{path}: no {role} input line")
    for line in lines:
        if line.endswith("These are not sign-off figures."):
            early = line.strip()

    # A session that stopped leaves the reset report of an earlier run behind
    for mode in MODES:
        for corner in CORNERS:
            if not any(line.split()[:2] == [mode, corner] for line in lines):
                errors.append(f"{path}: no figures of {mode} at the {corner} corner")
    for line in lines:
        match = re.match(r"^FAIL (\S+) (\S+) session stopped", line)
        if match:
            errors.append(f"{path}: the {match.group(1)} {match.group(2)} session stopped")
    return inputs, early


def read_periods(path):
    try:
        with open(path) as handle:
            clocks = json.load(handle)["clocks"]
        return {clock["port"]: float(clock["period_ns"]) for clock in clocks}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no clock periods ({error})")


# DOCUMENT
def literal(text):
    return f"``{text}``"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def trees_phrase(trees, clock=None):
    notes = [clock] if clock else []
    if len(trees) > 1:
        others = len(trees) - 1
        notes.append(f"{others} other tree{'s' if others > 1 else ''} at the same slack")
    return literal(trees[0]) + (f" ({', '.join(notes)})" if notes else "")


def worst(rows, check):
    value = min(row[check] for row in rows.values())
    return value, [tree for tree, row in rows.items() if row[check] == value]


def series(items):
    return " and ".join(", ".join(items).rsplit(", ", 1))


def files_phrase(files):
    netlists = [literal(file) for file in files if file.endswith(".v")]
    spefs = [literal(file) for file in files if not file.endswith(".v")]
    return f"{' and '.join(netlists)} with {' and '.join(spefs)}"


def document(args, reports, inputs, early, periods, order):
    lines = [
        ".. Generated by scripts/reset_timing_rst.py from the flat timing reports of",
        "   a build. It must not be edited by hand, make reset-timing writes it again.",
        "",
        "Reset timing",
        "============",
        "",
    ]
    by_period = {}
    for clock in sorted({row["clock"] for rows, _ in reports.values() for row in rows.values()}):
        by_period.setdefault(periods[clock], []).append(clock)
    cycles = [f"{period:g} ns on {series(clocks)}" for period, clocks in sorted(by_period.items())]
    paragraphs = [
        "We timed the release of every reset tree of the block across the hierarchy, "
        "with the top and its four channel partitions linked flat in one timer session "
        f"per mode and corner. The inputs are the final netlists and SPEF of run "
        f"{literal(args.run)} (commit {args.commit}), {files_phrase(inputs['partition'])} "
        f"for each partition and {files_phrase(inputs['top'])} for the top.",

        "Each tree starts at the register that releases it and reaches every reset pin "
        "behind it through buffers and gates. The global reset is released by the "
        "clk_core synchronizer, by one synchronizer in each clk_adcN slice of the top "
        "and by one in each partition. A channel reset is released by its slice "
        "synchronizer, by the partition's channel synchronizer and by the partition's "
        "restart hold (``u_reset.release_n``). The raw ``rst_n`` up to the first stage of "
        "each synchronizer is asynchronous and bounded by the constraints instead, so it is "
        "part of no tree. Recovery must be met one cycle after the "
        f"launch edge at the slow corner, where one cycle is {series(cycles)}, and "
        "removal at the launch edge at the fast corner, with no timing exception on "
        "any release.",

        "In shift the synchronizers pass their raw inputs (test mode), so the trees are "
        "timed from their reset inputs. The input delay of ``rst_n`` counts from the "
        "clock pin of the register nearest the mean clk_scan arrival, so that pin is the "
        "launch clock line of a path from the port.",

        "Slack and insertion are in ns. Insertion is the clock arrival at a clock pin "
        "from the clock port, midway between early and late as for the clock tree "
        "figures, at the release register and over the registers whose reset pins the "
        "tree reaches (earliest and latest).",
    ]
    if early:
        paragraphs.append(early)
    for paragraph in paragraphs:
        lines += wrap(paragraph) + [""]

    for mode in MODES:
        for corner in CORNERS:
            rows, paths = reports[(mode, corner)]
            title = f"{mode}, {corner} corner"
            lines += [title, "-" * len(title), ""]
            body = []
            for tree in order:
                row = rows[tree]
                body.append([reset_of(tree)[0], literal(tree), row["clock"], row["pins"],
                             f"{row['recovery']:+.3f}", f"{row['removal']:+.3f}", f"{row['release']:.3f}",
                             f"{row['earliest']:.3f}", f"{row['latest']:.3f}"])
            header = ["Reset", "Tree", "Clock", "Pins", "Recovery", "Removal", "Release", "Earliest", "Latest"]
            lines += table(header, body) + [""]
            for check in CHECKS:
                value, trees = worst(rows, check)
                path = paths[(check, trees[0])]
                lines += wrap(f"Worst {check}, {value:+.3f} ns on {trees_phrase(trees)}::") + [""]
                lines += ["    " + line for line in path["heading"]]
                lines += [""] + ["    " + line for line in path["excerpt"]] + [""]

    # Result
    lines += ["Result", "------", ""]
    failing = []
    for mode in MODES:
        for corner in CORNERS:
            rows, paths = reports[(mode, corner)]
            for (check, tree), path in paths.items():
                expected = path["launch_edge"] + (periods[path["clock"]] if check == "recovery" else 0.0)
                if abs(path["capture_edge"] - expected) > 0.0005:
                    failing.append(f"{check} of {literal(tree)} in {mode} at the {corner} corner")
    sentences = []
    for check, corner, verb in (("recovery", "slow", "releases within one cycle of its clock"),
                                ("removal", "fast", "meets removal")):
        figures = []
        missed = []
        for mode in MODES:
            rows, paths = reports[(mode, corner)]
            value, trees = worst(rows, check)
            figures.append(f"{value:+.3f} ns in {mode} on {trees_phrase(trees, rows[trees[0]]['clock'])}")
            missed += [f"{literal(tree)} in {mode}" for tree, row in rows.items() if row[check] < 0]
        if missed:
            count = f"{len(missed)} trees miss" if len(missed) > 1 else "one tree misses"
            sentences.append(f"At the {corner} corner {count} {check}: {', '.join(missed)}. The worst "
                             f"{check} slack is {' and '.join(figures)}.")
        else:
            sentences.append(f"At the {corner} corner every tree {verb}. The worst {check} slack is "
                             f"{' and '.join(figures)}.")
    others = []
    for check, corner in (("recovery", "fast"), ("removal", "slow")):
        values = [worst(reports[(mode, corner)][0], check)[0] for mode in MODES]
        state = "met" if min(values) >= 0 else "missed"
        others.append(f"{check} at the {corner} corner is {state} (worst {min(values):+.3f} ns)")
    sentences.append(f"{others[0][0].upper()}{others[0][1:]}, and {others[1]}.")
    if failing:
        sentences.append("Some checks capture neither one cycle after launch (recovery) nor at the launch "
                         f"edge (removal), so an exception applies to them: {', '.join(failing)}.")
    else:
        sentences.append("Every recovery check captures one cycle after its launch and every removal "
                         "check at the launch edge, so no exception applies to any release.")
    lines += wrap(" ".join(sentences)) + [""]
    return "\n".join(lines)


def wrap(text, width=79):
    lines = []
    current = ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    if current:
        lines.append(current)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
    parser.add_argument("--run", required=True, help="name of the run that the build comes from")
    parser.add_argument("--commit", required=True, help="commit of the build")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="runs/reset-timing.rst")
    args = parser.parse_args()

    checks = os.path.join(args.build, "checks")
    errors = []
    for name in ("run", "commit"):
        if not getattr(args, name).strip():
            errors.append(f"--{name} is empty")
    periods = {}
    try:
        periods = read_periods(args.design)
    except InputError as error:
        errors.append(str(error))
    try:
        inputs, early = parse_summary(os.path.join(checks, "flat_timing.txt"), args.build, errors)
    except InputError as error:
        errors.append(str(error))
    reports = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(checks, f"reset_timing_{mode}_{corner}.txt")
            try:
                reports[(mode, corner)] = parse_report(path, errors)
            except InputError as error:
                errors.append(str(error))

    # Every table must list the same trees
    trees = set()
    for rows, _ in reports.values():
        trees |= set(rows)
    for (mode, corner), (rows, _) in reports.items():
        for tree in sorted(trees - set(rows)):
            errors.append(f"{os.path.join(checks, f'reset_timing_{mode}_{corner}.txt')}: no table row for {tree}")
    for tree in sorted(trees):
        if reset_of(tree)[0] is None:
            errors.append(f"{tree} is released by no known reset")
    for (mode, corner), (rows, _) in reports.items():
        for tree, row in rows.items():
            if periods and row["clock"] not in periods:
                errors.append(f"{args.design}: no period of {row['clock']}, "
                              f"the clock of {tree} in {mode} at the {corner} corner")

    if errors:
        for error in errors:
            print(f"FAIL {error}", file=sys.stderr)
        print(f"FAIL {args.out} is not written", file=sys.stderr)
        return 1

    order = sorted(trees, key=lambda tree: reset_of(tree)[1])
    text = document(args, reports, inputs, early, periods, order)

    # Written whole or not at all
    directory = os.path.dirname(os.path.abspath(args.out))
    with tempfile.NamedTemporaryFile("w", dir=directory, delete=False, suffix=".tmp") as handle:
        try:
            handle.write(text)
            handle.close()
            os.chmod(handle.name, 0o644)
            os.replace(handle.name, args.out)
        except OSError:
            os.unlink(handle.name)
            raise
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
