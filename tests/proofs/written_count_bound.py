#!/usr/bin/env python3
"""Proves that a written count without its stop matters only after 2^32 writes in one run.

The partition's mutant test draws 'written[8] stuck at 0 as the condition of written <=
written + count_step' for index receiver 0. The count then runs on modulo 512 instead of
stopping at 256, so window_mature falls and rises every 256 samples. This mutant is not
equivalent: once W - R has passed 2^32 without a descriptor, mature is 0 while (W - R) mod
2^32 is small, and reads that the design takes give zero. This script proves that nothing
differs before that. With all inputs free and both copies starting in reset, desc_ack, the
window's valid, W and R are equal, and the read port's term 'mature, or the distance at
most W - R' is equal for every distance of 1 to 248 while the window is valid and fewer
than 2^32 samples have been counted since the descriptor. A ghost count of those samples
and the invariants that tie it to both written counts are asserted beside it, and
k-induction proves them all. A control, which asserts window_mature equal, must fail in a
bounded search.
"""

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
SYNCHRONIZER = ROOT / "rtl/common/sync_2ff.sv"
RECEIVER = ROOT / "rtl/dish/dish_index_receiver.sv"
STOP = "        if (!written[8]) begin\n          written <= written + {1'b0, count_step};\n        end\n"
TIME_LIMIT = 300


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"expected one '{old.strip()}' in {what}, found {count}")
    return text.replace(old, new)


def receiver_variant(text):
    text = replace_once(text, "module dish_index_receiver (", "module dish_index_receiver_variant (",
                        "dish_index_receiver")
    return replace_once(text, STOP, "        written <= written + {1'b0, count_step};\n", "the written count")


def miter(control):
    mature = "    mature_equal: assert (mature_design == mature_variant);\n" if control else ""
    states = ["request_seen", "request_stage", "u_request_sync.stage1", "count_last", "count_step", "count_gray"]
    states += [f"g_count_sync[{bit}].u_count_sync.stage1" for bit in range(8)]
    same = "".join(f"    assert (u_design.{name} == u_variant.{name});\n" for name in states)
    return f"""module written_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        present,
  input logic        partner_alive,
  input logic        desc_req,
  input logic [31:0] desc_index,
  input logic [7:0]  write_count_gray,
  input logic [31:0] distance
);

  logic        acknowledge_design;
  logic        valid_design;
  logic [31:0] write_index_design;
  logic [31:0] run_start_design;
  logic        mature_design;
  logic        acknowledge_variant;
  logic        valid_variant;
  logic [31:0] write_index_variant;
  logic [31:0] run_start_variant;
  logic        mature_variant;
  logic        term_design;
  logic        term_variant;
  logic [32:0] counted;
  logic        first_step = 1'b1;

  dish_index_receiver u_design (
    .clk                (clk),
    .rst_n              (rst_n),
    .present            (present),
    .partner_alive      (partner_alive),
    .desc_req           (desc_req),
    .desc_index         (desc_index),
    .desc_ack           (acknowledge_design),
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
    .desc_ack           (acknowledge_variant),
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

  // samples counted since the descriptor, held once they reach 2^32
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted <= '0;
    end else if (!partner_alive) begin
      counted <= '0;
    end else if (u_design.request_seen != u_design.desc_ack) begin
      counted <= '0;
    end else if (!counted[32]) begin
      counted <= counted + {{25'd0, u_design.count_step}};
    end
  end

  // the read port's run term
  assign term_design  = mature_design || (distance <= write_index_design - run_start_design);
  assign term_variant = mature_variant || (distance <= write_index_variant - run_start_variant);

  always_comb begin
    acknowledge_equal: assert (acknowledge_design == acknowledge_variant);
    valid_equal: assert (valid_design == valid_variant);
    write_index_equal: assert (write_index_design == write_index_variant);
    run_start_equal: assert (run_start_design == run_start_variant);
{mature}    if (valid_design && !counted[32] && (distance != 32'd0) && (distance <= 32'd248)) begin
      read_term_equal: assert (term_design == term_variant);
    end

    // invariants
{same}    if (!counted[32]) begin
      assert (u_variant.written == counted[8:0]);
      if (valid_design) begin
        assert (write_index_design - run_start_design == counted[31:0]);
      end
    end
    assert (u_design.written[8] == (counted >= 33'd256));
    if (counted < 33'd256) begin
      assert (u_design.written == counted[8:0]);
    end
    if (mature_design || mature_variant) begin
      assert (counted >= 33'd256);
    end
  end

endmodule
"""


def prove(work, name, sources, mode):
    listing = " ".join(str(path) for path in [SYNCHRONIZER, RECEIVER] + sources)
    options = "mode prove\ndepth 2" if mode == "induction" else "mode bmc\ndepth 12"
    (work / f"{name}.sby").write_text(f"""[options]
{options}
timeout {TIME_LIMIT}

[engines]
smtbmc z3

[script]
read_slang {listing} --top written_miter
prep -top written_miter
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
        receiver = work / "dish_index_receiver_variant.sv"
        receiver.write_text(receiver_variant(RECEIVER.read_text()))
        (work / "miter.sv").write_text(miter(control=False))
        (work / "control.sv").write_text(miter(control=True))

        proof, proof_output = prove(work, "proof", [receiver, work / "miter.sv"], "induction")
        print(f"written count without its stop, read port term below 2^32 samples in a run: "
              f"{'proven equal' if proof == 'PASS' else 'NOT proven (' + proof + ')'}")
        control, control_output = prove(work, "control", [receiver, work / "control.sv"], "search")
        print(f"control, window_mature asserted equal: "
              f"{'fails, as it must' if control == 'FAIL' else 'does not fail (' + control + ')'}")

    for status, output in ((proof, proof_output), (control, control_output)):
        if status == "FAIL":
            print("\n".join(line for line in output.splitlines() if "failed assertion" in line))
        elif status != "PASS":
            print("\n".join(output.splitlines()[-8:]))
    passed = proof == "PASS" and control == "FAIL"
    print(f"written count bound proof: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
