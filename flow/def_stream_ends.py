"""Copy a DEF for streaming, dropping the route ends that KLayout cannot draw as OpenROAD does.

The detailed router ends some wires with a segment a few nanometres long whose end extension is 0,
in line with the segment before it, for example '( 80940 * ) ( 80937 * 0 ) ;'. OpenROAD draws each
segment as a rectangle of its own, and the segment before keeps its default end extension of half
the wire width, so the short segment lies inside it. KLayout joins the two into one path that ends
at the short segment's point with no extension, and so loses the rest of that extension (warning
"Joining path ... short-edged begin or end segments"). Dropping the short segment gives KLayout the
path that it then draws with the same outline as OpenROAD's rectangles.

Only a last segment of a route is dropped, and only when it runs along the same axis as the
segment before, is shorter than the smallest half width of a routing layer (9 nm), and the point
before has no extension of its own. Usage: def_stream_ends.py IN.def OUT.def
"""
import re
import sys

HALF_WIDTH = 9  # database units of 1 nm: half the 18 nm width of M1 to M3, the narrowest wires

source, target = sys.argv[1:]
with open(source) as handle:
    text = handle.read()
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    sys.exit(f"def_stream_ends: no NETS section in {source}")

# previous point '( x y )', then the last point '( x y 0 )', then the end of the route
pattern = re.compile(
    r"\( (-?\d+|\*) (-?\d+|\*) \)(\s+)\( (-?\d+|\*) (-?\d+|\*) 0 \)(?=\s*(?:;|\n\s*NEW\s|\n\s*[+-]\s))")
dropped = 0


def drop(match):
    global dropped
    x0, y0, gap, x1, y1 = match.groups()
    if x1 == "*" and y1 != "*" and y0 != "*":
        delta = abs(int(y1) - int(y0))
    elif y1 == "*" and x1 != "*" and x0 != "*":
        delta = abs(int(x1) - int(x0))
    else:
        return match.group(0)
    if 0 < delta < HALF_WIDTH:
        dropped += 1
        return f"( {x0} {y0} )"
    return match.group(0)


nets = pattern.sub(drop, text[start:end])
with open(target, "w") as handle:
    handle.write(text[:start] + nets + text[end:])
print(f"def_stream_ends: dropped {dropped} short route ends that lie inside the segment before")
