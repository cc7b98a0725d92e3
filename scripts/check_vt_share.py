#!/usr/bin/env python3
"""SLVT share of the standard cells of a hint_mapper database, DEF or netlist."""
import collections
import gzip
import os
import re
import sys

# SLVT at most 35% of cells (project requirements, targets)
SLVT_LIMIT_PCT = 35.0

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = (("tap", re.compile(r"^TAPCELL")), ("filler", re.compile(r"^FILLER")), ("decap", re.compile(r"^DECAP")))
PHYSICAL_CLASSES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                    "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
                    "supply1", "tri", "parameter", "localparam", "defparam", "specify", "endspecify"}


class Unreadable(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def masters_from_def(path):
    """Master of every component; the count must match the COMPONENTS header."""
    with open_text(path) as f:
        text = f.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable("no COMPONENTS section")
    declared = int(section.group(1))
    masters = collections.Counter()
    found = 0
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"unparsed component '{' '.join(words[:4])}'")
        masters[words[2]] += 1
        found += 1
    if found != declared:
        raise Unreadable(f"COMPONENTS declares {declared}, {found} read")
    return masters, {}


def masters_from_verilog(path):
    """Cell of every instance in a flat netlist."""
    with open_text(path) as f:
        text = f.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text)
    if not modules:
        raise Unreadable("no module")
    masters = collections.Counter()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = re.match(r"(\\\S+|[A-Za-z_][\w$]*)", statement)
        if not first or first.group(1) in VERILOG_KEYWORDS or statement.startswith("`"):
            continue
        instance = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                            statement, re.S)
        if not instance:
            continue
        if instance.group(1) in modules:
            raise Unreadable(f"hierarchical netlist: instance of module {instance.group(1)}")
        masters[instance.group(1)] += 1
    if len(modules) > 1:
        raise Unreadable(f"{len(modules)} modules, a flat netlist has one")
    return masters, {}


def masters_from_odb(path):
    """Master of every instance, with the LEF class of each master."""
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable("no block in the database")
    masters = collections.Counter()
    classes = {}
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        masters[master.getName()] += 1
        classes[master.getName()] = "BLOCK" if master.isBlock() else master.getType()
    return masters, classes


def classify(masters, classes):
    """Counts of standard cells by flavor and of what is left out, by kind."""
    flavors = collections.Counter()
    left_out = collections.Counter()
    macros = collections.Counter()
    for name, count in masters.items():
        kind = next((label for label, pattern in PHYSICAL if pattern.match(name)), None)
        flavor = FLAVOR.search(name)
        lef_class = classes.get(name)
        if kind:
            left_out[kind] += count
        elif flavor:
            if lef_class in PHYSICAL_CLASSES or lef_class == "BLOCK":
                raise Unreadable(f"{name} is LEF class {lef_class}, not a logic cell")
            flavors[FLAVOR_NAMES[flavor.group(1)]] += count
        elif lef_class == "BLOCK" or (lef_class is None and not name.endswith("_ASAP7_75t")):
            macros[name] += count
        else:
            raise Unreadable(f"cell {name} has no threshold-voltage flavor")
    return flavors, left_out, macros


def main():
    if len(sys.argv) != 2:
        print("usage: check_vt_share.py DESIGN.odb | DESIGN.def[.gz] | NETLIST.v[.gz]")
        return 2
    path = sys.argv[1]
    name = os.path.basename(path)
    if name.endswith(".gz"):
        name = name[:-3]
    readers = {".odb": masters_from_odb, ".def": masters_from_def, ".v": masters_from_verilog}
    reader = readers.get(os.path.splitext(name)[1])
    if reader is None:
        print(f"FAIL vt_share: {path} is neither an .odb, a .def nor a .v file")
        return 1
    if not os.path.isfile(path):
        print(f"FAIL vt_share: {path} is missing")
        return 1

    try:
        masters, classes = reader(path)
        flavors, left_out, macros = classify(masters, classes)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"FAIL vt_share: {path} could not be read: {error}")
        return 1
    cells = sum(flavors.values())
    if cells == 0:
        print(f"FAIL vt_share: {path} has no standard cell")
        return 1

    # Counted: every cell with a flavor suffix that is not physical only, that is
    # logic, flops, clock gates, buffers, inverters, clock tree buffers and ties
    print(f"vt_share: {path}")
    print(f"  counted: {cells:,} standard cells (logic, flops, clock gates, buffers and inverters of data and clock, ties)")
    macro_list = ", ".join(f"{count} {master}" for master, count in sorted(macros.items()))
    print(f"  not counted: taps {left_out['tap']:,}, fillers {left_out['filler']:,}, decaps {left_out['decap']:,}, "
          f"macros {sum(macros.values())}" + (f" ({macro_list})" if macro_list else ""))
    shares = {flavor: 100.0 * flavors[flavor] / cells for flavor in ("RVT", "LVT", "SLVT")}
    for flavor in ("RVT", "LVT", "SLVT"):
        print(f"  {flavor:<5}{flavors[flavor]:>9,} {shares[flavor]:6.1f}%")

    passed = shares["SLVT"] <= SLVT_LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'} vt_share: SLVT {shares['SLVT']:.1f}% of {cells:,} standard cells "
          f"(limit {SLVT_LIMIT_PCT:.0f}%), LVT {shares['LVT']:.1f}%, RVT {shares['RVT']:.1f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    if len(sys.argv) == 2 and sys.argv[1].endswith(".odb") and os.path.isfile(sys.argv[1]):
        try:
            import odb
        except ImportError:
            script = os.path.abspath(__file__)
            try:
                os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", script] + sys.argv[1:])
            except OSError as error:
                print(f"FAIL vt_share: openroad could not be started: {error}")
                sys.exit(1)
    sys.exit(main())
