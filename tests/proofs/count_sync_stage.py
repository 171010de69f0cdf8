#!/usr/bin/env python3
"""Proves that a count synchronizer's first stage needs no reset in the index receiver.

The mutant test draws 'stage1 is never reset' for the synchronizer of bit 5 of receiver 1's
write count, and its own proof on the partition does not finish. Without the reset, the flop
keeps sampling during a reset, so the receiver's W, R and mature can differ after the
release. This script writes that variant of the receiver and proves, with all inputs free
and both copies starting in reset, that desc_ack and window_valid never differ, and that W,
R and mature are equal whenever window_valid is 1. In the partition, W, R and mature are
read only by the read port, in a term that also needs window_valid, so its outputs cannot
differ either. A control, which asserts W equal at all times, must fail the same proof.
"""

import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
SYNCHRONIZER = ROOT / "rtl/common/sync_2ff.sv"
RECEIVER = ROOT / "rtl/dish/dish_index_receiver.sv"
BIT = 5
TIME_LIMIT = 300


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"expected one '{old.strip()}' in {what}, found {count}")
    return text.replace(old, new)


def synchronizer_variant(text):
    text = replace_once(text, "module sync_2ff #(", "module sync_2ff_variant #(", "sync_2ff")
    text = replace_once(text, "      stage1 <= RESET_VALUE;\n", "", "sync_2ff")
    text = replace_once(text, "      stage1 <= d;\n", "", "sync_2ff")
    stage = "  always_ff @(posedge clk) begin\n    stage1 <= d;\n  end\n\n"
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


def miter(control):
    if control:
        checks = "    assert (write_index_design == write_index_variant);\n"
    else:
        checks = """    assert (ack_design == ack_variant);
    assert (valid_design == valid_variant);
    if (valid_design) begin
      assert (write_index_design == write_index_variant);
      assert (run_start_design == run_start_variant);
      assert (mature_design == mature_variant);
    end
"""
    return f"""module count_sync_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        present,
  input logic        partner_alive,
  input logic        desc_req,
  input logic [31:0] desc_index,
  input logic [7:0]  write_count_gray
);

  logic        ack_design;
  logic        valid_design;
  logic [31:0] write_index_design;
  logic [31:0] run_start_design;
  logic        mature_design;
  logic        ack_variant;
  logic        valid_variant;
  logic [31:0] write_index_variant;
  logic [31:0] run_start_variant;
  logic        mature_variant;
  logic        first_step = 1'b1;

  dish_index_receiver u_design (
    .clk                (clk),
    .rst_n              (rst_n),
    .present            (present),
    .partner_alive      (partner_alive),
    .desc_req           (desc_req),
    .desc_index         (desc_index),
    .desc_ack           (ack_design),
    .write_count_gray   (write_count_gray),
    .window_valid       (valid_design),
    .window_write_index (write_index_design),
    .window_run_start   (run_start_design),
    .window_mature      (mature_design)
  );

  dish_index_receiver_variant u_variant (
    .clk                (clk),
    .rst_n              (rst_n),
    .present            (present),
    .partner_alive      (partner_alive),
    .desc_req           (desc_req),
    .desc_index         (desc_index),
    .desc_ack           (ack_variant),
    .write_count_gray   (write_count_gray),
    .window_valid       (valid_variant),
    .window_write_index (write_index_variant),
    .window_run_start   (run_start_variant),
    .window_mature      (mature_variant)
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

  // outputs as the read port uses them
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


def main():
    with tempfile.TemporaryDirectory() as folder:
        work = pathlib.Path(folder)
        synchronizer = work / "sync_2ff_variant.sv"
        synchronizer.write_text(synchronizer_variant(SYNCHRONIZER.read_text()))
        receiver = work / "dish_index_receiver_variant.sv"
        receiver.write_text(receiver_variant(RECEIVER.read_text()))
        (work / "miter.sv").write_text(miter(control=False))
        (work / "control.sv").write_text(miter(control=True))

        proof, proof_output = prove(work, "proof", [synchronizer, receiver, work / "miter.sv"])
        print(f"count bit {BIT} stage 1 without reset, outputs as the read port uses them: "
              f"{'proven equal' if proof == 'PASS' else 'NOT proven (' + proof + ')'}")

        control, control_output = prove(work, "control", [synchronizer, receiver, work / "control.sv"])
        print(f"control, W asserted equal at all times: "
              f"{'fails, as it must' if control == 'FAIL' else 'does not fail (' + control + ')'}")

    if proof == "FAIL":
        print("\n".join(line for line in proof_output.splitlines() if "failed assertion" in line))
    for status, output in ((proof, proof_output), (control, control_output)):
        if status not in ("PASS", "FAIL"):
            print("\n".join(output.splitlines()[-8:]))
    passed = proof == "PASS" and control == "FAIL"
    print(f"count synchronizer stage proof: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
