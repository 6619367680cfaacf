#!/usr/bin/env python3
"""Picture of a placed or routed pkd with its units in colour, from the tables that scripts/unit_dump.tcl writes.

    python3 scripts/unit_picture.py DUMP_DIR OUT.png [--title TEXT] [--die WIDTH HEIGHT]
"""
import argparse
import os
import re
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_table  # noqa: E402

# legend order; each group lists the units of scripts/unit_table.py that it draws
GROUPS = [
    ("map writer", (0x1F, 0x5F, 0xD0), ("map writer", "write buffers")),
    ("coordinate ingress", (0x18, 0xC8, 0xE0), ("coordinate ingress",)),
    ("gather", (0x2C, 0xA0, 0x2C), ("gather",)),
    ("banks", (0x8C, 0x4A, 0x2E), ("banks",)),
    ("crossbar", (0xFF, 0x80, 0x00), ("crossbar",)),
    ("peak test", (0xD6, 0x1E, 0x28), ("peak test",)),
    ("interpolator", (0x8A, 0x4F, 0xC8), ("interpolator", "divider and tables")),
    ("list", (0xF0, 0x8C, 0xC8), unit_table.LIST_UNITS),
    ("chain slices", (0x00, 0x60, 0x60), ("chain in", "chain out")),
    ("spares", (0x00, 0x00, 0x00), ("spares",)),
    ("clock tree", (0xF2, 0xC8, 0x00), ("clock tree",)),
    ("other", (0xA0, 0xA0, 0xA0), ()),
]
BANK = re.compile(r"^u_bank(\d+)\.")

WIDTH = 1000
MARGIN = 10
SUPERSAMPLE = 4
TEXT_SCALE = 2
BACKGROUND = (0xFF, 0xFF, 0xFF)
CORE = (0xF4, 0xF4, 0xF4)
INK = (0x20, 0x20, 0x20)
MACRO_FILL = (0xE6, 0xEA, 0xF0)
MACRO_EDGE = (0x50, 0x58, 0x68)

# 5x7 glyphs with two descender rows, one string per glyph, rows separated by spaces
FONT = {
    " ": ".....",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... #.##. ##..# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #.#.# #.#.#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .#### #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
    "A": ".###. #...# #...# #...# ##### #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "####. #...# #...# #...# #...# #...# ####.",
    "E": "##### #.... #.... ####. #.... #.... #####",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####",
    "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... ..... .##.. .##.. ..#.. .#...",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    ";": "..... .##.. .##.. ..... .##.. .##.. ..#.. .#...",
    "-": "..... ..... ..... .###. ..... ..... .....",
    "_": "..... ..... ..... ..... ..... ..... ..... #####",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    "[": ".###. .#... .#... .#... .#... .#... .###.",
    "]": ".###. ...#. ...#. ...#. ...#. ...#. .###.",
    "/": "....# ....# ...#. ..#.. .#... #.... #....",
    "\\": "#.... #.... .#... ..#.. ...#. ....# ....#",
    "|": "..#.. ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "+": "..... ..#.. ..#.. ##### ..#.. ..#.. .....",
    "=": "..... ..... ##### ..... ##### ..... .....",
    "*": "..... ..#.. #.#.# .###. #.#.# ..#.. .....",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    "#": ".#.#. .#.#. ##### .#.#. ##### .#.#. .#.#.",
    "<": "...#. ..#.. .#... #.... .#... ..#.. ...#.",
    ">": ".#... ..#.. ...#. ....# ...#. ..#.. .#...",
    "&": ".##.. #..#. #.#.. .#... #.#.# #..#. .##.#",
    "@": ".###. #...# ....# .##.# #.#.# #.#.# .###.",
    "!": "..#.. ..#.. ..#.. ..#.. ..#.. ..... ..#..",
    "?": ".###. #...# ....# ...#. ..#.. ..... ..#..",
    "'": ".##.. ..#.. .#... ..... ..... ..... .....",
    '"': ".#.#. .#.#. ..... ..... ..... ..... .....",
    "~": "..... ..... .#... #.#.# ...#. ..... .....",
    "$": "..#.. .#### #.#.. .###. ..#.# ####. ..#..",
    "^": "..#.. .#.#. #...# ..... ..... ..... .....",
    "`": ".#... ..#.. ..... ..... ..... ..... .....",
    "{": "...#. ..#.. ..#.. .#... ..#.. ..#.. ...#.",
    "}": ".#... ..#.. ..#.. ...#. ..#.. ..#.. .#...",
}
UNKNOWN = "##### #...# #...# #...# #...# #...# #####"
GLYPH_ROWS = 9


