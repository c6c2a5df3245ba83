#!/usr/bin/env python3
"""Cells, flops and area by unit after a hierarchical synthesis."""

import json
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ["FLOW_HOME"])
PDK_ROOT = Path(os.environ["PDK_ROOT"])
CELLS = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAMS = [
    PDK_ROOT / f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_slow_1p08V_125C.lib"
    for name in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")
]
DONT_USE = ["sg13g2_lgcp_1", "sg13g2_sighold", "sg13g2_slgcp_1", "sg13g2_dfrbp_2"]
FLOP_PREFIXES = ("sg13g2_df", "sg13g2_sdf")
BUFFER_PREFIX = "sg13g2_buf_"
MACRO_PREFIX = "RM_IHPSG13_"


def synthesize(report_dir):
    sources = " ".join(str(path) for path in sorted((PROJECT / "rtl").glob("*.v")))
    libraries = " ".join(f"-liberty {path}" for path in [CELLS, *SRAMS])
    dont_use = " ".join(f"-dont_use {name}" for name in DONT_USE)
    stat_file = report_dir / "unit_stat.json"
    script = f"""
read_liberty -lib {CELLS} {' '.join(str(path) for path in SRAMS)}
read_verilog -sv {sources}
hierarchy -check -top lagcorr
synth -top lagcorr
dfflibmap -liberty {CELLS} {dont_use}
abc -liberty {CELLS} {dont_use} -D 8696 -script {FLOW_HOME}/scripts/abc_area.script
opt_clean -purge
tee -q -o {stat_file} stat -json {libraries}
"""
    print("unit_report: synthesizing rtl/*.v with the hierarchy kept", flush=True)
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    return json.loads(stat_file.read_text())


def macro_areas():
    areas = {}
    for path in SRAMS:
        name = path.name.split("_slow_")[0]
        areas[name] = float(re.search(r"^\s*area\s*:\s*([0-9.]+)", path.read_text(), re.M).group(1))
    return areas


def module_key(modules, cell_type):
    """The module that a cell type names, or None for a library cell."""
    for key in (cell_type, "\\" + cell_type):
        if key in modules:
            return key
    return None


def totals(modules, name, memo, macro_area):
    """Cells, buffers, flops, macros and cell area of a module and all below it."""
    if name not in memo:
        module = modules[name]
        cells = buffers = flops = macros = 0
        macros_area = 0.0
        for cell_type, count in module["num_cells_by_type"].items():
            key = module_key(modules, cell_type)
            if key:
                below = totals(modules, key, memo, macro_area)
                cells += count * below[0]
                buffers += count * below[1]
                flops += count * below[2]
                macros += count * below[3]
                macros_area += count * below[5]
            elif cell_type.startswith(MACRO_PREFIX):
                macros += count
                macros_area += count * macro_area[cell_type]
            else:
                cells += count
                buffers += count if cell_type.startswith(BUFFER_PREFIX) else 0
                flops += count if cell_type.startswith(FLOP_PREFIXES) else 0
        # Yosys counts everything below a module into its area
        memo[name] = (cells, buffers, flops, macros, module.get("area", 0.0) - macros_area, macros_area)
    return memo[name]


def unit_name(cell_type):
    parts = cell_type.lstrip("\\").split("\\")
    return parts[1] if cell_type.startswith("$paramod") else parts[0]


def main():
    report_dir = Path(sys.argv[1]) if len(sys.argv) > 1 else PROJECT / "build/flow/reports"
    report_dir.mkdir(parents=True, exist_ok=True)
    modules = synthesize(report_dir)["modules"]
    macro_area = macro_areas()
    top = module_key(modules, "lagcorr")
    memo = {}
    units = {}
    for cell_type, count in sorted(modules[top]["num_cells_by_type"].items()):
        key = module_key(modules, cell_type)
        if not key:
            continue
        name = unit_name(cell_type)
        below = totals(modules, key, memo, macro_area)
        before = units.get(name, [0, 0, 0, 0, 0, 0.0])
        units[name] = [before[0] + count] + [old + count * part for old, part in zip(before[1:], below[:5])]
    whole = totals(modules, top, memo, macro_area)[:5]
    rest = [whole[i] - sum(unit[i + 1] for unit in units.values()) for i in range(5)]
    if any(rest[:4]) or abs(rest[4]) > 1.0:
        units["top level"] = [1] + rest

    header = (f"{'unit':<16} {'copies':>6} {'cells':>7} {'no buffers':>10} {'flops':>6} "
              f"{'macros':>6} {'cell area um2':>14}")
    lines = [
        "Cells by unit after a hierarchical synthesis at the slow corner. The flow's",
        "own synthesis is flat, so its totals differ a little. Cell area leaves out",
        "the SRAM macros.",
        "",
        header,
    ]
    for name, (copies, cells, buffers, flops, macros, area) in units.items():
        lines.append(f"{name:<16} {copies:>6} {cells:>7} {cells - buffers:>10} {flops:>6} "
                     f"{macros:>6} {area:>14.0f}")
    cells, buffers, flops, macros, area = whole
    lines.append(f"{'total':<16} {'':>6} {cells:>7} {cells - buffers:>10} {flops:>6} "
                 f"{macros:>6} {area:>14.0f}")
    report = report_dir / "unit_report.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"unit_report: written to {report}")


if __name__ == "__main__":
    main()
