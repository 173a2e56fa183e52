"""Each own check fails on a doctored report, on a report it cannot read and on a missing database."""

import importlib.util
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "checks", "own_checks.py")

spec = importlib.util.spec_from_file_location("own_checks", SCRIPT)
checks = importlib.util.module_from_spec(spec)
spec.loader.exec_module(checks)


def parse(lines, formats):
    return checks.parse_records("\n".join(lines + ["done"]) + "\n", formats)


def failed_labels(report):
    report.verdict()
    return [line for line in report.lines if line.startswith("FAIL")]


# Flat timing
def flat_session(corner, mode, setup=25.0, hold=4.0, crossing=True, engine_state="hierarchical", annotation="0 30 0",
                 unmodelled=()):
    lines = [f"session cluster {checks.CORNERS[corner]} {mode}"]
    lines += [f"block {name} {engine_state}" for name in checks.ENGINES]
    lines += [f"unmodelled {master} 1" for master in unmodelled]
    lines += [f"annotation {annotation}",
              f"worst setup {setup} u_engine2/u_head_step/state_reg/CLK u_engine2/u_tail_array/vector_reg/D 0",
              "tns setup 0.0",
              f"worst hold {hold} u_ingress/beat_reg/CLK u_engine0/u_ingress_fifo/entry_reg/D 0",
              "tns hold 0.0"]
    if crossing:
        lines += [f"crossing setup {setup + 40} u_engine1/u_result_fifo/evt_reg/CLK g_slice/entry_reg/D 0",
                  f"crossing hold {hold + 2} u_ingress/beat_reg/CLK u_engine0/u_ingress_fifo/entry_reg/D 0"]
    return parse(lines, checks.FLAT_RECORDS)


def flat_sessions(**changes):
    sessions = {(corner, mode): flat_session(corner, mode) for corner in checks.CORNERS for mode in checks.MODES}
    sessions[("slow", "func")] = flat_session("slow", "func", **changes)
    return sessions


def test_flat_timing_passes_when_every_slack_is_positive():
    report = checks.judge_flat_timing(flat_sessions())
    assert report.verdict() == "PASS", report.text()


def test_flat_timing_fails_on_negative_setup():
    report = checks.judge_flat_timing(flat_sessions(setup=-3.2))
    assert report.verdict() == "FAIL"
    assert any("setup func slow" in line and "-3.2" in line for line in failed_labels(report)), report.text()


def test_flat_timing_fails_on_negative_hold():
    report = checks.judge_flat_timing(flat_sessions(hold=-0.4))
    assert any("hold func slow" in line for line in failed_labels(report)), report.text()


def test_flat_timing_fails_on_an_engine_left_as_a_black_box():
    report = checks.judge_flat_timing(flat_sessions(engine_state="leaf"))
    assert any("blocks linked" in line for line in failed_labels(report)), report.text()


def test_flat_timing_fails_on_a_cell_without_timing_model():
    report = checks.judge_flat_timing(flat_sessions(unmodelled=["BUFx2_ASAP7_75t_X"]))
    assert any("without timing model" in line for line in failed_labels(report)), report.text()


def test_flat_timing_fails_without_paths_across_the_engines():
    report = checks.judge_flat_timing(flat_sessions(crossing=False))
    assert any("across block edges" in line for line in failed_labels(report)), report.text()


def test_flat_timing_fails_on_missing_parasitics():
    report = checks.judge_flat_timing(flat_sessions(annotation="12 30 1"))
    assert any("parasitics" in line for line in failed_labels(report)), report.text()


def test_flat_timing_fails_on_a_missing_session():
    sessions = flat_sessions()
    del sessions[("fast", "shift")]
    report = checks.judge_flat_timing(sessions)
    assert any("shift fast" in line for line in failed_labels(report)), report.text()


