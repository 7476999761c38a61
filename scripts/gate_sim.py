"""Gate-level runs of inr_slice netlists in Verilator, shared by the project's check scripts"""
import fcntl
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# An ECO's patched copy stands in for the release's bench, case files and design file list through CHECK_BENCH,
# CHECK_CASES and CHECK_DESIGN, with CHECK_BUILD keeping its work apart. Paths are from the project's root.
BUILD = ROOT / os.environ.get("CHECK_BUILD", "build/checks")
BENCH = ROOT / os.environ.get("CHECK_BENCH", "tb/tb_inr_slice.sv")
DESIGN = ROOT / os.environ.get("CHECK_DESIGN", "design.json")
CASES = os.environ.get("CHECK_CASES", "")
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
COMBINATIONAL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                        "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
SEQUENTIAL_MODELS = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACRO_MODELS = sorted((ROOT / "rtl" / "macros").glob("*.sv"))
THREADS = os.environ.get("CHECK_THREADS", "3")


class CheckError(Exception):
    pass


def run(command, log, cwd=ROOT):
    with open(log, "w") as out:
        result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} failed, see {log}")


def case_file(name):
    return ROOT / (CASES or "tests/cases") / name


def first_period_ns():
    return json.loads(DESIGN.read_text())["clocks"][0]["period_ns"]


def default_netlist():
    final = ROOT / "build" / "flow" / "final" / "final.odb"
    return final if final.exists() else ROOT / "build" / "flow" / "place" / "place.odb"


def netlist_verilog(netlist, work):
    """A database becomes Verilog without taps, fill and decaps, which hold no logic; Verilog is taken as it is."""
    netlist = Path(netlist).resolve()
    if not netlist.exists():
        raise CheckError(f"no netlist at {netlist}")
    if netlist.suffix == ".v":
        return netlist
    if netlist.suffix != ".odb":
        raise CheckError(f"{netlist} is neither a database (.odb) nor Verilog (.v)")
    verilog = work / f"{netlist.stem}.v"
    if verilog.exists() and verilog.stat().st_mtime > netlist.stat().st_mtime:
        return verilog
    script = work / "write_verilog.tcl"
    script.write_text(f"read_db {netlist}\n"
                      f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {verilog}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", script], work / "write_verilog.log")
    return verilog


def sequential_model(cell):
    """Zero-delay flop and clock-gate models with nonblocking updates.

    The kit's own sequential models update their outputs in the active region, so with zero delay a flop
    behind a clock gate, one delta later than its neighbours, takes data launched on the same edge.
    """
    if re.fullmatch(r"DFFHQNx\d_ASAP7_75t_R", cell):
        return (f"module {cell} (QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n"
                f"  always @(posedge CLK) QN <= ~D;\nendmodule\n")
    if re.fullmatch(r"SDFHx\d_ASAP7_75t_R", cell):
        return (f"module {cell} (QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n"
                f"  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n")
    if re.fullmatch(r"ICGx\w+_ASAP7_75t_R", cell):
        return (f"module {cell} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n  reg open;\n"
                f"  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;\n"
                f"  assign GCLK = CLK & open;\nendmodule\n")
    return None


def write_if_changed(path, text):
    """Keeps the time stamp of an unchanged file, so that a build is not repeated."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def simulation_netlist(netlist, work):
    """Verilog with every cell on the kit's RVT models, plus models for its sequential cells."""
    work.mkdir(parents=True, exist_ok=True)
    source = netlist_verilog(netlist, work)
    text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s[^;]*;\n", "", source.read_text(), flags=re.M)
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)
    simulated = work / "netlist_rvt.v"
    write_if_changed(simulated, text)

    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_R)\s", text, re.M))
    sequential = set(re.findall(r"^module\s+(\w+)", (KIT_MODELS / SEQUENTIAL_MODELS).read_text(), re.M))
    combinational = set()
    for name in COMBINATIONAL_MODELS:
        combinational |= set(re.findall(r"^module\s+(\w+)", (KIT_MODELS / name).read_text(), re.M))
    models = []
    for cell in sorted(used):
        if cell in sequential:
            model = sequential_model(cell)
            if model is None:
                raise CheckError(f"no zero-delay model for the sequential cell {cell}")
            models.append(model)
        elif cell not in combinational:
            raise CheckError(f"no kit model for {cell}")
    sequential_file = work / "sequential_cells.v"
    write_if_changed(sequential_file, "`timescale 1ns/1ps\n" + "".join(models))
    return simulated, sequential_file


def build(netlist, work, top, sources, trace=False):
    """One Verilator binary of the given top around the netlist; a lock keeps parallel checks apart."""
    work.mkdir(parents=True, exist_ok=True)
    with open(work / "lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        simulated, sequential_file = simulation_netlist(netlist, work)

        # A binary built from another bench in the same folder must not be taken, however new it is
        source_list = work / "sources.txt"
        write_if_changed(source_list, "".join(f"{Path(source).resolve()}\n" for source in sources))
        inputs = [simulated, sequential_file, source_list, *MACRO_MODELS, *sources,
                  *(KIT_MODELS / name for name in COMBINATIONAL_MODELS)]
        binary = work / "obj" / "sim"
        if binary.exists() and all(binary.stat().st_mtime > Path(f).stat().st_mtime for f in inputs):
            return binary
        command = ["verilator", "--binary", "--timing", "-j", THREADS, "--timescale", "1ns/1ps", "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "--top-module", top,
                   "-Mdir", work / "obj", "-o", "sim"]
        if trace:
            command += ["--trace-saif", "--trace-underscore"]
        command += [*sources, simulated, sequential_file, *MACRO_MODELS]
        for name in COMBINATIONAL_MODELS:
            command += ["-v", KIT_MODELS / name]
        run(command, work / "build.log")
        return binary


def bench(netlist):
    """The project's testbench around the netlist, under a top that can dump activity."""
    work = BUILD / "gatesim" / Path(netlist).stem
    return build(netlist, work, "checks_bench", [BENCH, ROOT / "scripts" / "checks_bench.sv"], trace=True)


def run_test(binary, plusargs, log):
    """One bench run from the project's root at the first clock's period; returns its output lines."""
    plusargs = [*plusargs, f"+period_ns={first_period_ns()}"]
    if CASES:
        plusargs.append(f"+cases={CASES}")
    try:
        with open(log, "w") as out:
            subprocess.run([binary, *plusargs], cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=1800)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the run timed out, see {log}")
    return Path(log).read_text().splitlines()


def figure(lines, name):
    for line in lines:
        match = re.match(rf"FIGURE {name} (\S+)", line)
        if match:
            return float(match.group(1))
    raise CheckError(f"the run printed no FIGURE {name}")


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)
