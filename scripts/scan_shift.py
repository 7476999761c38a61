#!/usr/bin/env python3
"""Shift simulation through the nine scan chains of a netlist: each chain must pass the pattern, the chains
together must hold every flop, and the core_clk chains must be within one flop of each other"""
import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402

CHAINS = 9
PATTERN = 256
CORE_SPREAD = 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=gate_sim.default_netlist(),
                        help="database (.odb) or Verilog netlist; default: the final database, else the placed one")
    args = parser.parse_args()
    netlist = Path(args.netlist)
    work = gate_sim.BUILD / "scan_shift" / netlist.stem

    try:
        binary = gate_sim.build(netlist, work, "scan_shift_tb", [gate_sim.ROOT / "scripts" / "scan_shift_tb.sv"])
        text = (work / "netlist_rvt.v").read_text()
        flops = len(re.findall(r"^\s*SDF\w+_ASAP7_75t_R\s", text, re.M))
        plain_flops = len(re.findall(r"^\s*(DFF|ASYNC_DFF)\w+_ASAP7_75t_R\s", text, re.M))
        if flops == 0:
            raise gate_sim.CheckError(f"no scan flops in {netlist.name}")
        started = time.time()
        lines = gate_sim.run_test(binary, [f"+cycles={flops + PATTERN + 8}", "+seed=1"], work / "shift.log")
        seconds = time.time() - started
    except (gate_sim.CheckError, OSError) as error:
        gate_sim.verdict(False, f"scan_shift: {error}")

    lengths = {int(chain): int(length) for chain, length in re.findall(r"^chain (\d+) length (\d+)$",
                                                                       "\n".join(lines), re.M)}
    for line in lines:
        if line.startswith("chain "):
            print(line)
    problems = [line for line in lines if line.startswith("chain ") and not re.fullmatch(r"chain \d+ length \d+", line)]
    if not any(line == "SCAN PASS" or line == "SCAN FAIL" for line in lines):
        problems.append(f"the shift run ended without a result, see {work / 'shift.log'}")
    if len(lengths) != CHAINS:
        problems.append(f"{len(lengths)} of {CHAINS} chains pass the pattern")
    total = sum(lengths.values())
    if total != flops:
        problems.append(f"the chains hold {total} of {flops} scan flops")
    if plain_flops:
        problems.append(f"{plain_flops} flops without scan")
    core = [lengths[chain] for chain in range(CHAINS - 1) if chain in lengths]
    if core and max(core) - min(core) > CORE_SPREAD:
        problems.append(f"the core_clk chains differ by more than {CORE_SPREAD} flop")
    spread = f"core_clk chains {min(core)} to {max(core)} flops" if core else "no core_clk chain passes"
    text = (f"scan_shift: {len(lengths)} of {CHAINS} chains shift, {total} of {flops} scan flops in chains, "
            f"{spread}, cfg_clk chain {lengths.get(CHAINS - 1, 'broken')}, on {netlist.name} "
            f"({seconds:.0f} s of simulation)")
    if problems:
        text += "; " + "; ".join(problems)
    gate_sim.verdict(not problems, text)


if __name__ == "__main__":
    main()