def test_records_that_end_early_or_hold_an_unknown_line_cannot_be_read():
    with pytest.raises(checks.CannotRun):
        checks.parse_records("session cluster SS func\nannotation 0 0 0\n", checks.FLAT_RECORDS)
    with pytest.raises(checks.CannotRun):
        checks.parse_records("session cluster SS func\nslack -12 somewhere\ndone\n", checks.FLAT_RECORDS)
    with pytest.raises(checks.CannotRun):
        checks.parse_records("worst setup -12 start\ndone\n", checks.FLAT_RECORDS)

    bad_count = parse(["session cluster SS func", "annotation 0 x 0"], checks.FLAT_RECORDS)
    with pytest.raises(checks.CannotRun):
        checks.judge_flat_timing({("slow", "func"): bad_count}, blocks=[], corners=["slow"], modes=["func"])
    short_path = parse(["session cluster SS func", "annotation 0 0 0", "worst setup -12"], checks.FLAT_RECORDS)
    with pytest.raises(checks.CannotRun):
        checks.judge_flat_timing({("slow", "func"): short_path}, blocks=[], corners=["slow"], modes=["func"])


# Insertion delay and skew
def engine_insertion(corner, last=315.0, first=274.0):
    return parse([f"session engine {checks.CORNERS[corner]} func", "annotation 0 30 0", "source clk 0.0 0.0",
                  f"sinks top flop 5139 {first} {last} 236.0 273.2 u_tail_array/a/CLK u_config/b/CLK",
                  f"sinks top sram 6 311.0 {min(last, 320.0)} 274.6 284.6 u_context/ram/clk u_class_read/ram/clk",
                  "unclocked 0", "other_clock 0", "mixed_clocks 0"], checks.INSERTION_RECORDS)


def cluster_insertion(corner, top_last=560.0, engine_spread=(520.0, 570.0), missing=None):
    lines = [f"session cluster {checks.CORNERS[corner]} func", "annotation 0 247 0", "source clk 0.0 0.0"]
    lines += [f"block {name} hierarchical" for name in checks.ENGINES]
    lines.append(f"sinks top flop 3332 510.0 {top_last} 480.0 530.0 u_ingress/a/CLK u_ingress/b/CLK")
    for name in checks.ENGINES:
        if name == missing:
            continue
        first, last = engine_spread
        lines.append(f"sinks {name} flop 5139 {first} {last} 480.0 540.0 {name}/a/CLK {name}/b/CLK")
        lines.append(f"entry {name} 230.0 {name}/delaybuf_0/A")
    lines += ["unclocked 0", "other_clock 100", "mixed_clocks 0"]
    return parse(lines, checks.INSERTION_RECORDS)


def insertion(engine=None, cluster=None):
    engines = {corner: engine_insertion(corner) for corner in checks.CORNERS}
    clusters = {corner: cluster_insertion(corner) for corner in checks.CORNERS}
    engines.update(engine or {})
    clusters.update(cluster or {})
    return checks.judge_insertion(engines, clusters)


def test_insertion_passes_within_the_limits():
    report = insertion()
    assert report.verdict() == "PASS", report.text()


def test_insertion_fails_on_a_late_engine_register():
    report = insertion(engine={"slow": engine_insertion("slow", last=351.0)})
    assert any("engine slow insertion" in line for line in failed_labels(report)), report.text()


def test_insertion_fails_on_engine_skew():
    report = insertion(engine={"slow": engine_insertion("slow", first=230.0, last=312.0)})
    assert any("engine slow skew" in line for line in failed_labels(report)), report.text()


def test_insertion_fails_on_cluster_insertion_and_skew():
    report = insertion(cluster={"slow": cluster_insertion("slow", top_last=611.0)})
    labels = failed_labels(report)
    assert any("cluster slow insertion" in line for line in labels), report.text()
    assert any("cluster slow skew" in line for line in labels), report.text()


def test_insertion_fails_on_engine_skew_in_place():
    report = insertion(cluster={"slow": cluster_insertion("slow", engine_spread=(480.0, 565.0))})
    assert any("u_engine3 skew" in line for line in failed_labels(report)), report.text()


