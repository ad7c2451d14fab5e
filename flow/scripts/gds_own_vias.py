#!/usr/bin/env python3
"""Give a hardened block's via cells names of its own, so that a top's GDS merge cannot change them.

KLayout names the via cells that it draws from a DEF 'VIA_' and the via's name, and pdngen names its vias by
their layers and cut arrays, not by their enclosures. The tile and the top each have a 'VIA45_1_2_58_58', with an
M4 landing of 104 x 24 nm in the tile and 120 x 96 nm in the top. The flow's merge reads the tile's GDS into the
top's layout, where a cell of the same name is already drawn, and KLayout adds the one to the other: every
VIA45 of the tile's grid got the top's larger landing too (9,980 M4 shapes more in each tile of the top's GDS,
found by sign-off's lvs check of run rti_top_v2). Prefixing the block's via cells with its name keeps them apart.

Usage: gds_own_vias.py GDS PREFIX. Rewrites GDS in place and prints how many cells it renamed. Exits with 2 when
the GDS has no via cell, so that a wrong file cannot pass unnoticed; a second run renames nothing and passes.
"""
import sys

import klayout.db as kdb


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_own_vias.py GDS PREFIX")
    path, prefix = sys.argv[1], sys.argv[2]
    layout = kdb.Layout()
    layout.read(path)
    renamed = 0
    found = 0
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_"):
            found += 1
            cell.name = prefix + cell.name
            renamed += 1
        elif cell.name.startswith(prefix + "VIA_"):
            found += 1
    if found == 0:
        print(f"gds_own_vias: no via cell in {path}", file=sys.stderr)
        sys.exit(2)
    if renamed:
        layout.write(path)
    print(f"gds_own_vias: {renamed} via cells renamed with {prefix} in {path}")


if __name__ == "__main__":
    main()
