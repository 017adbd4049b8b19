# ============================================================================
# outline.py: floorplan targets of both levels on their databases
# ============================================================================

import argparse
import pathlib
import re

import own

LEVELS = ("tfu_lane", "matsu_tfu")

# The outline figure is read by a short script inside openroad
DIE_SIZE = """
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
die = db.getChip().getBlock().getDieArea()
units = db.getTech().getDbUnitsPerMicron()
print(f"DIE {die.dx() / units:.3f} {die.dy() / units:.3f}")
"""

parser = argparse.ArgumentParser()
parser.add_argument("--tile-odb", required=True)
parser.add_argument("--top-odb", required=True)
parser.add_argument("--tile-start-odb", required=True, help="the placed tile, for its start utilization")
parser.add_argument("--targets", required=True, help="the floorplan target check")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()
out = pathlib.Path(args.out)


def openroad(script, log, env=None, arguments=()):
    return own.run(["openroad", "-python", "-no_splash", "-exit", str(script), *arguments], log, args.timeout, env=env)


def body():
    own.need(args.tile_odb, args.top_odb, args.tile_start_odb, args.targets)
    out.mkdir(parents=True, exist_ok=True)
    size_script = out / "die_size.py"
    size_script.write_text(DIE_SIZE)

    failures = []
    figures = []
    for level, database in zip(LEVELS, (args.tile_odb, args.top_odb)):
        # The target check exits with 1 on a missed target as on a crash, so
        # only its closing line tells them apart.
        log = out / f"outline_{level}.log"
        try:
            text = openroad(args.targets, log, env={"CHECK_LEVEL": level, "CHECK_ODB": database,
                                                    "CHECK_START_ODB": args.tile_start_odb})
        except own.CannotRun:
            text = log.read_text(errors="replace") if log.is_file() else ""
        summary = re.search(rf"^{level}: (\d+) passed, (\d+) failed$", text, re.M)
        if not summary:
            raise own.CannotRun(f"the target check gave no summary for {level}, see {log}")
        failed = [line[6:] for line in text.splitlines() if line.startswith("FAIL  ")]
        if int(summary.group(2)) != len(failed):
            raise own.CannotRun(f"the target check counted {summary.group(2)} failures for {level} and listed {len(failed)}")
        failures += [f"{level}: {line}" for line in failed]

        text = openroad(size_script, out / f"die_{level}.log", arguments=[database])
        size = re.search(r"^DIE ([\d.]+) ([\d.]+)$", text, re.M)
        if not size:
            raise own.CannotRun(f"no die size for {level}, see {out / f'die_{level}.log'}")
        width, height = float(size.group(1)), float(size.group(2))
        figures.append(f"{level} {width:.2f} x {height:.2f} um (height/width {height / width:.2f}), "
                       f"{summary.group(1)} targets met, {summary.group(2)} missed")
    return failures, "; ".join(figures)


own.main("outline", body)
