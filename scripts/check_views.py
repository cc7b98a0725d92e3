#!/usr/bin/env python3
"""Checks on the hand-off views of a block: abstract, timing models and GDS."""
import argparse
import re
import sys

TOLERANCE = 0.005
SUPPLY_LAYER = "M7"
FAST_RATIO = 0.8

failures = []


def check(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} {message}")
    if not passed:
        failures.append(message)


def read_lef(path):
    macro = {"name": None, "class": None, "size": None, "pins": {}, "obstructions": []}
    pin = None
    layer = None
    inside_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro["name"] = words[1]
            elif keyword == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "OBS":
                inside_obstruction = True
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)][-4:]
                if inside_obstruction:
                    macro["obstructions"].append((layer, numbers))
                elif pin is not None:
                    pin["shapes"].append((layer, numbers))
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif keyword == "END" and len(words) == 1 and inside_obstruction:
                inside_obstruction = False
    return macro


def verilog_ports(path, design):
    with open(path) as verilog:
        text = verilog.read()
    match = re.search(rf"\bmodule\s+{re.escape(design)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        return None
    bits = set()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
        for name in [word.strip() for word in names.split(",")]:
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                bits.update(f"{name}[{index}]" for index in range(low, high + 1))
            else:
                bits.add(name)
    return bits


def check_lef(path, design, netlist):
    macro = read_lef(path)
    check(macro["name"] == design, f"LEF macro is {macro['name']}")
    check(macro["class"] == "BLOCK", f"LEF class is {macro['class']}")
    if macro["size"] is None:
        check(False, "LEF has no SIZE")
        return
    width, height = macro["size"]
    check(width > height, f"outline {width} x {height} um has its short edges west and east")

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    check(len(signals) > 0, f"{len(signals)} signal pins")
    edges = {"west": 0, "east": 0}
    stray = []
    for name, pin in sorted(signals.items()):
        sides = set()
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            if y1 <= TOLERANCE or y2 >= height - TOLERANCE:
                sides.add("long")
            elif x1 <= TOLERANCE:
                sides.add("west")
            elif x2 >= width - TOLERANCE:
                sides.add("east")
            else:
                sides.add("inside")
        if len(sides) == 1 and sides <= {"west", "east"}:
            edges[sides.pop()] += 1
        else:
            stray.append(f"{name} ({', '.join(sorted(sides)) or 'no shape'})")
    check(not stray, f"signal pins on the short edges: {edges['west']} west, {edges['east']} east"
          + (f"; elsewhere: {', '.join(stray[:10])}" if stray else ""))

    uses = sorted(pin["use"] for pin in supplies.values())
    check("POWER" in uses and "GROUND" in uses, f"supply pins {', '.join(sorted(supplies))}")
    for name, pin in sorted(supplies.items()):
        layers = sorted({layer for layer, _ in pin["shapes"]})
        check(layers == [SUPPLY_LAYER], f"supply pin {name}: {len(pin['shapes'])} shapes on {', '.join(layers) or 'no layer'}")

    layers = sorted({layer for layer, _ in macro["obstructions"]})
    check(len(layers) > 0, f"obstructions on {', '.join(layers) or 'no layer'}")

    if netlist:
        ports = verilog_ports(netlist, design)
        if ports is None:
            check(False, f"{netlist} has no module {design}")
            return
        missing = sorted(ports - set(signals))
        extra = sorted(set(signals) - ports)
        check(not missing and not extra, f"LEF pins against the netlist's {len(ports)} port bits"
              + (f"; not in LEF: {', '.join(missing[:10])}" if missing else "")
              + (f"; not in netlist: {', '.join(extra[:10])}" if extra else ""))


def read_liberty(path):
    found = {"library": None, "cells": [], "voltage": None, "types": {}, "clock_to_output": {}}
    pin = related = timing_type = table = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*(library|cell|pin)\s*\(\s*\"?([^\")\s]+)", line)
            if match and match.group(1) == "library":
                found["library"] = match.group(2)
            elif match and match.group(1) == "cell":
                found["cells"].append(match.group(2))
            elif match:
                pin = match.group(2)
            match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)", line)
            if match:
                found["voltage"] = float(match.group(1))
            if re.match(r"\s*timing\s*\(", line):
                related = timing_type = None
            match = re.match(r"\s*related_pin\s*:\s*\"?([^\";\s]+)", line)
            if match:
                related = match.group(1)
            match = re.match(r"\s*timing_type\s*:\s*\"?(\w+)", line)
            if match:
                timing_type = match.group(1)
                found["types"][timing_type] = found["types"].get(timing_type, 0) + 1
            match = re.match(r"\s*(\w+)\s*\(\s*[\w]*\s*\)\s*\{", line)
            if match:
                table = match.group(1)
            match = re.match(r"\s*values\s*\(\s*\"\s*(-?[0-9.]+(?:e-?[0-9]+)?)", line)
            if match and table in ("cell_rise", "cell_fall") and timing_type in ("rising_edge", "falling_edge"):
                found["clock_to_output"][(pin, related, timing_type, table)] = float(match.group(1))
    return found


