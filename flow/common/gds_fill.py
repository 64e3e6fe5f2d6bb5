# ----------------------------------------------------------------------------
# gds_fill.py
# Activ and GatPoly fill of a level's stream, in the design's top cell
# ----------------------------------------------------------------------------
# The database has no layer for either, so they are drawn in the stream
# alone, after the metal fill has been streamed from the database. Fill goes
# only where no cell lies: every instance of the top cell (standard cells,
# filler cells, SRAMs, partitions) keeps its outline, widened by the keep-out,
# free of it, and so does a margin inside the level's outline.
#
# The shapes lie on a fixed lattice from the origin: an Activ square at
# each point, but a GatPoly bar in every fourth column, clear of the
# squares beside it. A shape is drawn only where it
# lies wholly inside the free area, so the same placement gives the same
# fill, and a metal-only change, which moves no cell, changes none of it.
#
# Run with klayout -zz -rd input=GDS -rd output=GDS [-rd report=FILE].
import klayout.db as db

PITCH = 4.0          # lattice pitch, um
ACTIV = 3.4          # Activ square, um (fill 1 to 5 um wide, 0.42 um apart)
BAR = 1.0            # GatPoly bar width, um (fill 0.7 to 5 um wide)
BAR_HIGH = 3.0       # and height, so that bars lie 1.0 um apart (0.8 um rule)
BAR_EVERY = 4        # every fourth column holds a GatPoly bar
KEEPOUT = 1.2        # from any cell's outline (Activ and GatPoly fill to
                     # GatPoly, Cont and NWell: 1.0 to 1.1 um)
MARGIN = 1.0         # inside the level's outline
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


outline = top.dbbox()
free = db.Region(db.Box(um(outline.left + MARGIN), um(outline.bottom + MARGIN),
                        um(outline.right - MARGIN), um(outline.top - MARGIN)))
# The metal fill streamed from the database comes as a cell of its own
# over the whole level, which is no cell outline.
fill_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == 22]
other_layers = [index for index in layout.layer_indexes() if index not in fill_layers]
fill_only = {}


def is_fill_only(cell):
    if cell.cell_index() not in fill_only:
        fill_only[cell.cell_index()] = all(cell.bbox_per_layer(index).empty() for index in other_layers)
    return fill_only[cell.cell_index()]


cells = db.Region()
for inst in top.each_inst():
    if not is_fill_only(inst.cell):
        cells.insert(inst.bbox())
free -= cells.sized(um(KEEPOUT))

for index in (layout.find_layer(*ACTIV_FILL), layout.find_layer(*GATPOLY_FILL)):
    if index is not None and not top.shapes(index).is_empty():
        raise SystemExit("gds_fill: the top cell already holds Activ or GatPoly fill")

activ = db.Region()
bars = db.Region()
box = free.bbox()
offset = (PITCH - ACTIV) / 2
for j in range(int(box.bottom * dbu // PITCH), int(box.top * dbu // PITCH) + 1):
    y = j * PITCH + offset
    for i in range(int(box.left * dbu // PITCH), int(box.right * dbu // PITCH) + 1):
        x = i * PITCH + offset
        if i % BAR_EVERY == BAR_EVERY - 1:
            bar_x = i * PITCH + (PITCH - BAR) / 2
            bar_y = j * PITCH + (PITCH - BAR_HIGH) / 2
            bars.insert(db.Box(um(bar_x), um(bar_y), um(bar_x + BAR), um(bar_y + BAR_HIGH)))
        else:
            activ.insert(db.Box(um(x), um(y), um(x + ACTIV), um(y + ACTIV)))
activ.merged_semantics = False
bars.merged_semantics = False
activ = activ.inside(free)
bars = bars.inside(free)

top.shapes(layout.layer(*ACTIV_FILL)).insert(activ)
top.shapes(layout.layer(*GATPOLY_FILL)).insert(bars)

# No timestamps, so an unchanged layout streams to the same bytes
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)

summary = "%s: %d Activ fill shapes (%.1f um2), %d GatPoly fill shapes (%.1f um2)" % (
    top.name, activ.count(), activ.area() * dbu * dbu, bars.count(), bars.area() * dbu * dbu)
print("gds_fill: " + summary)
try:
    report
except NameError:
    report = ""
if report:
    with open(report, "w") as out:
        out.write("# generated-by: flow/common/gds_fill.py, Activ and GatPoly fill of the stream\n")
        out.write(summary + "\n")