def glyph(char):
    rows = FONT.get(char, UNKNOWN).split()
    bitmap = numpy.zeros((GLYPH_ROWS, 5), dtype=bool)
    for row, pattern in enumerate(rows):
        bitmap[row] = [bit == "#" for bit in pattern]
    return bitmap


def text_width(text, scale=TEXT_SCALE):
    return len(text) * 6 * scale - scale


def draw_text(image, left, top, text, colour, scale=TEXT_SCALE):
    for index, char in enumerate(text):
        bitmap = numpy.kron(glyph(char), numpy.ones((scale, scale), dtype=bool))
        x = left + index * 6 * scale
        region = image[top:top + bitmap.shape[0], x:x + bitmap.shape[1]]
        region[bitmap[:region.shape[0], :region.shape[1]]] = colour


def draw_box(image, left, top, right, bottom, fill=None, edge=None):
    if fill is not None:
        image[top:bottom, left:right] = fill
    if edge is not None:
        image[top, left:right] = edge
        image[bottom - 1, left:right] = edge
        image[top:bottom, left] = edge
        image[top:bottom, right - 1] = edge


def write_png(path, image):
    height, width, _ = image.shape
    packed = (image[:, :, 0].astype(numpy.uint32) << 16) | (image[:, :, 1].astype(numpy.uint32) << 8) | image[:, :, 2]
    colours, index = numpy.unique(packed, return_inverse=True)
    index = index.reshape(height, width)
    # Write an indexed PNG when the colours fit a palette, which keeps the file small without png_levels.py.
    if len(colours) <= 256:
        palette = b"".join(struct.pack(">I", int(c))[1:] for c in colours)
        rows = numpy.hstack([numpy.zeros((height, 1), dtype=numpy.uint8), index.astype(numpy.uint8)])
        header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
        extra = [(b"PLTE", palette)]
    else:
        rows = numpy.hstack([numpy.zeros((height, 1), dtype=numpy.uint8), image.reshape(height, width * 3)])
        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        extra = []

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    chunks = [(b"IHDR", header)] + extra + [(b"IDAT", zlib.compress(rows.tobytes(), 9)), (b"IEND", b"")]
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + b"".join(chunk(kind, body) for kind, body in chunks))


def parses(table, fields):
    if table == "nets.tsv":
        return len(fields) >= 2
    try:
        [float(fields[i]) for i in (2, 3, 4, 6, 7)]
    except (ValueError, IndexError):
        return False
    return len(fields) == 8


def bad_line(dump):
    for table in ("cells.tsv", "nets.tsv"):
        path = os.path.join(dump, table)
        with open(path) as file:
            for number, line in enumerate(file, 1):
                if not parses(table, line.rstrip("\n").split("\t")):
                    return f"{path} line {number}"
    return None


