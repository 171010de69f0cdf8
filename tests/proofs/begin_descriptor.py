#!/usr/bin/env python3
"""Proves that the write engine's begin_descriptor needs no enable term in its condition.

The mutant test draws 'enable stuck at 1' in 'enable && (state == STATE_RUN)' for the
logic of begin_descriptor, and its own proof does not finish. This script writes that
variant of the RTL (the decode block copied, with the enable term taken out and every
signal it assigns renamed, and only begin_descriptor's use switched to the copy) and
proves it equal to the RTL with all inputs free. A control variant, whose write index
steps by two, must fail the same proof.
"""

import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
ENGINE = ROOT / "rtl/dish/dish_write_engine.sv"
OTHERS = [ROOT / "rtl/dish/dish_staging_fifo.sv", ROOT / "rtl/common/sync_2ff.sv", ROOT / "rtl/common/clock_gate.sv",
          ROOT / "tb/models/sg13g2_slgcp_1.sv"]
CONDITION = "if (enable && (state == STATE_RUN) && head_valid) begin"


def variant(text, control):
    text = text.replace("module dish_write_engine (", "module dish_write_engine_variant (", 1)
    blocks = [match for match in re.finditer(r"  always_comb begin\n(.*?)\n  end\n", text, re.S)
              if CONDITION in match.group(1)]
    if len(blocks) != 1:
        sys.exit(f"expected one decode block with '{CONDITION}', found {len(blocks)}")
    block = blocks[0].group(0)
    assigned = sorted(set(re.findall(r"^\s+(\w+)\s+=", block, re.M)))
    if "begin_descriptor" not in assigned:
        sys.exit("the decode block does not assign begin_descriptor")
    copy = block.replace(CONDITION, "if ((state == STATE_RUN) && head_valid) begin")
    for name in assigned:
        copy = re.sub(rf"\b{name}\b(?=\s+=)", f"{name}_variant", copy)
    declarations = "".join(f"  logic [$bits({name})-1:0] {name}_variant;\n" for name in assigned)
    text = text.replace(block, block + "\n" + declarations + "\n" + copy, 1)
    uses = text.count("if (begin_descriptor) begin")
    if uses != 1:
        sys.exit(f"expected one use of begin_descriptor, found {uses}")
    text = text.replace("if (begin_descriptor) begin", "if (begin_descriptor_variant) begin")
    if control:
        if "write_index <= write_index + 32'd1;" not in text:
            sys.exit("no write index step to change in the control variant")
        text = text.replace("write_index <= write_index + 32'd1;", "write_index <= write_index + 32'd2;", 1)
    return text


def prove(work, text, name):
    path = work / f"{name}.sv"
    path.write_text(text)
    others = " ".join(str(file) for file in OTHERS)
    script = work / f"{name}.ys"
    script.write_text(f"""read_slang {ENGINE} {others} --top dish_write_engine
proc
flatten
design -stash gold
read_slang {others} {path} --top dish_write_engine_variant
proc
flatten
design -copy-from gold -as dish_write_engine dish_write_engine
opt_clean
async2sync
equiv_make dish_write_engine dish_write_engine_variant equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
""")
    log = work / f"{name}.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], capture_output=True, text=True,
                            timeout=600)
    proven = result.returncode == 0 and "Equivalence successfully proven!" in log.read_text()
    return proven, log


def main():
    text = ENGINE.read_text()
    with tempfile.TemporaryDirectory() as folder:
        work = pathlib.Path(folder)
        proven, log = prove(work, variant(text, control=False), "variant")
        unproven_lines = [line for line in log.read_text().splitlines() if "unproven" in line.lower()]
        print(f"variant without the enable term: {'proven equal' if proven else 'NOT proven'}")
        control, _ = prove(work, variant(text, control=True), "control")
        print(f"control variant, write index steps by two: {'proven equal (the proof is blind)' if control else 'not equal, as it must be'}")
    if not proven:
        print("\n".join(unproven_lines[:5]))
    passed = proven and not control
    print(f"begin_descriptor proof: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
