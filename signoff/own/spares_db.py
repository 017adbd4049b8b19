# ============================================================================
# spares_db.py: spare cells of one level from its database
# ============================================================================
# Run as: openroad -python -no_splash -exit spares_db.py LEVEL ODB OUT.json

import json
import re
import sys

import odb

FULL_MIX = {
    "inv_small":  "INVx1_ASAP7_75t_L",
    "inv_large":  "INVx4_ASAP7_75t_L",
    "buf_small":  "BUFx2_ASAP7_75t_L",
    "buf_large":  "BUFx4_ASAP7_75t_L",
    "nand2":      "NAND2x1_ASAP7_75t_L",
    "nor2":       "NOR2x1_ASAP7_75t_L",
    "aoi21":      "AOI21x1_ASAP7_75t_L",
    "oai21":      "OAI21x1_ASAP7_75t_L",
    "xor2":       "XOR2x1_ASAP7_75t_L",
    "xnor2":      "XNOR2x1_ASAP7_75t_L",
    "select":     "AO22x1_ASAP7_75t_L",
    "select_inv": "INVx1_ASAP7_75t_L",
    "flop":       "SDFHx1_ASAP7_75t_L",
}
BUFFER_MIX = {function: FULL_MIX[function] for function in ("inv_small", "inv_large", "buf_small", "buf_large")}
TIE_CELL   = "TIELOx1_ASAP7_75t_L"
REACH_UM   = 25.0
MAX_DEPTH  = 200

# Placement may size the flop up and swap its flavour, never the gates
FLOP_CELL  = re.compile(r"SDFH\w*_ASAP7_75t_(L|SL)")
TIE        = re.compile(r"TIE(LO|HI)")
PHYSICAL   = re.compile(r"(TAPCELL|FILLER|DECAP)")
BUFFER     = re.compile(r"(BUF|HB)")
INVERTER   = re.compile(r"(INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")
SCAN_FLOP  = re.compile(r"SDF")

# Fences of these units take aclk, all others clk
ACLK_UNITS = {"u_axi_sampler_table"}

SPARE = re.compile(r"(^|/)spare_")
FUNCTIONS = "|".join(sorted(FULL_MIX, key=len, reverse=True))
SPARE_NAME = re.compile(r"(?:(?P<unit>[^/]+)/)?(?:spare(?:_(?P<place>north_band|west_strip|east_strip|channel_\d+))?)"
                        rf"_(?P<cluster>\d+)_(?P<function>{FUNCTIONS})(?P<tie>_tie)?")

FULL_REGIONS = {"core", "fence", "north_band", "west_strip"}

level, path, out = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
reach = round(REACH_UM * units)

failures = []


def um(value):
    return value / units


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def inside(box, outer):
    return (outer.xMin() <= box.xMin() and box.xMax() <= outer.xMax()
            and outer.yMin() <= box.yMin() and box.yMax() <= outer.yMax())


def unit_of(name):
    return name.split("/", 1)[0] if "/" in name else ""


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# A region is (kind, name). The tile has its core alone. The top has its
# fences, named as in the database, and the band, strips and channels found
# from the tiles' placement as the flow finds them. A cell in a group
# belongs to its fence wherever it stands.

core = block.getCoreArea()
fences = {}
fence_of_unit = {}
tiles = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

if level == "matsu_tfu":
    if not tiles:
        print("STOP no tiles in the top")
        sys.exit(2)
    west = min(tile.getBBox().xMin() for tile in tiles)
    east = max(tile.getBBox().xMax() for tile in tiles)
    top = max(tile.getBBox().yMax() for tile in tiles)

    for region in block.getRegions():
        group = block.findGroup(region.getName())
        if group is None:
            continue
        # Tie cells made after placement join the fence where they stand,
        # whatever their unit, so the fence's unit is that of most members.
        members = {}
        for inst in group.getInsts():
            unit = unit_of(inst.getName())
            if unit:
                members[unit] = members.get(unit, 0) + 1
        if not members:
            print(f"STOP fence {region.getName()} holds no cell of a unit")
            sys.exit(2)
        unit = max(sorted(members), key=members.get)
        if unit in fence_of_unit:
            print(f"STOP fences {fence_of_unit[unit]} and {region.getName()} both hold most of {unit}")
            sys.exit(2)
        fences[group.getName()] = (region, list(region.getBoundaries()))
        fence_of_unit[unit] = group.getName()

    # Channels as the flow numbers them: between each tile and the next to
    # the south, then below the southmost, leaving out those under 0.5 um
    ordered = sorted(tiles, key=lambda tile: -tile.getBBox().yMax())
    edges = [top] + [value for tile in ordered for value in (tile.getBBox().yMax(), tile.getBBox().yMin())] + [core.yMin()]
    channels = []
    for upper, lower in zip(edges[2::2], edges[3::2]):
        if um(upper - lower) >= 0.5:
            channels.append((lower, upper))


