#!/usr/bin/env python3
"""Proves that the write engine need not clear run_ok when it begins a descriptor.

The top's mutant test draws 'the case match of if (begin_descriptor) stuck at 0, in the
logic of run_ok' for write engine 1 of dish 0, so run_ok keeps its value when a descriptor
begins. run_ok is read only in STATE_RUN, and the engine leaves STATE_GAP and STATE_SEND
only through the branch that sets run_ok, so the kept value is never read. This script
writes that variant of the engine and proves, with all inputs free and both copies starting
in reset, that every output is equal. desc_index has no reset, so the two copies may start
with different words in it. The read side takes it only when it sees a request toggle, and
the engine loads it before its first toggle, so desc_index is compared from the first
request on. The staging FIFO is cut out of both copies and its outputs become free inputs
shared by the two, which is exact as long as both copies pop alike, and the proof asserts
that too. A control, which also keeps run_ok at the end of the descriptor, must fail the
same proof.
"""

import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
SYNCHRONIZER = ROOT / "rtl/common/sync_2ff.sv"
ENGINE = ROOT / "rtl/dish/dish_write_engine.sv"
TIME_LIMIT = 300
CLEAR = "              state       <= STATE_GAP;\n              run_ok      <= 1'b0;\n"
SET = "            if (handshake_idle) begin\n              state  <= STATE_RUN;\n              run_ok <= 1'b1;\n"
OUTPUTS = {"space": 1, "start_free": 1, "write_en": 1, "write_addr": 8, "write_data": 32, "write_count_gray": 8,
           "desc_req": 1, "desc_index": 32, "resync": 1, "busy": 1, "staging_pop": 1}
INPUTS = {"rst_n": 1, "scan_en": 1, "enable": 1, "partner_alive": 1, "push": 1, "push_two": 1, "push_first": 1,
          "push_abort": 1, "push_data0": 32, "push_data1": 32, "start_set": 1, "start_index_in": 32, "desc_ack": 1,
          "staging_space": 1, "staging_head_valid": 1, "staging_head_entry": 34}


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"expected one '{old.strip()}' in {what}, found {count}")
    return text.replace(old, new)


def without_staging(text, name):
    text = replace_once(text, "module dish_write_engine (", f"module {name} (", "dish_write_engine")
    instances = re.findall(r"^  dish_staging_fifo u_staging \(\n.*?^  \);\n", text, re.M | re.S)
    if len(instances) != 1:
        sys.exit(f"expected one staging FIFO instance, found {len(instances)}")
    text = text.replace(instances[0], "  assign space       = staging_space;\n"
                                      "  assign head_valid  = staging_head_valid;\n"
                                      "  assign head_entry  = staging_head_entry;\n"
                                      "  assign staging_pop = pop;\n")
    ports = ("  output logic        busy,\n"
             "  input  logic        staging_space,\n"
             "  input  logic        staging_head_valid,\n"
             "  input  logic [33:0] staging_head_entry,\n"
             "  output logic        staging_pop\n);")
    return replace_once(text, "  output logic        busy\n);", ports, "the port list")


def engine_variant(text, control):
    text = without_staging(text, "engine_variant")
    text = replace_once(text, CLEAR, "              state       <= STATE_GAP;\n", "STATE_RUN")
    if control:
        text = replace_once(text, SET, SET.replace("              run_ok <= 1'b1;\n", ""), "STATE_SEND")
    return text


def miter():
    inputs = ",\n".join(f"  input logic [{width - 1}:0] {name}" for name, width in INPUTS.items())
    declarations = "".join(f"  logic [{width - 1}:0] {name}_design;\n  logic [{width - 1}:0] {name}_variant;\n"
                           for name, width in OUTPUTS.items())
    connections = {}
    for copy in ("design", "variant"):
        ports = ["    .clk (clk)"] + [f"    .{name} ({name})" for name in INPUTS]
        ports += [f"    .{name} ({name}_{copy})" for name in OUTPUTS]
        connections[copy] = ",\n".join(ports)
    checks = "".join(f"    {name}_equal: assert ({name}_design == {name}_variant);\n"
                     for name in OUTPUTS if name != "desc_index")
    return f"""module engine_miter (
  input logic clk,
{inputs}
);

{declarations}  logic first_step = 1'b1;
  logic requested  = 1'b0;

  engine_design u_design (
{connections['design']}
  );

  engine_variant u_variant (
{connections['variant']}
  );

  // start in reset
  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end
  end

  // desc_req leaves 0 only by a toggle, which follows the descriptor's load
  always_ff @(posedge clk) begin
    if (desc_req_design) begin
      requested <= 1'b1;
    end
  end

  // every other output and the pop at all times
  always_comb begin
{checks}  end

  // descriptor from the first request on
  always_comb begin
    if (requested || desc_req_design) begin
      desc_index_equal: assert (desc_index_design == desc_index_variant);
    end
  end

endmodule
"""


def prove(work, name, sources):
    files = [SYNCHRONIZER] + sources
    listing = " ".join(str(path) for path in files)
    (work / f"{name}.sby").write_text(f"""[options]
mode prove
timeout {TIME_LIMIT}

[engines]
abc pdr

[script]
read_slang {listing} --top engine_miter
prep -top engine_miter
""")
    try:
        result = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=work, capture_output=True, text=True,
                                timeout=TIME_LIMIT + 120)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return "TIMEOUT", ""
    status = work / name / "status"
    if not status.exists():
        return "ERROR", output
    words = status.read_text().split()
    return (words[0] if words else "ERROR"), output


def run(work, name, control):
    folder = work / name
    folder.mkdir()
    text = ENGINE.read_text()
    design = folder / "engine_design.sv"
    design.write_text(without_staging(text, "engine_design"))
    variant = folder / "engine_variant.sv"
    variant.write_text(engine_variant(text, control))
    miter_file = folder / "miter.sv"
    miter_file.write_text(miter())
    return prove(work, f"{name}_run", [design, variant, miter_file])


def main():
    with tempfile.TemporaryDirectory() as folder:
        work = pathlib.Path(folder)
        proof, proof_output = run(work, "proof", control=False)
        print(f"run_ok kept when a descriptor begins, every engine output: "
              f"{'proven equal' if proof == 'PASS' else 'NOT proven (' + proof + ')'}")
        control, control_output = run(work, "control", control=True)
        print(f"control, run_ok also kept at the end of the descriptor: "
              f"{'fails, as it must' if control == 'FAIL' else 'does not fail (' + control + ')'}")

    for status, output in ((proof, proof_output), (control, control_output)):
        if status == "FAIL":
            print("\n".join(line for line in output.splitlines() if "failed assertion" in line))
        elif status != "PASS":
            print("\n".join(output.splitlines()[-8:]))
    passed = proof == "PASS" and control == "FAIL"
    print(f"run_ok descriptor proof: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
