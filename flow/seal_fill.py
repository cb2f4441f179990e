# Armyworm seal ring and fill

import os
import sys
import time

import pya

START = time.time()


def say(text):
    print(f"seal_fill: {text} ({time.time() - START:.0f} s)", flush=True)


def stop(text):
    print(f"seal_fill: FAIL: {text}", flush=True)
    sys.exit(1)


for name in ("input", "output", "top", "report"):
    if name not in globals():
        stop(f"missing -rd {name}=...")
if "DIE_AREA" not in os.environ:
    stop("DIE_AREA is not set")

layout = pya.Layout()
layout.read(input)  # noqa: F821
top = layout.cell(top)  # noqa: F821
if top is None:
    stop("top cell not found")
dbu = layout.dbu
die_x0, die_y0, die_x1, die_y1 = (float(value) for value in os.environ["DIE_AREA"].split())
die = pya.Box(int(round(die_x0 / dbu)), int(round(die_y0 / dbu)), int(round(die_x1 / dbu)), int(round(die_y1 / dbu)))
say(f"read {input}, die {die_x1 - die_x0:.0f} x {die_y1 - die_y0:.0f} um")  # noqa: F821


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def region(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


def band(shapes, distance):
    return shapes.sized(um(distance)) - shapes.sized(-um(distance))


# Draw the kit's seal ring on the die edge, flat in the top cell
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    stop("the kit's SG13_dev PCell library is not loaded (run klayout -n sg13g2 with KLAYOUT_PATH set)")
declaration = library.layout().pcell_declaration("sealring")
defaults = {parameter.name: parameter.default for parameter in declaration.get_parameters()}
edge_box = float("".join(character for character in str(defaults["edgeBox"]) if character in "0123456789.-"))
width = die_x1 - die_x0 - 2 * edge_box
height = die_y1 - die_y0 - 2 * edge_box
variant = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
ring = top.insert(pya.CellInstArray(variant, pya.Trans(pya.Vector(die.left, die.bottom))))
ring.flatten()
layout.cleanup()
seal = region(39, 0).merged()
if seal.is_empty():
    stop("the seal ring drew nothing on EdgeSeal")
inner = seal.holes()
if inner.is_empty():
    stop("the seal ring encloses nothing")
say(f"seal ring drawn, {inner.area() * dbu * dbu / 1e6:.2f} mm2 inside it")

# Keep fill out of macros and pads, and device fill out of every cell
macros = pya.Region()
pads = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    cells.insert(instance.bbox())
    if name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pads.insert(instance.bbox())
cells.merge()
trans = region(26, 0)
no_metal_fill = region(160, 0)
say(f"{macros.count()} macros and {pads.count()} pad ring cells kept clear")


def near(number, datatype, area):
    """Shapes of one layer near an area only, to keep the flat operations small."""
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.region = area
    return pya.Region(shapes)


def fill(shapes, footprint, allowed, name):
    """Fill a region with one pattern of boxes, flat in the top cell. The
    footprint sets the pitch, and each box is {layer, x0, y0, x1, y1} in um."""
    holder = layout.create_cell(f"fill_hold_{name}")
    pattern = layout.create_cell(f"fill_{name}")
    for target, x0, y0, x1, y1 in shapes:
        pattern.shapes(target).insert(pya.Box(um(x0), um(y0), um(x1), um(y1)))
    # Anchor every pattern at the die origin, so that each shape lies on the
    # kit's 5 nm grid; aligned to each region's corner instead, the fill of
    # Metal1, Metal3 to Metal5 and TopMetal2 broke the off-grid rule
    holder.fill_region(allowed, pattern.cell_index(), pya.Box(*(um(value) for value in footprint)),
                       pya.Point(0, 0))
    holder.flatten(False)
    count = sum(holder.shapes(target).size() for target, *_ in shapes[:1])
    top.copy_shapes(holder)
    layout.delete_cell(holder.cell_index())
    layout.delete_cell(pattern.cell_index())
    return count


def squares(target, allowed, size, space, name):
    return fill([(target, 0, 0, size, size)], (0, 0, size + space, size + space), allowed, name)


# Fill the metals as the kit's fill macros do: squares spaced from the
# drawn metal, bigger squares first and small ones in what is left. Metal1,
# Metal2 and Metal5 get denser fill than the kit's, at 1 um spacing (their
# rule is 0.42 um), because the SRAMs leave the 800 um windows over the
# memories short of them: at 2 um spacing Metal2 came to 34.8% over the die
# and 22.2% in the emptiest window, and Metal5 to 21.4%. At 1 um they still
# came to 23.6% and 24.9% there. So the small squares of Metal2 sit at the
# rule's 0.42 um, and Metal5, which the SRAMs do not use, is filled over
# them too; with 0.42 um squares as well, Metal5 reached 59.5% over the die
# against the rule's 60%. Metal3 and Metal4 at 2 um spacing came to 24.7% and
# 26.3% in the window at (1600, 800) um, beside the south band's macros (run
# r11), against the rule's 25%: they are filled at 1 um spacing too.
metals = [("Metal1", 8, 1.0, 1.0, False), ("Metal2", 10, 1.0, 0.42, False), ("Metal3", 30, 1.0, 1.0, False),
          ("Metal4", 50, 1.0, 1.0, False), ("Metal5", 67, 1.0, 1.0, True)]
for name, number, space, small_space, over_macros in metals:
    drawn = region(number, 0) + region(number, 2) + region(number, 22) + region(number, 24)
    blocked = drawn.sized(um(0.42)) + region(number, 23) + trans.sized(um(1.0)) + no_metal_fill
    if not over_macros:
        blocked += macros
    allowed = inner - blocked
    large = squares(layer(number, 22), allowed, 4.0, space, f"{name}_large")
    rest = allowed - region(number, 22).sized(um(small_space))
    small = squares(layer(number, 22), rest, 1.0, small_space, f"{name}_small")
    say(f"{name}: {large} large and {small} small fill squares")

# Fill the top metals with the kit's 5 x 10 um bars, kept 5 um from the
# drawn metal so that no bar runs beside a wide strap
for name, number in (("TopMetal1", 126), ("TopMetal2", 134)):
    drawn = region(number, 0) + region(number, 2) + region(number, 22)
    blocked = drawn.sized(um(5.0)) + region(number, 23) + trans.sized(um(1.0)) + no_metal_fill
    count = fill([(layer(number, 22), 0, 0, 5.0, 10.0)], (0, 0, 8.05, 13.05), inner - blocked, name)
    say(f"{name}: {count} fill bars")

# Fill Activ and GatPoly outside every cell, as dummy devices
# The cells bring only about 6% GatPoly against the 15% the kit asks, and
# outside them there is not room for Activ and GatPoly fill side by side.
# So each 3.4 um Activ square carries two GatPoly bars across it, with
# 0.4 um end caps, 0.8 um apart (GFil.c) and 0.3 um inside the square's
# other edges: bars flush with those edges broke the end-cap rule (GFil.j).
free = inner - cells
reach = free.sized(um(5.0))
blocked = (near(1, 0, reach) + near(5, 0, reach) + near(6, 0, reach) + near(14, 0, reach)
           + near(7, 21, reach) + near(28, 0, reach) + near(26, 0, reach)).sized(um(1.1))
blocked += band(near(31, 0, reach), 1.1) + band(near(46, 21, reach), 1.5)
blocked += near(1, 23, reach) + near(5, 23, reach)
activ_fill = layer(1, 22)
poly_fill = layer(5, 22)
count = fill([(activ_fill, 0, 0, 3.4, 3.4), (poly_fill, -0.4, 0.3, 3.8, 1.3), (poly_fill, -0.4, 2.1, 3.8, 3.1)],
             (-0.8, -0.8, 4.2, 4.2), free - blocked, "device")
say(f"Activ and GatPoly: {count} dummy devices in {free.area() * dbu * dbu / 1e6:.2f} mm2 outside the cells")

# Report the densities the kit's density rules judge
# The die is measured in 400 um tiles, so that each 800 um window, stepped
# by half its size as the rules step it, is the sum of four tiles.
limits = {"Activ": (0.35, 0.55), "GatPoly": (0.15, 1.0), "Metal1": (0.35, 0.60), "Metal2": (0.35, 0.60),
          "Metal3": (0.35, 0.60), "Metal4": (0.35, 0.60), "Metal5": (0.35, 0.60), "TopMetal1": (0.25, 0.70),
          "TopMetal2": (0.25, 0.70)}
window_limits = {"Activ": (0.25, 0.65), "Metal1": (0.25, 0.75), "Metal2": (0.25, 0.75), "Metal3": (0.25, 0.75),
                 "Metal4": (0.25, 0.75), "Metal5": (0.25, 0.75)}
numbers = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
           "TopMetal1": 126, "TopMetal2": 134}
