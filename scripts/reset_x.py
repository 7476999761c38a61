#!/usr/bin/env python3
"""Four-state Icarus run of the RTL: control outputs low during each reset and known after it"""
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402

ASSERTION = re.compile(r"\b\w+\s*:\s*assert\s+property\s*\(")


def without_assertions(text):
    """Icarus cannot parse concurrent assertions, so they are cut out of its copy of the RTL."""
    while True:
        match = ASSERTION.search(text)
        if not match:
            return text
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "(":
                depth += 1
            elif text[position] == ")":
                depth -= 1
                if depth == 0:
                    break
        end = text.index(";", position) + 1
        text = text[:match.start()] + "\n" * text[match.start():end].count("\n") + text[end:]


def in_rtl(name):
    """A design file's path below its rtl folder, which may itself lie in a patched copy of the tree."""
    parts = Path(name).parts
    if "rtl" not in parts:
        raise ValueError(f"{name} is not in an rtl folder")
    return Path(*parts[len(parts) - parts[::-1].index("rtl"):])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=gate_sim.ROOT / "rtl", help="folder of the RTL, with macros/ inside")
    parser.add_argument("--out", default=gate_sim.BUILD / "reset_x")
    args = parser.parse_args()
    rtl = Path(args.rtl).resolve()
    work = Path(args.out).resolve()
    copy = work / "rtl"
    copy.mkdir(parents=True, exist_ok=True)

    try:
        files = [rtl / in_rtl(name) for name in json.loads(gate_sim.DESIGN.read_text())["files"]]
        files += sorted((rtl / "macros").glob("*.sv"))
        sources = []
        for source in files:
            target = copy / source.name
            target.write_text(without_assertions(source.read_text()))
            sources.append(target)
        image = work / "reset_x.vvp"
        command = ["iverilog", "-g2012", "-gno-assertions", "-o", image, "-s", "reset_x_tb",
                   gate_sim.ROOT / "scripts" / "reset_x_tb.sv", *sources,
                   gate_sim.KIT_MODELS / gate_sim.SEQUENTIAL_MODELS]
        gate_sim.run(command, work / "compile.log")
        started = time.time()
        with open(work / "run.log", "w") as out:
            subprocess.run(["vvp", "-n", image, "+seed=1"], cwd=gate_sim.ROOT, stdout=out, stderr=subprocess.STDOUT,
                           timeout=1800)
        seconds = time.time() - started
        lines = (work / "run.log").read_text().splitlines()
    except (gate_sim.CheckError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        gate_sim.verdict(False, f"reset_x: {error}")

    failures = [line for line in lines if line.startswith("FAIL")]
    for line in failures[:10]:
        print(line)
    summary = next((line for line in lines if "edge checks" in line), "no summary")
    passed = "RESET_X PASS" in lines and not failures
    if not any(line.startswith("RESET_X") for line in lines):
        failures.append(f"the run ended without a result, see {work / 'run.log'}")
    gate_sim.verdict(passed, f"reset_x: {len(failures)} failures; {summary} ({seconds:.0f} s in Icarus)")


if __name__ == "__main__":
    main()
