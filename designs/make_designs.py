#!/usr/bin/env python3
"""Writes designs/rng_channel.json and designs/rng_top.json, which are generated files, from the RTL and testbench file lists."""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent

channel_files = [f"rtl/{name}.sv" for name in (
    "rng_clock_gate", "rng_sync", "rng_reset_sync", "rng_sram_2p", "rng_prefix_adder",
    "rng_booth_multiplier", "rng_if_register", "rng_sine_table", "rng_carrier_nco", "rng_mixer",
    "rng_halfband", "rng_range_nco", "rng_interval_control", "rng_correlator", "rng_fold_bank",
    "rng_channel_port", "rng_channel",
)]
top_files = sorted(f"rtl/{p.name}" for p in (root / "rtl").glob("rng_*.sv") if f"rtl/{p.name}" not in channel_files)
top_files = [f for f in top_files if not f.endswith("rng_top.sv")] + ["rtl/rng_top.sv"]
bench_files = sorted(f"tb/{p.name}" for p in (root / "tb").glob("*.sv") if p.name != "rng_tb.sv") + ["tb/rng_tb.sv"]
runs = [f"+test={name}" for name in (
    "workload", "epoch_phase", "predict_late", "soft_reset", "loop_latency",
    "saturation", "ring", "resets", "fifo", "enable", "delivery", "jobs",
)]

clocks_top = [
    {"port": "clk_fast", "period_ns": 5.555, "target_ns": 5.555},
    {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "test_clk", "period_ns": 40.0, "target_ns": 40.0},
]
clocks_channel = [
    {"port": "clk_fast", "period_ns": 5.555, "target_ns": 5.555},
    {"port": "clk_half", "period_ns": 11.11, "target_ns": 11.11},
    {"port": "clk_quarter", "period_ns": 22.22, "target_ns": 22.22},
]
reset = {"port": "rst_n", "active": "low", "sync": False}
common = {
    "inc": [],
    "spec": "doc/specification.rst",
    "model": "model/rng_model.py",
    "platform": "ihp-sg13g2",
    "goal": {"figure": "bench_bank_throughput_pct", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}
bench = {"top": "rng_tb", "inc": [], "data": ["tests/cases"], "seconds": 40, "plusargs": runs}

top = {
    "top": "rng_top",
    "files": channel_files + top_files,
    "clocks": clocks_top,
    "reset": reset,
    "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": False}],
    "bench": dict(bench, files=bench_files),
    "macros": ["rng_channel", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
    "flow": {"config": "flow/rng_top/config.mk", "sdc": ["constraints/rng_top.func.sdc"]},
    **common,
}
channel = {
    "top": "rng_channel",
    "files": channel_files,
    "clocks": clocks_channel,
    "reset": reset,
    "bench": dict(bench, files=top_files + bench_files, instance="dut.u_channel0"),
    "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
    "flow": {"config": "flow/rng_channel/config.mk", "sdc": ["constraints/rng_channel.func.sdc"]},
    **common,
}
# --check compares with the committed files instead of writing them
stale = []
for name, design in (("rng_top", top), ("rng_channel", channel)):
    text = json.dumps(design, indent=2) + "\n"
    path = root / "designs" / f"{name}.json"
    if "--check" in sys.argv:
        if not path.exists() or path.read_text() != text:
            stale.append(path.name)
    else:
        path.write_text(text)
if stale:
    print("DESIGNS FAIL: out of date: " + ", ".join(stale) + " (run python3 designs/make_designs.py)")
    sys.exit(1)