def group_of(owner):
    for index, (_, _, units) in enumerate(GROUPS):
        if owner in units:
            return index
    return len(GROUPS) - 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump")
    parser.add_argument("out")
    parser.add_argument("--title")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    args = parser.parse_args()

    # read and assign
    for table in ("cells.tsv", "nets.tsv"):
        if not os.path.isfile(os.path.join(args.dump, table)):
            sys.exit(f"FAIL  {os.path.join(args.dump, table)} is missing")
    try:
        cells, nets = unit_table.read(args.dump)
    except (ValueError, IndexError) as error:
        sys.exit(f"FAIL  {bad_line(args.dump) or args.dump} cannot be parsed ({error})")
    if not cells:
        sys.exit(f"FAIL  {args.dump}/cells.tsv holds no cells")
    unit = unit_table.assign(cells, nets)

    # The dump has no die box, so without --die the die is the extent of the cells with the margin at the origin
    # repeated on the far side. That is exact once fill is placed and a few um short before.
    if args.die:
        die_width, die_height = args.die
    else:
        left = min(c["x"] - c["width"] / 2 for c in cells.values())
        bottom = min(c["y"] - c["height"] / 2 for c in cells.values())
        die_width = max(c["x"] + c["width"] / 2 for c in cells.values()) + left
        die_height = max(c["y"] + c["height"] / 2 for c in cells.values()) + bottom

    # page layout
    title = args.title if args.title is not None else f"pkd units, {os.path.normpath(args.dump)}"
    line = GLYPH_ROWS * TEXT_SCALE + 6
    plot_width = WIDTH - 2 * MARGIN
    scale = plot_width / die_width
    plot_height = int(round(die_height * scale))
    plot_top = MARGIN + line + 4
    legend_rows = (len(GROUPS) + 2) // 3
    legend_top = plot_top + plot_height + 12
    height = legend_top + legend_rows * line + MARGIN
    image = numpy.empty((height, WIDTH, 3), dtype=numpy.uint8)
    image[:] = BACKGROUND
    draw_text(image, MARGIN, MARGIN, title, INK)

    # cells on a finer grid, one label a sample (0 empty)
    fine = scale * SUPERSAMPLE
    labels = numpy.zeros((plot_height * SUPERSAMPLE, plot_width * SUPERSAMPLE), dtype=numpy.uint8)
    macros = []
    counts = [0] * len(GROUPS)
    for name, owner in unit.items():
        cell = cells[name]
        if cell["kind"] == "macro":
            macros.append((name, cell))
            continue
        group = group_of(owner)
        counts[group] += 1
        x0 = int(round((cell["x"] - cell["width"] / 2) * fine))
        x1 = max(x0 + 1, int(round((cell["x"] + cell["width"] / 2) * fine)))
        y1 = labels.shape[0] - int(round((cell["y"] - cell["height"] / 2) * fine))
        y0 = min(y1 - 1, labels.shape[0] - int(round((cell["y"] + cell["height"] / 2) * fine)))
        labels[max(y0, 0):y1, max(x0, 0):x1] = group + 1

    # A pixel takes the colour of the group covering most of it, or of its neighbourhood when it is empty, and
    # fades with the cover of its neighbourhood. Judging by the neighbourhood closes the gaps between the rows.
    blocks = labels.reshape(plot_height, SUPERSAMPLE, plot_width, SUPERSAMPLE)
    cover = numpy.stack([(blocks == g + 1).sum(axis=(1, 3)) for g in range(len(GROUPS))]).astype(numpy.float32)
    padded = numpy.pad(cover, ((0, 0), (1, 1), (1, 1)))
    around = sum(padded[:, dy:dy + plot_height, dx:dx + plot_width] for dy in range(3) for dx in range(3)) / 9
    dominant = numpy.where(cover.sum(axis=0) > 0, cover.argmax(axis=0), around.argmax(axis=0))
    filled = around.sum(axis=0) / SUPERSAMPLE ** 2
    strength = numpy.minimum(1.0, numpy.ceil(filled * 8) / 4)
    palette = numpy.array([colour for _, colour, _ in GROUPS], dtype=float)
    plot = palette[dominant] * strength[..., None] + numpy.array(CORE, dtype=float) * (1 - strength[..., None])
    image[plot_top:plot_top + plot_height, MARGIN:MARGIN + plot_width] = numpy.round(plot).astype(numpy.uint8)
    draw_box(image, MARGIN - 1, plot_top - 1, MARGIN + plot_width + 1, plot_top + plot_height + 1, edge=INK)

    # SRAM macros as outlined boxes with their bank names
    for name, cell in macros:
        x0 = MARGIN + int(round((cell["x"] - cell["width"] / 2) * scale))
        x1 = MARGIN + int(round((cell["x"] + cell["width"] / 2) * scale))
        y0 = plot_top + plot_height - int(round((cell["y"] + cell["height"] / 2) * scale))
        y1 = plot_top + plot_height - int(round((cell["y"] - cell["height"] / 2) * scale))
        draw_box(image, x0, y0, x1, y1, fill=MACRO_FILL, edge=MACRO_EDGE)
        match = BANK.match(name)
        label = f"bank{match.group(1)}" if match else name.split(".")[0]
        draw_text(image, (x0 + x1 - text_width(label)) // 2, (y0 + y1 - 7 * TEXT_SCALE) // 2, label, MACRO_EDGE)

    # legend in columns, top to bottom
    entries = [f"{group} ({counts[index]})" for index, (group, _, _) in enumerate(GROUPS)]
    x = MARGIN
    for index, (_, colour, _) in enumerate(GROUPS):
        if index and index % legend_rows == 0:
            x += 38 + max(text_width(e) for e in entries[index - legend_rows:index]) + 40
        y = legend_top + (index % legend_rows) * line
        draw_box(image, x, y, x + 28, y + 7 * TEXT_SCALE + 2, fill=colour, edge=INK)
        draw_text(image, x + 38, y + 1, entries[index], INK)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write_png(args.out, image)
    print(f"wrote {args.out}: {WIDTH} x {height} px, {sum(counts)} cells, {len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
