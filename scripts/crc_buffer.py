#!/usr/bin/env python3
"""The CRC roll-back run on a netlist: the buffer read back through the register window must match the
reference model's image bit for bit"""
import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402

OP_BUFFER = 0x09


def buffer_words(stimulus):
    """Words that the run compares: eight per row of each buffer record."""
    words = 0
    for line in stimulus.read_text().splitlines():
        if line.startswith("//") or not line.strip():
            continue
        record = int(line, 16)
        if record >> 248 == OP_BUFFER:
            words += 8 * (record & 0x1FF)
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=gate_sim.default_netlist(),
                        help="database (.odb) or Verilog netlist; default: the final database, else the placed one")
    args = parser.parse_args()
    netlist = Path(args.netlist)

    try:
        words = buffer_words(gate_sim.case_file("crc_rollback.stim"))
        if words == 0:
            raise gate_sim.CheckError("the crc_rollback case reads no buffer rows")
        binary = gate_sim.bench(netlist)
        log = binary.parent.parent / "crc_rollback.log"
        started = time.time()
        lines = gate_sim.run_test(binary, ["+test=crc_rollback"], log)
        seconds = time.time() - started
    except (gate_sim.CheckError, ValueError, OSError) as error:
        gate_sim.verdict(False, f"crc_buffer: {error}")

    failures = [line for line in lines if "BENCH FAIL" in line]
    window = [line for line in failures if re.search(r"register read 0x[89a-f][0-9a-f]{2}:", line)]
    for line in failures:
        print(line)
    passed = any(line.strip() == "BENCH PASS" for line in lines) and not failures
    text = (f"crc_buffer: crc_rollback on {netlist.name}, {words} buffer words to compare with the model, "
            f"{len(window)} window mismatches and {len(failures)} bench failures reported ({seconds:.0f} s)")
    if not passed and not failures:
        text += f"; the run ended without BENCH PASS, see {log}"
    gate_sim.verdict(passed, text)


if __name__ == "__main__":
    main()
