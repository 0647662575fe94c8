#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

# CLOCK CELL CLASSES
# By the names that the tree builder and the clock scripts give their cells
CLASSES = [
    ("tree builder", r"clkbuf_"),
    ("dummy loads", r"clkload"),
    ("leaf groups", r"clock_spread"),
    ("balance delays", r"clock_balance_"),
    ("shift taps", r"clock_shift"),
    ("ECO capture and trim", r"eco_clock_"),
    ("lines", r"clk_(adc\d|scan|core)_"),
    ("trunk", r"clk_adc_trunk"),
]


def fail(message):
    print(f"power record: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_tsv(path, columns):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or any(column not in rows[0] for column in columns):
        fail(f"{path} has no rows or lacks a column of {', '.join(columns)}")
    return rows


def clock_class(name, role):
    if role in ("gate", "mux"):
        return role + "s"
    for label, pattern in CLASSES:
        if re.match(pattern, name):
            return label
    return "other"


def register_group(name):
    base = re.sub(r"\$_.*$", "", name)
    base = re.sub(r"(\[\d+\])+$", "", base)
    return base


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="workload power by group, unit, register group and clock class")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--clock-cells", required=True, help="output of scripts/clock_cells.tcl on the same layout")
    parser.add_argument("--load-share", help="output of scripts/load_share.py")
    parser.add_argument("--prefix", default="", help="instance path of this level in the load share table")
    parser.add_argument("--registers", type=int, default=40, help="register groups listed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances = read_tsv(args.instances, ["instance", "cell", "total_w"])
    # The database escapes brackets in flattened names, the power report does not
    clock_cells = {row["instance"].replace("\\", ""): row
                   for row in read_tsv(args.clock_cells, ["instance", "role", "clock", "gated", "area_um2"])}
    shares = {}
    if args.load_share:
        for row in read_tsv(args.load_share, ["instance", "register", "share", "gated"]):
            path = row["instance"]
            if args.prefix:
                if not path.startswith(args.prefix):
                    continue
                path = path[len(args.prefix):].lstrip(".")
            shares[".".join(filter(None, [path if path != "(top)" else "", row["register"]]))] = row

    total = 0.0
    groups = defaultdict(lambda: [0, 0.0])
    units = defaultdict(lambda: [0, 0.0])
    registers = defaultdict(lambda: [0, 0.0, 0])
    classes = defaultdict(lambda: [0, 0.0, 0.0])
    found = set()
    for row in instances:
        name = row["instance"]
        try:
            power = float(row["total_w"]) * 1e3
        except ValueError:
            fail(f"power of {name} cannot be read: {row['total_w']!r}")
        total += power
        cell = clock_cells.get(name)
        if cell:
            found.add(name)
        if cell and cell["role"] == "register":
            group = "sequential"
            key = register_group(name)
            registers[key][0] += 1
            registers[key][1] += power
            registers[key][2] |= int(cell["gated"])
        elif cell and cell["role"] == "macro":
            group = "macros"
        elif cell:
            group = "clock network"
            key = (cell["clock"], clock_class(name, cell["role"]), int(cell["gated"]))
            classes[key][0] += 1
            classes[key][1] += float(cell["area_um2"])
            classes[key][2] += power
        elif re.match(r"sg13g2_(fill|decap|tap|antenna)", row["cell"]):
            group = "fill, taps and diodes"
        else:
            group = "combinational"
        groups[group][0] += 1
        groups[group][1] += power
        unit = name.split(".")[0] if "." in name else "(own level)"
        if cell and cell["role"] not in ("register", "macro"):
            unit = "(clock network)"
        units[unit][0] += 1
        units[unit][1] += power
    missing = set(clock_cells) - found
    if missing:
        fail(f"{len(missing)} clock cells not in {args.instances}, for example {sorted(missing)[0]}")

    out = [f"total {total:.3f} mW over {len(instances)} instances", ""]
    out.append(table("By group", ["group", "cells", "mW", "share"],
                     [[g, c, f"{p:.3f}", f"{100 * p / total:.1f}%"] for g, (c, p) in sorted(groups.items(), key=lambda i: -i[1][1])]))
    out.append(table("By unit (first instance level)", ["unit", "cells", "mW"],
                     [[u, c, f"{p:.3f}"] for u, (c, p) in sorted(units.items(), key=lambda i: -i[1][1]) if p >= 0.005]))
    rows = []
    for key, (flops, power, gated) in sorted(registers.items(), key=lambda i: -i[1][1])[:args.registers]:
        share = shares.get(key)
        if share is None:
            # A register that drives a port of its module keeps the parent's net name
            matches = [name for name in shares if name.endswith("." + key)]
            if len(matches) == 1:
                share = shares[matches[0]]
                key = f"{key} ({matches[0]})"
        rows.append([key, flops, f"{power:.3f}", f"{1000 * power / flops:.2f}", "yes" if gated else "no",
                     share["share"] if share else "-"])
    ungated = [v for v in registers.values() if not v[2]]
    out.append(table(f"Register groups, the {args.registers} of most power", ["register", "flops", "mW", "uW/flop", "gated", "load share"], rows))
    out.append(f"ungated flops {sum(v[0] for v in ungated)}, {sum(v[1] for v in ungated):.3f} mW; "
               f"gated flops {sum(v[0] for v in registers.values() if v[2])}, "
               f"{sum(v[1] for v in registers.values() if v[2]):.3f} mW\n")
    out.append(table("Clock network by clock and class", ["clock", "class", "behind a gate", "cells", "area um2", "mW"],
                     [[c, k, "yes" if g else "no", n, f"{a:.0f}", f"{p:.3f}"] for (c, k, g), (n, a, p) in sorted(classes.items())]))
    text = "\n".join(out)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text)


if __name__ == "__main__":
    main()
