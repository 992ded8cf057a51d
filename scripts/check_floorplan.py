#!/usr/bin/env python3

import argparse
import re
import sys

import odb

# PLANS
# Per level: utilization band (percent, or None), top signal and supply layer, macros by
# instance name with orientation and row in the macro band (west to east), pins by edge,
# and scan chains. A level is checked only against its own plan.
PLANS = {
    "dfe_lane": {
        "utilization": (50.0, 54.0),
        "top_layer": "M6",
        "halo_um": 2.0,
        "band": [
            ("u_evi_bank0/u_ram", "MY"),
            ("u_group_bank0/u_ram", "MY"),
            ("u_group_bank1/u_ram", "R0"),
            ("u_mac_way0/u_ram", "MY"),
            ("u_mac_way1/u_ram", "R0"),
            ("u_alias/u_ram", "R0"),
        ],
        "stacked": [("u_evi_bank1/u_ram", "MY", "u_evi_bank0/u_ram")],
        "logic_band": [("u_esi/u_ram", "MY"), ("u_segment/u_ram", "R0")],
        "pin_layers": {"M4", "M6"},
        "edges": {
            "west": ["core_clk", "rst_n", "desc_*", "tbl_*", "scan_*"],
            "east": ["res_*"],
        },
        "chains": 8,
    },
    # The engine top: lanes are hardened blocks in R0 and no band is planned
    "dfe_top": {
        "utilization": None,
        "top_layer": "M7",
        "halo_um": None,
        "band": [],
        "stacked": [],
        "logic_band": [],
        "blocks": ("dfe_lane", "R0"),
        "pin_layers": None,
        "edges": {
            "west": ["desc_valid*", "desc_data*", "desc_ready*"],
            "east": ["res_valid*", "res_data*", "res_credit*"],
            "south": ["reg_*", "core_clk", "core_rst_n", "scan_*"],
        },
        "chains": 4,
        "top_supply_layer": "M9",
        "engine": {
            "ratio": (1.5, 1.7),
            "channel_um": 12.0,
            "strips_um": {"west": 15.0, "east": 15.0, "south": 35.0},
            "strip_tolerance_um": 1.0,
            "rows": 4,
            "pin_grid_um": 0.192,
            "reserved_layer": "M7",
            "reserved_every": 3,
        },
    },
}

failures = []


def check(condition, message, detail=None):
    if not condition and detail:
        message += f": {', '.join(str(item) for item in detail[:5])}"
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def micron(value, block):
    return value / block.getDbUnitsPerMicron()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def inside(outer, inner):
    return (outer.xMin() <= inner.xMin() and inner.xMax() <= outer.xMax()
            and outer.yMin() <= inner.yMin() and inner.yMax() <= outer.yMax())


def check_utilization(block, plan):
    core = block.getCoreArea()
    used = sum(area(inst.getBBox()) for inst in block.getInsts()
               if inst.getMaster().getType() not in ("CORE_SPACER",) and inst.isPlaced())
    percent = 100.0 * used / area(core)
    if plan["utilization"] is None:
        print(f"note  utilization {percent:.1f}% (no target at this level)")
        return
    low, high = plan["utilization"]
    check(low <= percent <= high, f"utilization {percent:.1f}% of the core, target {low:.0f} to {high:.0f}%")


def check_macros(block, plan):
    core = block.getCoreArea()
    band = []
    stacked = [(name, orientation) for name, orientation, _ in plan["stacked"]]
    for name, orientation in plan["band"] + stacked + plan["logic_band"]:
        inst = block.findInst(name)
        if inst is None:
            check(False, f"macro {name} exists")
            continue
        check(inst.getOrient() == orientation, f"{name} in {orientation} (is {inst.getOrient()})")
        check(inst.isFixed(), f"{name} is fixed")
    for name, orientation in plan["band"]:
        inst = block.findInst(name)
        if inst is None:
            continue
        band.append(inst)
        check(inst.getBBox().yMax() == core.yMax(),
              f"{name} flush with the north edge of the core (gap {micron(core.yMax() - inst.getBBox().yMax(), block):.3f} um)")
    order = [inst.getName() for inst in sorted(band, key=lambda inst: inst.getBBox().xMin())]
    check(order == [inst.getName() for inst in band], "macro band in its west-to-east order")
    for name, _, above in plan["stacked"]:
        inst, upper = block.findInst(name), block.findInst(above)
        if inst is not None and upper is not None:
            check(inst.getBBox().yMax() == upper.getBBox().yMin(), f"{name} stacked under {above}")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    outside = [inst.getName() for inst in macros if not inside(core, inst.getBBox())]
    check(not outside, "every macro inside the core", outside)
    crossing = [f"{first.getName()} and {second.getName()}" for index, first in enumerate(macros)
                for second in macros[index + 1:] if overlaps(first.getBBox(), second.getBBox())]
    check(not crossing, "no macros overlap", crossing)
    if "blocks" in plan:
        master, orientation = plan["blocks"]
        for inst in block.getInsts():
            if inst.getMaster().getName() == master:
                check(inst.getOrient() == orientation, f"{inst.getName()} in {orientation}")


