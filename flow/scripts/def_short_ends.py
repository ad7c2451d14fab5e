#!/usr/bin/env python3
"""Drop degenerate end points from the routed wires of a DEF before it is streamed to GDS.

The detailed router can end a wire with a segment a few nanometres long and no extension, as in
'( 70680 * ) ( 70677 * 0 )'. The database draws each segment with its own extensions, so the segment before it
still reaches half a width past 70680. KLayout's DEF reader joins such a short end into the path and draws the
path's end with no extension, so the GDS lacks that part of the database's metal: sign-off's lvs check read 11 M2
wires missing from the GDS of the routed tile after its ECO (run rti_tile_v5_eco), one for each of KLayout's
'Joining path ... short-edged' warnings. A last point closer to the one before it than half the narrowest wire
adds no metal in the database, so dropping it gives the GDS the database's shapes.

Usage: def_short_ends.py DEF [MAX_DBU]. Rewrites DEF in place and prints the number of points dropped. Exits
with 2 when the file has no NETS section, so that a wrong file cannot pass unnoticed.
"""
import re
import sys

POINT = r"\(\s*(?P<{0}x>-?\d+|\*)\s+(?P<{0}y>-?\d+|\*)(?:\s+(?P<{0}e>-?\d+))?\s*\)"
END = re.compile(
    POINT.format("a") + r"(?P<gap>\s+)" + POINT.format("b") + r"(?=\s*(?:;|NEW\b|\+))"
)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: def_short_ends.py DEF [MAX_DBU]")
    path = sys.argv[1]
    limit = int(sys.argv[2]) if len(sys.argv) == 3 else 9
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        print(f"def_short_ends: no NETS section in {path}", file=sys.stderr)
        sys.exit(2)
    dropped = []

    def fix(match):
        # Only an end point with an explicit zero extension, after a point with the default extension, that moves
        # along one axis only.
        if match.group("be") != "0" or match.group("ae") is not None:
            return match.group(0)
        bx, by = match.group("bx"), match.group("by")
        ax, ay = match.group("ax"), match.group("ay")
        if bx != "*" and by == "*" and ax != "*":
            gap = abs(int(bx) - int(ax))
        elif by != "*" and bx == "*" and ay != "*":
            gap = abs(int(by) - int(ay))
        else:
            return match.group(0)
        if gap >= limit:
            return match.group(0)
        dropped.append(match.group(0).split()[0:2])
        return match.group(0)[: match.start("gap") - match.start(0)]

    nets = END.sub(fix, text[start:end])
    open(path, "w").write(text[:start] + nets + text[end:])
    print(f"def_short_ends: {len(dropped)} end points dropped in {path}")


if __name__ == "__main__":
    main()
