#!/usr/bin/env python3
"""Proves that the index receiver's descriptor acknowledge needs no reset.

The top's mutant test draws 'desc_ack is never reset' for receiver 0 of dish 0. Without the
reset, desc_ack takes request_seen at every clock edge, also during a reset, where
request_seen is held at zero. This script writes that variant of the receiver and proves,
with all inputs free and both copies starting in reset, that the window outputs never differ
and that desc_ack differs only from the assertion of the reset to its first clock edge. A
control, which asserts desc_ack equal in that interval as well, must fail the same proof.

desc_ack is read only by the write engine's acknowledge synchronizer on clk_pkt. A second
proof runs both receivers with that synchronizer and the engine's view of dsp_alive on two
free clocks, and shows that the engine's acknowledge register is equal in both copies
whenever the engine sees its partner alive. It assumes a clk_dsp edge between any two
clk_pkt edges, since clk_dsp runs at 135 MHz against 125 MHz and the dish gate is open from
reset (Specification, section Clock trunk and budgets), and that each reset spans four edges
of both clocks, far less than its minimum length (Interface specification, section Resets).
Its control asserts the register equal at all times and must fail. While the engine sees
its partner absent, its state, request and resync do not read the acknowledge, which can
then only hold busy, and so idle_pkt, for one clk_pkt cycle within five clk_pkt edges of
the core reset's assertion. idle_pkt enters clk_dsp through a synchronizer that the core
reset still holds clear then. So no output of the partition can differ.
"""

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
SYNCHRONIZER = ROOT / "rtl/common/sync_2ff.sv"
RECEIVER = ROOT / "rtl/dish/dish_index_receiver.sv"
TIME_LIMIT = 300
WINDOW = {"window_valid": 1, "window_write_index": 32, "window_run_start": 32, "window_mature": 1}


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"expected one '{old.strip()}' in {what}, found {count}")
    return text.replace(old, new)


def receiver_variant(text):
    text = replace_once(text, "module dish_index_receiver (", "module dish_index_receiver_variant (",
                        "dish_index_receiver")
    text = replace_once(text, "      desc_ack           <= 1'b0;\n", "", "the reset branch")
    text = replace_once(text, "        desc_ack      <= request_seen;\n", "", "the partner branch")
    text = replace_once(text, "        desc_ack           <= request_seen;\n", "", "the descriptor branch")
    acknowledge = """  // the acknowledge's own logic, without the reset
  always_ff @(posedge clk) begin
    if (!partner_alive) begin
      desc_ack <= request_seen;
    end else if (request_seen != desc_ack) begin
      desc_ack <= request_seen;
    end
  end

"""
    return replace_once(text, "endmodule", acknowledge + "endmodule", "dish_index_receiver")


def miter(control):
    declarations = "".join(f"  logic [{width - 1}:0] {name}_design;\n  logic [{width - 1}:0] {name}_variant;\n"
                           for name, width in WINDOW.items())
    checks = "".join(f"    {name}_equal: assert ({name}_design == {name}_variant);\n" for name in WINDOW)
    if control:
        checks += "    desc_ack_equal: assert (acknowledge_design == acknowledge_variant);\n"
    else:
        checks += ("    if (!reset_begins) begin\n"
                   "      desc_ack_equal: assert (acknowledge_design == acknowledge_variant);\n    end\n")
    return f"""module acknowledge_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        present,
  input logic        partner_alive,
  input logic        desc_req,
  input logic [31:0] desc_index,
  input logic [7:0]  write_count_gray
);

  logic acknowledge_design;
  logic acknowledge_variant;
{declarations}  logic first_step = 1'b1;
  logic rst_n_last = 1'b1;
  logic reset_begins;

  dish_index_receiver u_design (
    .clk                (clk),
    .rst_n              (rst_n),
    .present            (present),
    .partner_alive      (partner_alive),
    .desc_req           (desc_req),
    .desc_index         (desc_index),
    .desc_ack           (acknowledge_design),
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
    .desc_ack           (acknowledge_variant),
    .write_count_gray   (write_count_gray),
    .window_valid       (window_valid_variant),
    .window_write_index (window_write_index_variant),
    .window_run_start   (window_run_start_variant),
    .window_mature      (window_mature_variant)
  );

  // start in reset
  always_ff @(posedge clk) begin
    first_step <= 1'b0;
    rst_n_last <= rst_n;
  end

  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end
  end

  // a reset asserted since the last clock edge
  assign reset_begins = !rst_n && (first_step || rst_n_last);

  always_comb begin
{checks}  end

endmodule
"""


