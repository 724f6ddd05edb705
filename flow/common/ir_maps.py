#!/usr/bin/env python3
# ==============================================================================
# ir_maps.py : pictures of the sign-off static IR maps
# ==============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_total  # noqa: E402
from ir_total import CheckError  # noqa: E402

FONT       = "DejaVu-Sans"
PLOT_PX    = 900
TITLE_PX   = 78
LEFT_PX    = 64
BAR_GAP_PX = 28
BAR_PX     = 22
RIGHT_PX   = 96
BOTTOM_PX  = 74
EMPTY      = np.array([215, 215, 215], dtype=np.uint8)
WHITE      = (255, 255, 255)
BLACK      = (0, 0, 0)

# Viridis at eleven even steps
PALETTE = np.array([
    (68, 1, 84), (72, 36, 117), (65, 68, 135), (53, 95, 141), (42, 120, 142), (33, 145, 140),
    (34, 168, 132), (68, 191, 112), (122, 209, 81), (189, 223, 38), (253, 231, 37),
], dtype=float)


# ------------------------------------------------------------------------------
# Raster
# ------------------------------------------------------------------------------

def colours(values, top):
    share = np.clip(np.nan_to_num(values, nan=0.0) / top, 0.0, 1.0) * (len(PALETTE) - 1)
    low = np.minimum(share.astype(int), len(PALETTE) - 2)
    weight = (share - low)[..., None]
    rgb = (1.0 - weight) * PALETTE[low] + weight * PALETTE[low + 1]
    rgb = np.round(rgb).astype(np.uint8)
    rgb[np.isnan(values)] = EMPTY
    return rgb


# Worst drop of the nodes in each bin, row 0 at the top of the picture
def binned(points, values, die, bin_um):
    columns = int(np.ceil((die[2] - die[0]) / bin_um))
    rows = int(np.ceil((die[3] - die[1]) / bin_um))
    column = np.clip(((points[:, 0] - die[0]) / bin_um).astype(int), 0, columns - 1)
    row = np.clip(((die[3] - points[:, 1]) / bin_um).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, (row, column), values)
    grid[np.isinf(grid)] = np.nan
    return grid


# Rows of cells leave empty bins between them. Each pass gives an empty bin
# the worst of its eight neighbours.
def close_gaps(grid, passes):
    for _ in range(passes):
        empty = np.isnan(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=np.nan)
        rows, columns = grid.shape
        around = np.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                           for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx])
        filled = np.where(np.isnan(around), -np.inf, around).max(axis=0)
        filled[np.isinf(filled)] = np.nan
        grid = np.where(empty, filled, grid)
    return grid


def nice_step(top, count=5):
    raw = top / count
    power = 10.0 ** np.floor(np.log10(raw))
    return next(step * power for step in (1, 2, 2.5, 5, 10) if step * power >= raw)


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

