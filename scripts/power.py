#!/usr/bin/env python3
"""Standard-cell power of inr_slice by unit and kind at full, partial and idle load, with two more seeds of the
partial and idle loads"""
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402
import power_share  # noqa: E402

LOADS = {
    "workload": "full load, BF16 on every cycle",
    "partial": "partial load, FP32 on half the cycles",
    "idle": "idle, clocks running",
    "partial_seed2": "partial load, payload seed 2",
    "partial_seed3": "partial load, payload seed 3",
    "idle_seed2": "idle after a random burst, seed 2",
    "idle_seed3": "idle after a random burst, seed 3",
}
SEEDS = {"partial": ["partial", "partial_seed2", "partial_seed3"], "idle": ["idle", "idle_seed2", "idle_seed3"]}
UNITS = ["rx_ingress", "hazard_ctrl", "context_table", "acc_buffer", "g_pair[0]", "g_pair[1]", "g_pair[2]",
         "g_pair[3]", "undo_log", "drain", "tx_egress", "reg_bridge", "reg_file", "top", "clock_tree"]
KINDS = ["sequential", "combinational", "clock"]
PARTS = ["internal", "switching", "leakage"]
GROUPS = {"sequential": "Sequential", "combinational": "Combinational", "clock": "Clock", "macro": "Macro"}
MIN_ANNOTATED = 0.95
GATE_ROWS = 20
SCOPE = "checks_bench/bench/dut"

OP_RX = 0x01
OP_MARK = 0x0A
MARK_LOAD_START = 3
MARK_LOAD_END = 4

COMBINATIONAL_OUTPUTS = {"Y", "CON", "SN", "H", "L"}


def read_table(path):
    """Rows of a cell_units.tcl file by instance, without the database's escapes."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        key, *values = line.replace("\\", "").split("\t")
        rows[key] = values[0] if len(values) == 1 else values
    return rows


def beats_in_window(case):
    """Receive beats that the case sends between its load marks."""
    path = gate_sim.case_file(f"{case}.stim")
    if not path.exists():
        raise gate_sim.CheckError(f"no case file {path}")
    inside = None
    beats = 0
    for line in path.read_text().splitlines():
        if line.startswith("//"):
            continue
        value = int(line, 16)
        op = value >> 248
        if op == OP_MARK:
            code = (value >> 192) & 0xFFFFFFFF
            if code == MARK_LOAD_START:
                inside = True
            elif code == MARK_LOAD_END:
                inside = False
                break
        elif op == OP_RX and inside:
            beats += 1
    if inside is not False:
        raise gate_sim.CheckError(f"{path} has no load window")
    return beats


def saif_toggles(path):
    """Toggle counts of every pin of every cell under the bench's dut, and the window's length in ps."""
    cells = {}
    duration = None
    inside = False
    cell = None
    instance = re.compile(r"^ {4}\(INSTANCE (\S+)$")
    pin = re.compile(r"^ {6}\((\S+) \(T0 \d+\) \(T1 \d+\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")
    with open(path) as saif:
        for line in saif:
            if duration is None and line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif not inside:
                inside = line.strip() == "(INSTANCE dut"
            elif not line.startswith("    "):
                break
            elif match := instance.match(line):
                cell = cells.setdefault(match.group(1).replace("\\", ""), {})
            elif cell is not None and (match := pin.match(line)):
                cell[match.group(1)] = int(match.group(2))
    if not cells or duration is None:
        raise gate_sim.CheckError(f"no cells of the dut in {path}")
    return cells, duration


def register_group(name):
    base = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]$", "", base)


def empty_parts():
    return {part: 0.0 for part in PARTS}


def add_parts(into, values):
    for part in PARTS:
        into[part] += values[part]


def total(parts):
    return sum(parts[part] for part in PARTS)


def simulate(binary, work, name):
    window, start_ns, end_ns, passed = power_share.activity(binary, work, name, f"test={name}")
    for edge in ("start", "end"):
        (work / f"{name}_{edge}.saif").unlink(missing_ok=True)
    return window, start_ns, end_ns, passed


def measure(netlist, spef, work, name, saif):
    """Per-cell power of one window; the tool's group totals come back for the cross-check."""
    prefix = work / name
    for suffix in (".groups.json", ".cells.tsv"):
        Path(f"{prefix}{suffix}").unlink(missing_ok=True)
    environment = dict(os.environ, POWER_DB=str(netlist), POWER_SPEF=str(spef), POWER_SAIF=str(saif),
                       POWER_SCOPE=SCOPE, POWER_OUT=str(prefix))
    log = work / f"{name}.power.log"
    with open(log, "w") as out:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 gate_sim.ROOT / "scripts" / "power.tcl"], cwd=gate_sim.ROOT, env=environment,
                                stdout=out, stderr=subprocess.STDOUT)
    text = log.read_text()
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if result.returncode != 0 or not annotated or not unannotated:
        raise gate_sim.CheckError(f"{name}: the power run failed or printed no activity annotation, see {log}")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    share = int(annotated.group(1)) / pins if pins else 0.0
    if share < MIN_ANNOTATED:
        raise gate_sim.CheckError(f"{name}: {Path(saif).name} annotates {100 * share:.1f}% of {pins} pins "
                                  f"(at least {100 * MIN_ANNOTATED:.0f}%)")
    groups = json.loads(Path(f"{prefix}.groups.json").read_text())
    rows = []
    for line in Path(f"{prefix}.cells.tsv").read_text().splitlines():
        cell, master, kind, *values = line.split("\t")
        rows.append((cell.replace("\\", ""), master, kind, dict(zip(PARTS, map(float, values)))))
    return {"annotated": share, "pins": pins, "groups": groups, "rows": rows}


