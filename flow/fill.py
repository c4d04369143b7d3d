#!/usr/bin/env python3
"""Density fill of a streamed layout."""

import argparse
import sys
import time

import klayout.db as db

GRID_UM = 0.005
TILE_UM = 250.0
FILL, TEXT = 22, 25
NO_METAL_FILL = 160
CELL_OUTLINE = (189, 4)
LANE_GUARD_UM = 0.05
FRONT_END = (1, 5, 6, 7, 14, 26, 28, 31, 32, 46)


class Kind:
    """One fill: its pattern passes and what keeps it away.

    passes holds (x pitch, y pitch, [(layer, x1, y1, x2, y2)]) in um, largest pattern first.
    spacing maps a layer number, every datatype of it and fill included, to the distance that fill keeps from it.
    """

    def __init__(self, name, passes, spacing, margin, outline_halo, every_cell):
        self.name, self.passes, self.spacing = name, passes, spacing
        self.margin, self.outline_halo, self.every_cell = margin, outline_halo, every_cell
        self.layers = sorted({shape[0] for _, _, shapes in passes for shape in shapes})


# Activ:filler squares, 0.42 um from Activ (AFil.c1), 1.1 um from GatPoly and Cont (AFil.c),
# 1.0 um from NWell, nBuLay and TRANS (AFil.d, AFil.e) and 1.5 um from PWell:block (AFil.i)
# The cells bring enough GatPoly, so the fill draws none. It is never drawn over a cell, and
# covers at most 64% of open ground, below the 65% that any 800 um window may hold (AFil.g3).
FRONT = Kind(
    "Activ",
    [(4.0, 4.0, [(1, 0.0, 0.0, 3.2, 3.2)]),
     (2.6, 2.6, [(1, 0.0, 0.0, 2.0, 2.0)]),
     (1.8, 1.8, [(1, 0.0, 0.0, 1.2, 1.2)])],
    {1: 0.42, 5: 1.1, 6: 1.1, 26: 1.0, 31: 1.0, 32: 1.0, 46: 1.5},
    margin=1.0, outline_halo=0.0, every_cell=True)


def metal(name, number, squares_pitch, bars):
    # Squares and bars of at most 5 um (MFil.a2), 0.42 um from metal and other fill (MFil.b, MFil.c)
    # The bars fit between the rails of filler cells.
    return Kind(name,
                [(squares_pitch, squares_pitch, [(number, 0.0, 0.0, 3.0, 3.0)]),
                 (*bars, [(number, 0.0, 0.0, bars[0] - 1.2, 2.4)]),
                 (2.6, 2.6, [(number, 0.0, 0.0, 2.0, 2.0)]),
                 (1.6, 1.6, [(number, 0.0, 0.0, 1.0, 1.0)])],
                {number: 0.42, 26: 1.0, NO_METAL_FILL: 0.42}, margin=1.0, outline_halo=0.42, every_cell=False)


def top_metal(name, number):
    # Plates of 5 to 10 um (TM1Fil.a, TM1Fil.a1), 3 um from metal and other fill (TM1Fil.b, TM1Fil.c)
    # The pitch leaves 3.05 um between plates, as the kit's own fill does.
    return Kind(name,
                [(13.05, 13.05, [(number, 0.0, 0.0, 10.0, 10.0)]),
                 (8.05, 13.05, [(number, 0.0, 0.0, 5.0, 10.0)]),
                 (13.05, 8.05, [(number, 0.0, 0.0, 10.0, 5.0)]),
                 (8.05, 8.05, [(number, 0.0, 0.0, 5.0, 5.0)])],
                {number: 3.0, 26: 4.9, NO_METAL_FILL: 3.0}, margin=3.0, outline_halo=3.0, every_cell=False)


# Cell rows already carry much Metal1, so its fill is sparser, to stay below 60% (M1.k).
KINDS = {"Activ": FRONT,
         "Metal1": metal("Metal1", 8, 4.2, (4.2, 3.0)),
         **{f"Metal{level}": metal(f"Metal{level}", number, 3.8, (6.2, 2.9))
            for level, number in ((2, 10), (3, 30), (4, 50), (5, 67))},
         "TopMetal1": top_metal("TopMetal1", 126), "TopMetal2": top_metal("TopMetal2", 134)}


def to_dbu(value, layout):
    return int(round(value / layout.dbu))


