#!/usr/bin/env python3

import argparse
import bisect
import hashlib
import json
import os
import re
import statistics
import subprocess
import sys

import odb

PERIOD_PS = 889.0
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# TARGETS
# The specification sets the lane's outline from the first synthesis to 52%, counting cells
# and macros over the core, and placement, the tree and repair add cells after that. The
# band runs from the rounding of 52% up to the 54% that the floorplan check allows.
UTILIZATION_PCT = 52.0
UTILIZATION_BAND = (51.5, 54.0)
OUTLINE_RATIO = 1.6
OUTLINE_BAND = (1.55, 1.65)         # "near 1.6:1", so any ratio that rounds to 1.6
CHANNEL_UM = 12.0
RESERVED_LAYER = "M7"
RESERVED_EVERY = 3
SLVT_PCT = 32.0
HOLD_AREA_PCT = 10.0
IR_PCT = 3.0

# Port budgets at both levels count from the mean register arrival, and signoff holds each
# port register within 5% of the period of that mean on ASAP7. The lanes' mean arrival is
# held to the top's by the same amount.
LANE_CLOCK_PS = 0.05 * PERIOD_PS

failures = []


def report(target, figure, bar, passed):
    print(f"{'PASS' if passed else 'FAIL'}  {target:<24} {bar:<46} {figure}")
    if not passed:
        failures.append(target)


def cannot(target, bar, reason):
    report(target, f"cannot measure: {reason}", bar, False)


def note(text):
    print(f"note  {text}")


# DATABASES
def open_block(path):
    if not path or not os.path.isfile(path):
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def area_um2(master, block):
    scale = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / (scale * scale)


def is_physical(master):
    kind = master.getType()
    return kind in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or kind.startswith("ENDCAP")


def is_routed(block):
    return any(net.getWire() is not None for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND"))


def cell_census(block):
    # Logic cells are every standard cell but fill, taps, end caps and antenna diodes.
    # Hold buffers are the cells that repair_timing -hold names holdN, the delay cells that the
    # top's last hold stages put ahead of D pins, and the delay cells on the top's scan_en.
    census = {"cells": 0, "slvt": 0, "area": 0.0, "hold": 0, "hold_area": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        area = area_um2(master, block)
        census["cells"] += 1
        census["area"] += area
        if master.getName().endswith("_ASAP7_75t_SL"):
            census["slvt"] += 1
        if re.fullmatch(r"hold\d+|(b0_|b0_last_)?hold_delay_\d+_\d+|scan_enable_delay_\d+", inst.getName().rsplit("/", 1)[-1]):
            census["hold"] += 1
            census["hold_area"] += area
    return census


def lane_instances(top):
    return sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == "dfe_lane"),
                  key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))


# UTILIZATION AND OUTLINE
def check_utilization(lane):
    target = "lane utilization"
    bar = f"{UTILIZATION_PCT:.0f}% ({UTILIZATION_BAND[0]} to {UTILIZATION_BAND[1]}%)"
    if lane is None:
        return cannot(target, bar, "no lane database")
    core = lane.getCoreArea()
    scale = lane.getDbUnitsPerMicron()
    core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / (scale * scale)
    used = sum(area_um2(inst.getMaster(), lane) for inst in lane.getInsts()
               if inst.getMaster().getType() != "CORE_SPACER")
    percent = 100.0 * used / core_area
    low, high = UTILIZATION_BAND
    report(target, f"{percent:.2f}% ({used:.0f} of {core_area:.0f} um2)", bar, low <= percent <= high)


def check_outline(top):
    target = "engine outline"
    bar = f"{OUTLINE_RATIO}:1 tall ({OUTLINE_BAND[0]} to {OUTLINE_BAND[1]})"
    if top is None:
        return cannot(target, bar, "no top database")
    die = top.getDieArea()
    scale = top.getDbUnitsPerMicron()
    width = (die.xMax() - die.xMin()) / scale
    height = (die.yMax() - die.yMin()) / scale
    ratio = height / width
    low, high = OUTLINE_BAND
    report(target, f"{width:.3f} x {height:.3f} um, {ratio:.3f}:1", bar, low <= ratio < high)


