#!/usr/bin/env python3
"""Toggles at the macros' clock pins, and at the outputs of any clock gates named with --gate, in the bench's
idle windows on a netlist, which must all be 0"""
import argparse
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402
import power  # noqa: E402
import power_share  # noqa: E402

CASES = {"idle": "test=idle", "idle_seed2": "test=idle_seed2", "idle_seed3": "test=idle_seed3"}
MACROS = 10


def clock_pins(netlist, work):
    """Every block instance in the database, with the pins that its Liberty marks as clocks."""
    script = work / "clock_pins.tcl"
    script.write_text(
        f"source {gate_sim.ROOT / 'build' / 'flow' / 'synth' / 'settings.tcl'}\n"
        "foreach file $::env(SLOW_LIB_FILES) { read_liberty $file }\n"
        f"read_db {netlist}\n"
        "foreach inst [[ord::get_db_block] getInsts] {\n"
        "  if {![[$inst getMaster] isBlock]} continue\n"
        "  set pins {}\n"
        "  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {\n"
        "    if {[get_property $pin is_clock]} { lappend pins [get_property $pin lib_pin_name] }\n"
        "  }\n"
        "  puts \"macro [$inst getName] [[$inst getMaster] getName] $pins\"\n"
        "}\n")
    log = work / "clock_pins.log"
    gate_sim.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script], log)
    macros = {}
    for line in log.read_text().splitlines():
        if line.startswith("macro "):
            _label, name, master, *pins = line.split()
            if not pins:
                raise gate_sim.CheckError(f"{name} ({master}) has no clock pin in its Liberty")
            macros[name.replace("\\", "")] = pins
    if len(macros) != MACROS:
        raise gate_sim.CheckError(f"{len(macros)} macros in {netlist}, {MACROS} expected, see {log}")
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=gate_sim.default_netlist(), help="database (.odb)")
    parser.add_argument("--run", action="append", default=[], metavar="CASE=PLUSARGS",
                        help="replace a case's run, for example idle=test=workload")
    parser.add_argument("--saif", action="append", default=[], metavar="CASE=FILE",
                        help="take a case's window activity from FILE instead of the bench")
    parser.add_argument("--gate", action="append", default=[], metavar="INSTANCE",
                        help="a clock gate whose output GCLK must not toggle either, for example revision 2's counter")
    parser.add_argument("--out", default=gate_sim.BUILD / "macro_clock_idle")
    args = parser.parse_args()
    for item in args.run:
        name, plusargs = item.split("=", 1)
        CASES[name] = plusargs
    given = dict(item.split("=", 1) for item in args.saif)
    work = Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()

    try:
        if netlist.suffix != ".odb" or not netlist.exists():
            raise gate_sim.CheckError(f"no database at {args.netlist}")
        unknown = set(given) - set(CASES)
        if unknown:
            raise gate_sim.CheckError(f"unknown case in --saif: {', '.join(sorted(unknown))}")
        macros = clock_pins(netlist, work)
        for gate in args.gate:
            macros[gate] = ["GCLK"]
        pins = sum(len(names) for names in macros.values())
        period_ns = gate_sim.first_period_ns()

        binary = gate_sim.bench(netlist) if set(CASES) - set(given) else None

        def window(name):
            if name in given:
                return Path(given[name]).resolve(), None
            saif, _start_ns, _end_ns, passed = power_share.activity(binary, work, name, CASES[name])
            for edge in ("start", "end"):
                (work / f"{name}_{edge}.saif").unlink()
            return saif, passed

        with ThreadPoolExecutor(max_workers=int(gate_sim.THREADS)) as pool:
            windows = dict(zip(CASES, pool.map(window, CASES)))

        # counts per case and pin
        counts = {}
        missing = []
        cycles = {}
        for name, (saif, _passed) in windows.items():
            toggles, duration_ps = power.saif_toggles(saif)
            if duration_ps <= 0:
                raise gate_sim.CheckError(f"{name}: the window in {saif} is empty")
            cycles[name] = duration_ps / (1000.0 * period_ns)
            for macro, names in macros.items():
                for pin in names:
                    count = toggles.get(macro, {}).get(pin)
                    if count is None:
                        missing.append(f"{name} {macro}/{pin}")
                    else:
                        counts[name, f"{macro}/{pin}"] = count
    except (gate_sim.CheckError, ValueError, KeyError, OSError) as error:
        gate_sim.verdict(False, f"macro_clock_idle: {error}")

    for (name, pin), count in sorted(counts.items()):
        print(f"{pin:55s} {name:11s} {count:6d}")
    totals = {name: sum(count for (case, _pin), count in counts.items() if case == name) for name in CASES}
    failed_runs = [name for name, (_saif, passed) in windows.items() if passed is False]
    toggling = [f"{name} {pin} {count}" for (name, pin), count in sorted(counts.items()) if count]
    gates = f" and the output of {', '.join(args.gate)}" if args.gate else ""
    text = (f"macro_clock_idle: {', '.join(f'{name} {totals[name]}' for name in CASES)} toggles at the "
            f"{pins - len(args.gate)} clock pins of {len(macros) - len(args.gate)} macros{gates}, in windows of "
            f"{', '.join(f'{cycles[name]:.0f}' for name in CASES)} core_clk cycles on {netlist.name}")
    if toggling:
        text += f"; toggling: {', '.join(toggling[:6])}{' and more' if len(toggling) > 6 else ''}"
    if missing:
        text += f"; not in the activity: {', '.join(missing[:6])}{' and more' if len(missing) > 6 else ''}"
    if failed_runs:
        text += f"; bench failed on the netlist in: {', '.join(failed_runs)}"
    gate_sim.verdict(not toggling and not missing and not failed_runs, text)


if __name__ == "__main__":
    main()