def test_insertion_fails_when_an_engine_has_no_registers():
    report = insertion(cluster={"slow": cluster_insertion("slow", missing="u_engine5")})
    assert any("u_engine5" in line for line in failed_labels(report)), report.text()


def test_fast_corner_figures_are_information_only():
    report = insertion(engine={"fast": engine_insertion("fast", last=420.0)})
    assert report.verdict() == "PASS", report.text()


# SLVT share, utilization and channels
def layout(design, slvt=100, lvt=900, core=(1.08, 1.08, 130.9, 136.62), die=(0, 0, 132.0, 137.7), blocks=(),
           master=None, cell_area=4424.0, macro_area=4716.0):
    lines = [f"design {design}", "die " + " ".join(map(str, die)), "core " + " ".join(map(str, core)),
             f"cells SLVT {slvt} {cell_area * slvt / max(slvt + lvt, 1):.3f}",
             f"cells LVT {lvt} {cell_area * lvt / max(slvt + lvt, 1):.3f}",
             "cells physical 4000 800.0"]
    if design == "rxe_engine":
        lines.append(f"cells macro/fakeram_256x64 6 {macro_area}")
    else:
        lines.append(f"cells macro/rxe_engine {len(blocks)} {len(blocks) * 18176.4}")
    lines += [f"block {name} {x0} {y0} {x1} {y1} {orient} PLACED" for name, (x0, y0, x1, y1), orient in blocks]
    if master:
        lines.append(f"master rxe_engine {master[0]} {master[1]}")
    return checks.layout_summary(parse(lines, checks.LAYOUT_RECORDS), design)


def planned_engines(channel=12.0):
    blocks = []
    for index in range(8):
        column = index % 4
        x = 12.0 + column * (132.0 + 12.0) + (channel - 12.0 if column >= 1 else 0.0)
        y, orient = (149.7, "R0") if index < 4 else (0.0, "MX")
        blocks.append((f"u_engine{index}", (x, y, x + 132.0, y + 137.7), orient))
    return blocks


def cluster_layout(channel=12.0, slvt=10, lvt=14000, blocks=None, master=(132.0, 137.7)):
    blocks = planned_engines(channel) if blocks is None else blocks
    width = max(box[2] for _, box, _ in blocks) + 12.0
    return layout("rxe_cluster", slvt=slvt, lvt=lvt, die=(0, 0, width, 287.4), core=(1, 1, width - 1, 286.4),
                  blocks=blocks, master=master, cell_area=2900.0)


def test_slvt_share_passes_under_a_quarter():
    report = checks.judge_slvt(layout("rxe_engine"), cluster_layout())
    assert report.verdict() == "PASS", report.text()


def test_slvt_share_fails_over_a_quarter_in_the_engine():
    report = checks.judge_slvt(layout("rxe_engine", slvt=2600, lvt=7400), cluster_layout())
    labels = failed_labels(report)
    assert any("engine SLVT" in line and "26.0%" in line for line in labels), report.text()


def test_slvt_share_fails_with_no_cells_or_missing_copies():
    report = checks.judge_slvt(layout("rxe_engine", slvt=0, lvt=0), cluster_layout(blocks=planned_engines()[:7]))
    labels = failed_labels(report)
    assert any("no logic cells" in line for line in labels), report.text()
    assert any("engine copies" in line and "7 of 8" in line for line in labels), report.text()


def test_floorplan_passes_at_the_planned_channels():
    report = checks.judge_floorplan(layout("rxe_engine"), cluster_layout())
    assert report.verdict() == "PASS", report.text()


def test_floorplan_fails_on_a_widened_channel():
    report = checks.judge_floorplan(layout("rxe_engine"), cluster_layout(channel=12.5))
    assert any("gaps" in line and "channel 0-1 (north) 12.500" in line for line in failed_labels(report)), \
        report.text()