# CHANNELS
def check_channels(top):
    target = "channels between lanes"
    bar = f"at most {CHANNEL_UM:.0f} um, no overlap"
    if top is None:
        return cannot(target, bar, "no top database")
    lanes = [inst.getBBox() for inst in lane_instances(top)]
    if len(lanes) < 2:
        return cannot(target, bar, f"{len(lanes)} lane instances in the top")
    scale = top.getDbUnitsPerMicron()

    # Each lane against its nearest neighbour to the east and to the north
    gaps = []
    for box in lanes:
        east = [other.xMin() - box.xMax() for other in lanes
                if other.xMin() >= box.xMin() and other is not box
                and other.yMin() < box.yMax() and box.yMin() < other.yMax()]
        north = [other.yMin() - box.yMax() for other in lanes
                 if other.yMin() >= box.yMin() and other is not box
                 and other.xMin() < box.xMax() and box.xMin() < other.xMax()]
        gaps += [min(east)] if east else []
        gaps += [min(north)] if north else []
    widths = [gap / scale for gap in gaps]
    if not widths:
        return cannot(target, bar, "no two lanes face each other")
    passed = all(0 < width <= CHANNEL_UM for width in widths)
    report(target, f"{len(widths)} channels, {min(widths):.3f} to {max(widths):.3f} um", bar, passed)


