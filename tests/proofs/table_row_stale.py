#!/usr/bin/env python3
"""Proves that two mutants of the phase table's row_stale flag change no output that is read.

The partition's mutant test draws 'row_stale stuck at 1', and the top's draws 'the value
after row_stale <= 1'b1 stuck at 1', which sets row_stale in the first edge after the
release and keeps it set. Both survive. In either variant the port reads the table in every
even cycle, and the row register already holds what that read returns. This script writes
both variants of the port and proves each against the RTL, with all inputs free, both
copies starting in reset and one table shared by both, which behaves as the macro does
(read data registered, and held during a write and while the macro is not enabled). The
register port's answers, the row, memory_write, memory_addr and the write data never
differ. memory_enable differs only in an even cycle in which the variant reads and the
design does not, and in the partition it goes only to the macro, whose read data is part of
the proof. Three controls must fail the same proof on an output: row_stale stuck at 0, a
row load that clears row_stale in the edge of a table write, and mutant 109 with the row
register loaded in every odd cycle.
"""

import pathlib
import re
import subprocess
import sys
import tempfile
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
TABLE = ROOT / "rtl/dish/dish_phase_table.sv"
PARTITION = ROOT / "rtl/dish/dbf_dish.sv"
WRAPPER = ROOT / "rtl/common/sram_1p_256x64.sv"
DEPTH = 8
TIME_LIMIT = 60

ROW_READ = "assign row_read = !phase && (!row_loaded || row_stale || (row_index != row_index_held));"
STALE_LOGIC = """    end else if (macro_write) begin
      row_stale <= 1'b1;
    end else if (phase && row_fetch) begin
      row_stale <= 1'b0;
    end
"""


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"expected one '{old.strip()}' in {what}, found {count}")
    return text.replace(old, new)


def taps():
    found = re.findall(r"parameter int TAPS = (\d+)", PARTITION.read_text())
    if len(found) != 1:
        sys.exit(f"expected one TAPS parameter in dbf_dish, found {len(found)}")
    return int(found[0])


def check_memory_path():
    """The table model below stands for the wrapper, and memory_enable reaches nothing else."""
    wrapper = WRAPPER.read_text()
    for pin, net in (("A_MEN", "enable"), ("A_WEN", "write"), ("A_REN", "~write"), ("A_ADDR", "addr"),
                     ("A_DIN", "write_data"), ("A_DOUT", "read_data"), ("A_BM", "{64{1'b1}}"),
                     ("A_BIST_EN", "1'b0")):
        if not re.search(rf"\.{pin}\s+\({re.escape(net)}\)", wrapper):
            sys.exit(f"sram_1p_256x64 no longer ties {pin} to {net}")
    partition = PARTITION.read_text()
    for net in ("memory_enable", "memory_write", "memory_addr", "memory_write_data", "memory_read_data"):
        uses = len(re.findall(rf"(?<!\.)\b{net}\b", partition))
        if uses != 3:
            sys.exit(f"expected {net} declared and joining only the phase table and the macro, found {uses} uses")


def stuck_row_stale(text):
    """Partition mutant: every read of row_stale sees 1, and row_read is its only reader."""
    text = replace_once(text, "module dish_phase_table #(", "module dish_phase_table_stuck_row_stale #(",
                        "dish_phase_table")
    text = replace_once(text, ROW_READ, ROW_READ.replace("row_stale", "1'b1"), "dish_phase_table")
    readers = [line for line in text.splitlines()
               if re.search(r"\brow_stale\b", line)
               and not re.match(r"\s*(logic\s+row_stale;|row_stale\s*<=)", line)]
    if readers:
        sys.exit(f"row_stale has another reader: {readers[0].strip()}")
    return text


def stuck_stale_next(text):
    """Top mutant: the next value of row_stale out of reset is 1."""
    text = replace_once(text, "module dish_phase_table #(", "module dish_phase_table_stuck_stale_next #(",
                        "dish_phase_table")
    return replace_once(text, STALE_LOGIC, "    end else begin\n      row_stale <= 1'b1;\n    end\n",
                        "dish_phase_table")