def geometric_region(inst):
    x, y = centre(inst)
    if y > top:
        return ("north_band", "north_band")
    if x < west:
        return ("west_strip", "west_strip")
    if x > east:
        return ("east_strip", "east_strip")
    for number, (lower, upper) in enumerate(channels):
        if lower <= y <= upper:
            return ("channel", f"channel_{number}")
    return ("channel", "channels")


def region_of(inst):
    if level == "tfu_lane":
        return ("core", "core")
    group = inst.getGroup()
    if group is not None and group.getName() in fences:
        return ("fence", group.getName())
    return geometric_region(inst)


def mix_of(kind):
    return FULL_MIX if kind in FULL_REGIONS else BUFFER_MIX


# ----------------------------------------------------------------------------
# Spares by name
# ----------------------------------------------------------------------------

unparsed = []
clusters = {}
spares = []
for inst in block.getInsts():
    name = inst.getName()
    if not SPARE.search(name):
        continue
    match = SPARE_NAME.fullmatch(name)
    fits = match is not None and (
        (level == "tfu_lane" and not match["unit"] and not match["place"]) or
        (level == "matsu_tfu" and bool(match["unit"]) != bool(match["place"])))
    if not fits:
        unparsed.append(name)
        continue
    if level == "tfu_lane":
        home = ("core", "core")
    elif match["unit"]:
        if match["unit"] not in fence_of_unit:
            failures.append(f"{name}: no fence holds unit {match['unit']}")
            continue
        home = ("fence", fence_of_unit[match["unit"]])
    else:
        place = match["place"]
        home = ("channel", place) if place.startswith("channel_") else (place, place)
    prefix = name[:match.start("cluster") - 1]
    key = (prefix, int(match["cluster"]))
    role = "tie" if match["tie"] else "cell"
    cluster = clusters.setdefault(key, {"home": home, "cells": {}})
    cluster["cells"].setdefault(match["function"], {})[role] = inst
    spares.append((inst, prefix, match["function"], role, home))

if not spares:
    print("STOP no spare cells found")
    sys.exit(2)

# ----------------------------------------------------------------------------
# Clusters and cells
# ----------------------------------------------------------------------------

flop_masters = {}
for (prefix, number), cluster in sorted(clusters.items()):
    label = f"{prefix}_{number}"
    mix = mix_of(cluster["home"][0])
    found = set(cluster["cells"])
    if found != set(mix):
        missing = sorted(set(mix) - found)
        extra = sorted(found - set(mix))
        failures.append(f"cluster {label}: missing {missing or 'none'}, not of its mix {extra or 'none'}")
    for function, roles in sorted(cluster["cells"].items()):
        for role in ("cell", "tie"):
            if role not in roles:
                failures.append(f"cluster {label}: {function} has no {'tie cell' if role == 'tie' else 'cell'}")
        if "tie" in roles and roles["tie"].getMaster().getName() != TIE_CELL:
            failures.append(f"{roles['tie'].getName()} is a {roles['tie'].getMaster().getName()}, not {TIE_CELL}")
        if "cell" in roles:
            master = roles["cell"].getMaster().getName()
            if function == "flop":
                flop_masters[master] = flop_masters.get(master, 0) + 1
                if not FLOP_CELL.fullmatch(master):
                    failures.append(f"{roles['cell'].getName()} is a {master}, not a scan flop of the kit's L or SL cells")
            elif master != FULL_MIX[function]:
                failures.append(f"{roles['cell'].getName()} is a {master}, not {FULL_MIX[function]}")

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------


def drivers(net):
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    pins = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return ports, pins


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def tied(iterm):
    """None if the pin's net is driven by one tie cell alone, else why not"""
    net = iterm.getNet()
    if net is None:
        return "floating"
    ports, pins = drivers(net)
    if len(ports) + len(pins) != 1:
        return f"net {net.getName()} has {len(ports) + len(pins)} drivers"
    if ports:
        return f"net {net.getName()} is driven by port {ports[0].getName()}"
    master = pins[0].getInst().getMaster().getName()
    if not TIE.match(master):
        return f"net {net.getName()} is driven by {pins[0].getInst().getName()} ({master})"
    return None