def attribute(name, measured, units, clock, above, toggles, duration_ps, period_ns):
    """Sums by unit and kind, checked against the tool's own groups, and the activity of each unit."""
    power = {unit: {kind: empty_parts() for kind in KINDS} for unit in UNITS}
    cells = {unit: 0 for unit in UNITS}
    for cell, unit in units.items():
        if cell in clock:
            cells["clock_tree" if clock[cell] == "shared" else clock[cell]] += 1
        elif unit in cells:
            cells[unit] += 1
    clock_tree = {"gates": empty_parts(), "buffers": empty_parts(), "shared": empty_parts()}
    gates = {}
    macros = {}
    by_kind = {kind: 0.0 for kind in GROUPS}
    for cell, master, kind, parts in measured["rows"]:
        if cell not in units:
            raise gate_sim.CheckError(f"{name}: {cell} has power but no unit in cell_units.tsv")
        if cell in clock:
            kind = "clock"
            row = "clock_tree" if clock[cell] == "shared" else clock[cell]
            part = "shared" if clock[cell] == "shared" else ("gates" if master.startswith("ICG") else "buffers")
            add_parts(clock_tree[part], parts)
            gate = above[cell] if above[cell] != "root" else f"root, {clock[cell]}"
            entry = gates.setdefault(gate, {"unit": clock[cell], "open_edges": None, "power": 0.0})
            entry["power"] += total(parts)
        else:
            row = units[cell]
        by_kind[kind] += total(parts)
        if kind == "macro":
            macros[cell] = {"unit": units[cell], "master": master, **parts}
            continue
        add_parts(power[row][kind], parts)
    for cell in macros:
        cells[units[cell]] -= 1
    for kind, group in GROUPS.items():
        tool = measured["groups"][group]["total"]
        if abs(by_kind[kind] - tool) > max(1e-4 * abs(tool), 1e-9):
            raise gate_sim.CheckError(f"{name}: {kind} cells add up to {by_kind[kind]:.6e} W, the tool's "
                                      f"{group} group to {tool:.6e} W")

    cycles = duration_ps / (1000.0 * period_ns)
    activity = {unit: {"flops": 0, "clock_edges": 0, "data_toggles": 0, "gates": 0, "gate_edges": 0,
                       "logic_toggles": 0} for unit in UNITS}
    registers = {}
    for cell, pins in toggles.items():
        unit = units.get(cell)
        if unit is None:
            raise gate_sim.CheckError(f"{name}: the activity names {cell}, which the database does not hold")
        if "GCLK" in pins:
            served = clock.get(cell, unit)
            activity[served]["gates"] += 1
            activity[served]["gate_edges"] += pins["GCLK"] // 2
            gates.setdefault(cell, {"unit": served, "open_edges": None, "power": 0.0})["open_edges"] = \
                pins["GCLK"] // 2
        elif "CLK" in pins and "QN" in pins:
            entry = activity[unit]
            entry["flops"] += 1
            entry["clock_edges"] += pins["CLK"] // 2
            entry["data_toggles"] += pins["QN"]
            group = registers.setdefault(register_group(cell), {"unit": unit, "flops": 0, "clock_edges": 0,
                                                                "data_toggles": 0, "input_toggles": 0})
            group["flops"] += 1
            group["clock_edges"] += pins["CLK"] // 2
            group["data_toggles"] += pins["QN"]
            group["input_toggles"] += pins.get("D", 0)
        elif unit in activity and cell not in clock:
            activity[unit]["logic_toggles"] += sum(count for pin, count in pins.items()
                                                   if pin in COMBINATIONAL_OUTPUTS)
    return {"power": power, "cells": cells, "clock_tree": clock_tree, "macros": macros, "cycles": cycles,
            "activity": activity, "registers": registers, "gates": gates}


