#!/usr/bin/env python3
# BSDL generator test

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
GENERATOR = ROOT / "scripts" / "gen_bsdl.py"
TOP = ROOT / "rtl" / "armyworm.v"
TAP = ROOT / "rtl" / "tap_ctrl.v"
VIEW = ROOT / "views" / "armyworm.bsd"
WORK = ROOT / "build" / "test" / "bsdl"

passed = 0
failed = 0


def report(ok, name, detail=""):
    global passed, failed
    if ok:
        passed += 1
        print(f"gen_bsdl_test: {name}: PASS")
    else:
        failed += 1
        print(f"gen_bsdl_test: {name}: FAIL {detail}")


def generate(top, tap, out):
    paths = [str(Path(path).relative_to(ROOT)) for path in (top, tap, out)]
    return subprocess.run([sys.executable, str(GENERATOR), "--rtl", paths[0], "--tap", paths[1], "--out", paths[2]],
                          capture_output=True, text=True, cwd=ROOT, timeout=60)


def edited(name, source, old, new, count=1):
    text = source.read_text()
    if text.count(old) < 1:
        raise SystemExit(f"gen_bsdl_test: cannot build case {name}: '{old}' not found")
    path = WORK / f"{name}_{source.name}"
    path.write_text(text.replace(old, new, count))
    return path


def states_deviation(text):
    comment = " ".join(line[2:].strip() for line in text.splitlines() if line.startswith("--"))
    return all(phrase in comment for phrase in ("Deviation from IEEE 1149.1", "no pull resistors",
                                                  "pull tms and tdi up and trst_n down"))


def expect_failure(name, top, tap, message):
    result = generate(top, tap, WORK / f"{name}.bsd")
    said = (result.stderr + result.stdout).strip()
    print("    " + next((line for line in said.splitlines() if "ERROR" in line), said))
    report(result.returncode != 0 and message in said and not (WORK / f"{name}.bsd").exists(),
           f"rejects {name}", f"(exit {result.returncode}: {said})")


def main():
    WORK.mkdir(parents=True, exist_ok=True)
    for stale in WORK.glob("*.bsd"):
        stale.unlink()

    # The committed view matches the RTL
    print("gen_bsdl_test: regenerate from the RTL")
    result = generate(TOP, TAP, WORK / "armyworm.bsd")
    print(result.stdout.rstrip())
    report(result.returncode == 0, "generator runs", result.stderr)
    fresh = (WORK / "armyworm.bsd").read_text() if result.returncode == 0 else ""
    committed = VIEW.read_text() if VIEW.exists() else None
    report(committed is not None and fresh == committed, "views/armyworm.bsd is up to date",
           "(rerun scripts/gen_bsdl.py)")

    # The content holds the facts of the interface
    cells = re.findall(r'"(\d+)\s+\((BC_\d), (\w+(?:\(\d+\))?),\s+(\w+),\s+(\w)\)', fresh)
    report(len(cells) == 69 and [int(cell[0]) for cell in cells] == list(range(69)), "69 cells in order")
    report(cells[:1] == [("0", "BC_4", "adc_d(0)", "observe_only", "X")]
           and cells[34] == ("34", "BC_4", "clk", "observe_only", "X")
           and cells[37] == ("37", "BC_1", "fire(0)", "output2", "0")
           and cells[68] == ("68", "BC_1", "out_clk", "output2", "X"), "cell kinds and ports")
    report('"0010" &' in fresh and '"1010001110110001" &' in fresh and '"00000000000" &' in fresh,
           "IDCODE 2A3B1001")
    report('INSTRUCTION_CAPTURE of armyworm : entity is "0001"' in fresh, "instruction capture 0001")

    # The board's pull resistors stand in the comments as a deviation, and the check sees them go
    report(states_deviation(fresh), "pull resistor deviation in the comments")
    stripped = "\n".join(line for line in fresh.splitlines() if not (line.startswith("--") and "pull" in line))
    report(not states_deviation(stripped), "deviation check fails on a file without it")

    # Bad tables fail loudly
    print("gen_bsdl_test: bad inputs")
    expect_failure("malformed_line",
                   edited("malformed_line", TOP, "bsr_chain[6],   bsr_chain[5],   adc_d_p2c[5]);",
                          "bsr_chain[6]    bsr_chain[5],   adc_d_p2c[5]);"),
                   TAP, "boundary-scan cell line not understood")
    expect_failure("broken_chain",
                   edited("broken_chain", TOP, "bsr_chain[41],  bsr_chain[40],", "bsr_chain[42],  bsr_chain[40],"),
                   TAP, "must shift from bsr_chain[41]")
    expect_failure("cell_off_pad",
                   edited("cell_off_pad", TOP, "bsr_chain[36],  trig_p2c);", "bsr_chain[36],  scan_en);"),
                   TAP, "scan_en is not the core side of an input pad")
    expect_failure("missing_cell",
                   edited("missing_cell", TOP,
                          "    bsr_cell     u_bsr_54  (tck_p2c, bsr_ctrl[1:0], bsr_chain[55],  bsr_chain[54],  host_valid_p2c);\n",
                          ""),
                   TAP, "boundary-scan bits missing: [54]")
    expect_failure("malformed_pad",
                   edited("malformed_pad", TOP, ".pad(adc_d[7]), .p2c(adc_d_p2c[7]));", ".pad(adc_d[7]) .p2c(adc_d_p2c[7]);"),
                   TAP, "pad connections not understood")
    expect_failure("malformed_code", TOP,
                   edited("malformed_code", TAP, "INSTR_SCAN         = 4'b0100;", "INSTR_SCAN         = 4'h4;"),
                   "instruction code not understood")

    print(f"gen_bsdl_test: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
