#!/usr/bin/env python3
"""Break each Murphi model in one known way and check that rumur reports the expected error.

Every mutant must fail with its message. Its counterexample is written to
tests/cases/murphi_<name>.txt as a bench stimulus (pipeline) or an event list (protocol).
"""

import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / os.environ.get("MODEL_BUILD", "build/model") / "mutants"
CASES = ROOT / "tests" / "cases"
TIMEOUT = 300

# name, model, what the mutant breaks, [(text, replacement)], expected error
MUTANTS = [
    ("protocol_own_context_no_wait", "protocol",
     "a packet for a queued or draining context does not wait",
     [("""      if c = rx_context then
        return true;
      end;
""", "")],
     "good verdict for a complete context"),
    ("protocol_overlap_no_wait", "protocol",
     "a packet that overlaps a queued or draining context does not wait",
     [("""      if overlaps(rx_start, rx_count, context[c].start, context[c].count) then
        return true;
      end;
""", "")],
     "beat summed into a complete context"),
    ("protocol_drain_before_writes", "protocol",
     "the drain reads before the completing packet's writes are in",
     [("drain_state = DRAIN_WAIT & context[drain_context].older_writes = 0",
       "drain_state = DRAIN_WAIT")],
     "drained row differs from the sum of good contributions"),
    ("protocol_restore_whole_rows", "protocol",
     "the restore copies whole rows instead of the logged half-rows",
     [("    if 2 * restore_step + h < rx_logged then\n      buffer[row][h] := undo[row][h];",
       "    if true then\n      buffer[row][h] := undo[row][h];")],
     "read of undefined value"),
    ("protocol_restore_before_writes", "protocol",
     "the restore starts before the failed packet's writes are in",
     [('rule "restore row"\n  rx_state = RX_RESTORE & pipe_depth = 0',
       'rule "restore row"\n  rx_state = RX_RESTORE')],
     "read of undefined value"),
    ("protocol_open_at_header", "protocol",
     "a context opens at the header instead of at the good verdict",
     [("""    rx_state := RX_PAYLOAD;
    rx_context := e0.context;""", """    rx_state := RX_PAYLOAD;
    if context[e0.context].state = IDLE then
      context[e0.context].state := OPEN;
      context[e0.context].start := e0.start;
      context[e0.context].count := e0.count;
      context[e0.context].format := e0.format;
      context[e0.context].contributions := 0;
    end;
    rx_context := e0.context;""")],
     "a context opens only at a good verdict"),
    ("protocol_drain_newest_first", "protocol",
     "the drain pops the newest completion",
     [("  c := queue[0];\n", "  c := queue[queue_depth - 1];\n")],
     "drain out of completion order"),
    ("protocol_idle_before_clear", "protocol",
     "a context becomes idle at its last read instead of its last clear",
     [('rule "drain done"\n  drain_state = DRAIN_CLEAR & clear_depth = 0',
       'rule "drain done"\n  drain_state = DRAIN_CLEAR')],
     "restored half-row differs from its value before the packet"),

    ("pipeline_input_hold_as_written", "pipeline",
     "the first payload beat is taken and held in e0 while its packet waits for a drain",
     [("""  if e0_header then
    return false;
  end;
  return meets""", """  if e0_header then
    return false;
  end;
  if packet_index = 0 & must_wait(packet_context) then
    return true;
  end;
  return meets"""),
      ("      x_held := meets(stage[2], x_context, x_index);",
       "      x_held := meets(stage[2], x_context, x_index) | (x_index = 0 & must_wait(x_context));"),
      ("  rx_tready := !restore_after & !(x_valid & x_held) & !y_blocked;",
       "  rx_tready := !restore_after & !(x_valid & x_held);")],
     "payload beat accepted while its packet waits for a drain"),
    ("pipeline_refusal_misses_completion", "pipeline",
     "the header check on the bus leaves out the context that the last beat in e0 completes",
     [("      wait_mask[other] := busy(other) & (other = x_context | overlaps(other, x_context));",
       "      wait_mask[other] := busy(other) & !(completing & other = completed)\n"
       "                          & (other = x_context | overlaps(other, x_context));")],
     "wait mask differs from the whole table"),
    ("pipeline_history_on_write", "pipeline",
     "the row compare matches the history registers by row tag, whatever the age of the write",
     [("""      if !history_recent[h] then
        undefine history1[h];
      end;
      undefine history2[h];
      undefine history_row[h];
""", """      undefine history2[h];
"""),
      ("        elsif history_recent[h] & history_row[h] = row then",
       "        elsif !isundefined(history_row[h]) & history_row[h] = row then")],
     "operand misses an older update of its half-row"),
    ("pipeline_no_d2_hold", "pipeline",
     "the first payload beat is not held at d = 2",
     [("  return meets(stage[2], packet_context, packet_index);\nend;", "  return false;\nend;")],
     "beat enters the pipeline less than three edges after an update of its half-row"),
    ("pipeline_no_d2_lookahead", "pipeline",
     "rx_tready does not foresee the d = 2 hold",
     [("      x_held := meets(stage[2], x_context, x_index);", "      x_held := false;")],
     "beat accepted into a full boundary register"),
    ("pipeline_no_stage3_forward", "pipeline",
     "no forward from adder stage 3 (d = 3)",
     [("""        if stage[4].valid & stage[4].covers[h] & stage[4].row = row then
          next_stage[2].select[h] := SELECT_STAGE3;
        elsif stage[5]""", """        if stage[5]""")],
     "operand misses an older update of its half-row"),
    ("pipeline_no_write_register_forward", "pipeline",
     "no forward from the write register (d = 4)",
     [("""        elsif stage[5].valid & stage[5].covers[h] & stage[5].row = row then
          next_stage[2].select[h] := SELECT_WRITE;
""", "")],
     "operand misses an older update of its half-row"),
    ("pipeline_no_second_history", "pipeline",
     "one history register only, so a d = 6 update whose half was written again in between reads the macro",
     [("          next_stage[2].select[h] := SELECT_HISTORY2;", "          next_stage[2].select[h] := SELECT_MEMORY;")],
     "operand misses an older update of its half-row"),
    ("pipeline_history2_from_history1", "pipeline",
     "a d = 6 update whose half was written again in between takes history 1",
     [("""        elsif history_recent[h] & history_row[h] = row & stage[6].valid & stage[6].covers[h] then
          next_stage[2].select[h] := SELECT_HISTORY2;
""", "")],
     "operand misses an older update of its half-row"),
    ("pipeline_drain_wait_3", "pipeline",
     "the drain waits 3 cycles instead of 8",
     [("  DRAIN_WAIT: 8;", "  DRAIN_WAIT: 3;")],
     "drained row differs from the sum of good contributions"),
    ("pipeline_undo_without_forward", "pipeline",
     "the undo log takes the macro read data instead of the forwarded old value",
     [("""    if stage[3].first then
      undefine undo;
    end;
    for h: half_t do
      if stage[3].covers[h] then
        undo[stage[3].row][h] := stage[3].data[h];
      end;
    end;
""", ""),
      ("    undefine next_stage[3].select;\n",
       "    undefine next_stage[3].select;\n"
       "    if stage[2].first then\n"
       "      undefine undo;\n"
       "    end;\n"
       "    for h: half_t do\n"
       "      if stage[2].covers[h] then\n"
       "        undo[row][h] := stage[2].data[h];\n"
       "      end;\n"
       "    end;\n")],
     "restored half-row differs from its value before the packet"),
    ("pipeline_restore_whole_rows", "pipeline",
     "the restore writes whole rows instead of the logged half-rows",
     [("      restore_write.covers[h] := restore_covers(h);", "      restore_write.covers[h] := true;")],
     "read of undefined value"),
    ("pipeline_restore_before_writes", "pipeline",
     "the restore starts before the pipeline is empty",
     [("    if was_empty then\n      restore_state := RESTORE_COPY;", "    if true then\n      restore_state := RESTORE_COPY;")],
     "read of undefined value"),
    ("pipeline_drain_read_ignores_receive", "pipeline",
     "a drain read takes a read port that receive uses",
     [("      read_grant := read_request & forall p: port_t do beat_uses(c, read_beats, p) -> !rx_read[p] end;",
       "      read_grant := read_request;")],
     "two accesses on one bank port"),
    ("pipeline_next_read_ignores_receive", "pipeline",
     "the second drain read of a cycle takes a read port that receive uses",
     [("        next_read_grant := forall p: port_t do beat_uses(c, read_beats + 1, p) -> !rx_read[p] end;",
       "        next_read_grant := true;")],
     "two accesses on one bank port"),
    ("pipeline_clear_ignores_receive", "pipeline",
     "a clear takes a write port that receive uses",
     [("      clear_grant := forall p: port_t do beat_uses(c, clear_beats, p) -> !rx_write[p] end;",
       "      clear_grant := true;")],
     "two accesses on one bank port"),
    ("pipeline_next_clear_ignores_receive", "pipeline",
     "the second clear of a cycle takes a write port that receive uses",
     [("        next_clear_grant := forall p: port_t do beat_uses(c, clear_beats + 1, p) -> !rx_write[p] end;",
       "        next_clear_grant := true;")],
     "two accesses on one bank port"),
]