class Layout:
    """The layout to fill, its top cell, and the outlines of the cells below it."""

    def __init__(self, path, top_name):
        self.layout = db.Layout()
        self.layout.read(path)
        tops = [cell.name for cell in self.layout.top_cells()]
        if top_name is None and len(tops) != 1:
            raise SystemExit(f"fill: {path} has the top cells {' '.join(tops)}: name one with --top")
        self.top = self.layout.cell(top_name or tops[0])
        if self.top is None:
            raise SystemExit(f"fill: {path} has no cell {top_name}")
        self.grid = to_dbu(GRID_UM, self.layout)

        # Collect each child cell's outline, and the layer numbers that a block draws
        outline_layer, numbers = self.layout.find_layer(*CELL_OUTLINE), self.numbers()
        self.children = {}
        for instance in self.top.each_inst():
            cell = instance.cell
            if cell.cell_index() not in self.children:
                marked = cell.bbox(outline_layer) if outline_layer is not None else db.Box()
                drawn = {number for number, indexes in numbers.items()
                         if any(not cell.bbox(index).empty() for index in indexes)}
                self.children[cell.cell_index()] = (marked if not marked.empty() else cell.bbox(), drawn,
                                                    cell.child_cells() > 0, [])
            places = self.children[cell.cell_index()][3]
            places.extend(instance.cell_inst.each_cplx_trans())

    def numbers(self):
        """Layer indexes by layer number, text layers left out."""
        found = {}
        for index, info in zip(self.layout.layer_indexes(), self.layout.layer_infos()):
            if info.datatype != TEXT:
                found.setdefault(info.layer, []).append(index)
        return found

    def outlines(self, kind, numbers):
        """Cell outlines that the kind stays off: every cell with front-end shapes, or blocks that draw the layer."""
        boxes = db.Region()
        for outline, drawn, block, places in self.children.values():
            if (kind.every_cell and drawn & set(FRONT_END)) or (block and drawn & numbers):
                boxes.insert([db.Polygon(outline.transformed(place)) for place in places])
        return boxes.sized(to_dbu(kind.outline_halo, self.layout))

    def keep_out(self, kind, ground):
        """Shapes near the ground to fill, each grown by its spacing."""
        layout, found, numbers = self.layout, db.Region(), self.numbers()
        for number, spacing in kind.spacing.items():
            near = ground.sized(to_dbu(spacing, layout) + self.grid)
            shapes = db.Region()
            for index in numbers.get(number, []):
                shapes.insert(db.RecursiveShapeIterator(layout, self.top, index, near, False))
            if not shapes.is_empty():
                found += shapes.sized(to_dbu(spacing, layout))
        return found


def pattern_cell(layout, shapes, scale):
    """A scratch cell with one unit of the pattern, the unit's shapes as (layer index, box), and its box."""
    cell, pattern, unit = layout.create_cell(f"fill_unit_{layout.cells()}"), [], db.Box()
    for number, x1, y1, x2, y2 in shapes:
        box = db.Box(*(round(value * scale) for value in (x1, y1, x2, y2)))
        pattern.append((layout.layer(number, FILL), box))
        cell.shapes(pattern[-1][0]).insert(box)
        unit += box
    return cell, pattern, unit


