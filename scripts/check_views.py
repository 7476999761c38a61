#!/usr/bin/env python3
"""Checks the hand-off views of inr_slice against the routed layout and the block's own timing"""
import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
LAYOUT_ITEMS = ["files", "outline", "lef_pins", "host_bus", "m7_cover", "netlists"]
CORNER_ITEMS = ["parasitics", "parent", "port_timing", "clock_insertion"]

# A port figure of the timing model may differ from the block's own by this much (ps). Both sides are
# timed by the same OpenSTA on the same parasitics, with the same input slew and output load, and the model
# holds a single value for each constraint, so the only fair difference is the rounding of the Liberty's
# values and of the parent's port delays. A model timed without the derates, with the clock driver's delay
# or with the output load counted twice is off by tens of picoseconds.
TOLERANCE_PS = 1.0

# Host-bus tracks, as the floorplan reserves them
HOST_BUS_FIRST = int(os.environ.get("HOST_BUS_FIRST", "0"))
HOST_BUS_EVERY = int(os.environ.get("HOST_BUS_EVERY", "3"))


class CheckError(Exception):
    pass


failures = 0


def verdict(passed, item, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
    if not passed:
        failures += 1


def read_lef(path):
    """Size, pins and obstructions of the one macro in an abstract, in database units (1 nm)."""
    macro = {"size": None, "pins": {}, "obs": []}
    units = 1000
    state = []
    pin = None
    layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            head = words[0]
            context = state[-1] if state else None
            if head == "MACRO":
                state.append("macro")
                macro["name"] = words[1]
            elif head == "END":
                if len(words) > 1 and words[1] in ("LIBRARY", "UNITS"):
                    if state and state[-1] == "units":
                        state.pop()
                    continue
                if not state:
                    raise CheckError(f"{path}:{number}: END outside a block")
                ended = state.pop()
                if ended == "pin":
                    pin = None
                layer = None
            elif head == "UNITS":
                state.append("units")
            elif context == "units" and head == "DATABASE":
                units = int(float(words[2]))
            elif context == "macro" and head == "SIZE":
                macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif context == "macro" and head == "PIN":
                state.append("pin")
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif context == "pin" and head == "DIRECTION":
                pin["direction"] = words[1]
            elif context == "pin" and head == "USE":
                pin["use"] = words[1]
            elif context == "pin" and head == "PORT":
                state.append("port")
            elif context == "macro" and head == "OBS":
                state.append("obs")
            elif context in ("port", "obs") and head == "LAYER":
                layer = words[1]
            elif context in ("port", "obs") and head == "RECT":
                if layer is None or len(words) != 5:
                    raise CheckError(f"{path}:{number}: cannot read '{line}'")
                box = tuple(round(float(value) * 1000) for value in words[1:])
                box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                (pin["shapes"] if context == "port" else macro["obs"]).append((layer, box))
            elif context == "macro" and head in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                pass
            elif context is None and head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                pass
            else:
                raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if units != 1000:
        raise CheckError(f"{path}: database units {units}, expected 1000")
    if macro["size"] is None or not macro["pins"]:
        raise CheckError(f"{path}: no macro with a size and pins")
    return macro


def run_session(session, output, env, log):
    """One OpenROAD session of check_views.tcl; its output file must appear."""
    env = dict(os.environ, VIEWS_SESSION=session, VIEWS_OUT=str(output), VIEWS_THREADS=os.environ.get("VIEWS_THREADS", "4"),
               **{key: str(value) for key, value in env.items()})
    if output.exists():
        output.unlink()
    with open(log, "w") as log_file:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/check_views.tcl"], env=env,
                                stdout=log_file, stderr=subprocess.STDOUT, timeout=3600).returncode
    if status != 0 or not output.exists():
        tail = Path(log).read_text().splitlines()[-5:]
        raise CheckError(f"the {session} session ended with status {status}: {' | '.join(tail)}")
    return [line.split("\t") for line in output.read_text().splitlines()]


