#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CLOCK_GATE_MODEL = ROOT / "tests" / "clock_gate_model.v"
LIBERTY_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}


class ModelError(Exception):
    pass


def liberty_files(platform):
    files = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group, date in LIBERTY_DATES.items():
            path = platform / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{flavour}_SS_nldm_{date}.lib"
            if not path.exists():
                path = pathlib.Path(f"{path}.gz")
            if not path.exists():
                raise ModelError(f"no Liberty file {path}")
            files.append(path)
    return files


def write_models(output, gates=("ICGx1_ASAP7_75t_L",), timeout=300):
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7"
    if not platform.is_dir():
        raise ModelError("FLOW_HOME with the asap7 platform is needed")
    output = pathlib.Path(output)
    script = output.with_suffix(".ys")
    log = output.with_suffix(".log")
    commands = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files(platform)]
    commands += ["opt_merge", "opt_clean -purge", f"write_verilog -noattr {output}"]
    script.write_text("\n".join(commands) + "\n")
    try:
        with open(log, "w") as log_file:
            status = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=log_file, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=dict(os.environ, TMPDIR="/tmp")).returncode
    except FileNotFoundError:
        raise ModelError("yosys is not on PATH")
    except subprocess.TimeoutExpired:
        raise ModelError(f"yosys read_liberty timed out after {timeout} s")
    if status != 0:
        raise ModelError(f"yosys read_liberty failed (see {log})")

    text = output.read_text()
    directions = {}
    for match in re.finditer(r"^module (\S+)\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        directions[match.group(1)] = dict(
            (pin, direction) for direction, pin in re.findall(r"^\s*(input|output) (\w+);", match.group(3), re.M))

    # Tap, fill and decap cells have no Liberty and no function
    physical = set()
    for lef in (platform / "lef").glob("asap7sc7p5t_*.lef"):
        physical.update(re.findall(r"^MACRO ((?:TAPCELL|FILLER|DECAP)\S*)", lef.read_text(), re.M))

    # Liberty gives the clock gate as a state table, which read_liberty skips. The one own model
    # serves every size and flavour.
    model = CLOCK_GATE_MODEL.read_text().split("\n", 1)[1]
    with open(output, "w") as models:
        models.write("`timescale 1ns/1ps\n")
        models.write(text)
        for gate in gates:
            models.write(model.replace("ICGx1_ASAP7_75t_L", gate))
            directions[gate] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
        for cell in sorted(physical - set(directions)):
            models.write(f"\nmodule {cell};\nendmodule\n")
            directions[cell] = {}
    return directions


def main():
    parser = argparse.ArgumentParser(description="Verilog models of the ASAP7 cells from their SS Liberty.")
    parser.add_argument("output")
    parser.add_argument("--gates", nargs="*", default=["ICGx1_ASAP7_75t_L"], help="clock-gate cells to model")
    options = parser.parse_args()
    try:
        directions = write_models(options.output, options.gates)
    except (ModelError, OSError) as error:
        print(f"cell_models: {error}")
        return 1
    print(f"cell_models: {len(directions)} cells in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
