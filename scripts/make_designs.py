#!/usr/bin/env python3
"""Write designs/mrc_top.json and designs/mrc_branch.json from the RTL folders."""

import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent

RUNS = [
    "+test=workload",
    "+test=idle",
    "+test=chip_reset",
    "+test=branch_reset",
    "+test=enable",
    "+test=packets",
    "+test=delay",
    "+test=pacing",
    "+test=lane_stop",
    "+test=overrun",
    "+test=single",
    "+test=rejoin",
]

BRANCH_RUNS = [
    "+test=basic",
    "+test=restart",
    "+test=overrun",
    "+test=control",
    "+test=test_mode",
    "+test=steer",
    "+test=fade",
    "+test=late",
    "+test=early",
    "+test=pullin",
    "+test=doppler",
    "+test=qam64",
]


def sources(folder):
    return sorted(str(path.relative_to(ROOT)) for path in (ROOT / folder).glob("*.sv"))


def design(top, files, clocks, bench_top, bench_files, runs, macros, instance=None, flow=None, sdc=None):
    bench = {
        "top": bench_top,
        "files": bench_files,
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": runs,
    }
    if instance:
        bench["instance"] = instance
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": "model/mrc_model.py",
        "macros": macros,
        "platform": "ihp-sg13g2",
        "flow": {"config": flow, "sdc": sdc},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    common = sources("rtl/common")
    branch = sources("rtl/branch")
    top = sources("rtl/top")
    bench = ["tb/mrc_tb.sv"]
    core = {"port": "core_clk", "period_ns": 8.51, "target_ns": 8.51}
    lanes = [{"port": f"lane_clk{n}", "period_ns": 20.0, "target_ns": 20.0} for n in range(4)]

    sram = "RM_IHPSG13_2P_512x32_c2_bm_bist"
    chip = design("mrc_top", common + branch + top, [core] + lanes, "mrc_tb", bench, RUNS, [sram, "mrc_branch"],
                  flow="flow/mrc_top/config.mk", sdc=["constraints/mrc_top.sdc"])

    # The partition has a bench of its own; the chip bench runs around it as an extra bench
    part = design("mrc_branch", common + branch,
                  [core, {"port": "lane_clk", "period_ns": 20.0, "target_ns": 20.0}],
                  "mrc_branch_tb", ["tb/mrc_branch_tb.sv"], BRANCH_RUNS, [sram],
                  flow="flow/mrc_branch/config.mk", sdc=["constraints/mrc_branch.sdc"])

    for name, data in (("mrc_top", chip), ("mrc_branch", part)):
        path = ROOT / "designs" / f"{name}.json"
        path.write_text(json.dumps(data, indent=2) + "\n")
        print(f"make_designs: wrote {path.relative_to(ROOT)} with {len(data['files'])} RTL files")


if __name__ == "__main__":
    main()
