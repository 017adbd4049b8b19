# ============================================================================
# array.py: copies of the macro under the chip's supply grid
# ============================================================================

import argparse
import collections
import pathlib
import re
import signal

import own

# ----------------------------------------------------------------------------
# Placement rules
# ----------------------------------------------------------------------------

# Matsu-TFU integration notes, section 4
OUTLINE     = (224.640, 424.710)
GRID        = 10.8
STRAP_WIDTH = 1.6
STRAPS      = {"M9": "vertical", "M8": "horizontal"}
PHASES      = {"M9": {"VSS": 2.0, "VDD": 7.4}, "M8": {"VSS": 2.27, "VDD": 7.67}}
RAILS       = ("M1", "M2")
RAIL_PITCH  = 0.54
RAIL_PHASES = {"VSS": 0.27, "VDD": 0.54}
SUPPLIES    = {"VDD": "POWER", "VSS": "GROUND"}

COPIES = {(0, 0): "south-west", (1, 0): "south-east", (0, 1): "north-west", (1, 1): "north-east"}

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for its layer map")
parser.add_argument("--pitch-x", type=float, required=True)
parser.add_argument("--pitch-y", type=float, required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()
out = pathlib.Path(args.out)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def layer_map(path):
    """{name: (layer, datatype)} from the LEF/DEF layer map of the kit."""
    text = pathlib.Path(path).read_text()
    block = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not block:
        raise own.CannotRun(f"{path} holds no LEF/DEF layer map")
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", block.group(1))}
    wanted = ["DIEAREA"] + [f"{metal}{purpose}" for metal in (*RAILS, *STRAPS) for purpose in ("", ".PIN", ".LABEL")]
    missing = [name for name in wanted if name not in layers]
    if missing:
        raise own.CannotRun(f"{path}: no layer map entry for {', '.join(missing)}")
    return layers


def read_lef(path):
    """The macro's name, size, supply pin rectangles {net: {layer: [rect]}},
    pin uses and blockages {layer: [rect]}, in um. A statement inside a
    port or the blockages that is not LAYER, RECT or END stops the check."""
    macro, size = None, None
    pins, uses, blockages = {}, {}, {}
    pin, layer, section = None, None, None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if section in ("PORT", "OBS"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 6 and words[5] == ";":
                rect = tuple(float(value) for value in words[1:5])
                target = pins.setdefault(pin, {}) if section == "PORT" else blockages
                target.setdefault(layer, []).append(rect)
            elif keyword == "END" and len(words) == 1:
                section = "PIN" if section == "PORT" else None
            else:
                raise own.CannotRun(f"{path}:{number}: unparsed line '{line.strip()}'")
        elif keyword == "MACRO":
            macro = words[1]
        elif keyword == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin, section = words[1], "PIN"
        elif keyword == "USE" and section == "PIN":
            uses[pin] = words[1]
        elif keyword == "PORT" and section == "PIN":
            section, layer = "PORT", None
        elif keyword == "OBS":
            section, layer = "OBS", None
        elif keyword == "END" and section == "PIN" and words[1:2] == [pin]:
            section = None
    if not macro or not size:
        raise own.CannotRun(f"{path} holds no macro with a size")
    if not blockages:
        raise own.CannotRun(f"{path} holds no blockages")
    return macro, size, pins, uses, blockages


# ----------------------------------------------------------------------------
# Failures
# ----------------------------------------------------------------------------

class Failures:
    """Failures grouped by copy and kind, each group printed once with its
    count and its first place."""

    def __init__(self):
        self.groups = collections.OrderedDict()

    def add(self, copy, what, where):
        self.groups.setdefault((copy, what), []).append(where)

    def lines(self):
        result = []
        for (copy, what), places in self.groups.items():
            place = places[0] if len(places) == 1 else f"{len(places)}, the first at {places[0]}"
            result.append(f"{copy} copy: {what} ({place})")
        return result


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def body():
    own.need(args.gds, args.lef, args.lyt)
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise own.CannotRun(f"no klayout module: {error}")
    out.mkdir(parents=True, exist_ok=True)
    failures = Failures()
    report = []

    layers = layer_map(args.lyt)
    macro_name, size, lef_pins, uses, lef_blockages = read_lef(args.lef)
    for net, use in SUPPLIES.items():
        if uses.get(net) != use:
            raise own.CannotRun(f"{args.lef}: no {use} pin {net}")

    layout = kdb.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    macro = layout.cell(macro_name)
    if macro is None:
        raise own.CannotRun(f"{args.gds} holds no cell {macro_name}")

    def units(value, what):
        count = round(value / dbu)
        if abs(count * dbu - value) > dbu / 100:
            raise own.CannotRun(f"{what} {value} um is off the database grid of {dbu} um")
        return count

    def um(value):
        return f"{value * dbu:.3f}"

    def index(name):
        return layout.find_layer(*layers[name])

    def shapes(name):
        found = index(name)
        return kdb.Region() if found is None else kdb.Region(macro.begin_shapes_rec(found))

    def rectangles(rects):
        return [kdb.Box(*(units(value, "a LEF coordinate") for value in rect)) for rect in rects]

    width, height = (units(value, "the outline") for value in size)
    if size != OUTLINE:
        failures.add("every", f"the LEF's size is {size[0]:.3f} x {size[1]:.3f} um, section 4 gives "
                     f"{OUTLINE[0]:.3f} x {OUTLINE[1]:.3f} um", "the LEF")
    die = shapes("DIEAREA")
    if die.bbox() != kdb.Box(0, 0, width, height):
        failures.add("every", "the GDS's die area differs from the LEF's outline", f"die area {die.bbox().to_dtype(dbu)}")

    # Array of copies
    pitch = (units(args.pitch_x, "the pitch"), units(args.pitch_y, "the pitch"))
    if pitch[0] < width or pitch[1] < height:
        raise own.CannotRun(f"a pitch of {args.pitch_x} x {args.pitch_y} um overlaps copies of "
                            f"{size[0]} x {size[1]} um")
    array = layout.create_cell(f"{macro_name}_array")
    for column, row in COPIES:
        array.insert(kdb.CellInstArray(macro.cell_index(), kdb.Trans(kdb.Vector(column * pitch[0], row * pitch[1]))))
    copies = []
    for instance in array.each_inst():
        trans = instance.cell_inst.trans
        if trans.rot != 0 or trans.is_mirror():
            raise own.CannotRun("a copy is not placed R0")
        origin = trans.disp
        name = COPIES[(origin.x // pitch[0], origin.y // pitch[1])]
        copies.append((name, trans, kdb.Box(0, 0, width, height).transformed(trans)))
    copies.sort(key=lambda copy: list(COPIES.values()).index(copy[0]))
    report.append(f"copies       {len(copies)} at {args.pitch_x} x {args.pitch_y} um, R0")

    # Supply pins of the LEF by layer, and their shapes in the GDS
    def pin_nets(metal, trans):
        nets = {}
        for net in SUPPLIES:
            for box in rectangles(lef_pins.get(net, {}).get(metal, [])):
                nets[box.transformed(trans)] = net
        return nets

    found_pins = {}

    def gds_pins(metal, trans, copy):
        if (metal, copy) in found_pins:
            return found_pins[(metal, copy)]
        lef = pin_nets(metal, trans)
        pins = {}
        for polygon in shapes(f"{metal}.PIN").transformed(trans).each():
            box = polygon.bbox()
            if not polygon.is_box() or box not in lef:
                failures.add(copy, f"{metal} pin shape that is no supply pin of the LEF", f"{box.to_dtype(dbu)}")
                continue
            pins[box] = lef[box]
        for box in sorted(set(lef) - set(pins), key=lambda box: (box.bottom, box.left)):
            failures.add(copy, f"{metal} supply pin of the LEF with no pin shape in the GDS", f"{box.to_dtype(dbu)}")
        labels = kdb.Texts(macro.begin_shapes_rec(index(f"{metal}.LABEL"))).transformed(trans) \
            if index(f"{metal}.LABEL") is not None else kdb.Texts()
        for label in labels.each():
            point = label.position()
            nets = {net for box, net in pins.items() if box.contains(point)}
            if nets != {label.string}:
                failures.add(copy, f"{metal} label {label.string} on a pin of {'/'.join(sorted(nets)) or 'no supply'}",
                             f"x = {um(point.x)}, y = {um(point.y)}")
        found_pins[(metal, copy)] = dict(sorted(pins.items(), key=lambda item: (item[0].bottom, item[0].left)))
        return found_pins[(metal, copy)]

    # Centres are kept doubled, as the sum of the two edges, so that they
    # stay on the database grid
    def centre(box, vertical):
        return box.left + box.right if vertical else box.bottom + box.top

    def at(doubled, vertical):
        return f"{'x' if vertical else 'y'} = {doubled * dbu / 2:.3f}"

    # Grid of the chip, in the phase of the south-west copy
    grid = 2 * units(GRID, "the grid pitch")
    south_west = copies[0][1]
    lines = {}
    for metal, direction in STRAPS.items():
        pins = gds_pins(metal, south_west, "south-west")
        for net, phase in PHASES[metal].items():
            centres = [centre(box, direction == "vertical") for box, pin_net in pins.items() if pin_net == net]
            if not centres:
                raise own.CannotRun(f"no {net} pins on {metal} in the south-west copy")
            found = min(centres) % grid
            if found != 2 * units(phase, "a strap phase") % grid:
                failures.add("south-west", f"{net} {metal} straps at {found * dbu / 2:.3f} + {GRID} k um, "
                             f"section 4 gives {phase} + {GRID} k", "the grid's phase")
            span = 2 * (pitch[0] + width if direction == "vertical" else pitch[1] + height)
            lines[(metal, net)] = set(range(found, span + 1, grid))
            report.append(f"grid {metal}      {net} at {found * dbu / 2:.3f} + {GRID} k um, "
                          f"{len(lines[(metal, net)])} lines")

    # Straps
    strap_counts = collections.Counter()
    for copy, trans, outline in copies:
        for metal, direction in STRAPS.items():
            pins = gds_pins(metal, trans, copy)
            counts = collections.Counter()
            for polygon in shapes(metal).merged().transformed(trans).each():
                box = polygon.bbox()
                nets = {net for pin, net in pins.items() if box.contains(pin.p1) and box.contains(pin.p2)}
                vertical = direction == "vertical"
                middle = centre(box, vertical)
                across = box.width() if vertical else box.height()
                place = at(middle, vertical)
                if not polygon.is_box() or len(nets) != 1 or across != units(STRAP_WIDTH, "the strap width"):
                    failures.add(copy, f"{metal} shape that is no {STRAP_WIDTH} um strap of one supply pin",
                                 f"{box.to_dtype(dbu)}, pins of {'/'.join(sorted(nets)) or 'no net'}")
                    continue
                net = nets.pop()
                other = next(name for name in SUPPLIES if name != net)
                counts[net] += 1
                if middle not in lines[(metal, net)]:
                    line = f"a {other} line" if middle in lines[(metal, other)] else "no line"
                    failures.add(copy, f"{net} {metal} strap on {line} of the grid", place)
                ends = ((box.bottom - outline.bottom, "south"), (outline.top - box.top, "north")) if vertical \
                    else ((box.left - outline.left, "west"), (outline.right - box.right, "east"))
                for short, edge in ends:
                    if short > 0:
                        failures.add(copy, f"{net} {metal} strap ends {um(short)} um short of the {edge} edge", place)
            for net in SUPPLIES:
                if not counts[net]:
                    failures.add(copy, f"no {net} strap on {metal}", metal)
                strap_counts[metal] += counts[net]
            report.append(f"{copy:12} {metal} straps, VSS {counts['VSS']}, VDD {counts['VDD']}")

    # Rail pins on the west and east edges, against the chip's rows in the
    # phase of the south-west copy
    rail_pitch = 2 * units(RAIL_PITCH, "the rail pitch")
    rail_count = 0
    for copy, trans, outline in copies:
        for metal in RAILS:
            counts = collections.Counter()
            for box, net in gds_pins(metal, trans, copy).items():
                edge = "west" if box.left == outline.left else "east" if box.right == outline.right else None
                place = at(centre(box, False), False)
                if edge is None:
                    failures.add(copy, f"{net} {metal} rail pin off the west and east edges", place)
                    continue
                counts[(edge, net)] += 1
                if (centre(box, False) - 2 * units(RAIL_PHASES[net], "a rail phase")) % rail_pitch:
                    failures.add(copy, f"{net} {metal} rail pin on the {edge} edge off the {net} rows", place)
            for edge in ("west", "east"):
                for net in SUPPLIES:
                    if not counts[(edge, net)]:
                        failures.add(copy, f"no {net} {metal} rail pin on the {edge} edge", metal)
            rail_count += sum(counts.values())
            report.append(f"{copy:12} {metal} rail pins, " + ", ".join(
                f"{edge} {net} {counts[(edge, net)]}" for edge in ("west", "east") for net in SUPPLIES))

    # Shapes outside the outline, and the LEF's blockages over it
    used = [name for name in layers if re.fullmatch(r"M\d+", name) and index(name) is not None
            and not macro.bbox_per_layer(index(name)).empty()]
    for name in used:
        if name not in lef_blockages:
            failures.add("every", f"{name} is drawn in the GDS and not blocked in the LEF", name)
    for copy, trans, outline in copies:
        for layer in layout.layer_indexes():
            box = macro.bbox_per_layer(layer).transformed(trans)
            if not box.empty() and not box.inside(outline):
                failures.add(copy, f"shapes of {layout.get_info(layer)} outside the outline", f"{box.to_dtype(dbu)}")
        for name, rects in lef_blockages.items():
            blocked = kdb.Region()
            for box in rectangles(rects):
                blocked.insert(box.transformed(trans))
            uncovered = kdb.Region(outline) - blocked
            if not uncovered.is_empty():
                failures.add(copy, "a blockage of the LEF leaves part of the outline open",
                             f"{name}, {uncovered.area() * dbu * dbu:.3f} um2 in {uncovered.bbox().to_dtype(dbu)}")
    report.append(f"blockages    {len(lef_blockages)} layers of the LEF, {', '.join(lef_blockages)}")

    lines_out = failures.lines()
    (out / "array.rpt").write_text("\n".join(report + [f"fail: {line}" for line in lines_out]) + "\n")
    figures = (f"{len(copies)} copies at {args.pitch_x} x {args.pitch_y} um, "
               + ", ".join(f"{strap_counts[metal]} {metal} straps" for metal in STRAPS)
               + f", {rail_count} rail pins, {len(lef_blockages)} blocked layers in the LEF")
    return lines_out, figures


def expired(signum, frame):
    raise own.CannotRun(f"timed out after {args.timeout} s")


signal.signal(signal.SIGALRM, expired)
signal.alarm(args.timeout)
own.main("array", body)
