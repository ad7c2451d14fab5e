#!/usr/bin/env python3
"""Make the routed wire ends of a DEF draw in KLayout as they do in the database, before the GDS is streamed.

Two kinds of wire end that the detailed router writes lose metal in KLayout's DEF reader:

- A last segment a few nanometres long with no extension, as in '( 70680 * ) ( 70677 * 0 )'. The database draws
  each segment with its own extensions, so the segment before it still reaches half a width past 70680. KLayout
  joins the short end into the path and draws the path's end with no extension. Sign-off's lvs check read 11 M2
  wires missing from the GDS of the routed tile after its ECO (run rti_tile_v5_eco), one for each of KLayout's
  'Joining path ... short-edged' warnings. A last point closer to the one before it than half the narrowest wire,
  after a point with the default extension, adds no metal in the database, so it is dropped.
- A path of one point, as in 'NEW M2 ( 60990 48411 )', which the database draws as a square of the layer's width.
  KLayout draws nothing for it: the same tile, routed again, missed 2 such squares. Each becomes that square,
  written as a patch: 'NEW M2 ( 60990 48411 ) RECT ( -9 -9 9 9 )'.

Usage: def_short_ends.py DEF TECH_LEF. Rewrites DEF in place and prints what it changed. Exits with 2 when the
DEF has no NETS section or the LEF gives no layer width, so that a wrong file cannot pass unnoticed.
"""
import re
import sys

POINT = r"\(\s*(?P<{0}x>-?\d+|\*)\s+(?P<{0}y>-?\d+|\*)(?:\s+(?P<{0}e>-?\d+))?\s*\)"
END = re.compile(
    POINT.format("a") + r"(?P<gap>\s+)" + POINT.format("b") + r"(?=\s*(?:;|NEW\b|\+))"
)
LONE = re.compile(
    r"(?P<head>(?:NEW|\+ ROUTED)\s+(?P<layer>\w+)\s+\(\s*-?\d+\s+-?\d+\s*\))(?=\s*(?:;|NEW\b|\+))"
)


def layer_widths(lef):
    widths = {}
    layer = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "WIDTH":
            widths.setdefault(layer, float(words[1]))
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return widths


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: def_short_ends.py DEF TECH_LEF")
    path, lef = sys.argv[1], sys.argv[2]
    widths = layer_widths(lef)
    text = open(path).read()
    units = re.search(r"\nUNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0 or not units:
        print(f"def_short_ends: no NETS section or units in {path}", file=sys.stderr)
        sys.exit(2)
    if not widths:
        print(f"def_short_ends: no layer widths in {lef}", file=sys.stderr)
        sys.exit(2)
    dbu = int(units.group(1))
    limit = round(min(widths.values()) * dbu / 2)
    dropped = []
    squared = []

    def fix_end(match):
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
        dropped.append(match.group(0))
        return match.group(0)[: match.start("gap") - match.start(0)]

    def fix_lone(match):
        layer = match.group("layer")
        if layer not in widths:
            print(f"def_short_ends: no width for layer {layer} in {lef}", file=sys.stderr)
            sys.exit(2)
        half = round(widths[layer] * dbu / 2)
        squared.append(match.group(0))
        return f"{match.group('head')} RECT ( -{half} -{half} {half} {half} )"

    nets = END.sub(fix_end, text[start:end])
    nets = LONE.sub(fix_lone, nets)
    open(path, "w").write(text[:start] + nets + text[end:])
    print(f"def_short_ends: {len(dropped)} end points dropped and {len(squared)} one-point paths drawn as squares "
          f"in {path}")


if __name__ == "__main__":
    main()
