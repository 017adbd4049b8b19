# ============================================================================
# spares.py: spare cell clusters of both levels
# ============================================================================

import argparse
import json
import pathlib
import re

import own

LEVELS = ("tfu_lane", "matsu_tfu")
READER = pathlib.Path(__file__).with_name("spares_db.py")

# ----------------------------------------------------------------------------
# Spare table
# ----------------------------------------------------------------------------
# From the specification's spare table: clusters by region kind and cells
# by function, for the tile and the top. None stands for a figure that the
# table does not give yet, and the level then cannot be checked.

CLUSTERS = {
    #              tfu_lane  matsu_tfu
    "core":       (11,       0),
    "fence":      (0,        26),
    "north_band": (0,        7),
    "west_strip": (0,        0),
    "east_strip": (0,        12),
    "channel":    (0,        49),
}
CELLS = {
    #              tfu_lane  matsu_tfu
    "inv_small":  (11,       94),
    "inv_large":  (11,       94),
    "buf_small":  (11,       94),
    "buf_large":  (11,       94),
    "nand2":      (11,       33),
    "nor2":       (11,       33),
    "aoi21":      (11,       33),
    "oai21":      (11,       33),
    "xor2":       (11,       33),
    "xnor2":      (11,       33),
    "select":     (11,       33),
    "select_inv": (11,       33),
    "flop":       (11,       33),
}

# ----------------------------------------------------------------------------
# Bad databases for the probe
# ----------------------------------------------------------------------------
# One copy loses the first cluster with a nand2, the other has the input A
# of that nand2 cut from its tie net.

BREAK = r"""
import odb, re, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
names = sorted(inst.getName() for inst in block.getInsts() if re.search(r"(^|/)spare_\w*_nand2$", inst.getName()))
if not names:
    print("STOP no spare nand2 found")
    sys.exit(2)
cluster = names[0][:-len("_nand2")]
if sys.argv[2] == "cluster":
    doomed = [inst for inst in block.getInsts() if inst.getName().startswith(cluster + "_")]
    for inst in doomed:
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                iterm.getNet().setDoNotTouch(False)
    for inst in doomed:
        odb.dbInst.destroy(inst)
    print(f"BROKE cluster {cluster} {len(doomed)}")
else:
    gate = block.findInst(names[0])
    gate.setDoNotTouch(False)
    gate.findITerm("A").getNet().setDoNotTouch(False)
    gate.findITerm("A").disconnect()
    print(f"BROKE input {names[0]}/A")
odb.write_db(db, sys.argv[3])
"""

parser = argparse.ArgumentParser()
parser.add_argument("--tile-odb", required=True)
parser.add_argument("--top-odb", required=True)
parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
parser.add_argument("--probe", action="store_true", help="expect the check to fail on two broken copies")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()
out = pathlib.Path(args.out)


def openroad(script, log, arguments):
    """The scripts end with STOP and a reason where they cannot go on"""
    try:
        return own.run(["openroad", "-python", "-no_splash", "-exit", str(script), *arguments], log, args.timeout)
    except own.CannotRun as error:
        text = pathlib.Path(log).read_text(errors="replace") if pathlib.Path(log).is_file() else ""
        stop = re.search(r"^STOP (.*)$", text, re.M)
        raise own.CannotRun(stop.group(1) if stop else str(error))


def table(level):
    index = LEVELS.index(level)
    clusters = {kind: counts[index] for kind, counts in CLUSTERS.items()}
    cells = {function: counts[index] for function, counts in CELLS.items()}
    return clusters, cells