def crossing_miter(control):
    """Both receivers with the write engine's view of the acknowledge, on two free clocks."""
    check = ("    seen_equal: assert (seen_design == seen_variant);\n" if control else
             "    if (dsp_alive_pkt) begin\n      seen_equal: assert (seen_design == seen_variant);\n    end\n")
    return f"""module crossing_miter (
  input logic        clk_dsp,
  input logic        clk_pkt,
  input logic        rst_dsp_n,
  input logic        rst_pkt_n,
  input logic        present,
  input logic        pkt_alive,
  input logic        desc_req,
  input logic [31:0] desc_index,
  input logic [7:0]  write_count_gray
);

  logic        dsp_alive;
  logic        partner_alive;
  logic        dsp_alive_pkt;
  logic        acknowledge_design;
  logic        acknowledge_variant;
  logic        stage_design;
  logic        stage_variant;
  logic        seen_design;
  logic        seen_variant;
  logic        valid_design;
  logic        valid_variant;
  logic [31:0] write_index_design;
  logic [31:0] write_index_variant;
  logic [31:0] run_start_design;
  logic [31:0] run_start_variant;
  logic        mature_design;
  logic        mature_variant;

  // core side, as in the ingress
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      dsp_alive <= 1'b0;
    end else begin
      dsp_alive <= 1'b1;
    end
  end

  sync_2ff u_partner_sync (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_n),
    .d     (pkt_alive),
    .q     (partner_alive)
  );

  dish_index_receiver u_design (
    .clk                (clk_dsp),
    .rst_n              (rst_dsp_n),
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
    .clk                (clk_dsp),
    .rst_n              (rst_dsp_n),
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

  // packet side: the engine's partner view and its acknowledge register in each copy
  sync_2ff u_alive_sync (
    .clk   (clk_pkt),
    .rst_n (rst_pkt_n),
    .d     (dsp_alive),
    .q     (dsp_alive_pkt)
  );

  sync_2ff u_ack_design (
    .clk   (clk_pkt),
    .rst_n (rst_pkt_n),
    .d     (acknowledge_design),
    .q     (stage_design)
  );

  sync_2ff u_ack_variant (
    .clk   (clk_pkt),
    .rst_n (rst_pkt_n),
    .d     (acknowledge_variant),
    .q     (stage_variant)
  );

  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      seen_design  <= 1'b0;
      seen_variant <= 1'b0;
    end else begin
      seen_design  <= stage_design;
      seen_variant <= stage_variant;
    end
  end

  // clock edges and reset lengths, counted on the proof's own step
  logic       first_step = 1'b1;
  logic       dsp_last = 1'b0;
  logic       pkt_last = 1'b0;
  logic       dsp_between = 1'b1;
  logic       rst_dsp_last = 1'b0;
  logic       rst_pkt_last = 1'b0;
  logic [2:0] dsp_reset_dsp_edges = 3'd0;
  logic [2:0] dsp_reset_pkt_edges = 3'd0;
  logic [2:0] pkt_reset_dsp_edges = 3'd0;
  logic [2:0] pkt_reset_pkt_edges = 3'd0;
  logic       dsp_rise;
  logic       pkt_rise;

  assign dsp_rise = clk_dsp && !dsp_last;
  assign pkt_rise = clk_pkt && !pkt_last;

  always @($global_clock) begin
    first_step   <= 1'b0;
    dsp_last     <= clk_dsp;
    pkt_last     <= clk_pkt;
    rst_dsp_last <= rst_dsp_n;
    rst_pkt_last <= rst_pkt_n;
    if (pkt_rise) begin
      dsp_between <= dsp_rise;
    end else if (dsp_rise) begin
      dsp_between <= 1'b1;
    end
    if (rst_dsp_n) begin
      dsp_reset_dsp_edges <= 3'd0;
      dsp_reset_pkt_edges <= 3'd0;
    end else begin
      if (dsp_rise && (dsp_reset_dsp_edges != 3'd7)) begin
        dsp_reset_dsp_edges <= dsp_reset_dsp_edges + 3'd1;
      end
      if (pkt_rise && (dsp_reset_pkt_edges != 3'd7)) begin
        dsp_reset_pkt_edges <= dsp_reset_pkt_edges + 3'd1;
      end
    end
    if (rst_pkt_n) begin
      pkt_reset_dsp_edges <= 3'd0;
      pkt_reset_pkt_edges <= 3'd0;
    end else begin
      if (dsp_rise && (pkt_reset_dsp_edges != 3'd7)) begin
        pkt_reset_dsp_edges <= pkt_reset_dsp_edges + 3'd1;
      end
      if (pkt_rise && (pkt_reset_pkt_edges != 3'd7)) begin
        pkt_reset_pkt_edges <= pkt_reset_pkt_edges + 3'd1;
      end
    end
  end

  always_comb begin
    if (first_step) begin
      assume (!rst_dsp_n && !rst_pkt_n);
    end

    // a clk_dsp edge between any two clk_pkt edges
    if (pkt_rise) begin
      assume (dsp_between || dsp_rise);
    end

    // each reset spans four edges of both clocks
    if (rst_dsp_n && !rst_dsp_last) begin
      assume ((dsp_reset_dsp_edges >= 3'd4) && (dsp_reset_pkt_edges >= 3'd4));
    end
    if (rst_pkt_n && !rst_pkt_last) begin
      assume ((pkt_reset_dsp_edges >= 3'd4) && (pkt_reset_pkt_edges >= 3'd4));
    end
  end

  always_comb begin
{check}  end

endmodule
"""