def control_stale_zero(text):
    text = replace_once(text, "module dish_phase_table #(", "module dish_phase_table_stale_zero #(",
                        "dish_phase_table")
    return replace_once(text, ROW_READ, ROW_READ.replace("row_stale", "1'b0"), "dish_phase_table")


def control_load_first(text):
    text = replace_once(text, "module dish_phase_table #(", "module dish_phase_table_load_first #(",
                        "dish_phase_table")
    swapped = """    end else if (phase && row_fetch) begin
      row_stale <= 1'b0;
    end else if (macro_write) begin
      row_stale <= 1'b1;
    end
"""
    return replace_once(text, STALE_LOGIC, swapped, "dish_phase_table")


def control_odd_load(text):
    """Reads in every even cycle as mutant 109 does, and loads the row in every odd cycle."""
    text = stuck_row_stale(text).replace("dish_phase_table_stuck_row_stale", "dish_phase_table_odd_load", 1)
    return replace_once(text, "    end else if (phase && row_fetch) begin\n      row            <=",
                        "    end else if (phase) begin\n      row            <=", "dish_phase_table")


def miter(variant, row_bits):
    ports = ("access_ack", "access_rdata", "memory_enable", "memory_write", "memory_addr", "memory_write_data",
             "row")
    copies = ""
    for copy, module in (("design", "dish_phase_table"), ("variant", variant)):
        connections = "".join(f"    .{port:<17} ({port}_{copy}),\n" for port in ports if port != "row")
        copies += f"""  {module} #(
    .TAPS ({row_bits // 16})
  ) u_{copy} (
    .clk               (clk),
    .rst_n             (rst_n),
    .phase             (phase),
    .row_index         (row_index),
    .access_req        (access_req),
    .access_we         (access_we),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
{connections}    .memory_read_data  (read_data_{copy}),
    .row               (row_{copy})
  );

"""
    declarations = "".join(f"  logic        access_ack_{copy};\n"
                           f"  logic [31:0] access_rdata_{copy};\n"
                           f"  logic        memory_enable_{copy};\n"
                           f"  logic        memory_write_{copy};\n"
                           f"  logic [7:0]  memory_addr_{copy};\n"
                           f"  logic [63:0] memory_write_data_{copy};\n"
                           f"  logic [63:0] read_data_{copy};\n"
                           f"  logic [{row_bits - 1}:0] row_{copy};\n"
                           for copy in ("design", "variant"))
    return f"""module table_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        phase,
  input logic [7:0]  row_index,
  input logic        access_req,
  input logic        access_we,
  input logic [8:0]  access_addr,
  input logic [31:0] access_wdata
);

{declarations}  logic [63:0] memory [256];
  logic        first_step = 1'b1;

{copies}  // one table, written by the design's port, read by both
  always_ff @(posedge clk) begin
    if (memory_enable_design && memory_write_design) begin
      memory[memory_addr_design] <= memory_write_data_design;
    end
    if (memory_enable_design && !memory_write_design) begin
      read_data_design <= memory[memory_addr_design];
    end
    if (memory_enable_variant && !memory_write_variant) begin
      read_data_variant <= memory[memory_addr_variant];
    end
  end

  // start in reset
  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end
  end

  // port outputs
  always_comb begin
    ack_equal: assert (access_ack_design == access_ack_variant);
    rdata_equal: assert (access_rdata_design == access_rdata_variant);
    row_equal: assert (row_design == row_variant);
    write_equal: assert (memory_write_design == memory_write_variant);
    address_equal: assert (memory_addr_design == memory_addr_variant);
    write_data_equal: assert (memory_write_data_design == memory_write_data_variant);
    if (memory_enable_design) begin
      enable_kept: assert (memory_enable_variant);
    end
    if (memory_enable_variant && !memory_enable_design) begin
      extra_even_read: assert (!phase && !memory_write_variant);
    end
  end

  // Invariants for the induction: the variant fetches whenever the design does, and an
  // extra fetch is of the row that the design's row register holds and still matches.
  always_comb begin
    held_taken: assert (u_design.access_taken == u_variant.access_taken);
    held_pending: assert (u_design.read_pending == u_variant.read_pending);
    held_upper: assert (u_design.read_upper == u_variant.read_upper);
    held_word0: assert (u_design.word0_holding == u_variant.word0_holding);
    held_loaded: assert (u_design.row_loaded == u_variant.row_loaded);
    held_index: assert (u_design.row_index_held == u_variant.row_index_held);
    if (u_design.read_pending) begin
      held_read_data: assert (read_data_design == read_data_variant);
    end
    if (u_design.row_fetch) begin
      held_fetch: assert (u_variant.row_fetch && (u_design.fetch_index == u_variant.fetch_index));
      held_fetch_data: assert (read_data_design == memory[u_design.fetch_index]);
    end
    if (u_variant.row_fetch) begin
      held_variant_data: assert (read_data_variant == memory[u_variant.fetch_index]);
    end
    if (u_variant.row_fetch && !u_design.row_fetch) begin
      held_extra_fetch: assert (u_design.row_loaded && !u_design.row_stale
                                && (u_variant.fetch_index == u_design.row_index_held));
    end
    if (u_design.row_loaded && !u_design.row_stale) begin
      held_row: assert (row_design == memory[u_design.row_index_held][{row_bits - 1}:0]);
    end
  end

endmodule
"""


