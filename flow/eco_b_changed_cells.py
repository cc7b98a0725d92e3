#!/usr/bin/env python3
"""List the cells of the B layout that the B stepping's ECO added or resized.

Compares the instances of two netlists written by OpenROAD (the A
stepping's final netlist and the B stepping's) and writes one instance name
a line, as the database names it, for each cell that is new in B or has
another cell type there. Fillers and tap cells are left out.

usage: eco_b_changed_cells.py A.v B.v OUT.txt
"""
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+|fakeram\w*)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\(")
SKIP = ("FILLER", "TAPCELL", "DECAP")


def instances(path):
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and not match.group(1).startswith(SKIP):
                name = match.group(2)
                if name.startswith("\\"):
                    # the database escapes brackets inside hierarchical names
                    name = name[1:].replace("[", "\\[").replace("]", "\\]")
                cells[name] = match.group(1)
    return cells


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    a_cells = instances(sys.argv[1])
    b_cells = instances(sys.argv[2])
    if not a_cells or not b_cells:
        sys.exit("eco_b_changed_cells: a netlist holds no cell")
    added = [name for name in b_cells if name not in a_cells]
    resized = [name for name in b_cells if name in a_cells and a_cells[name] != b_cells[name]]
    with open(sys.argv[3], "w") as out:
        for name in sorted(added + resized):
            out.write(name + "\n")
    print(f"eco_b_changed_cells: {len(added)} added, {len(resized)} resized, "
          f"{len(a_cells) - len(set(a_cells) & set(b_cells))} removed")


if __name__ == "__main__":
    main()