def read_layout(rows):
    layout = {"pins": defaultdict(list), "shapes": [], "guards": []}
    for row in rows:
        if row[0] == "die":
            layout["die"] = tuple(int(value) for value in row[1:5])
        elif row[0] == "m7":
            layout["width"], layout["spacing"] = int(row[1]), int(row[2])
            layout["tracks"] = [int(value) for value in row[3].split(",")]
        elif row[0] == "instances":
            layout["instances"], layout["physical"] = int(row[1]), int(row[2])
        elif row[0] == "pin":
            layout["pins"][row[1]].append((row[3], tuple(int(value) for value in row[4:8])))
        elif row[0] == "shape":
            layout["shapes"].append((row[1], row[2], tuple(int(value) for value in row[3:7])))
        elif row[0] == "guard":
            layout["guards"].append(tuple(int(value) for value in row[1:5]))
        else:
            raise CheckError(f"unknown layout line {row}")
    if "die" not in layout or "tracks" not in layout:
        raise CheckError("the layout session gave no die or M7 tracks")
    return layout


def side(box, die):
    x0, y0, x1, y1 = box
    sides = [name for name, touches in (("west", x0 <= die[0]), ("east", x1 >= die[2]), ("south", y0 <= die[1]),
                                        ("north", y1 >= die[3])) if touches]
    return "+".join(sides) if sides else "inside"


def host_bus_tracks(layout):
    return layout["tracks"][HOST_BUS_FIRST::HOST_BUS_EVERY]


def check_layout_items(views, lef, layout, only):
    die = layout["die"]
    if "outline" in only:
        width, height = lef["size"]
        passed = (0, 0, width, height) == die
        verdict(passed, "outline", f"LEF {width / 1000:.3f} x {height / 1000:.3f} um, routed DEF die "
                f"{(die[2] - die[0]) / 1000:.3f} x {(die[3] - die[1]) / 1000:.3f} um")

    if "lef_pins" in only:
        problems = []
        tally = Counter()
        lef_pins = lef["pins"]
        def_pins = layout["pins"]
        for name in sorted(set(def_pins) - set(lef_pins)):
            problems.append(f"{name} missing from the LEF")
        for name in sorted(set(lef_pins) - set(def_pins)):
            problems.append(f"{name} not in the DEF")
        for name in sorted(set(lef_pins) & set(def_pins)):
            in_lef = sorted((layer, side(box, die)) for layer, box in lef_pins[name]["shapes"])
            in_def = sorted((layer, side(box, die)) for layer, box in def_pins[name])
            if in_lef != in_def:
                problems.append(f"{name} LEF {sorted(set(in_lef))} DEF {sorted(set(in_def))}")
            elif sorted(box for _, box in lef_pins[name]["shapes"]) != sorted(box for _, box in def_pins[name]):
                problems.append(f"{name} shapes moved")
            for layer, where in set(in_def):
                tally[f"{where} {layer}"] += 1
        counts = ", ".join(f"{key} {value}" for key, value in sorted(tally.items()))
        verdict(not problems, "lef_pins", f"{len(lef_pins)} LEF pins, {len(def_pins)} DEF pins ({counts})"
                + (f"; {len(problems)} differ: {'; '.join(problems[:4])}" if problems else "; all agree in name, layer, side and shape"))

    tracks = host_bus_tracks(layout)
    half = layout["width"] // 2
    spacing = layout["spacing"]
    m7_lef = [("obs", box) for layer, box in lef["obs"] if layer == "M7"]
    m7_lef += [(f"pin {name}", box) for name, pin in lef["pins"].items() for layer, box in pin["shapes"] if layer == "M7"]

    if "host_bus" in only:
        # A shape closes a track when it comes nearer than a wire's spacing to the host-bus wire on it
        hits = []
        for what, (x0, y0, x1, y1) in m7_lef:
            for track in tracks:
                if x0 < track + half + spacing and x1 > track - half - spacing:
                    hits.append(f"{what} at x {x0 / 1000:.3f} to {x1 / 1000:.3f} on the track at {track / 1000:.3f}")
        obs_count = sum(1 for what, _ in m7_lef if what == "obs")
        verdict(bool(tracks) and not hits, "host_bus",
                f"{len(tracks)} host-bus tracks, {obs_count} M7 obstructions and {len(m7_lef) - obs_count} M7 pin shapes, "
                f"{len(hits)} shapes within {spacing / 1000:.3f} um of a host-bus wire"
                + (f" ({'; '.join(hits[:3])})" if hits else ""))

    if "m7_cover" in only:
        # Every M7 shape of the routed block must lie inside one M7 shape of the abstract
        uncovered = []
        boxes = [box for _, box in m7_lef]
        for net, kind, (x0, y0, x1, y1) in layout["shapes"]:
            if not any(box[0] <= x0 and box[1] <= y0 and box[2] >= x1 and box[3] >= y1 for box in boxes):
                uncovered.append(f"{net} {kind} at ({x0 / 1000:.3f}, {y0 / 1000:.3f})")
        kinds = Counter(kind for _, kind, _ in layout["shapes"])
        verdict(bool(layout["shapes"]) and not uncovered, "m7_cover",
                f"{len(layout['shapes'])} M7 shapes in the routed DEF ({', '.join(f'{value} {key}' for key, value in sorted(kinds.items()))}), "
                f"{len(uncovered)} outside the abstract's M7 obstructions and pins"
                + (f": {'; '.join(uncovered[:3])}" if uncovered else ""))

    if "netlists" in only:
        counts = {}
        for name in ("inr_slice.v", "inr_slice_physical.v"):
            counts[name] = count_instances(views / name)
        logical = layout["instances"] - layout["physical"]
        passed = counts["inr_slice.v"] == logical and counts["inr_slice_physical.v"] == layout["instances"]
        verdict(passed, "netlists", f"inr_slice.v {counts['inr_slice.v']} instances (DEF {logical} without "
                f"{layout['physical']} taps and fillers), inr_slice_physical.v {counts['inr_slice_physical.v']} (DEF {layout['instances']})")