def check_liberty(paths, design):
    corners = ["ss", "tt", "ff"]
    views = {}
    for corner, path in zip(corners, paths):
        view = read_liberty(path)
        views[corner] = view
        check(view["cells"] == [design], f"{corner}: library {view['library']} holds cells {', '.join(view['cells']) or 'none'}")
        arcs = {kind: view["types"].get(kind, 0) for kind in ("setup_rising", "hold_rising", "rising_edge")}
        check(all(arcs.values()), f"{corner}: arcs " + ", ".join(f"{kind} {count}" for kind, count in arcs.items()))
        check(view["voltage"] is not None and view["clock_to_output"],
              f"{corner}: nominal voltage {view['voltage']}, {len(view['clock_to_output'])} clock-to-output tables")
    if failures:
        return
    voltages = {corner: view["voltage"] for corner, view in views.items()}
    check(voltages["ss"] < voltages["tt"] < voltages["ff"],
          "nominal voltage rises from ss to ff: " + ", ".join(f"{corner} {voltages[corner]}" for corner in corners))
    arcs = set(views["ss"]["clock_to_output"])
    same = all(set(view["clock_to_output"]) == arcs for view in views.values())
    check(same, f"the corners have the same {len(arcs)} clock-to-output tables")
    if not same:
        return

    # A view written with a slower corner loaded in the same session takes that corner's clock
    # arrival, so its clock-to-output at the lightest load comes out near the slow one. At the
    # kit's corners a cell is about twice as fast at ff as at ss, and wires are the same.
    ratios = {}
    for corner in ("tt", "ff"):
        values = sorted(views[corner]["clock_to_output"][arc] / views["ss"]["clock_to_output"][arc] for arc in arcs)
        ratios[corner] = values[len(values) // 2]
    check(ratios["ff"] < ratios["tt"] < 1.0 and ratios["ff"] <= FAST_RATIO,
          f"median clock-to-output against ss at the lightest load: tt {ratios['tt']:.2f}, ff {ratios['ff']:.2f}"
          f" (ff at most {FAST_RATIO})")


def check_gds(path, design, lef):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == [design], f"GDS top cells: {', '.join(tops[:5])}{' ...' if len(tops) > 5 else ''}")
    if tops != [design]:
        return
    box = layout.cell(design).dbbox()
    width, height = read_lef(lef)["size"]
    inside = (box.left >= -TOLERANCE and box.bottom >= -TOLERANCE
              and box.right <= width + TOLERANCE and box.top <= height + TOLERANCE)
    check(inside, f"GDS extent ({box.left}, {box.bottom}) to ({box.right}, {box.top}) within the LEF outline {width} x {height}")


EXCEPTIONS = ("set_multicycle_path", "set_false_path", "set_max_delay", "set_min_delay")
OBJECT_OPTIONS = ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                  "-rise_through", "-fall_through")


def sdc_commands(path):
    """The commands of a Tcl file, each as a list of words, with comments and line continuations removed."""
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    commands = []
    words = []
    word = ""
    depth = 0
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\" and index + 1 < len(text):
            word += text[index:index + 2]
            index += 2
            continue
        if depth == 0 and not words and not word and character == "#":
            index = text.find("\n", index)
            index = len(text) if index < 0 else index
            continue
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if depth == 0 and character in " \t\n;":
            if word:
                words.append(word)
                word = ""
            if character in "\n;" and words:
                commands.append(words)
                words = []
        else:
            word += character
        index += 1
    if word:
        words.append(word)
    if words:
        commands.append(words)
    return commands


def sdc_objects(word):
    """Kind and name of each object that a -from, -to or -through value names, in SDC glob form."""
    objects = []
    for kind, arguments in re.findall(r"get_(cells|pins|ports|nets|clocks)\s+((?:\{[^{}]*\}|[^\]\s]+)(?:\s+(?:\{[^{}]*\}|[^\]\s]+))*)",
                                      word):
        for argument in re.findall(r"\{[^{}]*\}|\S+", arguments):
            if argument.startswith("-"):
                continue
            for name in argument.strip("{}").split():
                objects.append((kind, name))
    return objects


