# Activ and Metal1-4 fill over the kit's metal fill, for the SG13G2 density rules
import json
import math
import os
import sys
import time

import pya

started = time.time()


def fail(message):
    print(f"FILL ERROR: {message}")
    sys.exit(1)


def elapsed():
    return f"{time.time() - started:.0f} s"


# The -rd values arrive as globals, and input is a builtin until it is given
if callable(input) or "output" not in globals():
    fail("run with -rd input=<gds> -rd output=<gds>")

# Rule values from the deck defaults, overridden by the kit's technology file
kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout")
rules = {}
for path in (os.path.join(kit, "tech", "drc", "rule_decks", "sg13g2_tech_default.json"),
             os.path.join(kit, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")):
    try:
        with open(path) as handle:
            rules.update(json.load(handle)["drc_rules"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the rule values in {path}: {error}")

# Fill shapes
# The Activ tiles and the metal gap follow the kit's fill patterns. The rule JSON asks for wider metal fill
# and larger filler spaces than the DRC deck checks, and we keep to the JSON.
ACTIV_SIZE = rules["AFil_size_x"]
ACTIV_GAP = rules["AFil_space"]
ACTIV_SPACE = rules["AFil_b"]
ACTIV_MIN = rules["AFil_a1"]
METAL_SIZE = 4.0
METAL_GAP = rules["MFil_space"]
METAL_SPACE = rules["MFil_b"]
METAL_MIN = rules["MFil_a1"]
METAL_MAX = rules["MFil_a2"]
METAL_TO_DRAWN = rules["MFil_c"] + 0.08
TARGET_MARGIN = 0.02

layout = pya.Layout()
try:
    layout.read(input)
except RuntimeError as error:
    fail(f"cannot read {input}: {error}")
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def flat(layer, datatype=0, region=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    if region is not None:
        shapes.region = region
    return pya.Region(shapes)


# Chip area as the density deck takes it
boundary = flat(189, 0)
if boundary.is_empty():
    boundary = flat(39, 4)
if boundary.is_empty():
    fail("neither prBoundary (189/0) nor an EdgeSeal boundary (39/4) in the layout")
boundary.merge()
chip = boundary.bbox()

# Fill area inside the seal ring, one micron beyond Seal.b
inside = flat(39, 0).merged().holes().merged()
if inside.is_empty():
    fail("no EdgeSeal ring (39/0) in the layout, so there is no fill area")
fill_area = inside.sized(-um(rules["Seal_b"] + 1.0))

# 800 um density windows stepped by half, plus a row and a column flush with the top and right edges
window_size = um(rules["MFil_h_w"])
window_step = window_size // 2
if um(rules["AFil_g_w"]) != window_size:
    fail("Activ and metal density windows differ in size")


def window_edges(low, high):
    count = max(1 + (high - low - window_size) // window_step, 1)
    edges = [low + i * window_step for i in range(count)]
    if high - low > window_size + (count - 1) * window_step:
        edges.append(high - window_size)
    return edges


windows = [pya.Box(x, y, x + window_size, y + window_size)
           for x in window_edges(chip.left, chip.right) for y in window_edges(chip.bottom, chip.top)]

# Areas are taken per bin on 4 threads, and every window is a whole number of bins
offsets = [box.left - chip.left for box in windows] + [box.bottom - chip.bottom for box in windows]
bin_size = math.gcd(window_step, *offsets)
if bin_size < um(20.0):
    fail(f"the density windows need {bin_size * dbu} um bins, too fine to sum")
bins_x = -(-chip.width() // bin_size)
bins_y = -(-chip.height() // bin_size)


class BinAreas(pya.TileOutputReceiver):
    def __init__(self):
        self.area = [[0.0] * bins_y for _ in range(bins_x)]

    def put(self, ix, iy, tile, value, dbu, clip):
        self.area[ix][iy] = value


def bin_areas(sources):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = 4
    processor.tile_size(bin_size * dbu, bin_size * dbu)
    processor.tile_origin(chip.left * dbu, chip.bottom * dbu)
    processor.tiles(bins_x, bins_y)
    receivers = {}
    for name, source in sources.items():
        if isinstance(source, pya.Region):
            processor.input(name, source)
            expression = name
        else:
            joined, removed = source
            terms = []
            for number, (layer, datatype) in enumerate(joined + removed):
                terms.append(f"{name}_{number}")
                processor.input(terms[-1], top.begin_shapes_rec(layout.layer(layer, datatype)))
            expression = " + ".join(terms[:len(joined)])
            if removed:
                expression = f"({expression}) - ({' + '.join(terms[len(joined):])})"
        receivers[name] = BinAreas()
        processor.output(f"{name}_out", receivers[name])
        processor.queue(f"_output({name}_out, to_f((({expression}) & _tile).area))")
    processor.execute("Density bins")
    return {name: receiver.area for name, receiver in receivers.items()}


def window_sums(area):
    span = window_size // bin_size
    sums = []
    for box in windows:
        ix = (box.left - chip.left) // bin_size
        iy = (box.bottom - chip.bottom) // bin_size
        sums.append(sum(area[i][j] for i in range(ix, ix + span) for j in range(iy, iy + span)))
    return sums


# Density layers as the deck joins them
DENSITY = {
    "Activ": ([(1, 0), (1, 20), (1, 22)], []),
    "GatPoly": ([(5, 0), (5, 22)], []),
}
METALS = {1: 8, 2: 10, 3: 30, 4: 50}
for number, layer in METALS.items():
    DENSITY[f"Metal{number}"] = ([(layer, 0), (layer, 22)], [(layer, 24)])

chip_bins = bin_areas({"chip": boundary})["chip"]
chip_area = sum(map(sum, chip_bins))
window_areas = window_sums(chip_bins)
areas = bin_areas(DENSITY)

LIMITS = {
    "Activ": ("AFil.g", rules["AFil_g"], rules["AFil_g1"], "AFil.g2", rules["AFil_g2"], rules["AFil_g3"]),
    "GatPoly": ("GFil.g", rules["GFil_g"], None, None, None, None),
}
for number in METALS:
    LIMITS[f"Metal{number}"] = (f"M{number}.j", rules["Mn_j"], rules["Mn_k"],
                                f"M{number}Fil.h", rules["MFil_h"], rules["MFil_k"])


def local_densities(name):
    return [value / area for value, area in zip(window_sums(areas[name]), window_areas)]


def report(stage):
    print(f"{stage} fill ({len(windows)} windows of {window_size * dbu:.0f} um, {elapsed()}):")
    failures = []
    for name, (rule, low, high, window_rule, window_low, window_high) in LIMITS.items():
        overall = sum(map(sum, areas[name])) / chip_area
        line = f"  {name:8s} {rule:7s} global {100 * overall:5.2f}%"
        if overall < low or (high is not None and overall > high):
            failures.append(f"{rule} global {name} density {100 * overall:.2f}%")
        if window_rule is not None:
            local = local_densities(name)
            under = sum(1 for value in local if value < window_low)
            over = sum(1 for value in local if value > window_high)
            line += f", {window_rule:8s} windows {100 * min(local):5.2f}% to {100 * max(local):5.2f}%,"
            line += f" {under} under {100 * window_low:.0f}%, {over} over {100 * window_high:.0f}%"
            if under or over:
                failures.append(f"{window_rule} {under} windows of {name} under {100 * window_low:.0f}%, "
                                f"{over} over {100 * window_high:.0f}%")
        print(line)
    return failures


report("Before")

# Cell outlines
# The seal ring's cell and any cell over a quarter of the chip give their real shapes instead, because their
# outlines would cover the whole core.
FEOL = [(1, 0), (1, 20), (3, 0), (5, 0), (6, 0), (7, 0), (7, 21), (13, 0), (14, 0), (26, 0), (28, 0),
        (31, 0), (32, 0), (33, 0), (44, 0), (46, 21), (55, 0), (128, 0)]
seal_index = layout.layer(39, 0)


def outlines(specs, margin):
    indexes = [index for index in (layout.find_layer(*spec) for spec in specs) if index is not None]
    scratch = layout.layer()
    for cell in layout.each_cell():
        if all(cell.bbox(index).empty() for index in indexes):
            continue
        if not cell.bbox(seal_index).empty() or cell.bbox().area() > chip.area() / 4:
            for index in indexes:
                cell.shapes(scratch).insert(cell.shapes(index))
        else:
            cell.shapes(scratch).insert(cell.bbox())
    region = pya.Region(top.begin_shapes_rec(scratch)).merged().sized(margin)
    layout.delete_layer(scratch)
    return region


# Free area cut into pieces on a pitch of size + gap, from min_width to max_width wide
def tiles(free, size, gap, space, min_width, max_width):
    # Fill cut along a 45-degree edge, as in the pad ring's corners, would be off the 5 nm grid, so the
    # free area loses a box on a 1 um grid around every such edge
    grid = um(1.0)
    corners = pya.Region()
    for edge in free.edges().with_angle(pya.Edges.OrthoEdges, True).each():
        box = edge.bbox()
        corners.insert(pya.Box(box.left // grid * grid - grid, box.bottom // grid * grid - grid,
                               -(-box.right // grid) * grid + grid, -(-box.top // grid) * grid + grid))
    half = um(min_width) // 2
    free = (free - corners).sized(-half).sized(half)
    if free.is_empty():
        return free
    box = free.bbox()
    pitch = um(size) + um(gap)
    columns = pya.Region()
    for x in range(box.left - box.left % pitch + um(size), box.right + pitch, pitch):
        columns.insert(pya.Box(x, box.bottom, x + um(gap), box.top))
    rows = pya.Region()
    for y in range(box.bottom - box.bottom % pitch + um(size), box.top + pitch, pitch):
        rows.insert(pya.Box(box.left, y, box.right, y + um(gap)))
    # Narrow strips, such as the gaps between standard-cell rails, are cut across only
    pieces = (free - columns).sized(-half).sized(half)
    tall = pieces.with_bbox_height(um(max_width) + 1, None, False)
    pieces = ((pieces - tall) + (tall - rows)).sized(-half).sized(half)

    # Opening can leave two pieces a sliver apart where it cut through a narrow neck, or a stepped
    # piece narrower than min_width across its corners, so such pieces are dropped
    markers = pieces.width_check(um(min_width)).polygons(1) + pieces.space_check(um(space)).polygons(1)
    return pieces - pieces.interacting(markers)


fill_cell = layout.create_cell("andover_fill")
added = {}

# Activ fill outside the cell outlines, which are widened by the largest FEOL spacing (AFil.i)
activ_keep = outlines(FEOL, um(max(rules["AFil_c"], rules["AFil_d"], rules["AFil_e"], rules["AFil_i"])))
activ_keep += flat(1, 23) + flat(1, 22).sized(um(ACTIV_SPACE)) + flat(5, 22).sized(um(rules["GFil_d"]))
added["Activ"] = tiles(fill_area - activ_keep, ACTIV_SIZE, ACTIV_GAP, ACTIV_SPACE, ACTIV_MIN, rules["AFil_a"])
print(f"Activ fill: {added['Activ'].count()} shapes, {added['Activ'].area() * dbu * dbu:.0f} um2, {elapsed()}")

# Metal fill in the windows under MFil.h plus a margin, kept off the SRAM macros
sram_keep = outlines([(25, 0)], um(1.0))
trans_keep = flat(26, 0).sized(um(rules["MFil_d"])) + flat(160, 0)
surroundings = {}
for number, layer in METALS.items():
    name = f"Metal{number}"
    zone = pya.Region()
    for box, value in zip(windows, local_densities(name)):
        if value < rules["MFil_h"] + TARGET_MARGIN:
            zone.insert(box)
    zone = zone.merged() & fill_area
    if zone.is_empty():
        continue
    # Pin shapes are left out, because they lie on the drawn metal and some in the kit's cells are off the
    # 5 nm grid
    near = zone.sized(um(2.0))
    drawn = flat(layer, 0, near).merged()
    filler = flat(layer, 22, near)
    keep = drawn.sized(um(METAL_TO_DRAWN)) + filler.sized(um(METAL_SPACE)) + sram_keep + trans_keep
    keep += flat(layer, 23, near) + flat(layer, 24, near)
    added[name] = tiles(zone - keep, METAL_SIZE, METAL_GAP, METAL_SPACE, METAL_MIN, METAL_MAX)
    surroundings[name] = (drawn, filler)
    print(f"{name} fill: {added[name].count()} shapes, {added[name].area() * dbu * dbu:.0f} um2, {elapsed()}")

# Fill checks
failures = []


def check(rule, errors):
    if errors.count():
        failures.append(f"{rule} {errors.count()} errors in the added fill")


for name, region in added.items():
    check(f"OffGrid {name}", region.grid_check(um(0.005), um(0.005)))

check("AFil.a1", added["Activ"].width_check(um(ACTIV_MIN)))
check("AFil.b", added["Activ"].space_check(um(ACTIV_SPACE)))
near = added["Activ"].sized(um(2.0))
check("AFil.c1", flat(1, 0, near).separation_check(added["Activ"], um(rules["AFil_c1"])))
check("AFil.c", (flat(5, 0, near) + flat(6, 0, near)).separation_check(added["Activ"], um(rules["AFil_c"])))
wells = flat(31, 0, near) + flat(32, 0, near)
check("AFil.d", wells.separation_check(added["Activ"], um(rules["AFil_d"])))
check("AFil.d", wells.interacting(added["Activ"]))
check("AFil.e", flat(26, 0, near).separation_check(added["Activ"], um(rules["AFil_e"])))
for name, (drawn, filler) in surroundings.items():
    rule = f"M{name[-1]}Fil"
    shapes = added[name]
    check(f"{rule}.a1", shapes.width_check(um(METAL_MIN)))
    check(f"{rule}.a2", shapes.with_bbox_max(um(METAL_MAX) + 1, None, False))
    check(f"{rule}.b", (shapes + filler).space_check(um(METAL_SPACE)))
    check(f"{rule}.c", drawn.separation_check(shapes, um(rules["MFil_c"])))
    check(f"{rule}.d", flat(26, 0, shapes.sized(um(2.0))).separation_check(shapes, um(rules["MFil_d"])))

# Densities with the fill
for name, region in bin_areas(added).items():
    for i in range(bins_x):
        for j in range(bins_y):
            areas[name][i][j] += region[i][j]
failures += report("After")
if failures:
    for failure in failures:
        print(f"FAIL: {failure}")
    sys.exit(1)

for name, region in added.items():
    layer = 1 if name == "Activ" else METALS[int(name[-1])]
    fill_cell.shapes(layout.layer(layer, 22)).insert(region)
top.insert(pya.CellInstArray(fill_cell.cell_index(), pya.Trans()))

# No timestamps in the stream, so that one layout always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
print(f"Fill written to {output} in {elapsed()}")
