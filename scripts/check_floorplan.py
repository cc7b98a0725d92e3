#!/usr/bin/env python3
"""Floorplan and scan targets of a placed hint_mapper database and of the flow's settings."""
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

# Targets of the specification
UTILIZATION = 53.0
UTILIZATION_SLACK = 1.0
ASPECT = 4.0
WALKER_DENSITY_LIMIT = 60.0
CHAINS = 16
TOP_LAYER = 7
WEST_PORTS = re.compile(r"^(rec_|s_axi_|clk$|rst_n$|scan_en$|test_mode$|scan_in\[)")
EAST_PORTS = re.compile(r"^(hint_|scan_out\[)")
FIELD_NAME = re.compile(r"u_column([0-9]).*gen_bank[^0-9]*([0-9])")
TURNED = {"R90", "R270", "MXR90", "MYR90"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_settings(path):
    settings = {}
    with open(path) as f:
        for line in f:
            match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def load(path):
    db = odb.dbDatabase.create()
    if not os.path.exists(path):
        return None
    odb.read_db(db, path)
    return db


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 99


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def pin_edge(inst):
    """Edge of the macro on which its clock pin lies."""
    box = box_of(inst)
    pin = inst.findITerm("clk").getBBox()
    if pin.xMin() == box[0]:
        return "west"
    if pin.xMax() == box[2]:
        return "east"
    if pin.yMin() == box[1]:
        return "south"
    return "north"


def is_buffer(inst):
    return re.match(r"^(BUF|INV|HB|CKINV)", inst.getMaster().getName()) is not None


def output_net(inst):
    for term in inst.getITerms():
        if term.isOutputSignal() and term.getNet() is not None:
            return term.getNet()
    return None


def input_net(inst):
    for term in inst.getITerms():
        if term.isInputSignal() and term.getNet() is not None:
            return term.getNet()
    return None


def clock_root(net, depth=0):
    """Port that a clock pin's net comes from, through buffers and clock gates."""
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for term in net.getITerms():
        if term.isOutputSignal():
            inst = term.getInst()
            gate_clock = inst.findITerm("CLK")
            if gate_clock is not None:
                return clock_root(gate_clock.getNet(), depth + 1)
            if is_buffer(inst):
                return clock_root(input_net(inst), depth + 1)
            return None
    return None


def next_links(net, chain_end):
    """Scan inputs and the chain's scan-out port reached from a net through buffers."""
    found = []
    frontier = [net]
    for _ in range(64):
        following = []
        for current in frontier:
            for bterm in current.getBTerms():
                if bterm.getName() == chain_end:
                    found.append(("port", bterm))
            for term in current.getITerms():
                if not term.isInputSignal():
                    continue
                inst = term.getInst()
                if term.getMTerm().getName() == "SI":
                    found.append(("flop", inst))
                elif is_buffer(inst) and output_net(inst) is not None:
                    following.append(output_net(inst))
        frontier = following
        if not frontier:
            break
    return found


def main():
    if len(sys.argv) != 2:
        print("usage: check_floorplan.py PLACED.odb (2_floorplan.odb is read from the same folder)")
        return 2
    placed_path = sys.argv[1]
    floorplan_path = os.path.join(os.path.dirname(placed_path), "2_floorplan.odb")
    settings = read_settings(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "config.mk"))

    # Settings
    check("setting utilization", float(settings.get("CORE_UTILIZATION", "0")) == UTILIZATION,
          f"CORE_UTILIZATION = {settings.get('CORE_UTILIZATION')}")
    check("setting aspect", float(settings.get("ASPECT_RATIO", "0")) == ASPECT,
          f"ASPECT_RATIO = {settings.get('ASPECT_RATIO')}")
    check("setting walker density", float(settings.get("WALKER_DENSITY", "100")) <= WALKER_DENSITY_LIMIT,
          f"WALKER_DENSITY = {settings.get('WALKER_DENSITY')}")
    check("setting keep-out", float(settings.get("MACRO_HALO", "0")) > 0, f"MACRO_HALO = {settings.get('MACRO_HALO')}")
    tops = [layer_number(settings.get(key, "M99").split("-")[-1]) for key in ("ROUTING_LAYERS", "CLOCK_ROUTING_LAYERS")]
    tops.append(layer_number(settings.get("PIN_LAYER", "M99")))
    check("setting layers", max(tops) <= TOP_LAYER,
          f"routing {settings.get('ROUTING_LAYERS')}, clock {settings.get('CLOCK_ROUTING_LAYERS')}, pins {settings.get('PIN_LAYER')}")

    db = load(placed_path)
    start_db = load(floorplan_path)
    check("databases", db is not None and start_db is not None, f"{placed_path}, {floorplan_path}")
    if db is None or start_db is None:
        return finish()
    block = db.getChip().getBlock()
    die = block.getDieArea()
    die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    check("outline", abs(width / height - ASPECT) < 0.05, f"{width:.3f} x {height:.3f} um")

    # Start utilization from the floorplan's netlist, macros included
    start = start_db.getChip().getBlock()
    core = start.getCoreArea()
    cells = 0
    for inst in start.getInsts():
        master = inst.getMaster()
        if master.isBlock() or (master.isCore() and not master.getName().startswith("TAPCELL")):
            cells += master.getWidth() * master.getHeight()
    utilization = 100.0 * cells / (core.dx() * core.dy())
    check("start utilization", abs(utilization - UTILIZATION) <= UTILIZATION_SLACK, f"{utilization:.2f}%")

    # Macros by master
    insts = list(block.getInsts())
    field = [i for i in insts if i.getMaster().getName() == "fakeram_256x128"]
    nodes = [i for i in insts if i.getMaster().getName() == "fakeram7_128x64"]
    macros = [i for i in insts if i.getMaster().isBlock()]
    check("macro count", len(field) == 12 and len(nodes) == 2 and len(macros) == 14,
          f"{len(field)} field, {len(nodes)} node, {len(macros)} in all")

    # Field SRAMs: bank to band, orientation, pin edge and die edge
    layout = settings.get("FIELD_ORIENT", "")
    edge_tolerance = block.getDbUnitsPerMicron()
    field_end = 0
    problems = []
    for inst in field:
        name = inst.getName()
        box = box_of(inst)
        field_end = max(field_end, box[2])
        match = FIELD_NAME.search(name)
        if not match:
            problems.append(f"{name} names no bank")
            continue
        bank = int(match.group(2))
        north = (box[1] + box[3]) > (die_box[1] + die_box[3])
        if layout == "row":
            north = bank % 2 == 0
        orient = inst.getOrient()
        edge = pin_edge(inst)
        if north != (bank % 2 == 0):
            problems.append(f"{name} in the {'north' if north else 'south'} band")
        if layout == "upright":
            if orient in TURNED or edge != ("east" if north else "west"):
                problems.append(f"{name} {orient} pins {edge}")
            on_edge = die_box[3] - box[3] < edge_tolerance if north else box[1] - die_box[1] < edge_tolerance
            if not on_edge:
                problems.append(f"{name} off the die edge")
        elif layout == "row":
            if orient in TURNED or edge != ("east" if north else "west"):
                problems.append(f"{name} {orient} pins {edge}")
            if box[1] - die_box[1] >= edge_tolerance:
                problems.append(f"{name} off the south edge")
        elif layout == "turned":
            if orient not in TURNED or edge != ("south" if north else "north"):
                problems.append(f"{name} {orient} pins {edge}")
        else:
            problems.append(f"FIELD_ORIENT {layout}")
    for inst in nodes:
        box = box_of(inst)
        on_edge = die_box[3] - box[3] < edge_tolerance or box[1] - die_box[1] < edge_tolerance
        if inst.getOrient() in TURNED or not on_edge or box[0] < field_end:
            problems.append(f"{inst.getName()} {inst.getOrient()} at {microns(block, box[0]):.1f}")
    north_nodes = sum(1 for i in nodes if (box_of(i)[1] + box_of(i)[3]) > (die_box[1] + die_box[3]))
    if north_nodes != 1:
        problems.append(f"{north_nodes} node SRAMs in the north")
    check("macro placement", not problems, "; ".join(problems) or f"field {layout}, node SRAMs upright east of the field")

    overlapping = [f"{a.getName()} {b.getName()}" for k, a in enumerate(macros) for b in macros[k + 1:]
                   if overlaps(box_of(a), box_of(b))]
    outside = [m.getName() for m in macros if not (box_of(m)[0] >= die_box[0] and box_of(m)[1] >= die_box[1] and
                                                   box_of(m)[2] <= die_box[2] and box_of(m)[3] <= die_box[3])]
    check("macro legality", not overlapping and not outside, "; ".join(overlapping + outside) or "inside the die, no overlap")

    # Keep-outs around macros: no row inside one, and once the cells are on
    # their rows, no cell either
    halo = int(float(settings.get("MACRO_HALO", "0")) * block.getDbUnitsPerMicron())
    zones = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in map(box_of, macros)]
    rows = [(r.getBBox().xMin(), r.getBBox().yMin(), r.getBBox().xMax(), r.getBBox().yMax()) for r in block.getRows()]
    row_hits = [r for r in rows if any(overlaps(r, zone) for zone in zones)]
    cells = [i for i in insts if i.getMaster().isCore() and i.isPlaced()]
    row_origins = {r[1] for r in rows}
    legal = sum(1 for i in cells if box_of(i)[1] in row_origins) >= 0.99 * len(cells)
    intruders = [i.getName() for i in cells if any(overlaps(box_of(i), zone) for zone in zones)] if legal else []
    check("keep-outs", not row_hits and not intruders,
          f"{len(row_hits)} rows and {len(intruders)} cells within {halo / 1000:.1f} um of a macro"
          + ("" if legal else " (cells not yet on rows)") + (f", first {intruders[0]}" if intruders else ""))

    # Walker area: its registers in the box, the box at most 60% full
    walker_x = [float(v) for v in settings.get("WALKER_X", "0 0").split()]
    walker_y = [float(v) for v in settings.get("WALKER_Y", "0 0").split()]
    dbu = block.getDbUnitsPerMicron()
    walker_box = (field_end + walker_x[0] * dbu, walker_y[0] * dbu,
                  min(field_end + walker_x[1] * dbu, die_box[2]), walker_y[1] * dbu)
    walker = [box_of(i) for i in insts if "u_walker" in i.getName() and i.isPlaced()]
    if walker:
        cx = sum((b[0] + b[2]) / 2 for b in walker) / len(walker)
        cy = sum((b[1] + b[3]) / 2 for b in walker) / len(walker)
        inside = walker_box[0] <= cx <= walker_box[2] and walker_box[1] <= cy <= walker_box[3]
        check("walker place", inside, f"centre of {len(walker)} walker cells at ({cx / dbu:.1f}, {cy / dbu:.1f}), "
              f"box x {walker_box[0] / dbu:.1f} to {walker_box[2] / dbu:.1f}, "
              f"y {walker_box[1] / dbu:.1f} to {walker_box[3] / dbu:.1f}")
    else:
        check("walker place", False, "no instance named u_walker is placed")
    # Leave out fill, taps and decaps, which cover every free site after the
    # final stage.
    area = 0
    for inst in insts:
        if inst.getMaster().isCore() and inst.isPlaced() and not PHYSICAL_ONLY.match(inst.getMaster().getName()):
            b = box_of(inst)
            dx = min(b[2], walker_box[2]) - max(b[0], walker_box[0])
            dy = min(b[3], walker_box[3]) - max(b[1], walker_box[1])
            if dx > 0 and dy > 0:
                area += dx * dy
    density = 100.0 * area / ((walker_box[2] - walker_box[0]) * (walker_box[3] - walker_box[1]))
    check("walker density", density <= WALKER_DENSITY_LIMIT, f"{density:.1f}% of the walker box")

    # Pins: short edges only, each group on its side, spread along the edge
    sides = {"west": [], "east": []}
    misplaced = []
    high_pins = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        signal = bterm.getSigType() not in ("POWER", "GROUND")
        pins = list(bterm.getBPins())
        if not pins:
            misplaced.append(f"{name} has no pin")
            continue
        for bpin in pins:
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if not signal:
                    if layer != "M7":
                        high_pins.append(f"{name} on {layer}")
                    continue
                if layer_number(layer) > TOP_LAYER:
                    high_pins.append(f"{name} on {layer}")
                if box.xMin() == die_box[0]:
                    side = "west"
                elif box.xMax() == die_box[2]:
                    side = "east"
                else:
                    misplaced.append(f"{name} not on a short edge")
                    continue
                wanted = "west" if WEST_PORTS.match(name) else "east" if EAST_PORTS.match(name) else None
                if wanted != side:
                    misplaced.append(f"{name} on the {side} edge")
                sides[side].append((box.yMin() + box.yMax()) / 2)
    check("pin sides", not misplaced, "; ".join(misplaced[:5]) or
          f"{len(sides['west'])} west, {len(sides['east'])} east, none on the long edges")
    spans = {side: (max(ys) - min(ys)) / die.dy() if ys else 0 for side, ys in sides.items()}
    check("pin spread", all(span >= 0.8 for span in spans.values()),
          ", ".join(f"{side} {100 * span:.0f}% of the edge" for side, span in spans.items()))
    check("pin layers", not high_pins, "; ".join(high_pins[:5]) or "signals on M1 to M7, supplies on M7")

    # Supply vias into each SRAM (M4 to the layer above)
    counts = {(m.getName(), net): 0 for m in field + nodes for net in ("VDD", "VSS")}
    boxes = [(m.getName(), box_of(m)) for m in field + nodes]
    top_shapes = []
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia():
                    if layer_number(shape.getTechLayer().getName()) > TOP_LAYER:
                        top_shapes.append(net_name)
                    continue
                via = shape.getTechVia() or shape.getBlockVia()
                if via.getBottomLayer().getName() != "M4":
                    continue
                sb = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                for name, box in boxes:
                    if sb[0] >= box[0] and sb[2] <= box[2] and sb[1] >= box[1] and sb[3] <= box[3]:
                        counts[(name, net_name)] += 1
                        break
    dead = [f"{name} {net}" for (name, net), count in counts.items() if count == 0]
    least = min(counts.values()) if counts else 0
    check("SRAM supply vias", not dead and bool(counts), "; ".join(dead) or f"at least {least} a net on every SRAM")
    check("grid layers", not top_shapes, "supply wires above M7" if top_shapes else "grid on M1 to M7")

    # Scan chains: sixteen, each from scan_in[i] to scan_out[i], one clock each
    scan_flops = {i.getName() for i in insts if i.findITerm("SI") is not None and i.getMaster().isCore()}
    chained = set()
    chain_problems = []
    lengths = []
    for index in range(CHAINS):
        start_term = block.findBTerm(f"scan_in[{index}]")
        end_name = f"scan_out[{index}]"
        if start_term is None or start_term.getNet() is None:
            chain_problems.append(f"chain {index} has no scan input")
            continue
        net = start_term.getNet()
        clocks = set()
        length = 0
        last = None
        while True:
            links = next_links(net, end_name)
            if len(links) != 1:
                chain_problems.append(f"chain {index} {'forks' if links else 'breaks'} after {length} flops")
                break
            kind, item = links[0]
            if kind == "port":
                break
            if item.getName() in chained:
                chain_problems.append(f"chain {index} loops at {item.getName()}")
                break
            chained.add(item.getName())
            clocks.add(clock_root(item.findITerm("CLK").getNet()))
            length += 1
            last = item
            net = output_net(item)
            if net is None:
                chain_problems.append(f"chain {index} ends at {item.getName()}")
                break
        if len(clocks) > 1 or None in clocks:
            chain_problems.append(f"chain {index} has clocks {sorted(str(c) for c in clocks)}")
        if last is not None and re.search(r"reset", last.getName()):
            chain_problems.append(f"chain {index} ends on {last.getName()}")
        lengths.append(length)
    unchained = scan_flops - chained
    if unchained:
        chain_problems.append(f"{len(unchained)} scan flops on no chain")
    detail = f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
    check("scan chains", not chain_problems, "; ".join(chain_problems[:6]) or detail)
    return finish()


def finish():
    passed = sum(results)
    failed = len(results) - passed
    print(f"floorplan check: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