def test_floorplan_fails_on_low_utilization_and_a_changed_outline():
    report = checks.judge_floorplan(layout("rxe_engine", cell_area=3300.0, macro_area=4716.0),
                                    cluster_layout(master=(130.0, 136.0)))
    labels = failed_labels(report)
    assert any("engine utilization" in line for line in labels), report.text()
    assert any("engine outline in the cluster" in line for line in labels), report.text()


# Clock-path slew
def test_clock_path_limit_is_found_in_the_sdc(tmp_path):
    sdc = tmp_path / "limited.sdc"
    sdc.write_text("# set_max_transition -clock_path 50 [get_clocks clk]\n"
                   "set_max_transition 320 [current_design]\n"
                   "set_max_transition \\\n  -clock_path 60 [get_clocks clk]\n")
    limits = checks.clock_path_limits([str(sdc)])
    assert len(limits) == 1 and "60" in limits[0][2]


def test_clock_slew_is_not_applicable_without_a_limit(tmp_path):
    sdc = tmp_path / "plain.sdc"
    sdc.write_text("create_clock -name clk -period 1250 [get_ports clk]\nset_max_transition 320 [current_design]\n")
    assert checks.clock_path_limits([str(sdc)]) == []


def slew_session(level, corner, mode, over=0, worst=52.0, pins=5292):
    lines = [f"session {level} {checks.CORNERS[corner]} {mode}", "annotation 0 30 0", "limit clk 60"]
    if level == "cluster":
        lines += [f"block {name} hierarchical" for name in checks.ENGINES]
    lines += [f"over clk u_engine0/clkbuf_leaf_3/A {worst}"] * min(over, 1)
    lines += [f"pins clk {pins} {over}", f"worst clk {worst} u_engine0/clkbuf_leaf_3/A"]
    return parse(lines, checks.SLEW_RECORDS)


def slew_sessions(**changes):
    sessions = {(level, corner, mode): slew_session(level, corner, mode)
                for level in ("engine", "cluster") for corner in checks.CORNERS for mode in checks.MODES}
    sessions[("cluster", "slow", "func")] = slew_session("cluster", "slow", "func", **changes)
    return sessions


def test_clock_slew_passes_under_the_limit():
    report = checks.judge_clock_slew(slew_sessions(), ("engine", "cluster"))
    assert report.verdict() == "PASS", report.text()


def test_clock_slew_fails_on_a_pin_over_the_limit():
    report = checks.judge_clock_slew(slew_sessions(over=1, worst=71.5), ("engine", "cluster"))
    assert any("cluster func slow clk" in line and "71.5" in line for line in failed_labels(report)), report.text()


def test_clock_slew_fails_on_an_empty_tree():
    report = checks.judge_clock_slew(slew_sessions(pins=0), ("engine", "cluster"))
    assert any("no pin of the tree" in line for line in failed_labels(report)), report.text()


# ECO reserve
def eco_session(level, setup=231.9, free=64.3, sinks=7, slew=9.7, most=18, registers="40 40", unconstrained=0):
    lines = [f"session {level}", "annotation 0 30 0", f"registers {registers}"]
    if setup is None:
        lines += ["setup none"]
    else:
        lines += [f"setup {setup} u_tail_array/position[0]/QN u_tail_array/count[31]/D",
                  f"path {setup} u_tail_array/position[0]/QN u_tail_array/count[31]/D"]
    lines += [f"unconstrained {unconstrained}", f"sites {free} 2609.0 932.2",
              f"leaf u_config/g_bound[0].bound_clk 0.0 {sinks} {slew}", f"leaves 745 1 {most}"]
    return parse(lines, checks.ECO_RECORDS)


def eco_sessions(**changes):
    sessions = {level: eco_session(level) for level in ("engine", "cluster")}
    sessions["engine"] = eco_session("engine", **changes)
    return sessions


