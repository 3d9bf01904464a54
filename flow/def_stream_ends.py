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
before has no extension of its own.

A route of one such short segment with an extension of 0 at one end, such as
'NEW M2 ( 108870 66375 ) ( 108873 * 0 )', was also drawn short. It is written as the rectangle
that OpenROAD draws, 'NEW M2 ( 108870 66375 ) RECT ( -9 -9 3 9 )', from the wire widths of the
technology LEF. Usage: def_stream_ends.py IN.def OUT.def TECH.lef
"""
import re
import sys

HALF_WIDTH = 9  # database units of 1 nm: half the 18 nm width of M1 to M3, the narrowest wires

source, target, tech_lef = sys.argv[1:]

# Wire widths of the routing layers, in DEF units of 1 nm
widths = {}
layer = None
with open(tech_lef) as handle:
    for line in handle:
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "WIDTH" and layer is not None and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
if not widths:
    sys.exit(f"def_stream_ends: no layer widths in {tech_lef}")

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
    # the point before must end a segment, not start the route
    if re.search(r"NEW \w+\s*$", match.string[max(0, match.start() - 16):match.start()]):
        return match.group(0)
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



# a route of one short segment with an extension given at an end
single = re.compile(
    r"NEW (\w+) \( (-?\d+) (-?\d+)( -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)( -?\d+)? \)(?=\s*(?:;|\n))")
rectangles = 0


def rectangle(match):
    global rectangles
    name, x0, y0, e0, x1, y1, e1 = match.groups()
    if e0 is None and e1 is None:
        return match.group(0)
    x0, y0 = int(x0), int(y0)
    x1 = x0 if x1 == "*" else int(x1)
    y1 = y0 if y1 == "*" else int(y1)
    length = abs(x1 - x0) + abs(y1 - y0)
    if not 0 < length < HALF_WIDTH or (x1 != x0 and y1 != y0):
        return match.group(0)
    if name not in widths:
        sys.exit(f"def_stream_ends: no width for layer {name}")
    half = widths[name] // 2
    begin = half if e0 is None else int(e0)
    finish = half if e1 is None else int(e1)
    # along the segment's axis, relative to its first point
    step = 1 if (x1 - x0) + (y1 - y0) > 0 else -1
    low, high = sorted((-step * begin, length * step + step * finish))
    if x1 != x0:
        box = (low, -half, high, half)
    else:
        box = (-half, low, half, high)
    rectangles += 1
    return f"NEW {name} ( {x0} {y0} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )"


nets = single.sub(rectangle, text[start:end])
nets = pattern.sub(drop, nets)
with open(target, "w") as handle:
    handle.write(text[:start] + nets + text[end:])
print(f"def_stream_ends: dropped {dropped} short route ends that lie inside the segment before, "
      f"wrote {rectangles} short routes as rectangles")
