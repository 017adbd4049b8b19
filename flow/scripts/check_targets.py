# ============================================================================
# check_targets.py: placed design against floorplan and scan targets
# ============================================================================
# Run as: CHECK_LEVEL=tfu_lane CHECK_ODB=build/tfu_lane/6_place.odb \
#         openroad -python -no_splash -exit flow/scripts/check_targets.py

import os
import pathlib
import re
import sys

import odb

LEVEL = os.environ.get("CHECK_LEVEL", "")
ODB   = os.environ.get("CHECK_ODB", "")
START = os.environ.get("CHECK_START_ODB", "")

TILE_UTILIZATION  = 58.0
UTILIZATION_SLACK = 1.0
TILE_LAYERS       = "M2-M6"
TOP_LAYERS        = "M2-M7"
SIDE_LAYERS       = {"M4", "M6"}
NORTH_LAYERS      = {"M5", "M7"}
MAX_CHAIN         = 1200
MAX_CHANNEL_UM    = 10.0
TOP_RATIO         = (1.7, 2.3)
MID_TOLERANCE     = 0.10
TILE_CHAINS       = 3
TOP_CHAINS        = 8

failures = []
passes = []


def check(ok, what):
    (passes if ok else failures).append(what)


def um(value):
    return value / units


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if LEVEL not in ("tfu_lane", "matsu_tfu") or not pathlib.Path(ODB).is_file():
    print(f"CHECK FAIL cannot run: level '{LEVEL}', database '{ODB}'")
    sys.exit(1)

db = odb.dbDatabase.create()
odb.read_db(db, ODB)
block = db.getChip().getBlock()
units = db.getTech().getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# ----------------------------------------------------------------------------
# Pins and their sides
# ----------------------------------------------------------------------------


def pin_boxes(name):
    term = block.findBTerm(name)
    if term is None:
        return []
    return [box for pin in term.getBPins() for box in pin.getBoxes()]


