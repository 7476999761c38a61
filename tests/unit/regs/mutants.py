#!/usr/bin/env python3
"""Plants known faults in reg_bridge and reg_file, one at a time, and checks that the register unit bench fails.

Each mutant runs with cfg_clk at 5 ns and at 2 ns. The faster clock is needed for a register access whose
request falls before it is performed, which cannot happen at 5 ns. A mutant must fail at least one run.
"""
import argparse
import concurrent.futures
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / 'build/regs/unit/mutants'

MUTANTS = [
    ('reg_file', 'event_wins_over_write',
     "if (reset | counter_write[i]) begin",
     "if (reset | (counter_write[i] & !counter_event[i])) begin"),
    ('reg_file', 'window_not_cancelled',
     "window_pending <= request & ((decode_active & window_read) | (window_pending & !window_done));",
     "window_pending <= (decode_active & window_read) | (window_pending & !window_done);"),
    ('reg_file', 'window_performed_without_request',
     "assign perform_window = window_pending & request & window_done & !reset;",
     "assign perform_window = window_pending & window_done & !reset;"),
    ('reg_file', 'register_performed_without_request',
     "assign perform_register = perform_active & request & !reset;",
     "assign perform_register = perform_active & !reset;"),
    ('reg_file', 'read_data_loaded_outside_perform',
     ".enable      (perform),",
     ".enable      (perform | perform_active),"),
    ('reg_file', 'ack_kept_in_reset',
     "      core_ack <= 1'b0;\n    end else begin",
     "    end else begin"),
    ('reg_file', 'ack_as_pulse',
     "core_ack <= perform | (core_ack & request);",
     "core_ack <= perform;"),
    ('reg_file', 'start_while_ack_high',
     "assign start = request & !decode_active & !perform_active & !window_pending & !core_ack & !reset;",
     "assign start = request & !decode_active & !perform_active & !window_pending & !reset;"),
    ('reg_file', 'status_index_off_by_one',
     "register_data = ctx_status[32*index +: 32];",
     "register_data = ctx_status[32*(index + 4'd1) +: 32];"),
    ('reg_file', 'status_select_missing',
     "    read_status <= status_page;\n",
     ""),
    ('reg_file', 'window_page_ignored',
     "assign window_row = {window_page, command_word[8:3]};",
     "assign window_row = {2'b00, command_word[8:3]};"),
    ('reg_file', 'window_write_not_ignored',
     "assign window_read = command_word[9] & !command_write;",
     "assign window_read = command_word[9];"),
    ('reg_file', 'page_read_too_wide',
     "4'hC: misc_data = {30'd0, window_page};",
     "4'hC: misc_data = {29'd0, 1'b1, window_page};"),
    ('reg_file', 'counter_select_off_by_one',
     "counter_select[i] <= command_write & misc_page & (index == 4'(i + 4));",
     "counter_select[i] <= command_write & misc_page & (index == 4'(i + 5));"),
    ('reg_file', 'target_kept_in_reset',
     "        value <= '0;",
     "        value <= value;"),
    ('reg_bridge', 'take_while_ack_high',
     "assign take = reg_req & !bridge_req & !acknowledge & !reg_ack & !reset;",
     "assign take = reg_req & !bridge_req & !reg_ack & !reset;"),
    ('reg_bridge', 'reg_ack_kept_in_reset',
     "      reg_ack <= 1'b0;\n    end else begin",
     "    end else begin"),
    ('reg_bridge', 'request_kept_in_reset',
     "      bridge_req <= 1'b0;\n      reg_ack",
     "      reg_ack"),
    ('reg_bridge', 'ack_synchronizer_bypassed',
     "  logic acknowledge;\n",
     "  logic acknowledge;\n  logic acknowledge_unused;\n"),
]

# the bypass also rewires the synchronizer output
EXTRA = {
    'ack_synchronizer_bypassed': [(".q   (acknowledge)", ".q   (acknowledge_unused)"),
                                  ("  // handshake\n", "  // handshake\n  assign acknowledge = core_ack;\n")],
}


def run_mutant(mutant):
    unit, name, old, new = mutant
    text = (ROOT / f'rtl/{unit}.sv').read_text()
    edits = [(old, new)] + EXTRA.get(name, [])
    for before, after in edits:
        if text.count(before) != 1:
            return name, [f'setup error: pattern found {text.count(before)} times']
        text = text.replace(before, after)
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    (work / f'{unit}.sv').write_text(text)
    other = 'reg_bridge' if unit == 'reg_file' else 'reg_file'
    sources = [ROOT / 'rtl/sync_2ff.sv', ROOT / 'rtl/clock_gate.sv', ROOT / 'tests/unit/icg_model.sv',
               work / f'{unit}.sv', ROOT / f'rtl/{other}.sv', ROOT / 'tests/unit/regs/regs_tb.sv']
    compiled = subprocess.run(['iverilog', '-g2012', '-o', str(work / 'regs_tb.vvp'), '-s', 'regs_tb']
                              + [str(s) for s in sources], capture_output=True, text=True)
    if compiled.returncode != 0:
        return name, ['setup error: ' + compiled.stderr.strip()[:200]]
    verdicts = []
    for half in (2500, 1000):
        try:
            result = subprocess.run(['vvp', '-n', str(work / 'regs_tb.vvp'), '+core_phase=0', '+seed=3',
                                     f'+cfg_half={half}'], capture_output=True, text=True, timeout=1800)
            out = result.stdout
        except subprocess.TimeoutExpired:
            out = 'FAIL simulator time-out'
        (work / f'cfg{2 * half}.log').write_text(out)
        verdict = next((line for line in out.splitlines() if line.startswith(('PASS', 'FAIL'))), 'FAIL no verdict')
        first = next((line for line in out.splitlines() if line.startswith('ERROR')), '')
        verdicts.append(f'{2 * half / 1000:.0f} ns: {verdict.split(":")[0][:4]} {first[:70]}')
    return name, verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--jobs', type=int, default=2)
    args = parser.parse_args()
    missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, verdicts in pool.map(run_mutant, MUTANTS):
            caught = any(v.split(': ', 1)[1].startswith('FAIL') for v in verdicts if ': ' in v)
            missed += not caught
            print(f"{'caught' if caught else 'MISSED'} {name}")
            for verdict in verdicts:
                print(f'    {verdict}')
    print(f'{len(MUTANTS) - missed} of {len(MUTANTS)} mutants caught')
    sys.exit(1 if missed else 0)


if __name__ == '__main__':
    main()