INSTANCE = re.compile(r"^ (?!input |output |inout |wire |assign )([A-Za-z_]\w*) (\\\S+ |[A-Za-z_][\w\[\]$.]*) ?\(")


def count_instances(path):
    count = 0
    with open(path) as netlist:
        for line in netlist:
            if INSTANCE.match(line):
                count += 1
    if count == 0:
        raise CheckError(f"no instances found in {path}")
    return count


def views_sdc(views, work):
    """The functional SDC view, with the clock ports' driving cell taken out as for the timing models."""
    text = (views / "inr_slice_func.sdc").read_text()
    changed, replaced = re.subn(r"^(set_driving_cell .*)\[all_inputs\]$", r"\1[all_inputs -no_clocks]", text, flags=re.M)
    if replaced != 1:
        raise CheckError("the functional SDC has no single set_driving_cell on [all_inputs]")
    copy = work / "func_views.sdc"
    copy.write_text(changed)
    clocks = {name: float(period) for name, period in re.findall(r"create_clock -name (\S+) -period (\S+)", text)}
    uncertainty = {side: float(value) for side, value in re.findall(r"set_clock_uncertainty -(setup|hold) (\S+)", text)}
    loads = re.findall(r"^set_load (\S+) \[all_outputs\]$", text, flags=re.M)
    derates = dict(re.findall(r"^set_timing_derate -(early|late) (\S+)$", text, flags=re.M))
    if set(clocks) != {"core_clk", "cfg_clk"} or set(uncertainty) != {"setup", "hold"} or len(loads) != 1 \
            or set(derates) != {"early", "late"}:
        raise CheckError("cannot read the clocks, uncertainty, load and derates of the functional SDC")
    return copy, clocks, uncertainty, float(loads[0]), derates


def read_timing(rows):
    timing = {"ports": {}, "untimed": {}, "extra": defaultdict(list)}
    for row in rows:
        if len(row) >= 4 and row[1] in ("max", "min"):
            if row[3] == "none":
                timing["untimed"][(row[0], row[1], row[2])] = row[4]
            timing["ports"][(row[0], row[1], row[2])] = None if row[3] == "none" else {
                "clock": row[3], "kind": row[4], "value": float(row[5]), "slack": float(row[6]),
                "at": [float(value) for value in row[7:]]}
        else:
            timing["extra"][row[0]].append(row[1:])
    return timing


