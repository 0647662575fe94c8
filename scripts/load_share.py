#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time
from collections import defaultdict
from functools import lru_cache
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "load_share"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
              KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]
DUT = "dut"  # the design's instance in the bench
GATE = "orx_clk_gate"
SRAM_STUB = """(* blackbox *) module RM_IHPSG13_1P_512x{w}_c2_bm_bist (input A_CLK, A_MEN, A_WEN, A_REN, input [8:0] A_ADDR,
  input [{m}:0] A_DIN, input A_DLY, output [{m}:0] A_DOUT, input [{m}:0] A_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN,
  A_BIST_WEN, A_BIST_REN, input [8:0] A_BIST_ADDR, input [{m}:0] A_BIST_DIN, A_BIST_BM);
endmodule
"""
STUBS = ("(* blackbox *) module sg13g2_slgcp_1 (input CLK, GATE, SCE, output GCLK);\nendmodule\n"
         "(* blackbox *) module sg13g2_mux2_2 (input A0, A1, S, output X);\nendmodule\n"
         + SRAM_STUB.format(w=32, m=31) + SRAM_STUB.format(w=64, m=63))


def die(message):
    print(f"load_share: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def run(argv, log, what):
    with open(log, "w") as out:
        done = subprocess.run([str(a) for a in argv], stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
    if done.returncode:
        die(f"{what} failed with exit {done.returncode}; see {log}")


def elaborate(design):
    """Register groups {(instance path, name): {...}} from Yosys' JSON of the RTL, hierarchy kept."""
    files = [ROOT / name for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        die(f"RTL files missing: {' '.join(missing)}")
    (OUT / "stubs.sv").write_text(STUBS)
    netlist = OUT / "yosys.json"
    (OUT / "elaborate.ys").write_text(
        f"read_slang --keep-hierarchy {OUT / 'stubs.sv'} {' '.join(map(str, files))} --top {design['top']}\n"
        f"hierarchy -top {design['top']}\nproc\nmemory_collect\nmemory_map\nopt_clean\nwrite_json {netlist}\n")
    run(["yosys", "-s", OUT / "elaborate.ys"], OUT / "yosys.log", "Yosys")
    modules = json.loads(netlist.read_text())["modules"]

    instances = {}  # path: (module, parent path, cell name)

    def walk(module, path, parent, cell_name):
        instances[path] = (module, parent, cell_name)
        for name, cell in modules[module]["cells"].items():
            child = modules.get(cell["type"])
            if child and not child["attributes"].get("blackbox"):
                walk(cell["type"], f"{path}.{name}" if path else name, path, name)

    walk(design["top"], "", None, None)

    def nets(module, bit):
        """Public one-bit names of a bit, input ports first."""
        found = [(not (name in modules[module]["ports"]), len(name), name) for name, net in modules[module]["netnames"].items()
                 if not net["hide_name"] and net["bits"] == [bit]]
        return [name for *_, name in sorted(found)]

    def clock_of(path, bit):
        """(gated, scope, names) of the ungated clock behind a register's clock bit."""
        module, parent, cell_name = instances[path]
        for cell in modules[module]["cells"].values():
            if cell["type"].split("$")[0] == GATE and cell["connections"]["gclk"] == [bit]:
                return True, path, nets(module, cell["connections"]["clk"][0])
        for port, info in modules[module]["ports"].items():
            if info["direction"] == "input" and bit in info["bits"] and parent is not None:
                above = modules[instances[parent][0]]["cells"][cell_name]["connections"][port][info["bits"].index(bit)]
                if isinstance(above, int) and (up := clock_of(parent, above))[0]:
                    return up
        return False, path, nets(module, bit)

    @lru_cache(maxsize=None)
    def mux_inputs(module):
        """{output bit: data input bits} of the module's $mux and $pmux cells."""
        inputs = {}
        for cell in modules[module]["cells"].values():
            if cell["type"] in ("$mux", "$pmux"):
                conn, width = cell["connections"], len(cell["connections"]["Y"])
                for index, bit in enumerate(conn["Y"]):
                    inputs[bit] = [conn["A"][index]] + conn["B"][index::width]
        return inputs

    def feedback(module, cell):
        """Whether a D bit reaches its own Q bit through $mux/$pmux data inputs: a load enable."""
        inputs = mux_inputs(module)
        for d, q in zip(cell["connections"]["D"], cell["connections"]["Q"]):
            stack, seen = [d], set()
            while stack:
                bit = stack.pop()
                if bit == q:
                    return True
                if isinstance(bit, int) and bit not in seen:
                    seen.add(bit)
                    stack += inputs.get(bit, [])
        return False

    groups = {}
    for path, (module, _, _) in instances.items():
        for cell_name, cell in modules[module]["cells"].items():
            if "dff" not in cell["type"]:
                continue
            q = cell["connections"]["Q"]
            named = re.fullmatch(r"\$driver\$(.+)|\$memory\\(.+)\$\d+", cell_name)
            if named:  # read_slang names a register's cell after its variable, memory_map after the array element
                name = re.sub(r"\[\d+:\d+\]$", "", named[1] or named[2])  # a packed slice joins its variable
            else:  # the smallest public net that holds the Q bits
                holders = [(len(net["bits"]), net_name) for net_name, net in modules[module]["netnames"].items()
                           if not net["hide_name"] and set(q) <= set(net["bits"])]
                name = min(holders)[1] if holders else cell_name
            clock = cell["connections"]["CLK"][0]
            gated, scope, clocks = clock_of(path, clock)
            enable = "EN" in cell["connections"] or feedback(module, cell)
            group = groups.setdefault((path, name), dict(module=module.split("$")[0], width=0, gated=gated, enable=False,
                                                          clock=(nets(module, clock) or ["?"])[0], scope=scope, clocks=clocks))
            group["width"] += len(q)
            group["enable"] |= enable
            if (group["gated"], group["scope"], group["clocks"]) != (gated, scope, clocks):
                die(f"register {path}.{name} has flip-flops on different clocks")
    with open(OUT / "registers.tsv", "w") as table:  # the register list of the JSON, with its clock nets
        table.write("module\tinstance\tregister\twidth\tgated\tenable\tclock_net\tungated_clock\n")
        for (path, name), group in sorted(groups.items()):
            table.write(f"{group['module']}\t{path or '(top)'}\t{name}\t{group['width']}\t{'yes' if group['gated'] else 'no'}\t"
                        f"{'yes' if group['enable'] else 'no'}\t{group['clock']}\t"
                        f"{'.'.join(filter(None, [group['scope'], (group['clocks'] or ['?'])[0]]))}\n")
    return groups


def build_bench(design):
    """The locked bench under Verilator, with a bound-in module that dumps the design into the pipe."""
    bench = design["bench"]
    fifo = OUT / "trace.vcd"
    (OUT / "kit_models.sv").write_text("".join(f'`include "{path}"\n' for path in KIT_MODELS))
    (OUT / "trace.sv").write_text(
        f"module load_share_trace;\n  initial begin\n    $dumpfile(\"{fifo}\");\n"
        f"    $dumpvars(0, {bench['top']}.{DUT});\n  end\nendmodule\n"
        f"bind {bench['top']} load_share_trace u_load_share_trace ();\n")
    # The bench and the model are not traced, but for the lines of the design's instance: the signals of the
    # modules that Verilator inlines into it follow that instance's tracing.
    lines = []
    for name in bench["files"]:
        path = ROOT / name
        text = path.read_text().splitlines()
        head = next((n for n, line in enumerate(text, 1) if re.match(rf"\s*{design['top']}\s+{DUT}\b", line)), None)
        tail = next((n for n, line in enumerate(text, 1) if head and n >= head and ");" in line), None)
        spans = [f" -lines 1-{head - 1}", f" -lines {tail + 1}-{len(text)}"] if tail else [""]
        lines += [f'tracing_off -file "{path}"{span}\n' for span in spans]
    lines += [f'tracing_off -file "{path}"\n' for path in (f"{KIT}/*", OUT / "kit_models.sv", OUT / "trace.sv")]
    (OUT / "trace.vlt").write_text("`verilator_config\n" + "".join(lines))
    argv = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
            "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe",
            "--top-module", bench["top"], "--x-initial", "unique", "--x-assign", "unique",
            "--trace-vcd", "--Mdir", OUT / "obj", "-o", "bench", "--build", "-j", min(os.cpu_count() or 1, 16),
            # -O0: the bench's long processes take a quarter of an hour to compile at the default -Os
            "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
            OUT / "trace.vlt", *(ROOT / name for name in design["files"]), OUT / "kit_models.sv",
            *(ROOT / name for name in bench["files"]), OUT / "trace.sv"]
    run(argv, OUT / "verilator.log", "the Verilator build")
    return OUT / "obj" / "bench", fifo


def parse_vcd(stream, reset):
    """Names {full name: (code, width)}, {code: changes} and {code: rises} after the last rising edge of reset, the window."""
    scopes, names, unit = [], {}, b""
    for line in stream:
        words = line.split()
        if words[:1] == [b"$timescale"]:
            unit = b"".join(words[1:-1]) or next(stream).strip()
        elif words[:1] == [b"$scope"]:
            scopes.append(words[2].decode())
        elif words[:1] == [b"$upscope"]:
            scopes.pop()
        elif words[:1] == [b"$var"]:
            if len(words) < 6:
                die(f"VCD line cannot be parsed: {line!r}")
            names[".".join([*scopes, words[4].decode()])] = (words[3], int(words[2]))
        elif words[:1] == [b"$enddefinitions"]:
            break
    else:
        die("the VCD ends inside its header")
    if reset not in names:
        die(f"{reset} is not in the VCD")
    reset_code = names[reset][0]
    changes, rises, last = {}, {}, {}
    stamp, now, start, restart = 0, 0, None, False
    try:
        for line in stream:
            c = line[0]
            if line[-1] != 10:
                raise ValueError("no end of line")
            if c == 35:  # '#': a new timestamp
                now = int(line[1:])
                stamp += 1
                if restart:
                    changes.clear(); rises.clear(); restart, start = False, now
                continue
            if c == 98 or c == 114:  # 'b' or 'r': value, space, code
                code = line[line.index(b" ") + 1:-1]
            elif c == 48 or c == 49 or c == 120 or c == 122:  # '0' '1' 'x' 'z': code follows
                code = line[1:-1]
                if c == 49:
                    rises[code] = rises.get(code, 0) + 1
                    if code == reset_code:
                        restart = True  # the counts start at the next timestamp
            elif c == 36 or c == 10:  # $dumpvars, $end, blank
                continue
            else:
                raise ValueError("unknown line")
            if not code:
                raise ValueError("no identifier code")
            if last.get(code) != stamp:
                last[code] = stamp
                changes[code] = changes.get(code, 0) + 1
    except (ValueError, IndexError) as error:
        die(f"VCD line cannot be parsed after time {now}: {line[:80]!r} ({error})")
    if start is None:
        die(f"no rising edge of {reset} in the VCD")
    return names, changes, rises, f"{start} to {now} {unit.decode()}"


def simulate(program, fifo, plusargs, reset):
    """Run the bench into the named pipe and parse the VCD as it streams."""
    if fifo.exists() or fifo.is_symlink():
        fifo.unlink()
    os.mkfifo(fifo)
    opened = threading.Event()
    with open(OUT / "sim.log", "w") as log:
        sim = subprocess.Popen([program, "+verilator+seed+1", *plusargs], stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)

    def unblock():  # a bench that stops before it opens the pipe must not leave the reader waiting
        sim.wait()
        while not opened.is_set():
            try:
                os.close(os.open(fifo, os.O_WRONLY | os.O_NONBLOCK))
            except OSError:
                time.sleep(0.1)

    threading.Thread(target=unblock, daemon=True).start()
    parsed = False
    try:
        with open(fifo, "rb", buffering=1 << 20) as stream:
            opened.set()
            result = parse_vcd(stream, reset)
        parsed = True
    finally:  # after a parse failure, the bench's own verdict is given as well
        if not parsed and sim.poll() is None:
            sim.kill()
        sim.wait()
        fifo.unlink()
        output = (OUT / "sim.log").read_text(errors="replace")
        if sim.returncode or not re.search(r"^BENCH PASS$", output, re.M):
            die(f"the bench did not pass (exit {sim.returncode}); see {OUT / 'sim.log'}")
    return result


def report(groups, names, changes, rises, top):
    """Write the table, print the summary by module; the registers or clocks not in the VCD fail the run."""
    rows, missing, by_module = [], [], defaultdict(lambda: [set(), 0, 0, 0, 0.0, 0.0])
    for (path, name), group in sorted(groups.items()):
        full = ".".join(filter(None, [top, DUT, path, name]))
        clock = next((names[c] for c in (".".join(filter(None, [top, DUT, group["scope"], net]))
                                          for net in group["clocks"]) if c in names), None)
        if full not in names or clock is None:
            missing.append(f"{path or '(top)'} {name}" + ("" if clock else " (its clock)"))
            continue
        edges, loads = rises.get(clock[0], 0), changes.get(names[full][0], 0)
        share = loads / edges if edges else 0.0
        rows.append([path or "(top)", name, group["width"], "yes" if group["gated"] else "no",
                     "yes" if group["enable"] else "no", edges, loads, f"{share:.4f}"])
        entry = by_module[group["module"]]
        entry[0].add(path)
        entry[1] += 1
        entry[2] += group["width"]
        entry[3] += group["width"] if group["gated"] else 0
        entry[4] += group["width"] * loads
        entry[5] += group["width"] * edges
    with open(OUT / "load_share.tsv", "w") as table:
        table.write("instance\tregister\twidth\tgated\tenable\tclock_edges\tloads\tshare\n")
        table.writelines("\t".join(map(str, row)) + "\n" for row in rows)
    print(f"\n{'module':<20} {'inst':>5} {'regs':>5} {'flops':>6} {'gated':>6} {'share':>7}  (share: flop-weighted)")
    for module, (paths, count, flops, gated, loads, edges) in sorted(by_module.items()):
        print(f"{module:<20} {len(paths):>5} {count:>5} {flops:>6} {gated:>6} {loads / edges if edges else 0:>7.4f}")
    print(f"{'all':<20} {'':>5} {len(rows):>5} {sum(g[2] for g in by_module.values()):>6}")
    print(f"wrote {OUT / 'load_share.tsv'} ({len(rows)} register groups)")
    if missing:
        die(f"{len(missing)} registers of the JSON not found in the VCD:\n  " + "\n  ".join(missing))


def main():
    parser = argparse.ArgumentParser(description="share of the workload's clock edges in which each register loads")
    parser.add_argument("--design", default=ROOT / "design.json", type=Path)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--seed", default=1, type=int)
    parser.add_argument("--vcd", type=Path, help="parse this VCD instead of running the bench")
    args = parser.parse_args()
    began = time.time()
    OUT.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads(args.design.read_text())
    except (OSError, ValueError) as error:
        die(f"cannot read {args.design}: {error}")
    groups = elaborate(design)
    print(f"Yosys: {len(groups)} register groups, {sum(g['width'] for g in groups.values())} flip-flops "
          f"({time.time() - began:.0f} s)")
    reset = f"{design['bench']['top']}.{DUT}.{design['reset']['port']}"
    if args.vcd:
        try:
            with open(args.vcd, "rb", buffering=1 << 20) as stream:
                names, changes, rises, window = parse_vcd(stream, reset)
        except OSError as error:
            die(f"cannot read {args.vcd}: {error}")
    else:
        program, fifo = build_bench(design)
        print(f"Verilator: bench built ({time.time() - began:.0f} s)")
        names, changes, rises, window = simulate(program, fifo, [f"+test={args.test}", f"+seed={args.seed}"], reset)
        print(f"bench: BENCH PASS ({time.time() - began:.0f} s)")
    print(f"window: {window} (from the last rising edge of {reset})")
    report(groups, names, changes, rises, design["bench"]["top"])
    print(f"done in {time.time() - began:.0f} s")


if __name__ == "__main__":
    main()