def check_keepouts(block, plan):
    if plan["halo_um"] is None:
        return
    margin = round(plan["halo_um"] * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    rows = [row.getBBox() for row in block.getRows()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    for inst in macros:
        halo = inst.getHalo()
        sides = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo else (0, 0, 0, 0)
        check(min(sides) >= margin, f"{inst.getName()} has a halo of {plan['halo_um']} um on every side")
        box = inst.getBBox()
        keepout = odb.Rect(box.xMin() - margin + 1, box.yMin() - margin + 1,
                           box.xMax() + margin - 1, box.yMax() + margin - 1)
        check(not any(overlaps(row, keepout) for row in rows), f"no row inside the halo of {inst.getName()}")
        intruders = [cell.getName() for cell in cells if overlaps(cell.getBBox(), keepout)]
        check(not intruders, f"no cell inside the halo of {inst.getName()}", intruders)

    # A pin edge faces east in MY and west in R0
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for name, orientation in plan["band"]:
        inst = block.findInst(name)
        if inst is None:
            continue
        box = inst.getBBox()
        edge = box.xMax() + margin if orientation == "MY" else box.xMin() - margin
        near = [blockage for blockage in blockages
                if abs((blockage.xMin() if orientation == "MY" else blockage.xMax()) - edge) < margin
                and blockage.yMax() >= box.yMax()]
        check(bool(near), f"placement blockage along the pin edge of {name}")
    for blockage in blockages:
        intruders = [cell.getName() for cell in cells if overlaps(cell.getBBox(), blockage)]
        check(not intruders, f"no cell inside the blockage at x {micron(blockage.xMin(), block):.2f} um", intruders)


def planned_edge(plan, name):
    base = re.sub(r"\[\d+\]$", "", name)
    for edge, patterns in plan["edges"].items():
        if any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns):
            return edge
    return None


def check_pins(block, plan):
    die = block.getDieArea()
    misplaced, bad_layer, unplanned = [], [], []
    buses = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge = planned_edge(plan, name)
        if edge is None:
            unplanned.append(name)
            continue
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            on_edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                       "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
            if bpin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER") or not on_edge[edge]:
                misplaced.append(name)
            layers = {shape.getTechLayer().getName() for shape in bpin.getBoxes()}
            if plan["pin_layers"] is not None and not layers <= plan["pin_layers"]:
                bad_layer.append(name)
            index = re.search(r"\[(\d+)\]$", name)
            if index:
                along = box.yMin() if edge in ("west", "east") else box.xMin()
                buses.setdefault(name[: index.start()], []).append((int(index.group(1)), along))
        if not bterm.getBPins():
            misplaced.append(name)
    check(not unplanned, "every pin has a planned edge", unplanned)
    check(not misplaced, "every pin on its planned edge", misplaced)
    if plan["pin_layers"] is not None:
        check(not bad_layer, f"pins on {'/'.join(sorted(plan['pin_layers']))}", bad_layer)
    unordered = [bus for bus, bits in buses.items()
                 if [place for _, place in sorted(bits)] != sorted(place for _, place in bits)]
    check(not unordered, "bus bits in ascending order along their edge", unordered)


def check_supplies(block):
    loose = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts()
             for iterm in inst.getITerms()
             if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    check(not loose, "every supply pin on a supply net", loose)


def check_layers(block, plan):
    tech = block.getDb().getTech()
    top = tech.findLayer(plan["top_layer"]).getRoutingLevel()
    used = set()
    supply_top = tech.findLayer(plan.get("top_supply_layer", plan["top_layer"])).getRoutingLevel()
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and not (supply and shape.getTechLayer().getRoutingLevel() <= supply_top):
                    used.add(shape.getTechLayer())
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
                if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                    used.add(decoder.getLayer())
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            used.update(shape.getTechLayer() for shape in bpin.getBoxes()
                        if not (supply and shape.getTechLayer().getRoutingLevel() <= supply_top))
    above = sorted({layer.getName() for layer in used if layer.getRoutingLevel() > top})
    check(not above, f"no wire or pin above {plan['top_layer']}", above)


def source(net):
    # Follows buffers back from a net to the port or the instance that drives it. The
    # top's scan enable crosses the whole engine through about twenty repeaters.
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith("BUF"):
            return inst
        net = inst.findITerm("A").getNet()
    return None


def follow_buffers(net):
    # Buffers and inverters between a port or a flop and the next SI or the scan_out port are
    # allowed. A flop's QN can also feed its logic, so every branch through them is searched.
    frontier = [net]
    for _ in range(8):
        following = []
        for candidate in frontier:
            if candidate is None:
                continue
            if any(iterm.getMTerm().getName() == "SI" for iterm in candidate.getITerms()) or \
               any(re.fullmatch(r"scan_out(\[\d+\])?", port.getName()) for port in candidate.getBTerms()):
                return candidate
            following += [iterm.getInst().findITerm("Y").getNet() for iterm in candidate.getITerms()
                          if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "INV"))]
        frontier = following
    return net


