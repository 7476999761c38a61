#!/usr/bin/env python3
"""Puts the block's signed-off port timing into the model that write_timing_model wrote"""
import argparse
import re
import sys
from pathlib import Path


def interpolate(axis, values, load):
    """Linear interpolation in a one-dimensional table, extrapolating from the end segments."""
    index = 1
    while index < len(axis) - 1 and axis[index] < load:
        index += 1
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="write_timing_model's Liberty")
    parser.add_argument("ports", help="port figures from views_liberty.tcl")
    parser.add_argument("sdc", help="the SDC that the figures were timed with, for its output load")
    parser.add_argument("late", help="Liberty to write, with the late clock-to-output")
    parser.add_argument("early", help="Liberty to write, with the early clock-to-output, for read_liberty -min")
    args = parser.parse_args()

    loads = re.findall(r"^set_load (\S+) \[all_outputs\]$", Path(args.sdc).read_text(), flags=re.M)
    if len(loads) != 1:
        sys.exit(f"{args.sdc}: expected one set_load on all outputs")
    load = float(loads[0])

    figures = {}
    for line in Path(args.ports).read_text().splitlines():
        port, kind, transition, _clock, value = line.split("\t")
        figures[(port, kind, transition)] = float(value)
    if not figures:
        sys.exit(f"{args.ports} holds no port figures")

    text = Path(args.model).read_text()
    if "time_unit                      : \"1ps\";" not in text or "capacitive_load_unit (1,fF);" not in text:
        sys.exit(f"{args.model}: expected ps and fF units")
    used = set()
    shifts = {"late": [], "early": []}

    # Each pin group of the cell, with its timing groups
    pin_start = re.compile(r'^    pin\("([^"]+)"\) \{$', re.M)
    pieces = {"late": [], "early": []}
    position = 0
    for match in pin_start.finditer(text):
        end = text.index("\n    }\n", match.end()) + len("\n    }\n")
        for side in pieces:
            pieces[side].append(text[position:match.start()])
        body = text[match.start():end]
        port = match.group(1)
        versions = {"late": body, "early": body}

        # Setup and hold constraints, one scalar for each data transition
        def constraint(found):
            kind = "setup" if found.group(1) == "setup_rising" else "hold"
            block = found.group(0)
            for transition in ("rise", "fall"):
                key = (port, kind, transition)
                if key not in figures:
                    sys.exit(f"no {kind} figure for {port} {transition}")
                used.add(key)
                block, count = re.subn(rf'({transition}_constraint\(scalar\) \{{\s*values\(")[-\d.]+("\);)',
                                       rf"\g<1>{figures[key]:.5f}\g<2>", block)
                if count != 1:
                    sys.exit(f"{port}: cannot read its {kind} {transition} constraint")
            return block

        timing = re.compile(r"timing\(\) \{\s*related_pin : \"\w+\";\s*timing_type : (setup_rising|hold_rising);.*?\n      \}",
                            re.S)
        if (port, "setup", "rise") in figures or (port, "hold", "rise") in figures:
            for side in versions:
                versions[side] = timing.sub(constraint, versions[side])

        # Clock-to-output tables, moved so that they give the signed-off figure at the SDC's load. The parent
        # adds the pin's own capacitance to the load on the net.
        if (port, "late", "rise") in figures:
            pin_load = load + float(re.search(r"capacitance : ([\d.]+);", body).group(1))
            for side in versions:
                def moved(found):
                    transition = found.group(1)
                    key = (port, side, transition)
                    if key not in figures:
                        sys.exit(f"no {side} clock-to-output figure for {port} {transition}")
                    used.add(key)
                    axis = numbers(found.group(3))
                    values = numbers(found.group(4))
                    shift = figures[key] - interpolate(axis, values, pin_load)
                    shifted = ",".join(f"{value + shift:.5f}" for value in values)
                    shifts[side].append(shift)
                    return f'{transition}{found.group(2)}index_1("{found.group(3)}");\n          values("{shifted}");'
                versions[side], count = re.subn(
                    r'(?<=cell_)(rise|fall)(\(template_\d+\) \{\s*)index_1\("([^"]+)"\);\s*values\("([^"]+)"\);',
                    moved, versions[side])
                if count != 2:
                    sys.exit(f"{port}: expected a rising and a falling clock-to-output table, found {count}")
        for side in pieces:
            pieces[side].append(versions[side])
        position = end
    for side in pieces:
        pieces[side].append(text[position:])

    unused = sorted(set(figures) - used)
    if unused:
        sys.exit(f"{len(unused)} port figures have no arc in the model, for example {unused[:3]}")

    late = "".join(pieces["late"])
    early = "".join(pieces["early"])
    name = re.match(r"library \((\w+)\)", late).group(1)
    early = early.replace(f"library ({name})", f"library ({name}_min)", 1)
    Path(args.late).write_text(late)
    Path(args.early).write_text(early)
    print(f"{name}: {len(used)} port figures, clock-to-output moved by "
          f"{min(shifts['late']):+.1f} to {max(shifts['late']):+.1f} ps (late) and "
          f"{min(shifts['early']):+.1f} to {max(shifts['early']):+.1f} ps (early)")


if __name__ == "__main__":
    main()
