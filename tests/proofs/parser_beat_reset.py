#!/usr/bin/env python3
"""Proves that the DIFI parser's beat_valid needs no reset.

The partition's mutant test draws 'beat_valid is never reset' for the parser. Without the
reset, beat_valid keeps its logic during a reset: the receive FIFO is held empty and the
mode at idle, so a held beat is taken and beat_valid is zero after the first clock edge of
the reset. This script writes that variant of the parser and proves, with the receive FIFO
in front of it, all inputs free and both copies starting in reset, that every output of the
parser and the FIFO is equal except from the assertion of the reset to its first clock edge.
The reset must therefore span a clock edge, which its minimum length in the specification
(Interface specification, section Resets) gives many times over. The receive FIFO is shared
by the two copies, which is exact as long as both take alike, and the proof asserts that too.
A control, which asserts the outputs equal in that interval as well, must fail the same proof.

Every reader of the parser's outputs (the receive FIFO, both write engines and the packet
side of the counter snapshot) is reset by the same packet-side reset, so in that interval
their registers are held at their reset values and take nothing from the parser. So no
output of the partition can differ.
"""

import json
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
FIFO = ROOT / "rtl/dish/dish_rx_fifo.sv"
PARSER = ROOT / "rtl/dish/difi_parser.sv"
TIME_LIMIT = 300
OUTPUTS = {"fifo_take": 1, "stage_push": 2, "stage_push_two": 1, "stage_first": 1, "stage_abort": 1,
           "stage_data0": 32, "stage_data1": 32, "start_set": 2, "start_index": 32, "packet_good": 1,
           "packet_bad": 1, "packet_order": 1, "packet_discard": 1}
INPUTS = {"enable": 1, "stage_space": 2, "start_free": 2}
FIFO_OUTPUTS = {"fifo_valid": ("out_valid", 1), "fifo_data": ("out_data", 64),
                "fifo_keep_full": ("out_keep_full", 1), "fifo_keep_half": ("out_keep_half", 1),
                "fifo_last": ("out_last", 1)}


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"expected one '{old.strip()}' in {what}, found {count}")
    return text.replace(old, new)


def parser_variant(text):
    text = replace_once(text, "module difi_parser (", "module difi_parser_variant (", "difi_parser")
    text = replace_once(text, "      beat_valid     <= 1'b0;\n      beat_data      <= '0;\n",
                        "      beat_data      <= '0;\n", "the reset branch")
    text = replace_once(text, "        beat_valid     <= 1'b1;\n        beat_data      <= fifo_data;\n",
                        "        beat_data      <= fifo_data;\n", "the load branch")
    text = replace_once(text, "      end else if (beat_take) begin\n        beat_valid <= 1'b0;\n      end\n",
                        "      end\n", "the take branch")
    beat = """  // beat_valid's own logic, without the reset
  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_valid <= 1'b1;
    end else if (restart && beat_valid) begin
    end else if (restart) begin
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

"""
    return replace_once(text, "  // seconds times", beat + "  // seconds times", "difi_parser")