def prove_crossing(work, name, sources):
    listing = " ".join(str(path) for path in [SYNCHRONIZER, RECEIVER] + sources[:-1])
    (work / f"{name}.sby").write_text(f"""[options]
mode prove
multiclock on
timeout {TIME_LIMIT}

[engines]
abc pdr

[script]
read_slang {listing} --top sync_2ff --top dish_index_receiver --top dish_index_receiver_variant
read_verilog -formal -sv {sources[-1]}
prep -top crossing_miter
""")
    return run_sby(work, name)


def prove(work, name, sources):
    files = [SYNCHRONIZER, RECEIVER] + sources
    listing = " ".join(str(path) for path in files)
    (work / f"{name}.sby").write_text(f"""[options]
mode prove
timeout {TIME_LIMIT}

[engines]
abc pdr

[script]
read_slang {listing} --top acknowledge_miter
prep -top acknowledge_miter
""")
    return run_sby(work, name)


def run_sby(work, name):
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
    results = []
    with tempfile.TemporaryDirectory() as folder:
        work = pathlib.Path(folder)
        receiver = work / "dish_index_receiver_variant.sv"
        receiver.write_text(receiver_variant(RECEIVER.read_text()))
        for name, text in (("miter", miter(control=False)), ("control", miter(control=True)),
                           ("crossing", crossing_miter(control=False)),
                           ("crossing_control", crossing_miter(control=True))):
            (work / f"{name}.sv").write_text(text)

        runs = [
            ("desc_ack without reset, window outputs always and desc_ack after the reset's first edge", "PASS",
             prove, "proof", "miter"),
            ("control, desc_ack asserted equal before the reset's first edge too", "FAIL",
             prove, "control", "control"),
            ("engine's acknowledge register while it sees its partner alive", "PASS",
             prove_crossing, "crossing_proof", "crossing"),
            ("control, engine's acknowledge register asserted equal at all times", "FAIL",
             prove_crossing, "crossing_control_proof", "crossing_control"),
        ]
        for label, wanted, method, name, miter_name in runs:
            status, output = method(work, name, [receiver, work / f"{miter_name}.sv"])
            results.append((wanted, status, output))
            if wanted == "PASS":
                print(f"{label}: {'proven equal' if status == 'PASS' else 'NOT proven (' + status + ')'}")
            else:
                print(f"{label}: {'fails, as it must' if status == 'FAIL' else 'does not fail (' + status + ')'}")

    for wanted, status, output in results:
        if status == "FAIL":
            print("\n".join(line for line in output.splitlines() if "failed assertion" in line))
        elif status != "PASS":
            print("\n".join(output.splitlines()[-8:]))
    passed = all(status == wanted for wanted, status, _ in results)
    print(f"descriptor acknowledge reset proof: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