# RESERVED TRACKS
def via_boxes(via, origin, layer):
    x, y = origin
    return [(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes() if box.getTechLayer() == layer]


def reserved_shapes(top, layer):
    # Every shape of the top on the layer: special wires and their vias, signal wires and
    # their vias, and pins
    for net in top.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    for rect in via_boxes(via, box.getViaXY(), layer):
                        yield net.getName(), rect
                elif box.getTechLayer() == layer:
                    yield net.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            step = odb.dbWirePathShape()
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    for rect in via_boxes(via, shape.getViaXY(), layer):
                        yield net.getName(), rect
                elif shape.getTechLayer() == layer:
                    yield net.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    for bterm in top.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer:
                    yield bterm.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def check_reserved_tracks(top):
    target = f"reserved {RESERVED_LAYER} tracks"
    bar = f"every {RESERVED_EVERY}rd track from the origin free"
    if top is None:
        return cannot(target, bar, "no top database")
    layer = top.getDb().getTech().findLayer(RESERVED_LAYER)
    grid = top.findTrackGrid(layer)
    if grid is None:
        return cannot(target, bar, f"no {RESERVED_LAYER} track grid")
    vertical = layer.getDirection() == "VERTICAL"
    tracks = list(grid.getGridX() if vertical else grid.getGridY())
    reserved = tracks[::RESERVED_EVERY]

    # A shape blocks a track when it overlaps the footprint of a minimum-width wire on it
    half = layer.getWidth() // 2
    hits = {}
    for owner, (x_min, y_min, x_max, y_max) in reserved_shapes(top, layer):
        low, high = (x_min, x_max) if vertical else (y_min, y_max)
        first = bisect.bisect_right(reserved, low - half)
        if first < len(reserved) and reserved[first] - half < high:
            hits.setdefault(owner, reserved[first])
    scale = top.getDbUnitsPerMicron()
    detail = ", ".join(f"{owner} at {track / scale:.3f}" for owner, track in list(hits.items())[:3])
    figure = f"{len(hits)} nets on the {len(reserved)} reserved of {len(tracks)} tracks"
    if not is_routed(top):
        return cannot(target, bar, f"top not routed ({figure}{': ' + detail if detail else ''})")
    report(target, figure + (f": {detail}" if detail else ""), bar, not hits)


# CELLS
def check_slvt(census, lane_count):
    bar = f"at most {SLVT_PCT:.0f}% of cells"
    for level in ("dfe_lane", "dfe_top"):
        if census[level] is None:
            cannot(f"SLVT share {level}", bar, "no database")
            continue
        counts = census[level]
        percent = 100.0 * counts["slvt"] / counts["cells"]
        report(f"SLVT share {level}", f"{percent:.1f}% ({counts['slvt']} of {counts['cells']})", bar, percent <= SLVT_PCT)
    if census["dfe_lane"] is None or census["dfe_top"] is None or not lane_count:
        return cannot("SLVT share engine", bar, "needs both levels and placed lanes")
    slvt = lane_count * census["dfe_lane"]["slvt"] + census["dfe_top"]["slvt"]
    cells = lane_count * census["dfe_lane"]["cells"] + census["dfe_top"]["cells"]
    percent = 100.0 * slvt / cells
    report("SLVT share engine", f"{percent:.1f}% ({slvt} of {cells}, {lane_count} lanes)", bar, percent <= SLVT_PCT)


def check_hold_buffers(census):
    bar = f"at most {HOLD_AREA_PCT:.0f}% of cell area"
    for level in ("dfe_lane", "dfe_top"):
        if census[level] is None:
            cannot(f"hold buffers {level}", bar, "no database")
            continue
        counts = census[level]
        percent = 100.0 * counts["hold_area"] / counts["area"]
        report(f"hold buffers {level}", f"{percent:.2f}% ({counts['hold']} cells, {counts['hold_area']:.1f} um2)",
               bar, percent <= HOLD_AREA_PCT)


# STATIC IR DROP
def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def rail_drops(level, report_path, database):
    # Per-rail drop of a whole signoff run, taken only if that run judged this database
    if not report_path or not os.path.isfile(report_path):
        return None, f"no report {report_path}"
    with open(report_path) as file:
        run = json.load(file)
    # A B0 run names its level with the revision, as in dfe_lane-b0
    if run.get("name") not in (level, f"{level}-b0") or run.get("verdict") == "PARTIAL" or run.get("not_run"):
        return None, f"{report_path} is not a whole run of {level}"
    judged = [value for name, value in run.get("inputs", {}).items() if name.endswith(".odb")]
    if not database or not os.path.isfile(database) or digest(database) not in judged:
        return None, f"{report_path} judged another database than {database}"
    drops = {}
    for item in run.get("checks", {}).get("ir", {}).get("items", []):
        found = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = float(value.group(1))
    if not drops:
        return None, f"no drop per rail in {report_path}"
    return drops, None


def stand_in_drops(path, database):
    # The top's drop per rail from scripts/lane_feed_ir.py, taken only if it judged this
    # database: the worse of the lanes' landings and the top's own cells
    if not path or not os.path.isfile(path):
        return None, f"no {path}"
    with open(path) as file:
        run = json.load(file)
    if not database or not os.path.isfile(database) or run.get("database") != digest(database):
        return None, f"{path} judged another database than {database}"
    drops = {rail: max(groups.values()) for rail, groups in run.get("drops", {}).items() if groups}
    if not drops:
        return None, f"no drop per rail in {path}"
    return drops, None


def check_ir(arguments):
    bar = f"lane plus top at most {IR_PCT:.0f}% per rail"
    lane, lane_problem = rail_drops("dfe_lane", arguments.lane_report, arguments.lane)
    if lane is not None:
        note("lane drop " + ", ".join(f"{rail} {value:.2f}%" for rail, value in sorted(lane.items())))

    # signoff's ir check draws each lane's current at one node tied to the middle of its
    # stripes, so the top's share is taken from the project's own solver run, which spreads
    # it over the lane's landings. The check's own figure is shown beside it.
    tool, _ = rail_drops("dfe_top", arguments.top_report, arguments.top)
    if tool is not None:
        note("top drop in signoff's ir check " + ", ".join(f"{rail} {value:.2f}%" for rail, value in sorted(tool.items())))
    top, top_problem = stand_in_drops(arguments.top_ir, arguments.top)
    if lane is None or top is None:
        return cannot("static IR drop", bar, lane_problem or top_problem)
    for rail in sorted(set(lane) | set(top)):
        if rail not in lane or rail not in top:
            cannot(f"static IR drop {rail}", bar, "rail judged at one level only")
            continue
        total = lane[rail] + top[rail]
        report(f"static IR drop {rail}", f"{total:.2f}% (lane {lane[rail]:.2f} + top {top[rail]:.2f})", bar, total <= IR_PCT)


# CLOCKS
# One openroad session per level and corner. Arrivals are taken without the SDC's derates,
# so that the two levels compare on one basis, and macros (the SRAMs with their planned
# lead, and the lanes at the top) are no registers here.
CLOCK_SESSION = r"""
suppress_message STA 1212
foreach library $::env(CLOCK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CLOCK_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
report_worst_slack -max -digits 1

proc late {pin} {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set time ""
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$time eq "" || $arrival > $time} {
      set time $arrival
    }
  }
  $paths finish
  return [expr {$time * 1e12}]
}

foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $master] || $master eq "dfe_lane"} continue
  puts "register [late $pin]"
}
foreach cell [get_cells -quiet -filter "ref_name == dfe_lane" *] {
  puts "lane [get_full_name $cell] [late [get_pins -of_objects $cell -filter "lib_pin_name == core_clk"]]"
}
"""


def kit_liberty(corner):
    files = []
    for vt in ("L", "SL", "R"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_{date}.lib.gz")
        files.append(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib")
    return files


def clock_session(level, corner, database, spef, sdc, extra, work):
    # Returns the register arrivals and the lanes' clock pin arrivals in ps, or a reason
    liberty = kit_liberty(corner) + extra
    missing = [path for path in [database, spef, sdc] + liberty if not path or not os.path.isfile(path)]
    if missing:
        return None, f"no {missing[0]}"
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "clock_session.tcl")
    with open(script, "w") as file:
        file.write(CLOCK_SESSION)
    log = os.path.join(work, f"clock_{level}_{corner}.log")
    environment = dict(os.environ, CLOCK_LIBERTY=" ".join(liberty), CLOCK_DATABASE=database,
                       CLOCK_SDC=sdc, CLOCK_SPEF=spef)
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                                stdout=output, stderr=subprocess.STDOUT, env=environment).returncode
    registers, lanes = [], {}
    with open(log) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "register":
                registers.append(float(fields[1]))
            elif len(fields) == 3 and fields[0] == "lane":
                lanes[fields[1]] = float(fields[2])
    if status or not registers:
        return None, f"timing session failed, see {log}"
    return (registers, lanes), None


def check_clocks(arguments):
    bar = "reported at SS and FF"
    srams = [os.path.join(PLATFORM, "lib", "NLDM", f"{name}.lib")
             for name in ("fakeram_256x128", "fakeram7_256x32", "fakeram7_64x21", "fakeram7_64x28")]
    arrivals = {}
    for corner in ("SS", "FF"):
        sessions = {
            "dfe_lane": (arguments.lane, arguments.lane_spef, "flow/dfe_lane/dfe_lane_view.sdc", srams),
            "dfe_top": (arguments.top, arguments.top_spef, "flow/dfe_top/dfe_top_func.sdc",
                        [arguments.lane_views.format(corner=corner)]),
        }
        for level, (database, spef, sdc, extra) in sessions.items():
            found, problem = clock_session(level, corner, database, spef, sdc, extra, arguments.work)
            if found is None:
                cannot(f"clock {level} {corner}", bar, problem)
                continue
            registers, lanes = found
            arrivals[(level, corner)] = (statistics.fmean(registers), lanes)
            report(f"clock {level} {corner}",
                   f"insertion {statistics.fmean(registers):.1f} ps, skew {max(registers) - min(registers):.1f} ps, "
                   f"{len(registers)} registers", bar, True)

    # The top drives each lane's clock pin early by the lane's own insertion delay
    bar = f"lane registers within {LANE_CLOCK_PS:.1f} ps of the top's"
    for corner in ("SS", "FF"):
        lane, top = arrivals.get(("dfe_lane", corner)), arrivals.get(("dfe_top", corner))
        if lane is None or top is None or not top[1]:
            cannot(f"lane clock pins {corner}", bar, "needs both levels' clock figures")
            continue
        insertion, top_mean = lane[0], top[0]
        offsets = {name: pin + insertion - top_mean for name, pin in top[1].items()}
        worst = max(offsets, key=lambda name: abs(offsets[name]))
        report(f"lane clock pins {corner}",
               f"{len(offsets)} lanes, worst {offsets[worst]:+.1f} ps at {worst}", bar,
               all(abs(offset) <= LANE_CLOCK_PS for offset in offsets.values()))


def main():
    parser = argparse.ArgumentParser(description="Measure the engine's targets that signoff does not judge.")
    parser.add_argument("--lane", default="build/dfe_lane/6_final.odb")
    parser.add_argument("--top", default="build/dfe_top/6_final.odb")
    parser.add_argument("--lane-spef", help="default: the lane database's name with .spef")
    parser.add_argument("--top-spef", help="default: the top database's name with .spef")
    parser.add_argument("--lane-views", default="build/dfe_lane/views/dfe_lane_{corner}.lib")
    parser.add_argument("--lane-report", default="build/dfe_lane/signoff_full/report.json")
    parser.add_argument("--top-report", default="build/dfe_top/signoff_full/report.json")
    parser.add_argument("--top-ir", default="build/targets/ir/drops.json", help="scripts/lane_feed_ir.py's result")
    parser.add_argument("--work", default="build/targets", help="folder for the timing sessions' logs")
    arguments = parser.parse_args()
    arguments.lane_spef = arguments.lane_spef or os.path.splitext(arguments.lane)[0] + ".spef"
    arguments.top_spef = arguments.top_spef or os.path.splitext(arguments.top)[0] + ".spef"

    lane, top = open_block(arguments.lane), open_block(arguments.top)
    for name, path, block in (("lane", arguments.lane, lane), ("top", arguments.top, top)):
        state = "missing" if block is None else ("routed" if is_routed(block) else "not routed")
        note(f"{name} {path} ({state})")

    check_utilization(lane)
    check_outline(top)
    check_channels(top)
    check_reserved_tracks(top)

    census = {"dfe_lane": cell_census(lane) if lane else None, "dfe_top": cell_census(top) if top else None}
    check_slvt(census, len(lane_instances(top)) if top else 0)
    check_hold_buffers(census)

    check_ir(arguments)
    check_clocks(arguments)

    print(f"TARGETS {'FAIL' if failures else 'PASS'}: {len(failures)} failed")
    return 1 if failures else 0


sys.exit(main())