tile = um(400.0)
columns = max(1, (die.width() + tile - 1) // tile)
rows = max(1, (die.height() + tile - 1) // tile)
failures = []
lines = []
window_lines = []
for name, number in numbers.items():
    areas = {}
    for column in range(columns):
        for row in range(rows):
            box = pya.Box(die.left + column * tile, die.bottom + row * tile,
                          min(die.left + (column + 1) * tile, die.right), min(die.bottom + (row + 1) * tile, die.top))
            shapes = (near(number, 0, pya.Region(box)) + near(number, 22, pya.Region(box))) & pya.Region(box)
            areas[(column, row)] = (shapes.area(), box.area())
    density = sum(area for area, _ in areas.values()) / sum(total for _, total in areas.values())
    low, high = limits[name]
    verdict = "ok" if low <= density <= high else "MISS"
    if verdict == "MISS":
        failures.append(f"{name} global density {100 * density:.1f}% outside {100 * low:.0f} to {100 * high:.0f}%")
    text = f"{name:9s} global {100 * density:5.1f}% (limits {100 * low:.0f} to {100 * high:.0f}%) {verdict}"
    if name in window_limits:
        low, high = window_limits[name]
        ratios = []
        for column in range(max(1, columns - 1)):
            for row in range(max(1, rows - 1)):
                parts = [areas[key] for key in ((column, row), (column + 1, row), (column, row + 1), (column + 1, row + 1))
                         if key in areas]
                ratios.append(sum(area for area, _ in parts) / sum(total for _, total in parts))
        worst_low, worst_high = min(ratios), max(ratios)
        window_lines.append(f"{name:9s} " + " ".join(f"{100 * ratio:4.1f}" for ratio in ratios))
        window_verdict = "ok" if low <= worst_low and worst_high <= high else "MISS"
        if window_verdict == "MISS":
            failures.append(f"{name} 800 um windows from {100 * worst_low:.1f} to {100 * worst_high:.1f}%")
        text += f"; 800 um windows {100 * worst_low:5.1f} to {100 * worst_high:5.1f}% (limits {100 * low:.0f} to " \
                f"{100 * high:.0f}%) {window_verdict}"
    lines.append(text)
    say(text)
with open(report, "w") as handle:  # noqa: F821
    handle.write("# Fill densities, written by flow/seal_fill.py\n")
    handle.write("\n".join(lines) + "\n")
    handle.write("# Density in % of each 800 um window, by column from the west, each column from the south\n")
    handle.write("\n".join(window_lines) + "\n")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
say(f"wrote {output}")  # noqa: F821
# The densities are reported here and judged by the sign-off run's DRC
for failure in failures:
    print(f"seal_fill: below or above the density rule: {failure}", flush=True)
