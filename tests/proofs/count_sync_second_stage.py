#!/usr/bin/env python3
"""Proves that a count synchronizer's second stage needs no reset in the index receiver.

The top's mutant test draws 'q is never reset' for the synchronizer of bit 6 of receiver 1's
write count. Without the reset, q keeps sampling the first stage during a reset, and the
first stage is held at zero, so q is zero again after the first clock edge of the reset.
This script writes that variant of the receiver and proves, with all inputs free and both
copies starting in reset, that every output of the receiver stays equal. A control, whose
second stage resets to 1, must fail the same proof.
"""

import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
SYNCHRONIZER = ROOT / "rtl/common/sync_2ff.sv"
RECEIVER = ROOT / "rtl/dish/dish_index_receiver.sv"
BIT = 6
TIME_LIMIT = 300
OUTPUTS = {"desc_ack": 1, "window_valid": 1, "window_write_index": 32, "window_run_start": 32, "window_mature": 1}


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"expected one '{old.strip()}' in {what}, found {count}")
    return text.replace(old, new)


def synchronizer_variant(text, control):
    text = replace_once(text, "module sync_2ff #(", "module sync_2ff_variant #(", "sync_2ff")
    text = replace_once(text, "      q      <= RESET_VALUE;\n", "", "sync_2ff")
    text = replace_once(text, "      q      <= stage1;\n", "", "sync_2ff")
    if control:
        stage = ("  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n"
                 "      q <= !RESET_VALUE;\n    end else begin\n      q <= stage1;\n    end\n  end\n\n")
    else:
        stage = "  always_ff @(posedge clk) begin\n    q <= stage1;\n  end\n\n"
    return replace_once(text, "endmodule", stage + "endmodule", "sync_2ff")


def receiver_variant(text):
    text = replace_once(text, "module dish_index_receiver (", "module dish_index_receiver_variant (",
                        "dish_index_receiver")
    instances = re.findall(r"^    sync_2ff u_count_sync \(\n.*?^    \);\n", text, re.M | re.S)
    if len(instances) != 1:
        sys.exit(f"expected one count synchronizer instance, found {len(instances)}")
    instance = instances[0]
    indented = "".join("  " + line for line in instance.splitlines(keepends=True))
    variant = indented.replace("sync_2ff u_count_sync", "sync_2ff_variant u_count_sync", 1)
    split = (f"    if (i == {BIT}) begin : g_variant\n{variant}"
             f"    end else begin : g_design\n{indented}    end\n")
    return text.replace(instance, split)


def miter():
    declarations = "".join(f"  logic [{width - 1}:0] {name}_design;\n  logic [{width - 1}:0] {name}_variant;\n"
                           for name, width in OUTPUTS.items())
    checks = "".join(f"    {name}_equal: assert ({name}_design == {name}_variant);\n" for name in OUTPUTS)
    return f"""module count_sync_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        present,
  input logic        partner_alive,
  input logic        desc_req,
  input logic [31:0] desc_index,
  input logic [7:0]  write_count_gray
);

{declarations}  logic first_step = 1'b1;

  dish_index_receiver u_design (
    .clk                (clk),
    .rst_n              (rst_n),
    .present            (present),
    .partner_alive      (partner_alive),
    .desc_req           (desc_req),
    .desc_index         (desc_index),
    .desc_ack           (desc_ack_design),
    .write_count_gray   (write_count_gray),
    .window_valid       (window_valid_design),
    .window_write_index (window_write_index_design),
    .window_run_start   (window_run_start_design),
    .window_mature      (window_mature_design)
  );

  dish_index_receiver_variant u_variant (
    .clk                (clk),
    .rst_n              (rst_n),
    .present            (present),
    .partner_alive      (partner_alive),
    .desc_req           (desc_req),
    .desc_index         (desc_index),
    .desc_ack           (desc_ack_variant),
    .write_count_gray   (write_count_gray),
    .window_valid       (window_valid_variant),
    .window_write_index (window_write_index_variant),
    .window_run_start   (window_run_start_variant),
    .window_mature      (window_mature_variant)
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

  // every output at all times
  always_comb begin
{checks}  end

endmodule
"""


def prove(work, name, sources):
    files = [SYNCHRONIZER, RECEIVER] + sources
    listing = " ".join(str(path) for path in files)
    (work / f"{name}.sby").write_text(f"""[options]
mode prove
timeout {TIME_LIMIT}

[engines]
abc pdr

[script]
read_slang {listing} --top count_sync_miter
prep -top count_sync_miter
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
    synchronizer = folder / "sync_2ff_variant.sv"
    synchronizer.write_text(synchronizer_variant(SYNCHRONIZER.read_text(), control))
    receiver = folder / "dish_index_receiver_variant.sv"
    receiver.write_text(receiver_variant(RECEIVER.read_text()))
    miter_file = folder / "miter.sv"
    miter_file.write_text(miter())
    return prove(work, f"{name}_run", [synchronizer, receiver, miter_file])


def main():
    with tempfile.TemporaryDirectory() as folder:
        work = pathlib.Path(folder)
        proof, proof_output = run(work, "proof", control=False)
        print(f"count bit {BIT} stage 2 without reset, every receiver output: "
              f"{'proven equal' if proof == 'PASS' else 'NOT proven (' + proof + ')'}")
        control, control_output = run(work, "control", control=True)
        print(f"control, stage 2 reset to 1: "
              f"{'fails, as it must' if control == 'FAIL' else 'does not fail (' + control + ')'}")

    for status, output in ((proof, proof_output), (control, control_output)):
        if status == "FAIL":
            print("\n".join(line for line in output.splitlines() if "failed assertion" in line))
        elif status != "PASS":
            print("\n".join(output.splitlines()[-8:]))
    passed = proof == "PASS" and control == "FAIL"
    print(f"count synchronizer second stage proof: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