def mw(watts):
    return f"{1e3 * watts:.3f}"


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" for _ in header) + "|"]
    lines += ["| " + " | ".join(str(item) for item in row) + " |" for row in rows]
    return "\n".join(lines) + "\n"


def standard_total(result):
    return sum(total(result["power"][unit][kind]) for unit in UNITS for kind in KINDS)


def load_report(name, result, context):
    power = result["power"]
    load_total = standard_total(result)
    text = [f"# Power at {LOADS[name]} (case {name})\n",
            f"Standard cells at TT on {context['netlist']} with extracted parasitics {context['spef']}. "
            f"The activity is the bench's window on the netlist from {result['start_ns']:.1f} to "
            f"{result['end_ns']:.1f} ns ({result['cycles']:.0f} core_clk cycles, {result['beats']} receive "
            f"beats), which annotates {100 * result['annotated']:.1f}% of {result['pins']} pins.\n",
            f"Standard cells: {mw(load_total)} mW. Clock gates and clock buffers count in the unit that they "
            f"serve alone, and the row clock_tree holds the buffers shared by several units.\n"]
    rows = []
    for unit in UNITS:
        parts = [total(power[unit][kind]) for kind in KINDS]
        rows.append([unit, result["cells"][unit], *map(mw, parts), mw(sum(parts)),
                     f"{100 * sum(parts) / load_total:.1f}%" if load_total else "-"])
    rows.append(["standard cells", sum(result["cells"].values()),
                 *(mw(sum(total(power[unit][kind]) for unit in UNITS)) for kind in KINDS), mw(load_total), "100%"])
    text += ["## By unit (mW)\n", table(["unit", "cells", "sequential", "combinational", "clock", "total", "share"],
                                        rows)]

    clock_tree = result["clock_tree"]
    rows = [[part, *(mw(clock_tree[part][item]) for item in PARTS), mw(total(clock_tree[part]))]
            for part in ("gates", "buffers", "shared")]
    rows.append(["clock tree", *(mw(sum(clock_tree[part][item] for part in clock_tree)) for item in PARTS),
                 mw(sum(total(clock_tree[part]) for part in clock_tree))])
    text += ["## Clock tree (mW)\n",
             "Every clock gate and clock buffer: gates, buffers that serve one unit, and buffers shared by several.\n",
             table(["part", *PARTS, "total"], rows)]

    rows = []
    for unit in UNITS:
        for kind in KINDS:
            parts = power[unit][kind]
            if total(parts) > 0:
                rows.append([unit, kind, *(mw(parts[item]) for item in PARTS), mw(total(parts))])
    text += ["## By unit and kind (mW)\n", table(["unit", "kind", *PARTS, "total"], rows)]

    macros = result["macros"]
    rows = [[cell, values["unit"], *(mw(values[item]) for item in PARTS),
             mw(sum(values[item] for item in PARTS))] for cell, values in sorted(macros.items())]
    macro_total = sum(sum(values[item] for item in PARTS) for values in macros.values())
    rows.append(["macros", "", "", "", "", mw(macro_total)])
    text += ["## Macros (mW, estimate)\n",
             "The macros' Liberty is typical only and comes with the kit's fake SRAMs, so these figures are "
             "estimates.\n", table(["macro", "unit", *PARTS, "total"], rows)]

    rows = []
    cycles = result["cycles"]
    for unit in UNITS:
        entry = result["activity"][unit]
        if not entry["flops"] and not entry["gates"] and not entry["logic_toggles"]:
            continue
        clocked = 100 * entry["clock_edges"] / (entry["flops"] * cycles) if entry["flops"] else 0.0
        open_share = 100 * entry["gate_edges"] / (entry["gates"] * cycles) if entry["gates"] else 0.0
        rows.append([unit, entry["flops"], entry["clock_edges"], f"{clocked:.1f}%", entry["data_toggles"],
                     entry["gates"], f"{open_share:.1f}%", entry["logic_toggles"]])
    text += ["## Activity in the window\n",
             "Clock edges are rising edges at flop clock pins, data toggles count flop outputs, and logic "
             "toggles the outputs of the unit's other cells.\n",
             table(["unit", "flops", "clock edges", "cycles clocked", "data toggles", "gates", "cycles open",
                    "logic toggles"], rows)]
    return "\n".join(text)