def check_level(level, database, work):
    """Failures and figures of one level's database"""
    own.need(database)
    work.mkdir(parents=True, exist_ok=True)
    result_path = work / f"spares_{level}.json"
    result_path.unlink(missing_ok=True)
    openroad(READER, work / f"spares_{level}.log", [level, database, result_path])
    if not result_path.is_file():
        raise own.CannotRun(f"no result from {READER.name} for {level}, see {work / f'spares_{level}.log'}")
    result = json.loads(result_path.read_text())
    if result["unparsed"]:
        raise own.CannotRun(f"{level}: unparsed spare names, first {', '.join(result['unparsed'][:5])}")

    # Regions
    lines = [f"  {level:<9} {'spares':<36} {'region':<20} {'clusters':>8} {'cells':>6} {'area_um2':>9}"]
    for prefix, entry in sorted(result["regions"].items()):
        lines.append(f"  {level:<9} {prefix:<36} {entry['region']:<20} {entry['clusters']:>8} "
                     f"{entry['cells']:>6} {entry['area']:>9.2f}")
    lines.append(f"  {level:<9} clusters " + " ".join(f"{kind} {count}" for kind, count in sorted(result["clusters"].items())))
    lines.append(f"  {level:<9} cells    " + " ".join(f"{function} {result['functions'].get(function, 0)}"
                                                     for function in CELLS))
    worst = []
    for function in CELLS:
        if function in result["worst"]:
            distance, name, region = result["worst"][function]
            worst.append(f"{function} {'none' if distance is None else f'{distance:.2f}'}")
            lines.append(f"  {level:<9} worst {function:<10} {'none' if distance is None else f'{distance:6.2f} um'}"
                         f"  {name} ({region})")
    print("\n".join(lines))

    # A level without counts is still read through, and its other failures
    # are shown before it stops.
    clusters, cells = table(level)
    failures = [f"{level}: {line}" for line in result["failures"]]
    if None in clusters.values() or None in cells.values():
        for line in failures:
            print(f"  fail: {line}")
        raise own.CannotRun(f"the spare table gives no counts for {level} yet ({len(failures)} other failures)")
    for kind in sorted(set(clusters) | set(result["clusters"])):
        found, want = result["clusters"].get(kind, 0), clusters.get(kind, 0)
        if found != want:
            failures.append(f"{level}: {found} clusters of {kind}, the table gives {want}")
    for function in sorted(set(cells) | set(result["functions"])):
        found, want = result["functions"].get(function, 0), cells.get(function, 0)
        if found != want:
            failures.append(f"{level}: {found} {function} cells, the table gives {want}")

    total_clusters = sum(result["clusters"].values())
    total_cells = sum(entry["cells"] for entry in result["regions"].values())
    share = 100.0 * result["spare_area"] / result["cell_area"]
    flops = ", ".join(f"{count} {master}" for master, count in sorted(result["flop_masters"].items()))
    figure = (f"{level} {total_clusters} clusters, {total_cells} cells, {result['spare_area']:.1f} um2 "
              f"({share:.2f}% of {result['cell_area']:.0f} um2), flops {flops or 'none'}, "
              f"worst distance um {' '.join(worst)}")
    return failures, figure


def body():
    databases = dict(zip(LEVELS, (args.tile_odb, args.top_odb)))
    failures = []
    figures = []
    for level in args.levels:
        level_failures, figure = check_level(level, databases[level], out)
        failures += level_failures
        figures.append(figure)
    return failures, "; ".join(figures)


def probe():
    """The check must fail on each broken copy, for the fault put in"""
    databases = dict(zip(LEVELS, (args.tile_odb, args.top_odb)))
    work = out / "probe"
    work.mkdir(parents=True, exist_ok=True)
    script = work / "break.py"
    script.write_text(BREAK)
    failures = []
    figures = []
    for level in args.levels:
        own.need(databases[level])
        for fault in ("cluster", "input"):
            broken = work / f"{level}_{fault}.odb"
            text = openroad(script, work / f"break_{level}_{fault}.log", [databases[level], fault, broken])
            made = re.search(r"^BROKE (\w+) (\S+)", text, re.M)
            if not made:
                raise own.CannotRun(f"no fault put into {broken}")
            found, _ = check_level(level, str(broken), work / f"{level}_{fault}")
            expected = (rf"{level}: \d+ clusters of \w+, the table gives" if fault == "cluster"
                        else rf"{level}: {re.escape(made.group(2))} not on a tie cell: floating")
            if any(re.match(expected, line) for line in found):
                figures.append(f"{level} {fault} {made.group(2)} failed ({len(found)} failures)")
            else:
                failures.append(f"{level}: the check did not fail as expected on {made.group(2)} "
                                f"({len(found)} other failures)")
    return failures, "; ".join(figures)


own.main("spares_probe" if args.probe else "spares", probe if args.probe else body)