def test_eco_reserve_passes_with_room_everywhere():
    report = checks.judge_eco_reserve(eco_sessions())
    assert report.verdict() == "PASS", report.text()


def test_eco_reserve_fails_on_counter_setup_under_the_reserve():
    report = checks.judge_eco_reserve(eco_sessions(setup=87.5))
    assert any("engine counters setup" in line and "87.5" in line for line in failed_labels(report)), report.text()


def test_eco_reserve_fails_without_a_timed_path_or_registers():
    assert any("no timed path" in line for line in failed_labels(checks.judge_eco_reserve(eco_sessions(setup=None))))
    labels = failed_labels(checks.judge_eco_reserve(eco_sessions(registers="0 0")))
    assert any("engine counters registers" in line for line in labels), labels
    labels = failed_labels(checks.judge_eco_reserve(eco_sessions(unconstrained=3)))
    assert any("data pins timed" in line and "37 of 40" in line for line in labels), labels


def test_eco_reserve_fails_on_crowded_rows():
    report = checks.judge_eco_reserve(eco_sessions(free=8.4))
    assert any("free sites" in line and "8.4%" in line for line in failed_labels(report)), report.text()


def test_eco_reserve_fails_without_room_on_a_clock_leaf():
    labels = failed_labels(checks.judge_eco_reserve(eco_sessions(sinks=16)))
    assert any("clock leaf room" in line and "16 + 4 sinks of at most 18" in line for line in labels), labels
    labels = failed_labels(checks.judge_eco_reserve(eco_sessions(slew=48.0)))
    assert any("clock leaf room" in line and "48.0 -> 75.4" in line for line in labels), labels


def test_eco_reserve_fails_on_a_missing_session():
    sessions = eco_sessions()
    del sessions["cluster"]
    assert any("no ECO reserve session for the cluster" in line
               for line in failed_labels(checks.judge_eco_reserve(sessions)))


def test_eco_reserve_fails_on_a_missing_spef(tmp_path):
    missing = str(tmp_path / "missing")
    command = [sys.executable, SCRIPT, "eco_reserve", "--out", str(tmp_path / "out"),
               "--engine-netlist", missing + ".v", "--engine-spef", missing + ".spef", "--engine-odb", missing + ".odb",
               "--engine-sdc", os.path.join(ROOT, "constraints", "rxe_engine.sdc"),
               "--cluster-netlist", missing + ".v", "--cluster-spef", missing + ".spef",
               "--cluster-odb", missing + ".odb", "--cluster-sdc", os.path.join(ROOT, "constraints", "rxe_cluster.sdc")]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert done.returncode == 1, done.stdout + done.stderr
    assert "eco_reserve: FAIL" in done.stdout and "cannot run: missing" in done.stdout, done.stdout


# Missing inputs
def test_missing_database_fails_without_starting_a_tool(tmp_path):
    missing = str(tmp_path / "missing")
    command = [sys.executable, SCRIPT, "slvt_share", "utilization_channels", "flat_timing", "insertion_delay",
               "--out", str(tmp_path / "out"),
               "--engine-netlist", missing + ".v", "--engine-spef", missing + ".spef", "--engine-odb", missing + ".odb",
               "--engine-sdc", os.path.join(ROOT, "constraints", "rxe_engine.sdc"),
               "--cluster-netlist", missing + ".v", "--cluster-spef", missing + ".spef",
               "--cluster-odb", missing + ".odb", "--cluster-sdc", os.path.join(ROOT, "constraints", "rxe_cluster.sdc")]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert done.returncode == 1, done.stdout + done.stderr
    for name in ("slvt_share", "utilization_channels", "flat_timing", "insertion_delay"):
        assert f"{name}: FAIL" in done.stdout, done.stdout
        assert (tmp_path / "out" / f"{name}.txt").read_text().rstrip().endswith(": FAIL")
    assert "cannot run: missing" in done.stdout