def prove(work, name, variant_text, row_bits):
    module = re.search(r"^module (\w+)", variant_text, re.M).group(1)
    (work / f"{name}_port.sv").write_text(variant_text)
    (work / f"{name}_miter.sv").write_text(miter(module, row_bits))
    (work / f"{name}.sby").write_text(f"""[options]
mode prove
depth {DEPTH}
timeout {TIME_LIMIT}

[engines]
smtbmc z3

[script]
read_slang {TABLE} {work / f"{name}_port.sv"} {work / f"{name}_miter.sv"} --top table_miter
prep -top table_miter
""")
    try:
        result = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=work, capture_output=True, text=True,
                                timeout=TIME_LIMIT + 60)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return "TIMEOUT", []
    status = work / name / "status"
    words = status.read_text().split() if status.exists() else []
    verdict = words[0] if words else "ERROR"

    # name each failed assertion by its label
    source = (work / f"{name}_miter.sv").read_text().splitlines()
    failures = []
    for line in output.splitlines():
        found = re.search(r"failed assertion \S+ at \S+_miter\.sv:(\d+)\.\S* (step \d+)", line)
        if found:
            text = source[int(found.group(1)) - 1].strip()
            failures.append(f"{text.split(':')[0]} fails at {found.group(2)}")
    if verdict not in ("PASS", "FAIL"):
        failures = output.splitlines()[-8:]
    return verdict, failures


def main():
    check_memory_path()
    row_bits = 16 * taps()
    text = TABLE.read_text()
    variants = [("stuck_row_stale", "partition mutant 109, row_stale stuck at 1", stuck_row_stale(text)),
                ("stuck_stale_next", "top mutant 94, next value of row_stale stuck at 1", stuck_stale_next(text))]
    controls = [("stale_zero", "control, row_stale stuck at 0", control_stale_zero(text)),
                ("load_first", "control, a row load clears row_stale in the edge of a write",
                 control_load_first(text)),
                ("odd_load", "control, mutant 109 with the row loaded in every odd cycle", control_odd_load(text))]
    outputs = ("ack_equal", "rdata_equal", "row_equal", "write_equal", "address_equal", "write_data_equal",
               "enable_kept", "extra_even_read")
    passed = True

    with tempfile.TemporaryDirectory() as folder:
        work = pathlib.Path(folder)
        for name, title, variant_text in variants:
            start = time.monotonic()
            verdict, lines = prove(work, name, variant_text, row_bits)
            seconds = time.monotonic() - start
            print(f"{title}: {'proven equal' if verdict == 'PASS' else 'NOT proven (' + verdict + ')'}"
                  f" in {seconds:.0f} s")
            if verdict != "PASS":
                print("\n".join("  " + line for line in lines))
                passed = False

        for name, title, variant_text in controls:
            verdict, lines = prove(work, name, variant_text, row_bits)
            # a control counts only where a port output differs
            output_failed = verdict == "FAIL" and any(line.split()[0] in outputs for line in lines)
            print(f"{title}: {'fails, as it must' if output_failed else 'does not fail on an output (' + verdict + ')'}")
            print("\n".join("  " + line for line in lines))
            passed = passed and output_failed

    print(f"table row_stale proof: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