RANGES = {"0": "row 0", "1": "row 2", "2": "rows 1 and 2"}


def mutate(model, replacements):
    text = (ROOT / "model" / f"{model}.m").read_text()
    for old, new in replacements:
        if text.count(old) != 1:
            raise SystemExit(f"replacement not found exactly once in {model}.m: {old!r}")
        text = text.replace(old, new)
    return text


def run(name, text):
    source = BUILD / f"{name}.m"
    source.write_text(text)
    csource = BUILD / f"{name}.c"
    binary = BUILD / name
    subprocess.run(["rumur", "--threads", "1", "--deadlock-detection", "stuck",
                    "--output", str(csource), str(source)], check=True)
    subprocess.run(["gcc", "-O2", "-mcx16", "-o", str(binary), str(csource), "-lpthread"], check=True)
    try:
        result = subprocess.run([str(binary)], capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, ""
    (BUILD / f"{name}.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout


def error_message(output):
    match = re.search(r"error trace for the error:\s*\n\s*\n\s*(.+)", output)
    if not match:
        return ""
    return re.sub(r"\S+\.m:[\d.-]+: ", "", match.group(1).strip())


# pipeline trace as a cycle table of the receive port
def pipeline_case(output):
    lines = []
    ready = True
    in_packet = False
    edge = 0
    for line in output.splitlines():
        start = re.match(r'Startstate "reset", range0: (\d), range1: (\d), format0: (\w+), format1: (\w+)', line)
        clock = re.match(r'Rule "clock", valid: (\w+), last: (\w+), crc_error: (\w+), header_context: (\d)', line)
        state = re.match(r"rx_tready:(\w+)", line)
        if start:
            lines.append(f"# context 0: {RANGES[start.group(1)]}, {start.group(3)}, 2 contributions")
            lines.append(f"# context 1: {RANGES[start.group(2)]}, {start.group(4)}, 1 contribution")
            lines.append("# edge rx_tvalid rx_tready beat context rx_tlast rx_crc_err")
        elif clock:
            edge += 1
            valid = clock.group(1) == "true"
            accepted = valid and ready
            beat = "-"
            context = "-"
            if valid:
                beat = "payload" if in_packet else "header"
                context = "-" if in_packet else clock.group(4)
            last = int(clock.group(2) == "true")
            crc = int(clock.group(3) == "true")
            lines.append(f"{edge} {int(valid)} {int(ready)} {beat} {context} {last} {crc}")
            if accepted:
                in_packet = (not in_packet) or not last
        elif state:
            ready = state.group(1) == "true"
    return lines


# protocol trace as the list of fired rules
def protocol_case(output):
    lines = ["# fired rules in order, parameters as rumur prints them"]
    for line in output.splitlines():
        fired = re.match(r'(Startstate|Rule) "([^"]+)"(.*) fired\.', line)
        if fired:
            lines.append(f"{fired.group(2)}{fired.group(3)}")
    return lines


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    survivors = []
    for name, model, broken, replacements, expected in MUTANTS:
        code, output = run(name, mutate(model, replacements))
        message = error_message(output)
        caught = code == 1 and expected in message
        print(f"{'caught' if caught else 'SURVIVED'}  {name}: {message or 'no error'}")
        if not caught:
            survivors.append(name)
            continue
        body = pipeline_case(output) if model == "pipeline" else protocol_case(output)
        header = [f"# Generated by model/mutants.py from model/{model}.m with one change: {broken}.",
                  f"# Error: {message}"]
        (CASES / f"murphi_{name}.txt").write_text("\n".join(header + body) + "\n")
    if survivors:
        print(f"{len(survivors)} mutant(s) survived: {' '.join(survivors)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
