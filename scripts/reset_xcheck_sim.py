# Simulation inputs of the project's own checks

import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW = ROOT / "build/flow"
SCRATCH = ROOT / "build/checks"
HOOKS = ROOT / "tools/hooks"
SRAM_MODEL = "sim/fakeregfile_128x64.sv"
LEVELS = ("spmv_part", "spmv_top")


class CheckError(Exception):
    pass


def finish(name, failures, summary):
    for failure in failures:
        print(f"{name}: {failure}")
    if failures:
        print(f"{name} FAIL: {len(failures)} problem(s)")
        sys.exit(1)
    print(f"{name} PASS: {summary}")
    sys.exit(0)


def design_files(level):
    return json.loads((ROOT / f"designs/{level}.json").read_text())["files"]


def bench_files(level):
    return json.loads((ROOT / f"designs/{level}.json").read_text())["bench"]["files"]


def cell_models():
    """Kit cell models for every threshold flavour, since the kit gives RVT models alone."""
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if len(sources) < 6 or missing:
        raise CheckError(f"cell models missing in {kit}")
    output = SCRATCH / "cells/asap7_cells.v"
    newest = max(path.stat().st_mtime for path in sources)
    if not output.is_file() or output.stat().st_mtime < newest:
        text = "".join(path.read_text() for path in sources)
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text("".join(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") for flavour in ("R", "L", "SL")))
    return str(output)


def layout_netlist(level, stage):
    """Netlist of a layout database, written again whenever the database is newer."""
    database = FLOW / level / f"{stage}.odb"
    if not database.is_file():
        raise CheckError(f"no {stage} database of {level} ({database.relative_to(ROOT)})")
    output = SCRATCH / "netlists" / f"{level}_{stage}.v"
    if output.is_file() and output.stat().st_mtime >= database.stat().st_mtime:
        return str(output)
    output.parent.mkdir(parents=True, exist_ok=True)
    print(f"  writing the {stage} netlist of {level}")
    result = subprocess.run([str(HOOKS / "sim_netlist"), str(database), str(output)],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not output.is_file():
        raise CheckError(f"netlist of {database.relative_to(ROOT)} not written: {result.stdout[-400:]}{result.stderr[-400:]}")
    return str(output)


def level_netlists(level, stage):
    """The level's own netlist, and the partition's for the top, whose netlist keeps it as a block."""
    levels = [level] if level == "spmv_part" else [level, "spmv_part"]
    files = []
    for name in levels:
        if stage == "synth":
            path = FLOW / name / "synth/netlist.v"
            if not path.is_file():
                raise CheckError(f"no synthesized netlist of {name} ({path.relative_to(ROOT)})")
            files.append(str(path))
        else:
            files.append(layout_netlist(name, stage))
    return files


def model_files(level, stage):
    if stage == "rtl":
        return design_files(level) + [SRAM_MODEL, cell_models()]
    return level_netlists(level, stage) + [SRAM_MODEL, cell_models()]


def simulate(files, top, seed, plusargs, log, environment=None, timeout=3600):
    """Run the simulator hook on a file list; returns its exit status and output."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    listing = log.with_suffix(".f")
    listing.write_text("\n".join(str(path) for path in files) + "\n")
    env = dict(os.environ, **(environment or {}))
    try:
        result = subprocess.run([str(HOOKS / "sim_run"), str(listing), top, str(seed), *plusargs],
                                cwd=ROOT, env=env, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation of {top} timed out after {timeout} s, files in {listing}")
    output = result.stdout + result.stderr
    log.write_text(output)
    return result.returncode, output
