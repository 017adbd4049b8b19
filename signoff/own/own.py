# ============================================================================
# own.py: tool runs and verdict lines of the own checks
# ============================================================================

import os
import pathlib
import re
import signal
import subprocess
import sys
import traceback


INFINITE = float("inf")


class CannotRun(Exception):
    pass


def number(text):
    return INFINITE if text == "INF" else float(text)


def read_slacks(path):
    """{pin or port: (setup slack, hold slack)}; every line must parse."""
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.fullmatch(r"(\S+) (INF|-?[\d.]+) (INF|-?[\d.]+)", line)
        if not match:
            raise CannotRun(f"{path}: unparsed line '{line}'")
        slacks[match.group(1)] = (number(match.group(2)), number(match.group(3)))
    if not slacks:
        raise CannotRun(f"{path} is empty")
    return slacks


def need(*paths):
    missing = [str(path) for path in paths if not pathlib.Path(path).is_file()]
    if missing:
        raise CannotRun("missing " + ", ".join(missing))


def run(command, log, timeout, env=None, cwd=None):
    """The tool's output goes to log. A tool that is missing, fails or runs
    past its time-out is a CannotRun, and its whole process group ends."""
    log = pathlib.Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    full_env = dict(os.environ, **(env or {}))
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, env=full_env,
                                       cwd=cwd, start_new_session=True)
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} not found")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log}")
    if code != 0:
        raise CannotRun(f"{command[0]} exited with {code}, see {log}")
    return log.read_text(errors="replace")


def main(name, body):
    """Runs body(), which returns (failures, figures). Prints one verdict
    line and exits non-zero on a failure or on anything that stopped it."""
    try:
        failures, figures = body()
    except CannotRun as error:
        print(f"OWN FAIL {name} cannot run: {error}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print(f"OWN FAIL {name} cannot run: the script stopped, see the trace above")
        sys.exit(1)
    for line in failures:
        print(f"  fail: {line}")
    verdict = "FAIL" if failures else "PASS"
    print(f"OWN {verdict} {name} {figures}")
    sys.exit(1 if failures else 0)


def netlist_cells(path):
    """{module: {cell type: instances}} of a structural Verilog netlist.
    A statement that is neither a declaration, an assign nor an instance
    stops the check."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\S+)\s*\(.*?\)\s*;(.*?)\bendmodule\b", text, re.S):
        cells = modules.setdefault(name, {})
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
                continue
            instance = re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, re.S)
            if not instance:
                raise CannotRun(f"{path}: unparsed statement '{statement[:80]}'")
            cells[instance.group(1)] = cells.get(instance.group(1), 0) + 1
    if not modules:
        raise CannotRun(f"{path} holds no module")
    return modules


def kit_cells(out):
    """Verilog models of the kit's LVT and SLVT cells, from their Liberty.
    Yosys leaves out the clock gates, whose model comes with the RTL."""
    if "FLOW_HOME" not in os.environ:
        raise CannotRun("FLOW_HOME is not set")
    libraries = []
    for vt in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted((pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM")
                           .glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CannotRun(f"expected one {group} {vt} TT library, found {len(found)}")
            libraries += found
    script = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {path};" for path in libraries)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {out / 'cells.v'}"], out / "cells.log", 600)
    return out / "cells.v"


def models_for(netlists, cells, icg_model, out):
    """Empty modules for physical cells such as taps, which have no pins.
    Any other cell without a model stops the check."""
    defined = set(re.findall(r"^module\s+(\w+)", cells.read_text() + pathlib.Path(icg_model).read_text(), re.M))
    used, bare = {}, set()
    for netlist in netlists:
        for module, kinds in netlist_cells(netlist).items():
            defined.add(module)
            for kind, count in kinds.items():
                used[kind] = used.get(kind, 0) + count
        bare |= set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;", pathlib.Path(netlist).read_text(), re.M))
    missing = sorted(set(used) - defined - bare)
    if missing:
        raise CannotRun(f"no model for {', '.join(missing)}")
    stubs = out / "physical_cells.v"
    stubs.write_text("".join(f"module {kind}();\nendmodule\n" for kind in sorted(bare - defined)))
    return stubs, used
