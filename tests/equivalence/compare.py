#!/usr/bin/env python3
# ============================================================================
# compare.py: units with and without their surviving mutants
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "equivalence"
RTL = ROOT / "rtl"

# ============================================================================
# Mutations, as the sign-off mutant check describes them
# ============================================================================

NEGATE = "      assign digits[k][3*i+2] = triple[2] && !(triple[1] && triple[0]);"
TWO = "      assign digits[k][3*i+1] = triple[2] ? !triple[1] && !triple[0] : triple[1] && triple[0];"
RESIDUE_ZERO = "  assign residue_zero = (residue_12 == 16'd0) | (&residue_12);"
WINDOW = "  assign window_sum   = unorm_12 ? {quotient_sum, remainder[15]} : normalized[39:14];"

MUTATIONS = {
    # tile mutant 19: triple[0] of digit 3 (bit 5 of weight 1) stuck at 0 in its negate term
    "booth_digit": ("weighted_sum", NEGATE,
                    "      assign digits[k][3*i+2] = k == 1 && i == 3 ? triple[2] : "
                    "triple[2] && !(triple[1] && triple[0]);"),
    # control: the same digit never selects 2m
    "booth_digit_control": ("weighted_sum", TWO,
                            "      assign digits[k][3*i+1] = k == 1 && i == 3 ? 1'b0 : "
                            "triple[2] ? !triple[1] && !triple[0] : triple[1] && triple[0];"),
    # top mutant 22: residue_zero stuck at 0
    "residue": ("fp32_round", RESIDUE_ZERO, "  assign residue_zero = 1'b0;"),
    # controls: a residue of 1 taken for zero, and bit 1 of the quotient inverted
    "residue_rest_control": ("fp32_round", RESIDUE_ZERO,
                             "  assign residue_zero = (residue_12 == 16'd0) | (&residue_12) | (residue_12 == 16'd1);"),
    "residue_multiples_control": ("fp32_round", WINDOW,
                                  "  assign window_sum   = unorm_12 ? {quotient_sum ^ 25'd2, remainder[15]} : "
                                  "normalized[39:14];"),
}


def mutant_copy(name, folder, module_name, transparent=False):
    """The unit's RTL with one line changed and the module renamed."""
    unit, old, new = MUTATIONS[name]
    text = (RTL / f"{unit}.sv").read_text()
    if text.count(old) != 1:
        sys.exit(f"{unit}.sv no longer holds the line that mutation {name} changes")
    text = text.replace(old, new)
    return write_unit(text, unit, folder / f"{name}.sv", module_name, transparent)


def original_copy(unit, folder, module_name, transparent):
    text = (RTL / f"{unit}.sv").read_text()
    return write_unit(text, unit, folder / f"{unit}_original.sv", module_name, transparent)


def write_unit(text, unit, path, module_name, transparent):
    text = text.replace(f"module {unit} (", f"module {module_name} (", 1)
    if transparent:
        text = transparent_stages(text)
    path.write_text(text)
    return path


def transparent_stages(text):
    """Stage registers on gated clocks become wires, for a combinational proof.

    The stages form a pipeline without feedback, and every register of a
    stage loads at once from the stage before, so the unit's output is always
    the combinational function of one input vector.
    """
    lines = []
    inside = False
    for line in text.split("\n"):
        if re.match(r"\s*always_ff @\(posedge clock_\d+\) begin", line):
            line = re.sub(r"always_ff @\(posedge clock_\d+\)", "always_comb", line)
            inside = True
        elif inside and re.match(r"  end\s*$", line):
            inside = False
        elif inside:
            line = line.replace("<=", "=")
        lines.append(line)
    return "\n".join(lines)


# ============================================================================
# Runs
# ============================================================================


def run(command, log, cwd):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def simulation(name, top, harness, sources, folder):
    """Build and run a Verilator comparison; returns EQUIVALENT or DIFFERENT."""
    work = folder / name
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-O3", "--top-module", top,
               "-Mdir", str(work / "obj"), str(HERE / harness)] + [str(s) for s in sources]
    if run(command, work / "build.log", ROOT) != 0:
        return "BUILD FAILED"
    run([str(work / "obj" / f"V{top}")], work / "run.log", ROOT)
    words = (work / "run.log").read_text().split()
    for verdict in ("EQUIVALENT", "DIFFERENT"):
        if verdict in words:
            return verdict
    return "NO VERDICT"


def proof(name, mutant, folder):
    """Bounded proof of depth 1 on the transparent copies, which is complete for them."""
    work = folder / name
    work.mkdir(parents=True, exist_ok=True)
    original = original_copy("fp32_round", work, "fp32_round_original", True)
    files = [original, mutant, RTL / "fp32_round_lzc.sv", RTL / "clock_gate.sv",
             ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_L.sv", HERE / "residue_rest.sv"]
    config = "\n".join([
        "[options]", "mode bmc", "depth 1", "",
        "[engines]", "smtbmc yices", "",
        "[script]",
        "read_slang --top residue_rest " + " ".join(f.name for f in files),
        "prep -top residue_rest", "flatten", "",
        "[files]"] + [str(f) for f in files]) + "\n"
    (work / "check.sby").write_text(config)
    run(["sby", "-f", "check.sby"], work / "sby.log", work)
    status = (work / "check" / "status").read_text().split() if (work / "check" / "status").exists() else []
    return {"PASS": "EQUIVALENT", "FAIL": "DIFFERENT"}.get(status[0] if status else "", "NO VERDICT")


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Compare units with and without their surviving mutants.")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "equivalence",
                        help="folder for copies, builds and logs")
    arguments = parser.parse_args()
    folder = arguments.build.resolve()
    folder.mkdir(parents=True, exist_ok=True)

    rounding = [RTL / "fp32_round.sv", RTL / "fp32_round_lzc.sv", RTL / "clock_gate.sv",
                ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_L.sv"]
    checks = [
        ("booth_digit", "EQUIVALENT", lambda: simulation(
            "booth_digit", "booth_digit", "booth_digit.sv",
            [RTL / "weighted_sum.sv", mutant_copy("booth_digit", folder, "weighted_sum_mutant")], folder)),
        ("booth_digit_control", "DIFFERENT", lambda: simulation(
            "booth_digit_control", "booth_digit", "booth_digit.sv",
            [RTL / "weighted_sum.sv", mutant_copy("booth_digit_control", folder, "weighted_sum_mutant")], folder)),
        ("residue_rest", "EQUIVALENT", lambda: proof(
            "residue_rest", mutant_copy("residue", folder, "fp32_round_mutant", True), folder)),
        ("residue_rest_control", "DIFFERENT", lambda: proof(
            "residue_rest_control", mutant_copy("residue_rest_control", folder, "fp32_round_mutant", True), folder)),
        ("residue_multiples", "EQUIVALENT", lambda: simulation(
            "residue_multiples", "residue_multiples", "residue_multiples.sv",
            rounding + [mutant_copy("residue", folder, "fp32_round_mutant")], folder)),
        ("residue_multiples_control", "DIFFERENT", lambda: simulation(
            "residue_multiples_control", "residue_multiples", "residue_multiples.sv",
            rounding + [mutant_copy("residue_multiples_control", folder, "fp32_round_mutant")], folder)),
    ]

    failures = 0
    for name, expected, check in checks:
        start = time.monotonic()
        verdict = check()
        status = "ok" if verdict == expected else "UNEXPECTED"
        failures += verdict != expected
        print(f"{name:28s} {verdict:14s} expected {expected:12s} {status:10s} {time.monotonic() - start:7.1f} s",
              flush=True)
    print(f"{len(checks) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
