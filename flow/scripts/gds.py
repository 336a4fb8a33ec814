"""Stream a level's routed DEF to GDS with the kit's and the partitions' cell layouts."""
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts to merge")
parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()



# Wire ends with an explicit extension
# The router ends some wires with a short last segment whose far end has an
# extension of 0, for example "( 262269 * ) ( 262200 * ) ( 262197 * 0 )" on
# M2. The database draws each segment as its own rectangle, each end
# extended by half the wire's width unless the point says otherwise, so the
# segment before the last reaches 6 nm past the final point. KLayout draws
# the points as one path with the last point's extension, which ends at the
# final point: signoff's LVS found 9 such M2 ends of the database missing
# from the GDS of the top of B (signoff-top-b1). A route that holds a point
# with an explicit extension, next to a segment shorter than half the
# layer's width, or inside a path, is therefore written one segment a path,
# each with the database's extensions. Other routes stay as they are.
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
VIA = re.compile(r"VIA(\d)(\d)$")


def layer_widths(tech_lef):
    """Half widths of the routing layers, in DEF units of 1/1000 um."""
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000 / 2)
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
    return widths


def parse_route(text):
    """Subpaths of one routing statement: (layer, taper, [items]); an item is
    ('p', x, y, ext), ('v', name) or ('r', rectangle)."""
    tokens = re.findall(r"\([^)]*\)|[^\s()]+", text)
    paths = []
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word not in ("ROUTED", "NEW", "FIXED", "COVER"):
            raise ValueError(f"unexpected word {word!r}")
        layer = tokens[i + 1]
        i += 2
        taper = False
        if i < len(tokens) and tokens[i] == "TAPER":
            taper = True
            i += 1
        items = []
        x = y = None
        while i < len(tokens) and tokens[i] not in ("NEW",):
            word = tokens[i]
            if word.startswith("("):
                match = POINT.fullmatch(word)
                if not match:
                    raise ValueError(f"unparsed point {word!r}")
                x = x if match.group(1) == "*" else int(match.group(1))
                y = y if match.group(2) == "*" else int(match.group(2))
                ext = int(match.group(3)) if match.group(3) is not None else None
                items.append(("p", x, y, ext))
            elif VIA.fullmatch(word):
                items.append(("v", word))
            elif word == "RECT" and i + 1 < len(tokens) and tokens[i + 1].startswith("("):
                items.append(("r", tokens[i + 1]))
                i += 1
            else:
                raise ValueError(f"unexpected word {word!r}")
            i += 1
        paths.append((layer, taper, items))
    return paths


def needs_split(paths, half):
    for layer, _taper, items in paths:
        current = layer
        run = []
        for item in items + [("v", None)]:
            if item[0] == "p":
                run.append(item)
                continue
            if item[0] == "r":
                continue
            # a run of points on one layer ends at a via or the path's end
            for k, point in enumerate(run):
                if point[3] is None or len(run) < 3:
                    continue
                if 0 < k < len(run) - 1:
                    return True
                other = run[1] if k == 0 else run[-2]
                length = abs(point[1] - other[1]) + abs(point[2] - other[2])
                if current not in half:
                    raise ValueError(f"no width for layer {current}")
                if length < half[current]:
                    return True
            run = run[-1:]
            if item[1] is not None:
                a, b = VIA.fullmatch(item[1]).groups()
                lower, upper = f"M{a}", f"M{b}"
                if current == lower:
                    current = upper
                elif current == upper:
                    current = lower
                else:
                    raise ValueError(f"via {item[1]} on layer {current}")
    return False


def split_route(paths):
    out = []
    for layer, taper, items in paths:
        current = layer
        last = None
        for item in items:
            if item[0] == "p":
                if last is not None and (item[1], item[2]) != (last[1], last[2]):
                    ends = " ".join(
                        f"( {p[1]} {p[2]}{'' if p[3] is None else ' ' + str(p[3])} )" for p in (last, item))
                    out.append(f"{current}{' TAPER' if taper else ''} {ends}")
                last = item
            elif item[0] == "r":
                out.append(f"{current}{' TAPER' if taper else ''} ( {last[1]} {last[2]} ) RECT {item[1]}")
            else:
                out.append(f"{current}{' TAPER' if taper else ''} ( {last[1]} {last[2]} ) {item[1]}")
                a, b = VIA.fullmatch(item[1]).groups()
                current = f"M{b}" if current == f"M{a}" else f"M{a}"
    return "+ ROUTED " + "\n      NEW ".join(out) + "\n"


def normalise_def(path, half):
    """Copy of the DEF with the routes above split; returns its path and count."""
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]
    pieces = []
    changed = 0
    position = 0
    for match in re.finditer(r"\+ ROUTED\b(.*?)(?=\+ |;)", nets, re.S):
        paths = parse_route("ROUTED" + match.group(1))
        # a net of a non-default rule has wider wires: any explicit end counts
        header = nets[nets.rfind(";", 0, match.start()):match.start()]
        widths = {layer: 10**9 for layer in half} if "NONDEFAULTRULE" in header else half
        if needs_split(paths, widths):
            pieces.append(nets[position:match.start()])
            pieces.append(split_route(paths))
            position = match.end()
            changed += 1
    pieces.append(nets[position:])
    out = path + ".stream.def"
    with open(out, "w") as channel:
        channel.write(text[:start] + "".join(pieces) + text[end:])
    return out, changed


def_file, split = normalise_def(args.def_file, layer_widths(args.lef[0]))
print(f"gds: {split} routes with short ends written one segment a path")

# DEF with the LEFs given here, not those that the technology file names
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(args.top).cell_index()

# Cells from the DEF are empty frames, filled from the GDS files below.
# Vias that KLayout made from the LEF keep their shapes. A cell found in
# several files (a partition's GDS holds the kit's cells again) is taken
# once, from the last file.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in args.gds:
    layout.read(path, gds_options)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(layout.cell(args.top))

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout (allowed)")
        else:
            print(f"gds: ERROR: {cell.name} has no layout")
            errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"gds: ERROR: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(f"gds: {errors} errors, no GDS written")
# No time stamps in the library and cell headers: the same inputs give the
# same file, so a sign-off run's record of the file stays valid when the
# stage is made again.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
merged.write(args.out, save_options)
print(f"gds: wrote {args.out}, {merged.cells()} cells")