def trace_back(iterm, allow_inverters, accept):
    """Walks from an input pin back through buffers (and inverters where
    allowed) until accept(port or pin) says yes. Returns None or why not."""
    inversions = 0
    for _ in range(MAX_DEPTH):
        net = iterm.getNet()
        if net is None:
            return "floating"
        ports, pins = drivers(net)
        if len(ports) + len(pins) != 1:
            return f"net {net.getName()} has {len(ports) + len(pins)} drivers"
        source = ports[0] if ports else pins[0]
        verdict = accept(source)
        if verdict is True:
            return "reached through an odd number of inverters" if inversions % 2 else None
        if verdict:
            return verdict
        inst = source.getInst()
        master = inst.getMaster().getName()
        if BUFFER.match(master) or (allow_inverters and INVERTER.match(master)):
            inversions += bool(INVERTER.match(master))
            iterm = single_input(inst)
            if iterm is None:
                return f"{inst.getName()} ({master}) has more than one input"
            continue
        return f"driven by {inst.getName()} ({master})"
    return f"more than {MAX_DEPTH} cells deep"


def port_named(pattern):
    def accept(source):
        if isinstance(source, odb.dbBTerm):
            return True if re.fullmatch(pattern, source.getName()) else f"reaches port {source.getName()}"
        master = source.getInst().getMaster().getName()
        if CLOCK_GATE.match(master):
            return f"behind clock gate {source.getInst().getName()} ({master})"
        return False
    return accept


def scan_source(source):
    if isinstance(source, odb.dbBTerm):
        return True if re.fullmatch(r"scan_in\[\d+\]", source.getName()) else f"reaches port {source.getName()}"
    if SCAN_FLOP.match(source.getInst().getMaster().getName()) and source.getMTerm().getName() in ("QN", "Q"):
        return True
    return False


def scan_loaded(iterm):
    """True if the pin reaches a flop's SI or a scan_out port through buffers"""
    nets = [iterm.getNet()]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen or len(seen) > MAX_DEPTH:
            continue
        seen.add(net.getName())
        if any(re.fullmatch(r"scan_out\[\d+\]", bterm.getName()) for bterm in net.getBTerms()):
            return True
        for load in net.getITerms():
            if not load.isInputSignal():
                continue
            inst = load.getInst()
            master = inst.getMaster().getName()
            if SCAN_FLOP.match(master) and load.getMTerm().getName() == "SI":
                return True
            if BUFFER.match(master) or INVERTER.match(master):
                nets += [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal()]
    return False


for inst, prefix, function, role, home in spares:
    if role != "cell":
        continue
    name = inst.getName()
    if function != "flop":
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                why = tied(iterm)
                if why:
                    failures.append(f"{name}/{iterm.getMTerm().getName()} not on a tie cell: {why}")
            elif iterm.isOutputSignal() and iterm.getNet() is not None:
                net = iterm.getNet()
                others = [pin for pin in net.getITerms() if pin.getId() != iterm.getId()]
                if others or net.getBTerms():
                    failures.append(f"{name}/{iterm.getMTerm().getName()} is loaded "
                                    f"({len(others)} pins, {len(net.getBTerms())} ports on {net.getName()})")
        continue

    pins = {iterm.getMTerm().getName(): iterm for iterm in inst.getITerms()}
    if not {"D", "CLK", "SE", "SI", "QN"} <= set(pins):
        failures.append(f"{name} lacks a pin of D, CLK, SE, SI and QN")
        continue
    clock = "aclk" if unit_of(name) in ACLK_UNITS else "clk"
    checks = (("D", tied(pins["D"])),
              ("CLK", trace_back(pins["CLK"], True, port_named(clock))),
              ("SE", trace_back(pins["SE"], True, port_named("scan_en"))),
              ("SI", trace_back(pins["SI"], True, scan_source)))
    for pin, why in checks:
        if why:
            want = {"D": "a tie cell", "CLK": f"port {clock}", "SE": "port scan_en", "SI": "a scan flop or scan_in"}[pin]
            failures.append(f"{name}/{pin} not from {want}: {why}")
    if not scan_loaded(pins["QN"]):
        failures.append(f"{name}/QN reaches no flop's SI and no scan_out")