def side_of(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def expected_side(name):
    if re.match(r"(tex_|op_)", name):
        return "west"
    if name.startswith("res_"):
        return "east"
    return "north"


terms = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
check(len(terms) > 0, "signal pins present")
for term in terms:
    boxes = pin_boxes(term.getName())
    if not boxes:
        check(False, f"pin {term.getName()} is placed")
        continue
    box = boxes[0]
    side = side_of(box)
    want = expected_side(term.getName())
    layer = box.getTechLayer().getName()
    layers = NORTH_LAYERS if want == "north" else SIDE_LAYERS
    if LEVEL == "tfu_lane" and want == "north":
        layers = {"M5"}
    check(side == want, f"pin {term.getName()} on the {want} edge (found {side})")
    check(layer in layers, f"pin {term.getName()} on {sorted(layers)} (found {layer})")

clk = pin_boxes("clk")
if clk:
    middle = (clk[0].xMin() + clk[0].xMax()) / 2
    if LEVEL == "tfu_lane":
        centre = (die.xMin() + die.xMax()) / 2
        check(abs(middle - centre) <= 0.05 * die.dx(), "clk at the middle of the north edge")

# ----------------------------------------------------------------------------
# Routing layers set by the flow
# ----------------------------------------------------------------------------

scripts = pathlib.Path(__file__).parent
prefix = "tile_" if LEVEL == "tfu_lane" else "top_"
want_layers = TILE_LAYERS if LEVEL == "tfu_lane" else TOP_LAYERS
settings = [match.group(1) for path in sorted(scripts.glob(prefix + "*.tcl"))
            for match in re.finditer(r"set_routing_layers\s+-signal\s+(\S+)", path.read_text())]
check(settings != [], f"the {prefix}* scripts set the signal routing layers")
check(all(layers == want_layers for layers in settings), f"signal routing layers {want_layers} (found {settings})")

# ----------------------------------------------------------------------------
# Utilization of the tile
# ----------------------------------------------------------------------------

# The target is the tile's start, so it is judged on the placed tile
# (CHECK_START_ODB) when the database is a later one. The tree and timing
# repair add some four points after placement. The target holds for the
# logic alone, and spares, taps and tie cells are counted beside it.
SPARE = re.compile(r"(^|/)spare_")


def utilization(tile):
    logic = 0
    total = 0
    for inst in tile.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() in ("CORE_SPACER",):
            continue
        area = master.getWidth() * master.getHeight()
        total += area
        if not (SPARE.search(inst.getName()) or re.match(r"(TAPCELL|TIE)", master.getName())):
            logic += area
    area = tile.getCoreArea().dx() * tile.getCoreArea().dy()
    return 100.0 * logic / area, 100.0 * total / area


if LEVEL == "tfu_lane":
    start_block = block
    if START:
        if not pathlib.Path(START).is_file():
            print(f"CHECK FAIL cannot run: start database '{START}'")
            sys.exit(1)
        start_db = odb.dbDatabase.create()
        odb.read_db(start_db, START)
        start_block = start_db.getChip().getBlock()
    logic, total = utilization(start_block)
    what = (f"tile utilization of the logic {logic:.1f}% against {TILE_UTILIZATION}% within {UTILIZATION_SLACK} "
            f"point, {pathlib.Path(START or ODB).name} ({total:.1f}% with spares, taps and ties")
    if START:
        what += ", %.1f%% and %.1f%% in %s" % (*utilization(block), pathlib.Path(ODB).name)
    check(abs(logic - TILE_UTILIZATION) <= UTILIZATION_SLACK, what + ")")

# ----------------------------------------------------------------------------
# Tiles in the top: orientation, order, channels, lane spans
# ----------------------------------------------------------------------------


def lane_of(inst):
    match = re.search(r"g_lane\\?\[(\d+)\\?\]", inst.getName())
    return int(match.group(1)) if match else None


if LEVEL == "matsu_tfu":
    ratio = die.dy() / die.dx()
    check(TOP_RATIO[0] <= ratio <= TOP_RATIO[1], f"outline height/width {ratio:.2f} within {TOP_RATIO}")

    tiles = {lane_of(inst): inst for inst in block.getInsts() if inst.getMaster().getName() == "tfu_lane"}
    check(sorted(tiles) == list(range(16)), f"16 tfu_lane instances, lanes 0 to 15 (found {sorted(tiles)})")
    for lane, inst in sorted(tiles.items()):
        check(inst.getOrient() == "R0", f"lane {lane} tile in R0 (found {inst.getOrient()})")
        check(inst.isFixed(), f"lane {lane} tile fixed")
    boxes = {lane: inst.getBBox() for lane, inst in tiles.items()}
    for lane in range(15):
        if lane in boxes and lane + 1 in boxes:
            upper, lower = boxes[lane], boxes[lane + 1]
            channel = um(upper.yMin() - lower.yMax())
            check(0 < channel <= MAX_CHANNEL_UM, f"channel below lane {lane} of {channel:.2f} um within (0, {MAX_CHANNEL_UM}]")

    def in_span(pin, lane):
        box = pin_boxes(pin)
        if not box or lane not in boxes:
            return False
        middle = (box[0].yMin() + box[0].yMax()) / 2
        return boxes[lane].yMin() <= middle <= boxes[lane].yMax()

    for lane in range(16):
        sample, slot = divmod(lane, 4)
        texel = 4 * sample + slot
        bits = [f"tex_texel[{64 * texel + bit}]" for bit in range(64)]
        results = [f"res_data[{32 * lane + bit}]" for bit in range(32)]
        check(all(in_span(pin, lane) for pin in bits), f"texel {texel} pins in the span of lane {lane}")
        check(all(in_span(pin, lane) for pin in results), f"res_data of lane {lane} in its span")
        west = {pin_boxes(pin)[0].getTechLayer().getName() for pin in bits if pin_boxes(pin)}
        east = {pin_boxes(pin)[0].getTechLayer().getName() for pin in results if pin_boxes(pin)}
        check(len(west | east) == 1, f"lane {lane} west and east pins on one layer (found {sorted(west | east)})")
    middle = (die.yMin() + die.yMax()) / 2
    for name in ("tex_valid", "tex_ready", "res_valid", "res_ready"):
        box = pin_boxes(name)
        if box:
            y = (box[0].yMin() + box[0].yMax()) / 2
            check(abs(y - middle) <= MID_TOLERANCE * die.dy(), f"{name} at mid-height")
        else:
            check(False, f"{name} placed")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


REPEATERS = ("BUF", "INV", "HB")


def next_flop(net, depth):
    """The scan flop whose SI the net reaches directly or through up to depth repeaters."""
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI" and is_scan_flop(iterm.getInst()):
            return iterm.getInst()
    if depth == 0:
        return None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith(REPEATERS):
            out = [it for it in inst.getITerms() if it.isOutputSignal()][0].getNet()
            found = next_flop(out, depth - 1) if out is not None else None
            if found is not None:
                return found
    return None


def ports_behind(net, depth):
    """Output ports on the net or behind up to depth repeaters."""
    ports = [term.getName() for term in net.getBTerms() if term.getIoType() == "OUTPUT"]
    if depth == 0:
        return ports
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith(REPEATERS):
            out = [it for it in inst.getITerms() if it.isOutputSignal()][0].getNet()
            if out is not None:
                ports += ports_behind(out, depth - 1)
    return ports


def follow(net, seen):
    """Flops of one chain from its scan_in net, and the ports that it ends on."""
    flops = []
    while net is not None:
        flop = next_flop(net, 6)
        if flop is None:
            return flops, ports_behind(net, 6)
        if flop.getName() in seen:
            return flops, ["loop"]
        seen.add(flop.getName())
        flops.append(flop)
        net = flop.findITerm("QN").getNet()
    return flops, []


flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
plain = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL"))]
check(len(flops) > 0, f"scan flops present ({len(flops)})")
check(plain == [], f"no flop without scan ({len(plain)} found)")

seen = set()
chains = 0
for term in sorted(block.getBTerms(), key=lambda term: term.getName()):
    if not term.getName().startswith("scan_in"):
        continue
    chain, ends = follow(term.getNet(), seen)
    if not chain:
        continue
    chains += 1
    check(len(chain) <= MAX_CHAIN, f"chain from {term.getName()}: {len(chain)} flops at most {MAX_CHAIN}")
    outs = [end for end in ends if end.startswith("scan_out")]
    check(len(outs) == 1, f"chain from {term.getName()} ends on one scan_out port (found {ends})")
expected = TILE_CHAINS if LEVEL == "tfu_lane" else TOP_CHAINS
check(chains == expected, f"{expected} chains (found {chains})")
check(len(seen) == len(flops), f"every scan flop in a chain ({len(seen)} of {len(flops)})")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

for line in failures:
    print(f"FAIL  {line}")
print(f"{LEVEL}: {len(passes)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