def sdc_exceptions(path):
    """The timing exceptions of an SDC file: command, flags, value and the objects of each option."""
    found = []
    for words in sdc_commands(path):
        if words[0] not in EXCEPTIONS:
            continue
        exception = {"command": words[0], "flags": set(), "value": None, "objects": {}, "text": " ".join(words)}
        position = 1
        while position < len(words):
            word = words[position]
            if word in OBJECT_OPTIONS and position + 1 < len(words):
                exception["objects"].setdefault(word, []).extend(sdc_objects(words[position + 1]))
                position += 2
                continue
            if word.startswith("-") and not re.fullmatch(r"-[0-9.]+(e-?[0-9]+)?", word):
                exception["flags"].add(word)
            else:
                exception["value"] = float(word)
            position += 1
        found.append(exception)
    return found


def unescaped(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")


def glob_matches(pattern, name):
    """SDC glob match of an object name, brackets taken literally as the netlist writes them."""
    expression = "".join(".*" if character == "*" else "." if character == "?" else re.escape(character)
                         for character in unescaped(pattern))
    return re.fullmatch(expression, unescaped(name)) is not None


def signature(exception):
    value = None if exception["value"] is None else round(exception["value"], 3)
    return exception["command"], frozenset(exception["flags"]), value, frozenset(exception["objects"])


def matches_any(kind, name, patterns):
    return any(kind == pattern_kind and glob_matches(pattern, name) for pattern_kind, pattern in patterns)


def covers(source, view, named):
    """Whether an exception of the view holds the source's exception, written out on the netlist's objects.

    write_sdc merges exceptions that differ in one option only (two set_false_path -hold from two ports become
    one from both), so each object of the view may match any pattern that the sources give that option in
    exceptions of the same kind, flags and value (named), and each pattern of the source must reach one of them.
    """
    if signature(view) != signature(source):
        return False
    for option, patterns in source["objects"].items():
        objects = view["objects"][option]
        if not all(matches_any(kind, name, named[option]) for kind, name in objects):
            return False
        for pattern_kind, pattern in patterns:
            if not any(kind == pattern_kind and glob_matches(pattern, name) for kind, name in objects):
                return False
    return True


def check_sdc(path, sources, model):
    commands = sdc_commands(path)
    check(len(commands) > 0, f"{path}: {len(commands)} commands")
    if model:
        drivers = sum(1 for words in commands if words[0] == "set_driving_cell")
        check(drivers == 0, f"{path}: {drivers} set_driving_cell commands (the timing models leave the driver out)")
    written = sdc_exceptions(path)
    expected = [exception for source in sources for exception in sdc_exceptions(source)]
    check(len(expected) > 0, f"{len(expected)} timing exceptions in {', '.join(sources)}")
    named = {}
    for exception in expected:
        for option, patterns in exception["objects"].items():
            named.setdefault(signature(exception), {}).setdefault(option, []).extend(patterns)
    for exception in expected:
        found = [view for view in written if covers(exception, view, named[signature(exception)])]
        counts = ", ".join(f"{option} {len(found[0]['objects'][option])}" for option in sorted(exception["objects"])) \
            if found else "missing"
        check(bool(found), f"{path} holds {exception['text'][:110]} ({counts})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="hint_mapper")
    views = parser.add_subparsers(dest="view", required=True)
    lef = views.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("netlist", nargs="?")
    liberty = views.add_parser("liberty")
    liberty.add_argument("ss")
    liberty.add_argument("tt")
    liberty.add_argument("ff")
    gds = views.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("lef")
    sdc = views.add_parser("sdc")
    sdc.add_argument("--model", action="store_true", help="the timing models' SDC, which has no set_driving_cell")
    sdc.add_argument("sdc")
    sdc.add_argument("sources", nargs="+", help="the constraint files that the views were written from")
    arguments = parser.parse_args()

    if arguments.view == "lef":
        check_lef(arguments.lef, arguments.design, arguments.netlist)
    elif arguments.view == "liberty":
        check_liberty([arguments.ss, arguments.tt, arguments.ff], arguments.design)
    elif arguments.view == "sdc":
        check_sdc(arguments.sdc, arguments.sources, arguments.model)
    else:
        check_gds(arguments.gds, arguments.design, arguments.lef)
    if failures:
        print(f"{arguments.view}: {len(failures)} check(s) failed")
        sys.exit(1)


if __name__ == "__main__":
    main()