def write_parent(lef, work):
    """A parent module with one instance of the block, every pin on a port of its own."""
    buses = {}
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(pin["direction"])
        if direction is None:
            raise CheckError(f"pin {name} has direction {pin['direction']}")
        entry = buses.setdefault(base, {"direction": direction, "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    lines = [f"module inr_slice_parent ({', '.join(sorted(buses))});"]
    for base, entry in sorted(buses.items()):
        width = f" [{max(entry['bits'])}:{min(entry['bits'])}]" if entry["bits"] else ""
        lines.append(f"  {entry['direction']}{width} {base};")
    connections = ",\n    ".join(f".{base}({base})" for base in sorted(buses))
    lines += [f"  inr_slice u_slice (\n    {connections});", "endmodule", ""]
    path = work / "parent.v"
    path.write_text("\n".join(lines))
    return path, sum(max(1, len(entry["bits"])) for entry in buses.values())


def write_parent_sdc(block, clocks, uncertainty, load, derates, work, corner):
    """The block's port budgets as the parent sees them: each input arrives at the block's pin when it does in the
    block's own timing, with the same slew, and each output is required when the block's SDC requires it."""
    lines = [f"create_clock -name {name} -period {period} [get_ports {name}]" for name, period in clocks.items()]
    lines += [f"set_clock_uncertainty -setup {uncertainty['setup']} [all_clocks]",
              f"set_clock_uncertainty -hold {uncertainty['hold']} [all_clocks]", "set_propagated_clock [all_clocks]",
              f"set_load {load} [all_outputs]"]
    # The parent's own derates, from which the block's model is exempt, since its figures carry the block's
    lines += [f"set_timing_derate -{side} {value}" for side, value in derates.items()]
    lines += [f"set_timing_derate -{side} -cell_delay 1.0 [get_lib_cells */inr_slice]" for side in derates]
    for (port, delay, transition), figure in sorted(block["ports"].items()):
        if figure is None:
            continue
        target = f"[get_ports {{{port}}}]"
        if figure["kind"] == "clock_to_output":
            required = figure["at"][0]
            value = (clocks[figure["clock"]] - uncertainty["setup"] - required if delay == "max"
                     else uncertainty["hold"] - required)
            lines.append(f"set_output_delay -clock {figure['clock']} -{delay} -{transition} {value:.3f} {target}")
        else:
            arrival, slew = figure["at"]
            lines.append(f"set_input_delay -clock {figure['clock']} -{delay} -{transition} {arrival:.3f} {target}")
            lines.append(f"set_input_transition -{delay} -{transition} {slew:.3f} {target}")
    path = work / f"parent_{corner}.sdc"
    path.write_text("\n".join(lines) + "\n")
    return path


def liberty_insertion(path):
    """Clock-tree path delays of each clock pin: {(pin, min|max): (rise, fall)}."""
    found = {}
    text = path.read_text()
    for pin, body in re.findall(r'pin\("(\w+)"\) \{\s*direction : input;\s*clock : true;(.*?)\n    \}', text, flags=re.S):
        for kind, rise, fall in re.findall(r'timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\);'
                                           r'\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-\d.]+)"\);', body):
            found[(pin, kind)] = (float(rise), float(fall))
    return found


def check_corner(views, work, corner, lef, only, parent_path, parent_pins):
    flow_corner = CORNERS[corner]
    sdc, clocks, uncertainty, load, derates = views_sdc(views, work)
    block = read_timing(run_session("block", work / f"block_{corner}.txt", {
        "VIEWS_FLOW_CORNER": flow_corner, "VIEWS_NETLIST": views / "inr_slice.v",
        "VIEWS_SPEF": views / f"inr_slice_{corner}.spef", "VIEWS_SDC": sdc}, work / f"block_{corner}.log"))
    label = corner.lower()

    if "parasitics" in only:
        loaded, partially, unloaded = (int(value) for value in block["extra"]["unannotated"][0])
        instances = int(block["extra"]["instances"][0][0])
        verdict(loaded == 0 and partially == 0, f"parasitics_{label}", f"inr_slice_{corner}.spef on inr_slice.v "
                f"({instances} instances): {loaded} drivers with loads and {partially} partly without parasitics "
                f"({unloaded} drivers without parasitics in all, the others driving no load)")

    parent_sdc = write_parent_sdc(block, clocks, uncertainty, load, derates, work, corner)
    liberty = views / f"inr_slice_func_{corner}.lib"
    parent = read_timing(run_session("parent", work / f"parent_{corner}.txt", {
        "VIEWS_LEF": views / "inr_slice.lef", "VIEWS_LIBERTY": liberty,
        "VIEWS_LIBERTY_MIN": views / f"inr_slice_func_{corner}_min.lib", "VIEWS_PARENT": parent_path,
        "VIEWS_PARENT_SDC": parent_sdc}, work / f"parent_{corner}.log"))

    if "parent" in only:
        master = parent["extra"]["master"][0]
        lib_cell = parent["extra"]["lib_cell"][0][0]
        connected = int(parent["extra"]["connected"][0][0])
        worst = {row[0]: float(row[1]) for row in parent["extra"]["worst"]}
        constrained = sum(1 for figure in parent["ports"].values() if figure is not None)
        expected = sum(1 for figure in block["ports"].values() if figure is not None)
        size = (round(float(master[2]) * 1000), round(float(master[3]) * 1000))
        passed = (master[0] == "inr_slice" and master[1] == "1" and size == lef["size"]
                  and lib_cell == f"inr_slice_func_{corner}/inr_slice" and connected == parent_pins and constrained == expected)
        verdict(passed, f"parent_{label}", f"u_slice is {master[0]} ({'block' if master[1] == '1' else 'not a block'}, "
                f"{float(master[2]):.3f} x {float(master[3]):.3f} um) timed by {lib_cell}, {connected} of {parent_pins} "
                f"pins connected, {constrained} of {expected} port figures timed, worst slack setup {worst['setup']:.1f} ps, "
                f"hold {worst['hold']:.1f} ps")

    if "port_timing" in only:
        compared = 0
        worst = (0.0, None)
        missing = []
        for key, figure in block["ports"].items():
            model = parent["ports"].get(key)
            if figure is None:
                continue
            if model is None or model["kind"] != figure["kind"] or model["clock"] != figure["clock"]:
                missing.append(" ".join(key))
                continue
            compared += 1
            difference = model["value"] - figure["value"]
            if abs(difference) > abs(worst[0]):
                worst = (difference, key)
        ports = len({key[0] for key, figure in block["ports"].items() if figure is not None})
        samples = []
        for port in ("rx_tdata[5]", "rx_crc_err", "tx_tready", "reg_addr[2]", "tx_tdata[5]", "rx_tready", "reg_rdata[0]"):
            for delay in ("max", "min"):
                figure = block["ports"].get((port, delay, "rise"))
                model = parent["ports"].get((port, delay, "rise"))
                if figure and model:
                    samples.append(f"{port} {figure['kind'].replace('clock_to_output', delay + ' clock to output')} "
                                   f"{model['value']:.1f}/{figure['value']:.1f}")
        # Only inputs that reach no cell may go untimed
        untimed = sorted({key[0] for key, loads in block["untimed"].items() if loads != "0"})
        unread = {key[0] for key, loads in block["untimed"].items() if loads == "0"}
        difference, key = worst
        passed = not missing and not untimed and compared > 0 and abs(difference) <= TOLERANCE_PS
        verdict(passed, f"port_timing_{label}", f"{compared} figures on {ports} ports, Liberty against the block's own STA "
                f"at the SDC's budgets, largest difference {difference:+.2f} ps"
                + (f" ({' '.join(key)})" if key else "") + f", tolerance {TOLERANCE_PS} ps"
                + (f"; {len(missing)} not timed by the model: {', '.join(missing[:4])}" if missing else "")
                + (f"; {len(untimed)} ports untimed in the block: {', '.join(untimed[:4])}" if untimed else "")
                + f"; {len(unread)} unread inputs untimed"
                + f"; rising data, Liberty/block (ps): {', '.join(samples)}")

    if "clock_insertion" in only:
        insertion = liberty_insertion(liberty)
        problems = []
        parts = []
        for clock in ("core_clk", "cfg_clk"):
            mean = float(next(row[1] for row in block["extra"]["mean_arrival"] if row[0] == clock))
            if (clock, "min") not in insertion or (clock, "max") not in insertion:
                problems.append(f"{clock} has no clock-tree path delays")
                continue
            low = min(insertion[(clock, "min")])
            high = max(insertion[(clock, "max")])
            if not low <= mean <= high:
                problems.append(f"{clock} mean arrival {mean:.1f} ps outside {low:.1f} to {high:.1f} ps")
            parts.append(f"{clock} {low:.1f} to {high:.1f} ps (rise min {insertion[(clock, 'min')][0]:.1f}, "
                         f"max {insertion[(clock, 'max')][0]:.1f}), mean register arrival {mean:.1f} ps")
        verdict(not problems, f"clock_insertion_{label}", "; ".join(parts + problems))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--stage", default="build/flow/eco2", help="the signed-off stage's folder, with its DEF")
    parser.add_argument("--work", default="build/views_work/check")
    parser.add_argument("--corners", nargs="*", default=list(CORNERS))
    parser.add_argument("--only", nargs="*", default=LAYOUT_ITEMS + CORNER_ITEMS)
    args = parser.parse_args()
    views = Path(args.views)
    stage = Path(args.stage)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    only = set(args.only)
    unknown = only - set(LAYOUT_ITEMS + CORNER_ITEMS)
    if unknown or not set(args.corners) <= set(CORNERS):
        parser.error(f"unknown items {sorted(unknown)} or corners {args.corners}")

    names = ["inr_slice.gds", "inr_slice.lef", "inr_slice.v", "inr_slice_physical.v", "inr_slice_func.sdc",
             "inr_slice_shift.sdc", "README.txt"]
    names += [f"inr_slice_{name}" for corner in CORNERS for name in (f"func_{corner}.lib", f"func_{corner}_min.lib", f"{corner}.spef")]
    missing = [name for name in names if not (views / name).is_file() or (views / name).stat().st_size == 0]
    if "files" in only:
        verdict(not missing, "files", f"{len(names) - len(missing)} of {len(names)} views in {views}"
                + (f", missing or empty: {', '.join(missing)}" if missing else ""))

    lef = None
    try:
        lef = read_lef(views / "inr_slice.lef")
    except (OSError, CheckError) as error:
        verdict(False, "lef", f"cannot read the abstract: {error}")

    layout_items = only & set(LAYOUT_ITEMS) - {"files"}
    if layout_items and lef:
        stage_name = stage.name
        try:
            layout = read_layout(run_session("layout", work / "layout.txt", {"VIEWS_DEF": stage / f"{stage_name}.def"},
                                             work / "layout.log"))
            check_layout_items(views, lef, layout, only)
        except (OSError, CheckError, subprocess.TimeoutExpired, StopIteration, KeyError, ValueError) as error:
            verdict(False, "layout", f"cannot check the abstract against the routed DEF: {error}")

    if only & set(CORNER_ITEMS) and lef:
        try:
            parent_path, parent_pins = write_parent(lef, work)
        except CheckError as error:
            verdict(False, "parent", f"cannot build the parent: {error}")
        else:
            for corner in args.corners:
                try:
                    check_corner(views, work, corner, lef, only, parent_path, parent_pins)
                except (OSError, CheckError, subprocess.TimeoutExpired, StopIteration, KeyError, ValueError,
                        IndexError) as error:
                    verdict(False, f"timing_{corner.lower()}", f"cannot time the views at {corner}: {error}")

    print(f"{'FAILED' if failures else 'PASSED'}: {failures} failures in {views}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
