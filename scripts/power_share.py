#!/usr/bin/env python3
"""Standard-cell power at idle and partial load as shares of full load, from the bench's workloads"""
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402

LIMITS = {"idle": 15.0, "partial": 45.0}
WORKLOADS = {"workload": "test=workload", "partial": "test=partial", "idle": "test=idle"}
SCOPE = "checks_bench/bench/dut"
TOGGLES = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)")


def window_saif(start, end, result, duration_ps):
    """Activity between two dumps of one deterministic run, both taken from time 0."""
    with open(start) as first, open(end) as second, open(result, "w") as out:
        for early, late in zip(first, second):
            if early.startswith("(DURATION"):
                out.write(f"(DURATION {duration_ps})\n")
                continue
            early_counts = TOGGLES.search(early)
            late_counts = TOGGLES.search(late)
            if not early_counts:
                if early != late:
                    raise gate_sim.CheckError(f"{start} and {end} differ in structure")
                out.write(late)
                continue
            counts = [int(b) - int(a) for a, b in zip(early_counts.groups(), late_counts.groups())]
            if late[:late_counts.start()] != early[:early_counts.start()] or min(counts) < 0:
                raise gate_sim.CheckError(f"{start} and {end} differ at: {late.strip()}")
            out.write(late[:late_counts.start()]
                      + "(T0 {}) (T1 {}) (TZ {}) (TX {}) (TB {}) (TC {})".format(*counts)
                      + late[late_counts.end():])


def activity(binary, work, name, plusargs):
    """Runs a workload whole, then twice more to dump activity up to the load's start and its end."""
    lines = gate_sim.run_test(binary, [f"+{plusargs}"], work / f"{name}.log")
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    failures = [line for line in lines if "BENCH FAIL" in line]
    if failures and not any(line.startswith("FIGURE load_end_ns") for line in lines):
        raise gate_sim.CheckError(f"the bench failed on the netlist before the {name} load ended: {failures[0]}")
    start_ns = gate_sim.figure(lines, "load_start_ns")
    end_ns = gate_sim.figure(lines, "load_end_ns")
    dumps = []
    for edge, stop_ns in (("start", start_ns), ("end", end_ns)):
        saif = work / f"{name}_{edge}.saif"
        saif.unlink(missing_ok=True)
        repeat = gate_sim.run_test(binary, [f"+{plusargs}", f"+saif={saif}", f"+stop_ns={stop_ns}"],
                                   work / f"{name}_{edge}.log")
        if edge == "end" and gate_sim.figure(repeat, "load_start_ns") != start_ns:
            raise gate_sim.CheckError(f"the {name} run did not repeat itself")
        if not saif.exists():
            raise gate_sim.CheckError(f"the {name} run wrote no activity to {saif}")
        dumps.append(saif)
    window = work / f"{name}.saif"
    window_saif(*dumps, window, round((end_ns - start_ns) * 1000))
    return window, start_ns, end_ns, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=gate_sim.default_netlist(),
                        help="database (.odb) or Verilog netlist; default: the final database, else the placed one")
    parser.add_argument("--spef", help="extracted parasitics; without them, wire loads are estimated from placement")
    parser.add_argument("--run", action="append", default=[], metavar="NAME=PLUSARGS",
                        help="replace a workload's run, for example idle=test=workload")
    parser.add_argument("--out", default=gate_sim.BUILD / "power_share")
    args = parser.parse_args()
    for item in args.run:
        name, plusargs = item.split("=", 1)
        WORKLOADS[name] = plusargs
    work = Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        binary = gate_sim.bench(args.netlist)
        runs = {name: activity(binary, work, name, plusargs) for name, plusargs in WORKLOADS.items()}

        netlist = Path(args.netlist).resolve()
        settings = gate_sim.ROOT / "build" / "flow" / "synth" / "settings.tcl"
        if not settings.exists():
            raise gate_sim.CheckError(f"no flow settings at {settings}")
        power = {}
        for name, (saif, *_rest) in runs.items():
            report = work / f"{name}.power.json"
            report.unlink(missing_ok=True)
            script = work / f"{name}.power.tcl"
            script.write_text(
                f"set netlist {netlist}\nset spef {{{args.spef or ''}}}\nset saif {saif}\nset scope {SCOPE}\n"
                f"set report {report}\nsource {gate_sim.ROOT / 'scripts' / 'power_share.tcl'}\n")
            gate_sim.run(["openroad", "-no_init", "-no_splash", "-threads", gate_sim.THREADS, "-exit", script],
                         work / f"{name}.power.log")
            if not report.exists():
                raise gate_sim.CheckError(f"no power report from {work / f'{name}.power.log'}")
            log = (work / f"{name}.power.log").read_text()
            annotated = re.search(r"^saif\s+(\d+)", log, re.M)
            unannotated = re.search(r"^unannotated\s+(\d+)", log, re.M)
            if not annotated or not unannotated:
                raise gate_sim.CheckError(f"no activity annotation in {work / f'{name}.power.log'}")
            share = int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
            if share < 0.95:
                raise gate_sim.CheckError(f"{name}: activity on only {100 * share:.1f}% of the pins")
            parasitics = re.search(r"^parasitics: (.*)$", log, re.M).group(1)
            groups = json.loads(report.read_text())
            power[name] = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock")) * 1e3
    except (gate_sim.CheckError, ValueError, KeyError, OSError, AttributeError) as error:
        gate_sim.verdict(False, f"power_share: {error}")

    full = power["workload"]
    shares = {name: 100.0 * power[name] / full for name in LIMITS}
    failed_runs = [name for name, run in runs.items() if not run[3]]
    for name, (saif, start_ns, end_ns, passed) in runs.items():
        print(f"{name:9s} {power[name]:8.3f} mW  window {start_ns:.1f} to {end_ns:.1f} ns  "
              f"bench {'passed' if passed else 'FAILED'} on the netlist")
    passed = all(shares[name] <= limit for name, limit in LIMITS.items()) and not failed_runs
    text = (f"power_share: idle {shares['idle']:.1f}% (at most {LIMITS['idle']:.0f}%), "
            f"partial {shares['partial']:.1f}% (at most {LIMITS['partial']:.0f}%) of full load {full:.3f} mW; "
            f"standard cells at TT on {netlist.name}, parasitics {parasitics}")
    if failed_runs:
        text += f"; bench failed on the netlist in: {', '.join(failed_runs)}"
    gate_sim.verdict(passed, text)


if __name__ == "__main__":
    main()