def summary_report(results, context):
    full = standard_total(results["workload"])
    text = ["# Power of inr_slice by load\n",
            f"Standard cells at TT on {context['netlist']} with extracted parasitics {context['spef']}, from "
            f"the bench's activity on that netlist. Shares are of full load ({mw(full)} mW). Macro figures rest "
            f"on typical-only Liberty and are estimates. Every cell belongs to the unit that scripts/cell_units.tcl "
            f"gives it, except that clock gates and clock buffers count in the unit they serve alone, and buffers "
            f"shared by several units in clock_tree.\n"]
    rows = []
    for name, result in results.items():
        load_total = standard_total(result)
        macro_total = sum(sum(values[item] for item in PARTS) for values in result["macros"].values())
        kind = name.split("_")[0]
        limit = power_share.LIMITS.get(kind)
        rows.append([name, LOADS[name], f"{result['start_ns']:.1f} to {result['end_ns']:.1f}",
                     f"{result['cycles']:.0f}", result["beats"], mw(load_total), f"{100 * load_total / full:.1f}%",
                     f"{limit:.0f}%" if limit else "-", mw(macro_total),
                     {True: "pass", False: "FAIL", None: "not run"}[result["bench"]]])
    text += ["## Loads\n", table(["case", "load", "window (ns)", "cycles", "beats", "standard cells (mW)",
                                  "share of full", "limit", "macros (mW, estimate)", "bench"], rows)]

    rows = []
    for kind, names in SEEDS.items():
        shares = [100 * standard_total(results[name]) / full for name in names]
        rows.append([kind, *(f"{share:.1f}%" for share in shares), f"{sum(shares) / len(shares):.1f}%",
                     f"{max(shares) - min(shares):.1f} points"])
    text += ["## Seeds\n", "Each seed's share of the full load above, and the spread between the seeds.\n",
             table(["load", "seed 1", "seed 2", "seed 3", "mean", "spread"], rows)]

    rows = []
    for unit in UNITS:
        for kind in KINDS + ["total"]:
            values = []
            for name in ("workload", "partial", "idle"):
                power = results[name]["power"][unit]
                values.append(sum(total(power[item]) for item in KINDS) if kind == "total" else total(power[kind]))
            if values[0] == 0 and values[1] == 0 and values[2] == 0:
                continue
            ratios = [f"{100 * value / values[0]:.0f}%" if values[0] else "-" for value in values[1:]]
            rows.append([unit, kind, mw(values[0]), mw(values[1]), ratios[0], mw(values[2]), ratios[1]])
    text += ["## Units against full load (mW)\n",
             "Partial and idle power of each unit and kind, and its ratio to the same unit and kind at full load. "
             "A ratio near 100% marks power that does not follow the load.\n",
             table(["unit", "kind", "full", "partial", "partial/full", "idle", "idle/full"], rows)]

    rows = []
    for unit in UNITS:
        entries = [results[name]["activity"][unit] for name in ("workload", "partial", "idle")]
        if not entries[0]["flops"]:
            continue
        clocked = [f"{100 * entry['clock_edges'] / (entry['flops'] * results[name]['cycles']):.1f}%"
                   for name, entry in zip(("workload", "partial", "idle"), entries)]
        rows.append([unit, entries[0]["flops"], *clocked, *(entry["data_toggles"] for entry in entries)])
    beats = ", ".join(f"{results[name]['beats']} beats in {results[name]['cycles']:.0f} cycles at {name}"
                      for name in ("workload", "partial", "idle"))
    text += ["## Flop activity by load\n",
             f"The share of cycles in which a unit's flops see a clock edge, and their output toggles in the "
             f"window ({beats}).\n",
             table(["unit", "flops", "clocked, full", "clocked, partial", "clocked, idle", "toggles, full",
                    "toggles, partial", "toggles, idle"], rows)]

    rows = []
    for name, result in results.items():
        clock_tree = result["clock_tree"]
        rows.append([name, *(mw(total(clock_tree[part])) for part in ("gates", "buffers", "shared")),
                     mw(sum(total(clock_tree[part]) for part in clock_tree))])
    text += ["## Clock tree by load (mW)\n", table(["case", "gates", "buffers", "shared buffers", "total"], rows)]

    main = ("workload", "partial", "idle")
    names = sorted(set().union(*(results[name]["gates"] for name in main)),
                   key=lambda gate: -results["partial"]["gates"].get(gate, {"power": 0.0})["power"])
    rows = []
    for gate in names[:GATE_ROWS]:
        entries = [results[name]["gates"].get(gate) for name in main]
        unit = next(entry["unit"] for entry in entries if entry)
        opens = []
        for name, entry in zip(main, entries):
            if entry is None or entry["open_edges"] is None:
                opens.append("-")
            else:
                opens.append(f"{100 * entry['open_edges'] / results[name]['cycles']:.0f}%")
        rows.append([gate, unit, *opens, *(mw(entry["power"]) if entry else "-" for entry in entries)])
    text += ["## Clock gates (mW)\n",
             f"The {GATE_ROWS} clock gates and ungated branches with the most clock power at partial load: the "
             "share of cycles in which the gate is open, and the power of the gate with the buffers below it. "
             "An ungated branch (root) is named by the unit it serves. build/power/gates.tsv lists them all.\n",
             table(["gate", "unit", "open, full", "open, partial", "open, idle", "full", "partial", "idle"], rows)]
    return "\n".join(text)