class Picture:
    def __init__(self, die, plot_width, plot_height):
        self.die = die
        self.scale = plot_width / (die[2] - die[0])
        self.left, self.top = LEFT_PX, TITLE_PX
        self.width, self.height = plot_width, plot_height
        total_width = LEFT_PX + plot_width + BAR_GAP_PX + BAR_PX + RIGHT_PX
        self.pixels = np.full((TITLE_PX + plot_height + BOTTOM_PX, total_width, 3), 255, dtype=np.uint8)
        self.texts = []

    def at(self, x, y):
        return (self.left + (x - self.die[0]) * self.scale, self.top + (self.die[3] - y) * self.scale)

    def paste(self, rgb):
        rows = np.linspace(0, rgb.shape[0] - 1e-9, self.height).astype(int)
        columns = np.linspace(0, rgb.shape[1] - 1e-9, self.width).astype(int)
        self.pixels[self.top:self.top + self.height, self.left:self.left + self.width] = rgb[rows][:, columns]

    def fill(self, box, colour):
        x0, y1 = self.at(box[0], box[1])
        x1, y0 = self.at(box[2], box[3])
        self.pixels[int(round(y0)):int(round(y1)), int(round(x0)):int(round(x1))] = colour

    def frame(self, x0, y0, x1, y1, colour, width=2):
        x0, y0, x1, y1 = (int(round(value)) for value in (x0, y0, x1, y1))
        self.pixels[y0:y0 + width, x0:x1] = colour
        self.pixels[y1 - width:y1, x0:x1] = colour
        self.pixels[y0:y1, x0:x0 + width] = colour
        self.pixels[y0:y1, x1 - width:x1] = colour

    def outline(self, box, colour, width=2):
        x0, y1 = self.at(box[0], box[1])
        x1, y0 = self.at(box[2], box[3])
        self.frame(x0, y0, x1, y1, colour, width)

    def mark(self, x, y, colour, size=7):
        column, row = (int(round(value)) for value in self.at(x, y))
        self.pixels[row - 1:row + 2, column - size:column + size + 1] = colour
        self.pixels[row - size:row + size + 1, column - 1:column + 2] = colour

    def text(self, x, y, words, size=14, colour="black"):
        self.texts.append((int(round(x)), int(round(y)), words, size, colour))

    def label(self, x, y, words, size=13, colour="white"):
        column, row = self.at(x, y)
        self.text(column - 0.3 * size * len(words), row + 0.35 * size, words, size, colour)

    def scale_bar(self, top_mv):
        x0 = self.left + self.width + BAR_GAP_PX
        levels = np.linspace(top_mv, 0.0, self.height)[:, None].repeat(BAR_PX, axis=1)
        self.pixels[self.top:self.top + self.height, x0:x0 + BAR_PX] = colours(levels, top_mv)
        self.frame(x0 - 1, self.top - 1, x0 + BAR_PX + 1, self.top + self.height + 1, BLACK, 1)
        step = nice_step(top_mv)
        for value in np.arange(0.0, top_mv + 1e-9, step):
            row = self.top + (1.0 - value / top_mv) * (self.height - 1)
            self.pixels[int(row), x0 + BAR_PX:x0 + BAR_PX + 6] = BLACK
            self.text(x0 + BAR_PX + 9, row + 5, f"{value:g}", 13)
        self.text(x0 - 4, self.top - 10, "drop, mV", 13)

    def axes(self, step_um):
        self.frame(self.left - 1, self.top - 1, self.left + self.width + 1, self.top + self.height + 1, BLACK, 1)
        for value in np.arange(0.0, self.die[2] - self.die[0] + 1e-9, step_um):
            column = self.left + value * self.scale
            self.pixels[self.top + self.height:self.top + self.height + 6, int(min(column, self.left + self.width))] = BLACK
            self.text(column - 4 * len(f"{value:g}"), self.top + self.height + 20, f"{value:g}", 13)
        for value in np.arange(0.0, self.die[3] - self.die[1] + 1e-9, step_um):
            row = self.top + self.height - value * self.scale
            self.pixels[int(max(row, self.top)), self.left - 6:self.left] = BLACK
            self.text(self.left - 12 - 8 * len(f"{value:g}"), row + 5, f"{value:g}", 13)

    def save(self, path):
        magick = shutil.which("magick")
        if magick is None:
            raise CheckError("ImageMagick (magick) is not on the path")
        with tempfile.TemporaryDirectory() as folder:
            raw = os.path.join(folder, "picture.ppm")
            with open(raw, "wb") as handle:
                handle.write(f"P6 {self.pixels.shape[1]} {self.pixels.shape[0]} 255\n".encode())
                handle.write(self.pixels.tobytes())
            command = [magick, raw, "-font", FONT]
            for column, row, words, size, colour in self.texts:
                command += ["-pointsize", str(size), "-fill", colour, "-annotate", f"+{column}+{row}", words]
            command += ["-strip", path]
            result = subprocess.run(command, capture_output=True, text=True, timeout=120)
        if result.returncode != 0 or not os.path.isfile(path):
            raise CheckError(f"magick failed on {path}: {result.stderr.strip()}")


# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

# Lanes are not fenced, so each lane is drawn as the bins in which its cells
# are the most of all lanes and at least half of the logic cells.
def lane_outlines(picture, survey, bin_um):
    die = survey.die
    columns = int(np.ceil((die[2] - die[0]) / bin_um))
    rows = int(np.ceil((die[3] - die[1]) / bin_um))
    counts = np.zeros((5, rows, columns))
    for name, (master, box, _) in survey.instances.items():
        if survey.kinds.get(master) != "CORE":
            continue
        found = re.match(r"g_lane\[(\d)\]\.", name)
        lane = int(found.group(1)) if found else 4
        column = min(int(((box[0] + box[2]) / 2 - die[0]) / bin_um), columns - 1)
        row = min(int((die[3] - (box[1] + box[3]) / 2) / bin_um), rows - 1)
        counts[lane, row, column] += 1
    window = np.ones(5) / 5.0
    for axis in (1, 2):
        counts = np.apply_along_axis(lambda line: np.convolve(line, window, mode="same"), axis, counts)
    owner = counts[:4].argmax(axis=0)
    owner[counts[:4].max(axis=0) < 0.5 * counts.sum(axis=0)] = -1
    owner[counts.sum(axis=0) == 0] = -1

    edges = np.zeros_like(owner, dtype=bool)
    edges[:, 1:] |= owner[:, 1:] != owner[:, :-1]
    edges[1:, :] |= owner[1:, :] != owner[:-1, :]
    edges &= (owner >= 0) | np.roll(owner >= 0, 1, axis=0) | np.roll(owner >= 0, 1, axis=1)
    size = bin_um * picture.scale
    for row, column in zip(*np.nonzero(edges)):
        x = picture.left + column * size
        y = picture.top + row * size
        left_edge = column > 0 and owner[row, column] != owner[row, column - 1]
        top_edge = row > 0 and owner[row, column] != owner[row - 1, column]
        if left_edge:
            picture.pixels[int(y):int(y + size) + 1, int(x):int(x) + 2] = WHITE
        if top_edge:
            picture.pixels[int(y):int(y) + 2, int(x):int(x + size) + 1] = WHITE
    for lane in range(4):
        where = np.argwhere(owner == lane)
        if len(where):
            row, column = np.median(where, axis=0)
            picture.label(die[0] + (column + 0.5) * bin_um, die[3] - (row + 0.5) * bin_um, f"lane {lane}", 15)