def miter(control):
    inputs = "".join(f"  input logic [{width - 1}:0] {name},\n" for name, width in INPUTS.items())
    declarations = "".join(f"  logic [{width - 1}:0] {name}_design;\n  logic [{width - 1}:0] {name}_variant;\n"
                           for name, width in OUTPUTS.items())
    declarations += "".join(f"  logic [{width - 1}:0] {name};\n" for name, (_, width) in FIFO_OUTPUTS.items())
    fifo_ports = ",\n".join(f"    .{port} ({name})" for name, (port, _) in FIFO_OUTPUTS.items())
    connections = {}
    for copy in ("design", "variant"):
        ports = ["    .clk (clk)", "    .rst_n (rst_n)"] + [f"    .{name} ({name})" for name in INPUTS]
        ports += [f"    .{name} ({name})" for name in FIFO_OUTPUTS]
        ports += [f"    .{name} ({name}_{copy})" for name in OUTPUTS]
        connections[copy] = ",\n".join(ports)
    checks = "".join(f"      {name}_equal: assert ({name}_design == {name}_variant);\n" for name in OUTPUTS)
    condition = "1'b1" if control else "!reset_begins"
    return f"""module parser_miter (
  input logic        clk,
  input logic        rst_n,
{inputs}  input logic [63:0] in_data,
  input logic [7:0]  in_keep,
  input logic        in_last,
  input logic        in_valid
);

{declarations}  logic in_ready;
  logic first_step = 1'b1;
  logic rst_n_last = 1'b1;
  logic reset_begins;

  dish_rx_fifo u_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (in_data),
    .in_keep  (in_keep),
    .in_last  (in_last),
    .in_valid (in_valid),
    .in_ready (in_ready),
{fifo_ports},
    .out_take (fifo_take_design)
  );

  difi_parser u_design (
{connections['design']}
  );

  difi_parser_variant u_variant (
{connections['variant']}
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
    fifo_take_same: assert (fifo_take_design == fifo_take_variant);
    if ({condition}) begin
{checks}    end
  end

endmodule
"""


def prove(work, name, sources):
    """Writes the miter as an AIG with its assumptions as constraints and proves it in ABC."""
    listing = " ".join(str(path) for path in [FIFO, PARSER] + sources)
    model = work / f"{name}.aig"
    # flops start at zero under the first step's reset, and later resets meet any reachable state
    (work / f"{name}.ys").write_text(f"""read_slang {listing} --top parser_miter
prep -top parser_miter
flatten
zinit -all
hierarchy -smtcheck
scc -select
simplemap
select -clear
memory_nordff
async2sync
chformal -assume -early
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
setundef -undriven -anyseq
opt -fast
formalff -assume
setundef -undriven -anyseq
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit -no-startoffset -ywmap {work / f"{name}.ywa"} {model}
""")
    result = subprocess.run(["yosys", "-q", "-l", str(work / f"{name}.log"), "-s", str(work / f"{name}.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0 or not model.exists():
        return "ERROR", result.stdout + result.stderr
    try:
        result = subprocess.run(["yosys-abc", "-c", f"read_aiger {model}; fold; strash; dprove; print_status"],
                                capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", ""
    output = result.stdout + result.stderr
    status = re.search(r"Status = (-?[0-9]+)", output)
    if status is None:
        return "ERROR", output
    asserts = json.loads((work / f"{name}.ywa").read_text())["asserts"]
    for number in re.findall(r"Output ([0-9]+) of miter .* was asserted in frame ([0-9]+)", output):
        label = ".".join(part.lstrip("\\") for part in asserts[int(number[0])])
        output += f"\nfailed assertion {label} in frame {number[1]}"
    return {"1": "PASS", "0": "FAIL"}.get(status.group(1), "UNDECIDED"), output


def main():
    with tempfile.TemporaryDirectory() as folder:
        work = pathlib.Path(folder)
        parser = work / "difi_parser_variant.sv"
        parser.write_text(parser_variant(PARSER.read_text()))
        (work / "miter.sv").write_text(miter(control=False))
        (work / "control.sv").write_text(miter(control=True))

        proof, proof_output = prove(work, "proof", [parser, work / "miter.sv"])
        print(f"beat_valid without reset, every output after the reset's first edge: "
              f"{'proven equal' if proof == 'PASS' else 'NOT proven (' + proof + ')'}")
        control, control_output = prove(work, "control", [parser, work / "control.sv"])
        print(f"control, outputs asserted equal before the reset's first edge too: "
              f"{'fails, as it must' if control == 'FAIL' else 'does not fail (' + control + ')'}")

    for status, output in ((proof, proof_output), (control, control_output)):
        if status == "FAIL":
            print("\n".join(line for line in output.splitlines() if line.startswith("failed assertion")))
        elif status != "PASS":
            print("\n".join(output.splitlines()[-8:]))
    passed = proof == "PASS" and control == "FAIL"
    print(f"parser beat_valid reset proof: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