def summary_data(results, context):
    full = standard_total(results["workload"])
    data = {"database": context["netlist"], "parasitics": context["spef"], "corner": "TT", "unit": "W",
            "full_load_w": full, "loads": {}, "seeds": {}}
    for name, result in results.items():
        data["loads"][name] = {
            "load": LOADS[name], "window_ns": [result["start_ns"], result["end_ns"]], "cycles": result["cycles"],
            "beats": result["beats"], "bench_passed": result["bench"], "annotated": result["annotated"],
            "standard_cells_w": standard_total(result), "share_of_full": standard_total(result) / full,
            "units": result["power"], "clock_tree": result["clock_tree"], "macros_estimate": result["macros"],
            "activity": result["activity"]}
    for kind, names in SEEDS.items():
        shares = {name: standard_total(results[name]) / full for name in names}
        data["seeds"][kind] = {"shares": shares, "spread": max(shares.values()) - min(shares.values())}
    return data


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed database (.odb)")
    parser.add_argument("--spef", required=True, help="the database's extracted parasitics at TT")
    parser.add_argument("--out", default=gate_sim.ROOT / "build" / "power")
    parser.add_argument("--saif", action="append", default=[], metavar="CASE=FILE",
                        help="take a case's window activity from FILE instead of the bench")
    args = parser.parse_args()
    work = Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    spef = Path(args.spef).resolve()
    given = dict(item.split("=", 1) for item in args.saif)

    try:
        if netlist.suffix != ".odb" or not netlist.exists():
            raise gate_sim.CheckError(f"no routed database at {args.netlist}")
        if not spef.exists():
            raise gate_sim.CheckError(f"no extracted parasitics at {args.spef}")
        unknown = set(given) - set(LOADS)
        if unknown:
            raise gate_sim.CheckError(f"unknown case in --saif: {', '.join(sorted(unknown))}")
        period_ns = gate_sim.first_period_ns()

        units_log = work / "cell_units.log"
        environment = dict(os.environ, CELL_UNITS_DB=str(netlist), CELL_UNITS_TSV=str(work / "cell_units.tsv"),
                           CELL_UNITS_CLOCK_TSV=str(work / "cell_units_clock.tsv"))
        with open(units_log, "w") as out:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                     gate_sim.ROOT / "scripts" / "cell_units.tcl"], cwd=gate_sim.ROOT,
                                    env=environment, stdout=out, stderr=subprocess.STDOUT).returncode
        if status != 0 or not re.search(r"^PASS cell_units", units_log.read_text(), re.M):
            failure = re.search(r"^FAIL .*$", units_log.read_text(), re.M)
            raise gate_sim.CheckError(failure.group(0)[5:] if failure else f"cell_units.tcl failed, see {units_log}")
        units = read_table(work / "cell_units.tsv")
        clock_rows = read_table(work / "cell_units_clock.tsv")
        clock = {cell: served for cell, (served, _gate) in clock_rows.items()}
        above = {cell: gate for cell, (_served, gate) in clock_rows.items()}

        binary = None
        if set(LOADS) - set(given):
            binary = gate_sim.build(netlist, work / "gatesim", "checks_bench",
                                    [gate_sim.BENCH, gate_sim.ROOT / "scripts" / "checks_bench.sv"], trace=True)

        def one(name):
            if name in given:
                saif = Path(given[name]).resolve()
                if not saif.exists():
                    raise gate_sim.CheckError(f"no activity file {saif}")
                start_ns = end_ns = None
                passed = None
            else:
                saif, start_ns, end_ns, passed = simulate(binary, work, name)
            measured = measure(netlist, spef, work, name, saif)
            toggles, duration_ps = saif_toggles(saif)
            result = attribute(name, measured, units, clock, above, toggles, duration_ps, period_ns)
            if start_ns is None:
                start_ns, end_ns = 0.0, duration_ps / 1000.0
            result.update(start_ns=start_ns, end_ns=end_ns, bench=passed, beats=beats_in_window(name),
                          annotated=measured["annotated"], pins=measured["pins"])
            return result

        pool = ThreadPoolExecutor(max_workers=int(gate_sim.THREADS))
        futures = {name: pool.submit(one, name) for name in LOADS}
        try:
            results = {name: future.result() for name, future in futures.items()}
        finally:
            pool.shutdown(wait=True, cancel_futures=True)
    except (gate_sim.CheckError, ValueError, KeyError, OSError) as error:
        gate_sim.verdict(False, f"power: {error}")

    context = {"netlist": args.netlist, "spef": args.spef}
    for name, result in results.items():
        (work / f"{name}.md").write_text(load_report(name, result, context))
    (work / "summary.md").write_text(summary_report(results, context))
    data = summary_data(results, context)
    (work / "summary.json").write_text(json.dumps(data, indent=1) + "\n")
    lines = ["case\tunit\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, result in results.items():
        for unit in UNITS:
            for kind in KINDS:
                parts = result["power"][unit][kind]
                lines.append("\t".join([name, unit, kind, *(f"{parts[item]:.6e}" for item in PARTS),
                                        f"{total(parts):.6e}"]))
        for cell, values in sorted(result["macros"].items()):
            lines.append("\t".join([name, values["unit"], "macro", *(f"{values[item]:.6e}" for item in PARTS),
                                    f"{sum(values[item] for item in PARTS):.6e}"]))
    (work / "summary.tsv").write_text("\n".join(lines) + "\n")
    lines = ["register\tunit\tflops\t" + "\t".join(f"{name}_clock_edges\t{name}_data_toggles\t{name}_input_toggles"
                                                     for name in results)]
    groups = sorted(set().union(*(result["registers"] for result in results.values())))
    for group in groups:
        first = next(result["registers"][group] for result in results.values() if group in result["registers"])
        counts = []
        for result in results.values():
            entry = result["registers"].get(group, {"clock_edges": 0, "data_toggles": 0, "input_toggles": 0})
            counts += [str(entry["clock_edges"]), str(entry["data_toggles"]), str(entry["input_toggles"])]
        lines.append("\t".join([group, first["unit"], str(first["flops"]), *counts]))
    (work / "registers.tsv").write_text("\n".join(lines) + "\n")
    lines = ["gate\tunit\t" + "\t".join(f"{name}_open_cycles\t{name}_power_w" for name in results)]
    for gate in sorted(set().union(*(result["gates"] for result in results.values()))):
        first = next(result["gates"][gate] for result in results.values() if gate in result["gates"])
        values = []
        for result in results.values():
            entry = result["gates"].get(gate, {"open_edges": None, "power": 0.0})
            values += ["-" if entry["open_edges"] is None else str(entry["open_edges"]), f"{entry['power']:.6e}"]
        lines.append("\t".join([gate, first["unit"], *values]))
    (work / "gates.tsv").write_text("\n".join(lines) + "\n")

    full = standard_total(results["workload"])
    shares = {name: 100 * standard_total(result) / full for name, result in results.items()}
    failed = [name for name, result in results.items() if result["bench"] is False]
    over = [name for name, share in shares.items()
            if name != "workload" and share > power_share.LIMITS[name.split("_")[0]]]
    text = (f"power: full load {full * 1e3:.3f} mW; partial {shares['partial']:.1f}% "
            f"(seeds {', '.join(f'{shares[name]:.1f}' for name in SEEDS['partial'][1:])}%), "
            f"idle {shares['idle']:.1f}% (seeds {', '.join(f'{shares[name]:.1f}' for name in SEEDS['idle'][1:])}%) "
            f"of full load; standard cells at TT on {context['netlist']} with {context['spef']}; "
            f"report in {Path(args.out) / 'summary.md'}")
    if over:
        text += f"; over the specification's limit: {', '.join(over)}"
    if failed:
        text += f"; bench failed on the netlist in: {', '.join(failed)}"
    gate_sim.verdict(not failed, text)


if __name__ == "__main__":
    main()
