#!/usr/bin/env python3
"""Runs the register unit bench over clock phases, synchronizer models, cfg clock periods and LANES."""
import argparse
import concurrent.futures
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / 'build/regs/unit'
RTL = ['rtl/clock_gate.sv', 'rtl/reg_bridge.sv', 'rtl/reg_file.sv']
BENCH = ['tests/unit/icg_model.sv', 'tests/unit/regs/regs_tb.sv']
SYNC = {'plain': 'rtl/sync_2ff.sv', 'random': 'tests/unit/regs/sync_2ff_random.sv'}
PHASES = [0, 137, 411, 588, 903, 1100]


def build(sim, sync, lanes, jobs):
    sources = [str(ROOT / f) for f in [SYNC[sync]] + RTL + BENCH]
    out = BUILD / f'{sim}-{sync}-lanes{lanes}'
    out.mkdir(parents=True, exist_ok=True)
    if sim == 'verilator':
        subprocess.run(['verilator', '--binary', '--timing', '-j', str(jobs), '--x-assign', 'unique',
                        '--x-initial', 'unique', '-Wno-fatal', '-Wno-DECLFILENAME', '-Wno-TIMESCALEMOD',
                        '-Wno-BLKSEQ', f'-GLANES={lanes}', '--top-module', 'regs_tb', '-Mdir', str(out),
                        '-o', 'Vregs_tb'] + sources,
                       check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        return [str(out / 'Vregs_tb'), '+verilator+rand+reset+2']
    subprocess.run(['iverilog', '-g2012', f'-Pregs_tb.LANES={lanes}', '-o', str(out / 'regs_tb.vvp'),
                    '-s', 'regs_tb'] + sources, check=True)
    return ['vvp', '-n', str(out / 'regs_tb.vvp')]


def run(name, command):
    log = BUILD / f'{name}.log'
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = 'FAIL simulator time-out\n'
    log.write_text(text)
    verdict = next((line for line in text.splitlines() if line.startswith(('PASS', 'FAIL'))), 'FAIL no verdict')
    return name, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sim', choices=['verilator', 'icarus', 'both'], default='both')
    parser.add_argument('--jobs', type=int, default=2)
    args = parser.parse_args()
    BUILD.mkdir(parents=True, exist_ok=True)

    jobs = []
    if args.sim in ('verilator', 'both'):
        plain = build('verilator', 'plain', 8, args.jobs)
        random = build('verilator', 'random', 8, args.jobs)
        lanes4 = build('verilator', 'plain', 4, args.jobs)
        for phase in PHASES:
            plusargs = [f'+core_phase={phase}', f'+seed={phase + 3}', f'+verilator+seed+{phase + 3}']
            jobs.append((f'verilator-plain-{phase}', plain + plusargs))
            jobs.append((f'verilator-random-{phase}', random + plusargs))
            jobs.append((f'verilator-cfg2ns-{phase}', plain + plusargs + ['+cfg_half=1000']))
        for phase in PHASES[:2]:
            jobs.append((f'verilator-lanes4-{phase}', lanes4 + [f'+core_phase={phase}', f'+seed={phase + 3}']))
    if args.sim in ('icarus', 'both'):
        icarus = build('icarus', 'plain', 8, args.jobs)
        for phase in PHASES:
            jobs.append((f'icarus-plain-{phase}', icarus + [f'+core_phase={phase}', f'+seed={phase + 3}']))

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, verdict in pool.map(lambda job: run(*job), jobs):
            print(f'{name:28s} {verdict}')
            failed += not verdict.startswith('PASS')
    print(f'{len(jobs) - failed} of {len(jobs)} runs pass, logs in {BUILD.relative_to(ROOT)}')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