def fill_kind(design, kind, area):
    """Fill one kind over the area, tile by tile, into the top cell. Returns {layer: (boxes, um2)}."""
    layout, top, grid = design.layout, design.top, design.grid
    scale = 1 / layout.dbu
    blocked = design.outlines(kind, set(kind.layers))
    units = [(db.Vector(round(px * scale), 0), db.Vector(0, round(py * scale)), *pattern_cell(layout, shapes, scale))
             for px, py, shapes in kind.passes]
    own_spacing = max(to_dbu(kind.spacing[number], layout) for number in kind.layers)
    added = {layout.get_info(index).layer: [0, 0.0] for *_, pattern, _ in units for index, _ in pattern}
    tile = to_dbu(TILE_UM, layout)
    frame = area.bbox()
    scratch = layout.create_cell("fill_scratch")
    for y in range(frame.bottom, frame.top, tile):
        for x in range(frame.left, frame.right, tile):
            window = db.Box(x, y, min(x + tile, frame.right), min(y + tile, frame.top))
            free = (area & db.Region(window)) - blocked
            if free.is_empty():
                continue
            free -= design.keep_out(kind, free)
            for row_step, column_step, cell, pattern, unit in units:
                # Fit the pattern to each free polygon, then put it on the manufacturing grid
                # Every unit of one polygon moves by the same amount, since the pitches are on the grid.
                free = free.sized(-grid)
                if free.is_empty():
                    break
                scratch.fill_region(free, cell.cell_index(), unit, row_step, column_step, None)
                shifts = [db.Vector(place.disp.x // grid * grid, place.disp.y // grid * grid)
                          for instance in scratch.each_inst() for place in instance.cell_inst.each_trans()]
                scratch.clear_insts()

                # Drop units that come too close to a unit of another polygon, whose pattern has its own origin
                # Grown by half the spacing, such a unit merges with its neighbour into a larger polygon.
                placed = db.Region([unit.moved(shift) for shift in shifts])
                placed.merged_semantics = False
                grown = unit.enlarged((own_spacing + 1) // 2, (own_spacing + 1) // 2)
                crowded = placed.sized((own_spacing + 1) // 2).merged().with_area(grown.area() + 1, None, False)
                if not crowded.is_empty():
                    dropped = {(shape.bbox().left, shape.bbox().bottom) for shape in placed.interacting(crowded).each()}
                    shifts = [shift for shift in shifts if (unit.left + shift.x, unit.bottom + shift.y) not in dropped]

                # Insert the units' shapes in one go, since reading the layout between inserts is slow
                for index, box in pattern:
                    shapes = top.shapes(index)
                    for shift in shifts:
                        shapes.insert(box.moved(shift))
                    added[layout.get_info(index).layer][0] += len(shifts)
                    added[layout.get_info(index).layer][1] += len(shifts) * box.area() * layout.dbu ** 2
                free = free.sized(grid) - db.Region([unit.moved(shift) for shift in shifts]).sized(own_spacing)
    for *_, cell, _, _ in units:
        layout.delete_cell(cell.cell_index())
    layout.delete_cell(scratch.cell_index())
    return added


def lanes(layout, frame, centre, width, pitch):
    """Horizontal lanes across the frame, the first centred at centre above its bottom edge."""
    # Grow each lane a little, so that the straps in it never come within the exact fill spacing.
    half, step, guard = to_dbu(width / 2, layout), to_dbu(pitch, layout), to_dbu(LANE_GUARD_UM, layout)
    first = frame.bottom + to_dbu(centre, layout) % step - step
    return db.Region([db.Box(frame.left, middle - half - guard, frame.right, middle + half + guard)
                      for middle in range(first, frame.top + half + step, step)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="streamed layout")
    parser.add_argument("--out", required=True, help="filled layout to write")
    parser.add_argument("--top", help="the design's top cell, by default the layout's only top cell")
    parser.add_argument("--layers", nargs="+", default=list(KINDS), choices=list(KINDS),
                        help="layers to fill")
    parser.add_argument("--lanes", nargs=4, metavar=("LAYER", "CENTRE", "WIDTH", "PITCH"),
                        help="horizontal lanes on LAYER that the level above keeps for its straps: the first lane's "
                             "centre above the bottom edge, the lanes' width and pitch, in um")
    args = parser.parse_args()
    if args.lanes:
        try:
            lane_layer, lane_sizes = args.lanes[0], [float(value) for value in args.lanes[1:]]
        except ValueError:
            parser.error(f"--lanes takes a layer and three lengths in um, not {' '.join(args.lanes)}")
        if lane_layer not in args.layers or lane_sizes[2] <= lane_sizes[1] or min(lane_sizes) < 0:
            parser.error(f"--lanes {' '.join(args.lanes)}: the layer must be filled, and the pitch wider than a lane")

    started = time.time()
    design = Layout(args.gds, args.top)
    layout, top = design.layout, design.top
    cells, instances = {cell.name for cell in layout.each_cell()}, top.child_instances()
    print(f"fill: {args.gds}, top cell {top.name}, {top.dbbox().width():.2f} x {top.dbbox().height():.2f} um")

    # Fill inside the top cell's extent, clear of its edge
    for name in args.layers:
        kind = KINDS[name]
        start = time.time()
        area = db.Region(top.bbox()).sized(-to_dbu(kind.margin, layout))
        if args.lanes and name == lane_layer:
            kept = lanes(layout, top.bbox(), *lane_sizes)
            area -= kept
            print(f"fill: {name:9s} {kept.count()} lanes of {lane_sizes[1]:.2f} um kept free, every {lane_sizes[2]:.2f} um "
                  f"from {lane_sizes[0]:.2f} um")
        added = fill_kind(design, kind, area)
        for number, (count, um2) in added.items():
            print(f"fill: {name:9s} layer {number}/{FILL}: {count} shapes, {um2:.0f} um2 "
                  f"({100 * um2 / (top.dbbox().area()):.1f}% of the extent) in {time.time() - start:.0f} s")

    # Keep the database's cells and places, so that the GDS still holds to it
    now = {cell.name for cell in layout.each_cell()}
    if now != cells or top.child_instances() != instances:
        print(f"fill: the cells or instances changed: {len(now)} cells and {top.child_instances()} instances, "
              f"not {len(cells)} and {instances}")
        return 1

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"fill: wrote {args.out} in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