# Bumps as boxes around their feed points, which lie on the straps under
# each pad. Points closer than a bump pitch belong to one bump.
def bumps(points):
    groups = []
    for x, y in sorted(points):
        for group in groups:
            if abs(group[0][0] - x) < 20.0 and abs(group[0][1] - y) < 20.0:
                group.append((x, y))
                break
        else:
            groups.append([(x, y)])
    return [(min(x for x, _ in group), min(y for _, y in group), max(x for x, _ in group), max(y for _, y in group))
            for group in groups]


def draw(args, rail):
    design = "hoist_tae" if args.top else ir_total.PARTITION
    power = ir_total.read_run(args.signoff, design)
    supply = ir_total.read_script(args.signoff, rail, ("volts",))["volts"]
    survey = ir_total.read_survey(args.signoff)
    path = os.path.join(args.signoff, "ir", f"{rail}.voltage.csv")
    nodes = ir_total.read_map(path, rail, ir_total.on_rail(survey.instances, rail))
    names = list(nodes)
    points = np.array([nodes[name][:2] for name in names])
    drops = np.array([ir_total.drop_mv(rail, nodes[name][2], supply) for name in names])
    blocks = {name: box for name, (master, box, _) in survey.instances.items() if survey.kinds[master] == "BLOCK"}
    cells = np.array([name not in blocks for name in names])
    worst = int(np.argmax(drops))
    top_mv = nice_step(drops.max()) * np.ceil(drops.max() / nice_step(drops.max()))

    die = survey.die
    plot_width = PLOT_PX
    plot_height = int(round(PLOT_PX * (die[3] - die[1]) / (die[2] - die[0])))
    picture = Picture(die, plot_width, plot_height)
    bin_um = 1.08 if args.top else 0.54
    grid = close_gaps(binned(points[cells], drops[cells], die, bin_um), 2)
    picture.paste(colours(grid, top_mv))

    for name, box in sorted(blocks.items()):
        value = drops[names.index(name)]
        shade = colours(np.array([value]), top_mv)[0]
        ink = "black" if shade @ (0.30, 0.59, 0.11) > 140 else "white"
        picture.fill(box, shade)
        picture.outline(box, WHITE)
        if args.top:
            middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            picture.label(middle[0], middle[1] + 6, name, 16, ink)
            picture.label(middle[0], middle[1] - 8, f"{value:.2f} mV", 15, ink)
        else:
            picture.label((box[0] + box[2]) / 2, box[3] - 4, name, 13, ink)
            picture.label((box[0] + box[2]) / 2, box[3] - 10, f"{value:.2f} mV", 13, ink)
    if args.top:
        feeds = ir_total.feed_centres(ir_total.read_script(args.signoff, rail, ("sources",)), survey.dbu)
        for box in bumps([(x, y) for _, x, y in feeds]):
            picture.outline((box[0] - 1.0, box[1] - 1.0, box[2] + 1.0, box[3] + 1.0), BLACK, 2)
    else:
        lane_outlines(picture, survey, 2.16)
    picture.mark(points[worst, 0], points[worst, 1], (255, 0, 0))

    picture.axes(100.0 if args.top else 20.0)
    picture.scale_bar(top_mv)
    level = "top level" if args.top else "partition"
    picture.text(LEFT_PX, 30, f"{design} {rail}, static IR drop at virus power, run {args.run}", 20)
    picture.text(LEFT_PX, 56, f"{power:.2f} mW at {supply:.2f} V, worst {drops[worst]:.3f} mV "
                              f"({100.0 * drops[worst] / (1000.0 * supply):.3f}%) at {names[worst]} (red cross)", 15)
    if args.top:
        note = (f"Sign-off map of the {level}: each partition is one node. "
                f"Black boxes: {rail} bumps (their feed points). Grey: no node.")
    else:
        note = (f"Sign-off map of the {level}, fed at its strap points. "
                "White: SRAMs, each one node, and lanes. Grey: no node.")
    base = picture.top + picture.height
    picture.text(LEFT_PX, base + 46, note, 13)
    picture.text(LEFT_PX, base + 66, f"Drawn by flow/common/ir_maps.py from {path}, um on the axes", 13)

    target = os.path.join(args.out, f"{design}_{rail}_ir.png")
    return picture, target, f"{target}: {len(names)} nodes, worst {drops[worst]:.3f} mV at {names[worst]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output of one level")
    parser.add_argument("--run", required=True, help="the run's name in the run records")
    parser.add_argument("--top", action="store_true", help="the output is the top level's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(sys.argv[1:])
    # Both maps are read before either picture is written.
    pictures = [draw(args, rail) for rail in ir_total.RAILS]
    os.makedirs(args.out, exist_ok=True)
    for picture, target, summary in pictures:
        picture.save(target)
        print(summary)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR ir-maps: {error}")
        sys.exit(1)
