# ---------------------------------------------------------------------------
# netlist_sim.py  Netlist parsing and Verilator builds for the checks
# ---------------------------------------------------------------------------
import os
import pathlib
import re
import subprocess
import sys

repository = pathlib.Path(__file__).resolve().parent.parent
flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
threads = os.environ.get("CHECK_THREADS", "4")

# Kit Liberty groups and release dates, read for their cell functions only
liberty_groups = {"AO": "211120", "OA": "211120", "SIMPLE": "211120", "INVBUF": "220122"}
threshold_flavors = ("RVT", "LVT", "SLVT")


def fail(message):
    sys.exit(f"FAIL: {message}")


def run(command, log, check=True):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if check and result.returncode != 0:
        fail(f"{command[0]} exit {result.returncode}, see {log}")
    return result.returncode


# ===========================================================================
# Netlist
# ===========================================================================
def read_netlist(path):
    """Instances as {name: (master, {pin: net})}."""
    text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
    instances = {}
    for statement in text.split(";"):
        instance = re.match(r"\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance or instance.group(1) in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3))}
        instances[instance.group(2).strip()] = (instance.group(1), pins)
    return instances


# ===========================================================================
# Cell models
# ===========================================================================
def cell_library(out):
    """Combinational cells from the kit's Liberty functions, written once."""
    library = out / "liberty_cells.v"
    if library.exists():
        return library
    reads = []
    for flavor in threshold_flavors:
        for group, release in liberty_groups.items():
            liberty = flow_home / f"platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{flavor}_TT_nldm_{release}.lib.gz"
            reads.append(f"read_liberty -ignore_miss_func {liberty}")
    partial = out / "liberty_cells.partial.v"
    run(["yosys", "-q", "-p", "; ".join(reads + [f"write_verilog -noattr {partial}"])], out / "liberty_cells.log")
    partial.rename(library)
    return library


def physical_stubs(instances, sources, out):
    """Empty modules for cells without a model and without any connection (taps, fillers, decaps)."""
    defined = set()
    for source in sources:
        defined.update(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(source).read_text(), re.M))
    undefined = {}
    for master, pins in instances.values():
        if master not in defined:
            undefined.setdefault(master, []).append(pins)
    lines = []
    for master, uses in sorted(undefined.items()):
        if any(uses):
            fail(f"no simulation model for {master}")
        lines.append(f"module {master}();\nendmodule\n")
    stubs = out / "physical_cells.v"
    stubs.write_text("\n".join(lines))
    return stubs


# ===========================================================================
# Verilator
# ===========================================================================
def build(top, sources, out, options=()):
    """Two-state executable of the test top; unknowns start as random values."""
    # The simulations are short, so the C++ is compiled without optimization to save minutes.
    command = [
        "verilator", "--binary", "--top-module", top, "-j", threads, "--build-jobs", threads,
        "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        *options, "--Mdir", str(out / "obj"), "-o", top, *map(str, sources),
    ]
    run(command, out / "verilator.log")
    return out / "obj" / top
