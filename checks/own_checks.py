#!/usr/bin/env python3
"""The project's own timing and layout checks on the final databases of rxe_engine and rxe_cluster."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

CHECK_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(CHECK_DIR)

# Limits
ENGINE_INSERTION_PS = 350.0
CLUSTER_INSERTION_PS = 595.0
ENGINE_SKEW_PS = 80.0
CLUSTER_SKEW_PS = 100.0
SLVT_SHARE_PCT = 25.0
ENGINE_UTILIZATION_PCT = 46.0
GAP_UM = 12.0

# ECO reserve: setup slack at the slow corner, free sites within the reach, and room on a clock leaf within the
# reach for the new flops. A leaf has room when it still has no more sinks than the busiest leaf of the block after
# taking the new flops, and its sinks' slew at the typical corner, scaled by the added pins, stays under sign-off's
# clock-pin limit for ASAP7.
ECO_SETUP_PS = 100.0
ECO_FREE_SITES_PCT = 10.0
ECO_REACH_UM = 20.0
ECO_CLOCK_SLEW_PS = 60.0
ECO_PATHS = 10
ECO_RESERVE = {
    "engine": {"cells": "u_tail_array/count* u_tail_array/fail_flag* u_tail_array/exit_flag*",
               "loop": "u_tail_array/*", "new_flops": 4, "what": "counters"},
    "cluster": {"cells": "u_event_arbiter.above_last* u_event_arbiter.m_evt_valid* u_event_arbiter.skid_valid* "
                         "u_event_arbiter.m_evt_data* u_event_arbiter.skid_data*",
                "loop": "", "new_flops": 8, "what": "arbiter"},
}

ENGINE = "rxe_engine"
CLUSTER = "rxe_cluster"
ENGINES = [f"u_engine{k}" for k in range(8)]
CLOCK = "clk"
CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ["func", "capture", "shift"]
CHECKS = ["flat_timing", "insertion_delay", "slvt_share", "utilization_channels", "clock_slew", "eco_reserve"]
CROSSING_PATHS = 10
SRAM_NOTE = "estimate: SRAM typical view"


class CannotRun(Exception):
    pass


# Records
# Each tool session writes one record a line and ends with 'done'. A line of an unknown kind or with the
# wrong number of fields stops the check, as does a file that ends early.
SESSION_RECORDS = {
    "session": {3},
    "block": {2},
    "unmodelled": {2},
    "annotation": {3},
    "unannotated": {1},
}
FLAT_RECORDS = {**SESSION_RECORDS, "worst": {2, 5}, "crossing": {5}, "tns": {2}}
INSERTION_RECORDS = {**SESSION_RECORDS, "source": {3}, "sinks": {9}, "unclocked": {1}, "other_clock": {1},
                     "mixed_clocks": {1}, "entry": {3}}
SLEW_RECORDS = {**SESSION_RECORDS, "limit": {1, 2}, "over": {3}, "pins": {3}, "worst": {3}}
LAYOUT_RECORDS = {"design": {1}, "die": {4}, "core": {4}, "cells": {3}, "block": {7}, "master": {3}}
ECO_RECORDS = {"session": {1}, "annotation": {3}, "unannotated": {1}, "registers": {2}, "setup": {1, 3},
               "unconstrained": {1}, "path": {3}, "loop": {3}, "sites": {3}, "leaf": {4}, "leaves": {3}}


def parse_records(text, formats, source="records"):
    records = []
    for line_number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        kind, *fields = line.split()
        if kind == "done" and not fields:
            records.append((kind, fields))
            continue
        if kind not in formats:
            raise CannotRun(f"{source} line {line_number}: unknown record '{line.strip()}'")
        if len(fields) not in formats[kind]:
            raise CannotRun(f"{source} line {line_number}: '{line.strip()}' has {len(fields)} fields")
        records.append((kind, fields))
    if not records or records[-1][0] != "done":
        raise CannotRun(f"{source} ends before 'done': the tool stopped early")
    return records[:-1]


def number(text, source="records"):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{source}: '{text}' is not a number") from None


def integer(text, source="records"):
    try:
        return int(text)
    except ValueError:
        raise CannotRun(f"{source}: '{text}' is not a count") from None


def select(records, kind):
    return [fields for found, fields in records if found == kind]


# Reports
class Report:
    def __init__(self, name):
        self.name = name
        self.lines = []
        self.notes = []
        self.failed = False
        self.items = 0

    def item(self, ok, label, figure):
        self.items += 1
        if not ok:
            self.failed = True
        self.lines.append(f"{'pass' if ok else 'FAIL'}  {label:<40} {figure}")

    def info(self, label, figure):
        self.lines.append(f"info  {label:<40} {figure}")

    def cannot_run(self, reason):
        self.failed = True
        self.lines.append(f"FAIL  cannot run: {reason}")

    def table(self, title, rows):
        self.lines.append("")
        self.lines.append(title)
        self.lines.extend(f"  {row}" for row in rows)

    def note(self, text):
        self.notes.append(text)

    def verdict(self):
        if not self.failed and not self.items:
            self.failed = True
            self.lines.append("FAIL  nothing was judged")
        return "FAIL" if self.failed else "PASS"

    def text(self):
        verdict = self.verdict()
        body = list(self.lines)
        if self.notes:
            body.append("")
            body.extend(f"note: {text}" for text in self.notes)
        body.append("")
        body.append(f"{self.name}: {verdict}")
        return "\n".join(body) + "\n"


def not_applicable_text(name, reason):
    return f"{name}: NOT APPLICABLE, {reason}\n"


# Session checks shared by the timing checks
def judge_session(report, label, records, blocks):
    linked = {fields[0]: fields[1] for fields in select(records, "block")}
    unlinked = [instance for instance in blocks if linked.get(instance) != "hierarchical"]
    if blocks:
        report.item(not unlinked, f"{label} blocks linked",
                    f"{len(blocks) - len(unlinked)} of {len(blocks)}" +
                    (f", not linked: {' '.join(unlinked)}" if unlinked else ""))
    unmodelled = select(records, "unmodelled")
    if unmodelled:
        report.item(False, f"{label} cells without timing model",
                    ", ".join(f"{master} x{count}" for master, count in unmodelled))
    annotation = select(records, "annotation")
    if len(annotation) != 1:
        raise CannotRun(f"{label}: no parasitic annotation record")
    loaded, dangling, partial = (integer(value, label) for value in annotation[0])
    examples = [fields[0] for fields in select(records, "unannotated")]
    figure = f"{loaded} drivers and {partial} partial nets without parasitics"
    if dangling:
        figure += f" ({dangling} drivers without loads left out)"
    if loaded or partial:
        figure += ", e.g. " + " ".join(examples[:3])
    report.item(not loaded and not partial, f"{label} parasitics", figure)


# Flat timing
def judge_flat_timing(sessions, blocks=ENGINES, corners=CORNERS, modes=MODES):
    report = Report("flat_timing")
    crossing_rows = {"setup": [], "hold": []}
    estimates = False
    for corner in corners:
        for mode in modes:
            label = f"{mode} {corner}"
            records = sessions.get((corner, mode))
            if records is None:
                report.cannot_run(f"no flat timing session for {label}")
                continue
            judge_session(report, label, records, blocks)
            tns = {fields[0]: number(fields[1]) for fields in select(records, "tns")}
            for check in ("setup", "hold"):
                worst = [fields for fields in select(records, "worst") if fields[0] == check]
                if len(worst) != 1 or worst[0][1] == "none":
                    report.item(False, f"{check} {label}", "no timed path")
                    continue
                if len(worst[0]) != 5:
                    raise CannotRun(f"{label}: unreadable worst {check} path {' '.join(worst[0])}")
                _, slack, start, end, sram = worst[0]
                slack = number(slack)
                figure = f"{slack:+8.1f} ps  TNS {tns.get(check, 0.0):.1f}  {start} -> {end}"
                if sram == "1":
                    figure += f" ({SRAM_NOTE})"
                    estimates = True
                report.item(slack >= 0, f"{check} {label}", figure)

                paths = [fields for fields in select(records, "crossing") if fields[0] == check]
                if blocks and not paths:
                    report.item(False, f"{check} {label} across block edges", "no path crosses a block edge")
                for _, slack, start, end, sram in paths:
                    crossing_rows[check].append((number(slack), label, start, end, sram == "1"))
    for check, rows in crossing_rows.items():
        if not rows:
            continue
        rows.sort(key=lambda row: row[0])
        report.table(f"Worst {check} paths across the engine edges",
                     [f"{slack:+8.1f} ps  {label:<13} {start} -> {end}" + (f" ({SRAM_NOTE})" if sram else "")
                      for slack, label, start, end, sram in rows[:CROSSING_PATHS]])
    if estimates:
        report.note("paths that start or end at an SRAM rest on its typical-only Liberty, derated by 10%, "
                    "so their slack is an estimate")
    return report


# Insertion delay and skew
def sink_groups(records, source):
    groups = {}
    for group, kind, count, late_min, late_max, early_min, early_max, min_pin, max_pin in select(records, "sinks"):
        groups[(group, kind)] = {
            "count": integer(count, source), "late_min": number(late_min, source), "late_max": number(late_max, source),
            "early_min": number(early_min, source), "early_max": number(early_max, source),
            "min_pin": min_pin, "max_pin": max_pin, "sram": kind == "sram"}
    return groups


def spread(groups):
    """Latest and earliest late arrival over the groups, with their pins and whether each is an SRAM."""
    latest = max(groups, key=lambda group: group["late_max"])
    earliest = min(groups, key=lambda group: group["late_min"])
    return latest, earliest


def source_arrival(records, label):
    sources = [fields for fields in select(records, "source") if fields[0] == CLOCK]
    if len(sources) != 1:
        raise CannotRun(f"{label}: no arrival at the {CLOCK} source")
    return number(sources[0][1])


def judge_clock_counts(report, label, records):
    mixed = sum(integer(fields[0], label) for fields in select(records, "mixed_clocks"))
    if mixed:
        report.item(False, f"{label} registers on two clocks", f"{mixed} clock pins see {CLOCK} and another clock")
    unclocked = sum(integer(fields[0], label) for fields in select(records, "unclocked"))
    other = sum(integer(fields[0], label) for fields in select(records, "other_clock"))
    if unclocked or other:
        report.note(f"{label}: {other} registers on other clocks and {unclocked} without a clock are not counted")


def estimate_mark(*groups):
    return f" ({SRAM_NOTE})" if any(group["sram"] for group in groups) else ""


def judge_insertion(engine_sessions, cluster_sessions, blocks=ENGINES):
    report = Report("insertion_delay")
    rows = []
    for corner in CORNERS:
        judged = corner == "slow"
        tag = "" if judged else " (information)"

        # Engine on its own database
        records = engine_sessions.get(corner)
        label = f"engine {corner}"
        if records is None:
            report.cannot_run(f"no engine session at the {corner} corner")
        else:
            judge_session(report, label, records, [])
            judge_clock_counts(report, label, records)
            source = source_arrival(records, label)
            groups = list(sink_groups(records, label).values())
            if not groups or not sum(group["count"] for group in groups):
                report.item(False, f"{label} insertion", f"no register is reached by {CLOCK}")
            else:
                latest, earliest = spread(groups)
                insertion = latest["late_max"] - source
                skew = latest["late_max"] - earliest["late_min"]
                figures = (f"{insertion:.1f} ps at {latest['max_pin']}{estimate_mark(latest)}",
                           f"{skew:.1f} ps ({earliest['late_min'] - source:.1f} to {insertion:.1f})"
                           f"{estimate_mark(latest, earliest)}")
                if judged:
                    report.item(insertion <= ENGINE_INSERTION_PS, f"{label} insertion <= {ENGINE_INSERTION_PS:.0f} ps",
                                figures[0])
                    report.item(skew <= ENGINE_SKEW_PS, f"{label} skew <= {ENGINE_SKEW_PS:.0f} ps", figures[1])
                else:
                    report.info(f"{label} insertion{tag}", figures[0])
                    report.info(f"{label} skew{tag}", figures[1])

        # Cluster, flat
        records = cluster_sessions.get(corner)
        label = f"cluster {corner}"
        if records is None:
            report.cannot_run(f"no flat cluster session at the {corner} corner")
            continue
        judge_session(report, label, records, blocks)
        judge_clock_counts(report, label, records)
        source = source_arrival(records, label)
        groups = sink_groups(records, label)
        everything = [group for group in groups.values() if group["count"]]
        if not everything:
            report.item(False, f"{label} insertion", f"no register is reached by {CLOCK}")
            continue
        latest, earliest = spread(everything)
        insertion = latest["late_max"] - source
        skew = latest["late_max"] - earliest["late_min"]
        figures = (f"{insertion:.1f} ps at {latest['max_pin']}{estimate_mark(latest)}",
                   f"{skew:.1f} ps ({earliest['late_min'] - source:.1f} to {insertion:.1f})"
                   f"{estimate_mark(latest, earliest)}")
        if judged:
            report.item(insertion <= CLUSTER_INSERTION_PS, f"{label} insertion <= {CLUSTER_INSERTION_PS:.0f} ps",
                        figures[0])
            report.item(skew <= CLUSTER_SKEW_PS, f"{label} skew <= {CLUSTER_SKEW_PS:.0f} ps", figures[1])
        else:
            report.info(f"{label} insertion{tag}", figures[0])
            report.info(f"{label} skew{tag}", figures[1])

        # Each engine in place
        entries = {fields[0]: number(fields[1], label) for fields in select(records, "entry")}
        for scope in ["top"] + list(blocks):
            members = [value for (group, kind), value in groups.items() if group == scope and value["count"]]
            if not members:
                if scope != "top":
                    report.item(False, f"{label} {scope}", f"no register inside is reached by {CLOCK}")
                continue
            latest, earliest = spread(members)
            count = sum(group["count"] for group in members)
            scope_skew = latest["late_max"] - earliest["late_min"]
            entry = inside = "-"
            if scope in entries:
                entry = f"{entries[scope] - source:.1f}"
                inside = f"{latest['late_max'] - entries[scope]:.1f}"
            rows.append(f"{corner:<6} {scope:<10} {count:6d} {earliest['late_min'] - source:7.1f} "
                        f"{latest['late_max'] - source:7.1f} {scope_skew:7.1f} {entry:>7} {inside:>7}"
                        f"{estimate_mark(latest, earliest)}")
            if scope != "top" and judged:
                report.item(scope_skew <= ENGINE_SKEW_PS, f"{label} {scope} skew <= {ENGINE_SKEW_PS:.0f} ps",
                            f"{scope_skew:.1f} ps in place{estimate_mark(latest, earliest)}")
    if rows:
        report.table("Clock arrival from the cluster's clk pin, ps (entry: first cell inside the engine; "
                     "inside: from there to the latest register)",
                     ["corner scope       sinks   first    last    skew   entry  inside"] + rows)
    report.note("arrivals are late arrivals with the SDC's 5% derate; skew is the spread of late arrivals over "
                "every register and SRAM clock pin of clk")
    return report


# SLVT share
def layout_summary(records, source):
    designs = select(records, "design")
    if len(designs) != 1:
        raise CannotRun(f"{source}: no design record")
    summary = {"design": designs[0][0], "classes": {}, "blocks": [], "master": None}
    for class_name, count, area in select(records, "cells"):
        summary["classes"][class_name] = (integer(count, source), number(area, source))
    for kind in ("die", "core"):
        boxes = select(records, kind)
        if len(boxes) != 1:
            raise CannotRun(f"{source}: no {kind} record")
        summary[kind] = tuple(number(value, source) for value in boxes[0])
    for name, x0, y0, x1, y1, orient, status in select(records, "block"):
        box = tuple(number(value, source) for value in (x0, y0, x1, y1))
        summary["blocks"].append({"name": name, "box": box, "orient": orient, "status": status})
    masters = select(records, "master")
    if masters:
        summary["master"] = (number(masters[0][1], source), number(masters[0][2], source))
    return summary


LOGIC_CLASSES = ("SLVT", "LVT", "RVT", "other")


def logic_counts(summary):
    counts = {name: summary["classes"].get(name, (0, 0.0))[0] for name in LOGIC_CLASSES}
    return counts["SLVT"], sum(counts.values())


def share_figure(slvt, total):
    return f"{100.0 * slvt / total:.1f}% ({slvt} of {total} cells)"


def judge_slvt(engine, cluster):
    report = Report("slvt_share")
    engine_slvt, engine_total = logic_counts(engine)
    top_slvt, top_total = logic_counts(cluster)
    copies = len(cluster["blocks"])
    for label, slvt, total in (("engine", engine_slvt, engine_total), ("cluster top", top_slvt, top_total)):
        if not total:
            report.item(False, f"{label} SLVT <= {SLVT_SHARE_PCT:.0f}%", "no logic cells counted")
            continue
        report.item(100.0 * slvt / total <= SLVT_SHARE_PCT, f"{label} SLVT <= {SLVT_SHARE_PCT:.0f}%",
                    share_figure(slvt, total))
    report.item(copies == len(ENGINES), "engine copies in the cluster", f"{copies} of {len(ENGINES)}")
    whole_total = top_total + copies * engine_total
    if whole_total:
        whole_slvt = top_slvt + copies * engine_slvt
        report.item(100.0 * whole_slvt / whole_total <= SLVT_SHARE_PCT,
                    f"whole cluster SLVT <= {SLVT_SHARE_PCT:.0f}%", share_figure(whole_slvt, whole_total))
    other = engine["classes"].get("other", (0, 0.0))[0] + cluster["classes"].get("other", (0, 0.0))[0]
    if other:
        report.note(f"{other} cells of no known threshold flavor are counted as not SLVT")
    report.note("fill, tap and decap cells and the macros are not counted")
    return report


# Engine utilization and channels
def gaps_between(die, boxes):
    """Widths of the channels, spine and strips around two rows of blocks, by name."""
    middle = (die[1] + die[3]) / 2
    north = sorted((box for box in boxes if (box[1] + box[3]) / 2 > middle), key=lambda box: box[0])
    south = sorted((box for box in boxes if (box[1] + box[3]) / 2 <= middle), key=lambda box: box[0])
    gaps = {}
    for row_name, row in (("north", north), ("south", south)):
        if not row:
            continue
        gaps[f"west strip ({row_name})"] = row[0][0] - die[0]
        gaps[f"east strip ({row_name})"] = die[2] - row[-1][2]
        for k in range(len(row) - 1):
            gaps[f"channel {k}-{k + 1} ({row_name})"] = row[k + 1][0] - row[k][2]
    for k, upper in enumerate(north):
        gaps[f"north edge at column {k}"] = die[3] - upper[3]
        below = [box for box in south if min(box[2], upper[2]) > max(box[0], upper[0])]
        if below:
            lower = max(below, key=lambda box: min(box[2], upper[2]) - max(box[0], upper[0]))
            gaps[f"spine at column {k}"] = upper[1] - lower[3]
    for k, lower in enumerate(south):
        gaps[f"south edge at column {k}"] = lower[1] - die[1]
    return north, south, gaps


def judge_floorplan(engine, cluster):
    report = Report("utilization_channels")

    # Engine outline and utilization
    die, core = engine["die"], engine["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(engine["classes"].get(name, (0, 0.0))[1] for name in LOGIC_CLASSES)
    macro_area = sum(area for name, (count, area) in engine["classes"].items() if name.startswith("macro/"))
    report.info("engine outline", f"{width:.3f} x {height:.3f} um, {width * height:.0f} um2, core {core_area:.0f} um2")
    if core_area <= 0 or cell_area <= 0:
        report.item(False, "engine utilization", "no core area or no cells")
    else:
        utilization = 100.0 * (cell_area + macro_area) / core_area
        report.item(utilization >= ENGINE_UTILIZATION_PCT, f"engine utilization >= {ENGINE_UTILIZATION_PCT:.0f}%",
                    f"{utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")
        free = core_area - macro_area
        if free > 0:
            report.info("engine std-cell utilization", f"{100.0 * cell_area / free:.1f}% of the core outside macros")
    if cluster["master"] is None:
        report.item(False, "engine outline in the cluster", f"the cluster holds no {ENGINE} master")
    else:
        master_width, master_height = cluster["master"]
        same = abs(master_width - width) < 0.0015 and abs(master_height - height) < 0.0015
        report.item(same, "engine outline in the cluster", f"{master_width:.3f} x {master_height:.3f} um")

    # Engines and the gaps around them
    blocks = cluster["blocks"]
    unplaced = [block["name"] for block in blocks if block["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER")]
    figure = f"{len(blocks) - len(unplaced)} of {len(ENGINES)}"
    if unplaced:
        figure += f", unplaced: {' '.join(unplaced)}"
    report.item(len(blocks) == len(ENGINES) and not unplaced, "engines placed", figure)
    north, south, gaps = gaps_between(cluster["die"], [block["box"] for block in blocks])
    rows_ok = len(north) == len(ENGINES) // 2 and len(south) == len(ENGINES) // 2
    report.item(rows_ok, "two rows of engines", f"{len(north)} north, {len(south)} south")
    if not gaps:
        report.item(False, f"gaps <= {GAP_UM:.0f} um", "no gap measured")
        return report
    wide = {name: value for name, value in gaps.items() if value > GAP_UM + 0.001}
    overlapping = {name: value for name, value in gaps.items() if value < -0.001}
    widest = max(gaps, key=gaps.get)
    figure = f"widest {gaps[widest]:.3f} um ({widest})"
    if wide:
        figure += "; over: " + ", ".join(f"{name} {value:.3f}" for name, value in wide.items())
    if overlapping:
        figure += "; overlapping: " + ", ".join(f"{name} {value:.3f}" for name, value in overlapping.items())
    report.item(not wide and not overlapping, f"gaps <= {GAP_UM:.0f} um", figure)
    report.table("Gaps around the engines, um", [f"{name:<26} {value:8.3f}" for name, value in gaps.items()])
    return report


# Clock-path slew
def clock_path_limits(sdc_files):
    """SDC commands that set a clock-path transition limit, as (file, line number, command)."""
    found = []
    for path in sdc_files:
        if not os.path.isfile(path):
            raise CannotRun(f"no SDC {path}")
        with open(path) as sdc:
            lines = sdc.read().splitlines()
        command, first = "", 0
        for line_number, line in enumerate(lines, 1):
            if not command:
                first = line_number
            command += line[:-1] + " " if line.endswith("\\") else line
            if line.endswith("\\"):
                continue
            command, text = "", command.strip()
            if text.startswith("#"):
                continue
            if re.search(r"\bset_max_transition\b", text) and re.search(r"(^|\s)-clock_path\b", text):
                found.append((path, first, " ".join(text.split())))
    return found


def judge_clock_slew(sessions, levels, corners=CORNERS, modes=MODES):
    report = Report("clock_slew")
    limited = 0
    for level in levels:
        for corner in corners:
            for mode in modes:
                label = f"{level} {mode} {corner}"
                records = sessions.get((level, corner, mode))
                if records is None:
                    report.cannot_run(f"no clock slew session for {label}")
                    continue
                judge_session(report, label, records, ENGINES if level == "cluster" else [])
                limits = {fields[0]: number(fields[1]) for fields in select(records, "limit") if len(fields) == 2}
                if not limits:
                    report.info(label, "the SDC sets no clock-path limit in this mode")
                    continue
                pins = {fields[0]: (integer(fields[1], label), integer(fields[2], label))
                        for fields in select(records, "pins")}
                worst = {fields[0]: (number(fields[1]), fields[2]) for fields in select(records, "worst")}
                overs = select(records, "over")
                for clock, limit in limits.items():
                    limited += 1
                    count, over = pins.get(clock, (0, 0))
                    if not count:
                        report.item(False, f"{label} {clock} <= {limit:g} ps", "no pin of the tree found")
                        continue
                    slew, pin = worst.get(clock, (float("nan"), "-"))
                    report.item(over == 0 and slew <= limit, f"{label} {clock} <= {limit:g} ps",
                                f"worst {slew:.1f} ps at {pin}, {over} of {count} pins over")
                    examples = sorted(((number(fields[2], label), fields[1]) for fields in overs if fields[0] == clock),
                                      reverse=True)
                    if examples:
                        report.table(f"Pins over the limit, {label} {clock}",
                                     [f"{value:8.1f} ps  {pin}" for value, pin in examples[:10]])
    if not limited:
        report.item(False, "clock-path limits", "the SDC sets a clock-path limit, but no session read one")
    return report


# ECO reserve
def judge_eco_reserve(sessions, levels=("engine", "cluster")):
    report = Report("eco_reserve")
    for level in levels:
        records = sessions.get(level)
        if records is None:
            report.cannot_run(f"no ECO reserve session for the {level}")
            continue
        what = ECO_RESERVE[level]["what"]
        new_flops = ECO_RESERVE[level]["new_flops"]
        label = f"{level} {what}"
        judge_session(report, level, records, [])

        # Setup
        registers = select(records, "registers")
        cells, pins = (integer(value, level) for value in registers[0]) if len(registers) == 1 else (0, 0)
        if not cells or not pins:
            report.item(False, f"{label} registers", f"{cells} registers and {pins} data pins found")
            continue
        counts = select(records, "unconstrained")
        if len(counts) != 1:
            raise CannotRun(f"{level}: no count of untimed reserve pins")
        unconstrained = integer(counts[0][0], level)
        setup = select(records, "setup")
        if len(setup) != 1 or setup[0][0] == "none":
            report.item(False, f"{label} setup >= {ECO_SETUP_PS:.0f} ps", "no timed path")
        else:
            slack, start, end = setup[0]
            slack = number(slack, level)
            report.item(slack >= ECO_SETUP_PS, f"{label} setup >= {ECO_SETUP_PS:.0f} ps",
                        f"{slack:+.1f} ps slow, {start} -> {end} ({cells} registers)")
        report.item(not unconstrained, f"{label} data pins timed", f"{pins - unconstrained} of {pins}")

        # Free sites
        sites = select(records, "sites")
        if len(sites) != 1 or sites[0][0] == "none":
            report.item(False, f"{label} free sites >= {ECO_FREE_SITES_PCT:.0f}%", "no row within reach")
        else:
            free, region, used = (number(value, level) for value in sites[0])
            report.item(free >= ECO_FREE_SITES_PCT, f"{label} free sites >= {ECO_FREE_SITES_PCT:.0f}%",
                        f"{free:.1f}% of {region:.0f} um2 within {ECO_REACH_UM:.0f} um ({used:.0f} um2 used)")

        # Clock leaf room
        totals = select(records, "leaves")
        if len(totals) != 1:
            raise CannotRun(f"{level}: no clock leaf summary")
        most = integer(totals[0][2], level)
        leaves = []
        for name, distance, sinks, slew in select(records, "leaf"):
            sinks = integer(sinks, level)
            slew = number(slew, level)
            after = slew * (sinks + new_flops) / sinks if sinks else float("inf")
            room = sinks + new_flops <= most and after <= ECO_CLOCK_SLEW_PS
            leaves.append((not room, number(distance, level), name, sinks, slew, after))
        leaves.sort()
        if not leaves:
            report.item(False, f"{label} clock leaf room", f"no clock leaf within {ECO_REACH_UM:.0f} um")
        else:
            full, distance, name, sinks, slew, after = leaves[0]
            report.item(not full, f"{label} clock leaf room for {new_flops} flops",
                        f"{name} at {distance:.1f} um, {sinks} + {new_flops} sinks of at most {most}, "
                        f"slew {slew:.1f} -> {after:.1f} ps typical")
            roomy = sum(1 for leaf in leaves if not leaf[0])
            report.info(f"{label} leaves within {ECO_REACH_UM:.0f} um", f"{len(leaves)}, {roomy} with room")

        # Paths
        report.table(f"Worst setup paths into the {level} {what}, slow corner",
                     [f"{number(slack, level):+8.1f} ps  {start} -> {end}"
                      for slack, start, end in select(records, "path")])
        loop = select(records, "loop")
        if loop:
            report.table(f"Worst setup paths from or into the {level} loop registers, slow corner (information)",
                         [f"{number(slack, level):+8.1f} ps  {start} -> {end}" for slack, start, end in loop])
    report.note(f"a clock leaf has room when, with the new flops, it carries no more sinks than the busiest leaf "
                f"of the block and its sinks' typical-corner slew, scaled by the added pins, stays within "
                f"{ECO_CLOCK_SLEW_PS:.0f} ps")
    return report


# Tool sessions
def require_files(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CannotRun("missing " + ", ".join(missing))


def run_session(command, environment, records_path, log_path, timeout, formats):
    if os.path.exists(records_path):
        os.remove(records_path)
    env = dict(os.environ, **environment, CHECK_RECORDS=records_path)
    with open(log_path, "w") as log:
        try:
            done = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{' '.join(command)} ran past {timeout} s (log {log_path})") from None
    if done.returncode != 0:
        raise CannotRun(f"{' '.join(command)} exited with {done.returncode} (log {log_path})")
    if not os.path.isfile(records_path):
        raise CannotRun(f"{' '.join(command)} wrote no records (log {log_path})")
    with open(records_path) as records:
        return parse_records(records.read(), formats, records_path)


def run_sessions(sessions, jobs):
    """Runs (key, callable) pairs side by side; a session that cannot run is returned as its reason."""
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(work): key for key, work in sessions}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except CannotRun as error:
                results[futures[future]] = error
    return results


def split_failures(report, results):
    good = {}
    for key, value in sorted(results.items(), key=lambda item: str(item[0])):
        if isinstance(value, CannotRun):
            report.cannot_run(str(value))
        else:
            good[key] = value
    return good


class Designs:
    def __init__(self, args):
        self.args = args
        self.out = args.out

    def inputs(self, check):
        args = self.args
        if check in ("slvt_share", "utilization_channels"):
            return [args.engine_odb, args.cluster_odb]
        if check == "clock_slew":
            return [*args.engine_sdc, *args.cluster_sdc]
        if check == "eco_reserve":
            return [args.engine_odb, args.engine_spef, *args.engine_sdc, args.cluster_odb, args.cluster_spef,
                    *args.cluster_sdc, *self.engine_views()]
        flat = [args.cluster_netlist, args.cluster_spef, f"{args.engine_netlist} and {args.engine_spef} "
                f"for each of {len(ENGINES)} engines", *args.cluster_sdc]
        if check == "flat_timing":
            return flat
        return [args.engine_netlist, args.engine_spef, *args.engine_sdc] + flat

    def folder(self, check):
        path = os.path.join(self.out, check)
        os.makedirs(path, exist_ok=True)
        return path

    def timing_inputs(self, level):
        args = self.args
        if level == "engine":
            return {"files": [args.engine_netlist, args.engine_spef, *args.engine_sdc],
                    "env": {"CHECK_LEVEL": "engine", "CHECK_TOP": ENGINE, "CHECK_NETLISTS": args.engine_netlist,
                            "CHECK_SPEF": args.engine_spef, "CHECK_SDC": " ".join(args.engine_sdc),
                            "CHECK_BLOCKS": "", "CHECK_SRAM_DERATE": "0"}}
        return {"files": [args.engine_netlist, args.cluster_netlist, args.cluster_spef, args.engine_spef,
                          *args.cluster_sdc],
                "env": {"CHECK_LEVEL": "cluster", "CHECK_TOP": CLUSTER,
                        "CHECK_NETLISTS": f"{args.engine_netlist} {args.cluster_netlist}",
                        "CHECK_SPEF": args.cluster_spef, "CHECK_BLOCK_SPEF": args.engine_spef,
                        "CHECK_SDC": " ".join(args.cluster_sdc), "CHECK_BLOCKS": " ".join(ENGINES),
                        "CHECK_SRAM_DERATE": "1"}}

    def sta_session(self, check, script, level, corner, mode, formats, extra=None):
        inputs = self.timing_inputs(level)
        folder = self.folder(check)
        stem = os.path.join(folder, f"{level}_{mode}_{corner}")

        def work():
            require_files(inputs["files"])
            environment = dict(inputs["env"], CHECK_CORNER=CORNERS[corner], CHECK_MODE=mode,
                               CHECK_PATHS_REPORT=stem + ".paths", **(extra or {}))
            command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(CHECK_DIR, script)]
            return run_session(command, environment, stem + ".records", stem + ".log", self.args.timeout, formats)
        return work

    def engine_views(self):
        views = os.path.join(os.path.dirname(self.args.engine_odb), "views")
        return [os.path.join(views, f"{ENGINE}_{tag}.lib") for tag in ("SS", "TT")]

    def eco_session(self, level):
        args = self.args
        stem = os.path.join(self.folder("eco_reserve"), level)
        if level == "engine":
            files = [args.engine_odb, args.engine_spef, *args.engine_sdc]
            environment = {"CHECK_ODB": args.engine_odb, "CHECK_SPEF": args.engine_spef,
                           "CHECK_SDC": " ".join(args.engine_sdc), "CHECK_BLOCK_LIBS": ""}
        else:
            files = [args.cluster_odb, args.cluster_spef, *args.cluster_sdc, *self.engine_views()]
            environment = {"CHECK_ODB": args.cluster_odb, "CHECK_SPEF": args.cluster_spef,
                           "CHECK_SDC": " ".join(args.cluster_sdc), "CHECK_BLOCK_LIBS": " ".join(self.engine_views())}
        reserve = ECO_RESERVE[level]
        environment.update(CHECK_LEVEL=level, CHECK_RESERVE_CELLS=reserve["cells"], CHECK_LOOP_CELLS=reserve["loop"],
                           CHECK_REACH_UM=str(ECO_REACH_UM), CHECK_PATH_COUNT=str(ECO_PATHS))

        def work():
            require_files(files)
            command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                       os.path.join(CHECK_DIR, "eco_reserve.tcl")]
            return run_session(command, environment, stem + ".records", stem + ".log", self.args.timeout, ECO_RECORDS)
        return work

    def layout_session(self, level):
        odb = self.args.engine_odb if level == "engine" else self.args.cluster_odb
        stem = os.path.join(self.folder("layout"), level)

        def work():
            require_files([odb])
            command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                       os.path.join(CHECK_DIR, "layout_figures.tcl")]
            environment = {"CHECK_ODB": odb, "CHECK_BLOCK_MASTER": ENGINE}
            records = run_session(command, environment, stem + ".records", stem + ".log", self.args.timeout,
                                  LAYOUT_RECORDS)
            return layout_summary(records, stem + ".records")
        return work


def check_flat_timing(designs):
    report = Report("flat_timing")
    extra = {"CHECK_PATH_COUNT": str(CROSSING_PATHS)}
    sessions = [((corner, mode), designs.sta_session("flat_timing", "flat_timing.tcl", "cluster", corner, mode,
                                                     FLAT_RECORDS, extra))
                for corner in CORNERS for mode in MODES]
    results = run_sessions(sessions, designs.args.jobs)
    good = split_failures(report, results)
    if report.failed:
        return report
    return judge_flat_timing(good)


def check_insertion(designs):
    report = Report("insertion_delay")
    extra = {"CHECK_CLOCK": CLOCK, "CHECK_BLOCK_CLOCK": CLOCK}
    sessions = []
    for level in ("engine", "cluster"):
        for corner in CORNERS:
            sessions.append(((level, corner), designs.sta_session("insertion_delay", "clock_insertion.tcl", level,
                                                                   corner, "func", INSERTION_RECORDS, extra)))
    results = run_sessions(sessions, designs.args.jobs)
    good = split_failures(report, results)
    if report.failed:
        return report
    return judge_insertion({corner: good[("engine", corner)] for corner in CORNERS},
                           {corner: good[("cluster", corner)] for corner in CORNERS})


def layouts(designs, report):
    results = run_sessions([(level, designs.layout_session(level)) for level in ("engine", "cluster")],
                           designs.args.jobs)
    return split_failures(report, results)


def check_slvt(designs):
    report = Report("slvt_share")
    found = layouts(designs, report)
    if report.failed:
        return report
    return judge_slvt(found["engine"], found["cluster"])


def check_floorplan(designs):
    report = Report("utilization_channels")
    found = layouts(designs, report)
    if report.failed:
        return report
    return judge_floorplan(found["engine"], found["cluster"])


def check_clock_slew(designs):
    args = designs.args
    report = Report("clock_slew")
    limits = clock_path_limits(list(args.engine_sdc) + list(args.cluster_sdc))
    if not limits:
        files = ", ".join(list(args.engine_sdc) + list(args.cluster_sdc))
        return not_applicable_text("clock_slew", f"no set_max_transition -clock_path in {files}")
    for path, line, command in limits:
        report.info("limit", f"{path}:{line}: {command}")
    sessions = [((level, corner, mode), designs.sta_session("clock_slew", "clock_slew.tcl", level, corner, mode,
                                                            SLEW_RECORDS))
                for level in ("engine", "cluster") for corner in CORNERS for mode in MODES]
    results = run_sessions(sessions, args.jobs)
    good = split_failures(report, results)
    if report.failed:
        return report
    judged = judge_clock_slew(good, ("engine", "cluster"))
    judged.lines[:0] = report.lines
    return judged


def check_eco_reserve(designs):
    report = Report("eco_reserve")
    results = run_sessions([(level, designs.eco_session(level)) for level in ("engine", "cluster")], designs.args.jobs)
    good = split_failures(report, results)
    if report.failed:
        return report
    return judge_eco_reserve(good)


RUNNERS = {
    "flat_timing": check_flat_timing,
    "insertion_delay": check_insertion,
    "slvt_share": check_slvt,
    "utilization_channels": check_floorplan,
    "clock_slew": check_clock_slew,
    "eco_reserve": check_eco_reserve,
}


def run_check(name, designs):
    try:
        result = RUNNERS[name](designs)
    except CannotRun as error:
        result = Report(name)
        result.cannot_run(str(error))
    text = result if isinstance(result, str) else result.text()
    text = "".join(f"input {path}\n" for path in designs.inputs(name)) + "\n" + text
    with open(os.path.join(designs.out, f"{name}.txt"), "w") as report:
        report.write(text)
    print(text, end="")
    return text.rstrip().splitlines()[-1].split(": ", 1)[1].split(",")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("checks", nargs="+", choices=CHECKS + ["all"])
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--engine-spef", required=True)
    parser.add_argument("--engine-odb", required=True)
    parser.add_argument("--engine-sdc", nargs="+", required=True)
    parser.add_argument("--cluster-netlist", required=True)
    parser.add_argument("--cluster-spef", required=True)
    parser.add_argument("--cluster-odb", required=True)
    parser.add_argument("--cluster-sdc", nargs="+", required=True)
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool session")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    designs = Designs(args)
    names = CHECKS if "all" in args.checks else args.checks
    verdicts = {name: run_check(name, designs) for name in names}
    failed = [name for name, verdict in verdicts.items() if verdict != "PASS" and verdict != "NOT APPLICABLE"]
    if len(names) > 1:
        counts = {verdict: list(verdicts.values()).count(verdict) for verdict in ("PASS", "NOT APPLICABLE")}
        print(f"own checks: {counts['PASS']} passed, {counts['NOT APPLICABLE']} not applicable, {len(failed)} failed" +
              (f" ({' '.join(failed)})" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