# ----------------------------------------------------------------------------
# Placement in the region
# ----------------------------------------------------------------------------

for inst, prefix, function, role, home in spares:
    name = inst.getName()
    box = inst.getBBox()
    if not inst.isPlaced():
        failures.append(f"{name} is not placed")
        continue
    if level == "tfu_lane":
        if not inside(box, core):
            failures.append(f"{name} lies outside the core")
        continue
    kind, region = home
    group = inst.getGroup()
    if kind == "fence":
        if group is None or group.getName() != region:
            failures.append(f"{name} is not in fence {region} (group {group.getName() if group else 'none'})")
        elif not any(inside(box, boundary) for boundary in fences[region][1]):
            failures.append(f"{name} lies outside the box of fence {region}")
        continue
    if group is not None:
        failures.append(f"{name} is in fence {group.getName()}, not in {region}")
        continue
    found = geometric_region(inst)
    if found[1] != region:
        x, y = centre(inst)
        failures.append(f"{name} at ({um(x):.3f}, {um(y):.3f}) um lies in {found[1]}, not in {region}")

# ----------------------------------------------------------------------------
# Reach of every cell
# ----------------------------------------------------------------------------
# Spares of each function go into buckets of the reach's size, so that a
# cell looks in its own and the eight around it. A cell with none there is
# beyond the reach, and only then is every spare of the function measured.

points = {}
for inst, prefix, function, role, home in spares:
    if role == "cell":
        points.setdefault(function, []).append(centre(inst))
buckets = {}
for function, places in points.items():
    for x, y in places:
        buckets.setdefault((function, x // reach, y // reach), []).append((x, y))


def nearest(function, x, y):
    column, row = x // reach, y // reach
    best = None
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for u, v in buckets.get((function, column + dx, row + dy), ()):
                distance = abs(u - x) + abs(v - y)
                best = distance if best is None or distance < best else best
    if best is None or best > reach:
        best = min((abs(u - x) + abs(v - y) for u, v in points.get(function, ())), default=None)
    return best


worst = {}
beyond = {}
covered = {}
cell_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or PHYSICAL.match(master.getName()):
        continue
    cell_area += master.getWidth() * master.getHeight()
    if SPARE.search(inst.getName()):
        continue
    kind, region = region_of(inst)
    covered[region] = covered.get(region, 0) + 1
    x, y = centre(inst)
    for function in mix_of(kind):
        distance = nearest(function, x, y)
        if distance is None:
            distance = float("inf")
        if function not in worst or distance > worst[function][0]:
            worst[function] = (distance, inst.getName(), region)
        if distance > reach:
            entry = beyond.setdefault((region, function), [0, distance, inst.getName()])
            entry[0] += 1
            if distance > entry[1]:
                entry[1:] = [distance, inst.getName()]

for (region, function), (count, distance, name) in sorted(beyond.items()):
    far = "no spare" if distance == float("inf") else f"{um(distance):.2f} um"
    failures.append(f"{count} cells of {region} farther than {REACH_UM:g} um from any {function} spare, worst {name} ({far})")

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

regions = {}
functions = {}
kinds = {}
spare_area = 0
for inst, prefix, function, role, home in spares:
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    spare_area += area
    entry = regions.setdefault(prefix, {"region": home[1], "kind": home[0], "clusters": set(), "cells": 0, "area": 0.0})
    entry["clusters"].add(SPARE_NAME.fullmatch(inst.getName())["cluster"])
    entry["cells"] += 1
    entry["area"] += area / units / units
    if role == "cell":
        functions[function] = functions.get(function, 0) + 1
for prefix, entry in regions.items():
    entry["clusters"] = len(entry["clusters"])
    kinds[entry["kind"]] = kinds.get(entry["kind"], 0) + entry["clusters"]

result = {
    "level": level,
    "unparsed": sorted(unparsed),
    "failures": failures,
    "regions": regions,
    "clusters": kinds,
    "functions": functions,
    "flop_masters": flop_masters,
    "spare_area": spare_area / units / units,
    "cell_area": cell_area / units / units,
    "covered": covered,
    "worst": {function: [None if distance == float("inf") else um(distance), name, region]
              for function, (distance, name, region) in worst.items()},
}
with open(out, "w") as stream:
    json.dump(result, stream, indent=1, sort_keys=True)
print(f"DONE {len(spares)} spare cells, {len(failures)} failures")