def check_scan(block, plan):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|SDFL|DHL|DLL)", inst.getMaster().getName())]
    check(bool(flops), f"{len(flops)} scan flops")
    check(not plain, "no flop without scan", plain)
    enables = {}
    for inst in flops + [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]:
        net = inst.findITerm("SE").getNet()
        if net is not None and net.getName() not in enables:
            driver = source(net)
            enables[net.getName()] = driver.getName() if isinstance(driver, odb.dbBTerm) else None
    wrong = [net for net, port in enables.items() if port != "scan_en"]
    check(not wrong, "every SE driven from scan_en", wrong)

    # Chains are stitched after placement. Until then every SI sits on its own flop's QN.
    unstitched = [inst for inst in flops if source(inst.findITerm("SI").getNet()) == inst]
    if len(unstitched) == len(flops):
        print(f"note  chains not stitched yet: {len(flops)} flops hold SI on their own QN")
        return
    check(not unstitched, "no flop left out of the chains", [inst.getName() for inst in unstitched])
    reached = set()
    chains = 0
    for bterm in block.getBTerms():
        if not re.fullmatch(r"scan_in(\[\d+\])?", bterm.getName()) or bterm.getNet() is None:
            continue
        net, length = follow_buffers(bterm.getNet()), 0
        while True:
            loads = [iterm for iterm in net.getITerms()
                     if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDFH")]
            if len(loads) != 1:
                break
            flop = loads[0].getInst()
            if flop.getName() in reached:
                break
            reached.add(flop.getName())
            length += 1
            net = follow_buffers(flop.findITerm("QN").getNet())
        ends = net is not None and any(re.fullmatch(r"scan_out(\[\d+\])?", port.getName()) for port in net.getBTerms())
        if length and ends:
            chains += 1
    check(chains == plan["chains"], f"{chains} scan chains from scan_in to scan_out, planned {plan['chains']}")
    check(len(reached) == len(flops), f"chains reach {len(reached)} of {len(flops)} scan flops")


def check_engine(block, plan):
    # Lanes in two columns of four rows, strips and channels, row-bound pins and the M7 reservation
    engine = plan["engine"]
    die = block.getDieArea()
    lanes = {}
    for inst in block.getInsts():
        found = re.fullmatch(r"g_lane\\?\[(\d+)\\?\]\.u_lane", inst.getName())
        if found and inst.getMaster().getName() == plan["blocks"][0]:
            lanes[int(found.group(1))] = inst
    count = 2 * engine["rows"]
    check(sorted(lanes) == list(range(count)), f"{len(lanes)} lanes found by name, planned {count}")
    if sorted(lanes) != list(range(count)):
        return
    boxes = {lane: inst.getBBox() for lane, inst in lanes.items()}
    check(all(inst.isFixed() for inst in lanes.values()), "every lane is fixed")

    ratio = (die.yMax() - die.yMin()) / (die.xMax() - die.xMin())
    low, high = engine["ratio"]
    check(low <= ratio <= high, f"outline {micron(die.xMax() - die.xMin(), block):.3f} x "
          f"{micron(die.yMax() - die.yMin(), block):.3f} um, ratio {ratio:.3f}, planned {low} to {high}")

    west = [boxes[2 * row] for row in range(engine["rows"])]
    east = [boxes[2 * row + 1] for row in range(engine["rows"])]
    check(all(box.xMin() == west[0].xMin() for box in west) and all(box.xMin() == east[0].xMin() for box in east),
          "lanes 2r in the west column and 2r+1 in the east column")
    check(all(w.yMin() == e.yMin() for w, e in zip(west, east)), "both lanes of a row at one height")
    check(all(west[row].yMin() < west[row + 1].yMin() for row in range(engine["rows"] - 1)), "row 0 at the south, rows ascending")

    limit = round(engine["channel_um"] * block.getDbUnitsPerMicron())
    vertical = east[0].xMin() - west[0].xMax()
    horizontal = [west[row + 1].yMin() - west[row].yMax() for row in range(engine["rows"] - 1)]
    check(0 < vertical <= limit, f"vertical channel {micron(vertical, block):.3f} um, at most {engine['channel_um']} um")
    check(all(0 < gap <= limit for gap in horizontal),
          "horizontal channels " + ", ".join(f"{micron(gap, block):.3f}" for gap in horizontal) + f" um, at most {engine['channel_um']} um")

    strips = {"west": west[0].xMin() - die.xMin(), "east": die.xMax() - east[0].xMax(), "south": west[0].yMin() - die.yMin()}
    tolerance = engine["strip_tolerance_um"]
    for side, planned in engine["strips_um"].items():
        built = micron(strips[side], block)
        check(abs(built - planned) <= tolerance, f"{side} strip {built:.3f} um, planned about {planned} um")

    grid = round(engine["pin_grid_um"] * block.getDbUnitsPerMicron())
    site = block.getRows()[0].getSite().getWidth() if block.getRows() else 1
    core = block.getCoreArea()
    off_grid = [inst.getName() for inst in lanes.values()
                if (inst.getBBox().xMin() - core.xMin()) % site or inst.getBBox().yMin() % grid]
    check(not off_grid, f"lanes on the site grid in x and the {engine['pin_grid_um']} um pin grid in y", off_grid)

    covered = [lane for lane, box in boxes.items()
               if not any(blockage.getBBox().xMin() <= box.xMin() and blockage.getBBox().yMin() <= box.yMin()
                          and blockage.getBBox().xMax() >= box.xMax() and blockage.getBBox().yMax() >= box.yMax()
                          for blockage in block.getBlockages())]
    check(not covered, "a placement blockage over every lane", covered)
    intruders = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()
                 and any(overlaps(inst.getBBox(), box) for box in boxes.values())]
    check(not intruders, "no cell of the top on a lane", intruders)

    # A lane's west and east pins lie within its row's height
    outside = []
    for bterm in block.getBTerms():
        found = re.fullmatch(r"(desc_valid|desc_ready|res_valid|res_credit|desc_data|res_data)\[(\d+)\]", bterm.getName())
        if not found:
            continue
        width = {"desc_data": 112, "res_data": 96}.get(found.group(1), 1)
        row = int(found.group(2)) // width // 2
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            if box.yMin() < west[row].yMin() or box.yMax() > west[row].yMax():
                outside.append(bterm.getName())
    check(not outside, "link pins within the height of their lanes' row", outside)

    # Every third track from the origin carries an obstruction over the whole outline
    tech = block.getDb().getTech()
    layer = tech.findLayer(engine["reserved_layer"])
    tracks = block.findTrackGrid(layer).getGridX()
    reserved = tracks[::engine["reserved_every"]]
    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == layer and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            blocked.update(x for x in reserved if box.xMin() <= x <= box.xMax())
    missing = [micron(x, block) for x in reserved if x not in blocked]
    check(not missing, f"{engine['reserved_layer']} reservation: {len(blocked)} of {len(tracks)} tracks blocked, "
          f"every {engine['reserved_every']}rd from the origin at {micron(tracks[1] - tracks[0], block):.3f} um pitch", missing)
    free = set(tracks) - set(reserved)
    wrongly = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == layer:
            wrongly.update(x for x in free if box.xMin() < x < box.xMax())
    check(not wrongly, f"no obstruction on the free {engine['reserved_layer']} tracks", sorted(micron(x, block) for x in wrongly))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(PLANS))
    parser.add_argument("database")
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    plan = PLANS[arguments.level]
    print(f"{arguments.level}: {arguments.database}")

    check_utilization(block, plan)
    check_macros(block, plan)
    check_keepouts(block, plan)
    check_pins(block, plan)
    check_supplies(block)
    check_layers(block, plan)
    check_scan(block, plan)
    if "engine" in plan:
        check_engine(block, plan)

    print(f"FLOORPLAN CHECK {'FAIL' if failures else 'PASS'}: {len(failures)} failed")
    return 1 if failures else 0


sys.exit(main())
