#!/usr/bin/env python3
"""Proves that the reader's phase register needs no reset.

The top's mutant test draws 'phase is never reset' for the reader of dish 3. Without the
reset, phase keeps sampling time_phase during a reset, so in the first cycle after the
release it can be 1 where the design has 0, and the reader, the delay-phase table and the
tap polarization see an odd cycle one cycle early. This script writes that variant of the
reader and proves, with the partition's clk_dsp side around it (reader, phase table,
register port and both index receivers) and both copies starting in reset, that the
register port's answers, the taps, their valid and the table row never differ, and that the
tap polarization differs only while the taps are not valid and the taps and row are zero.
The memories are modelled by their read data alone: the buffers' and the table's contents
are the same in both copies, so two reads of one address at one edge return the same word,
and any other read returns a free word. The proof asserts that both copies write the table
alike, which keeps its contents equal.

Each step of the proof is one edge of the partition's gated clock. The time bus is free, so
a jump of T over a stopped clock and the reader's catch-up after it are covered, and each
copy's register port holds its answer on its own reader's catch-up, as in the partition.
Three assumptions come from the specification. The second cycle after a reset release is
even, and a present dish sees even and odd cycles alternate (Specification, section Reads of
the delay-phase table). ctl_present is 0 in the first four cycles after the release: after a
clk_dsp reset every dish is absent (CTRL resets to 0, Interface specification, section
Registers), the top's control leaves reset four cycles before the partitions (Specification,
section Reset structure), and a bring-up sets ctl_present only after sending four weights
(Specification, section Mode changes). Without either of the first two the proof fails. A
control without the third, where the first idle read counts as an underrun in one copy only,
must fail.

The tap polarization passes the filter beside the tap valid, with tap data of zero. The
weighting uses it to choose a weight for that zero data, and takes its own copy of it only
with the valid, and the top's LMS engine takes tap_pol only with tap_valid. So no output of
the block can differ.
"""

import json
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
SOURCES = [ROOT / f"rtl/{name}.sv" for name in ("common/sync_2ff", "dish/dish_read_port", "dish/dish_reader",
                                                "dish/dish_phase_table", "dish/dish_config",
                                                "dish/dish_index_receiver")]
READER = ROOT / "rtl/dish/dish_reader.sv"
TAPS = 2
QUIET_CYCLES = 4
TIME_LIMIT = 300


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"expected one '{old.strip()}' in {what}, found {count}")
    return text.replace(old, new)


def reader_variant(text):
    text = replace_once(text, "module dish_reader #(", "module dish_reader_variant #(", "dish_reader")
    text = replace_once(text, "      phase          <= 1'b0;\n", "", "the reset branch")
    text = replace_once(text, "      phase          <= time_phase;\n", "", "the timebase")
    phase = ("  // phase's own logic, without the reset\n"
             "  always_ff @(posedge clk) begin\n    phase <= time_phase;\n  end\n\n")
    return replace_once(text, "  // Delay tracker\n", phase + "  // Delay tracker\n", "dish_reader")


def copy(name, module):
    """One copy of the reader, phase table and register port, with its memories' read data."""
    return f"""  logic [31:0]        delay_now_{name};
  logic                buffer0_read_en_{name};
  logic [7:0]          buffer0_read_addr_{name};
  logic [31:0]         buffer0_read_data_{name};
  logic                buffer1_read_en_{name};
  logic [7:0]          buffer1_read_addr_{name};
  logic [31:0]         buffer1_read_data_{name};
  logic                phase_{name};
  logic [7:0]          table_row_{name};
  logic                taps_valid_{name};
  logic                taps_pol_{name};
  logic [{TAPS * 32 - 1}:0]        taps_{name};
  logic [15:0]         underrun_{name};
  logic                delay_commit_{name};
  logic [15:0]         delay_int_{name};
  logic [23:0]         delay_frac_{name};
  logic [24:0]         delay_rate_{name};
  logic                table_req_{name};
  logic                table_we_{name};
  logic [8:0]          table_addr_{name};
  logic [31:0]         table_wdata_{name};
  logic                table_ack_{name};
  logic [31:0]         table_rdata_{name};
  logic                memory_enable_{name};
  logic                memory_write_{name};
  logic [7:0]          memory_addr_{name};
  logic [63:0]         memory_write_data_{name};
  logic [63:0]         memory_read_data_{name};
  logic [{TAPS * 16 - 1}:0]        row_{name};
  logic                cfg_ack_{name};
  logic [31:0]         cfg_rdata_{name};
  logic                catch_up_{name};

  {module} #(
    .TAPS ({TAPS})
  ) u_reader_{name} (
    .clk                 (clk),
    .rst_n               (rst_n),
    .time_sample         (time_sample),
    .time_phase          (time_phase),
    .delay_commit        (delay_commit_{name}),
    .commit_int          (delay_int_{name}),
    .commit_frac         (delay_frac_{name}),
    .commit_rate         (delay_rate_{name}),
    .delay_now           (delay_now_{name}),
    .catch_up            (catch_up_{name}),
    .present             (ctl_present),
    .window0_valid       (window0_valid),
    .window0_write_index (window0_write_index),
    .window0_run_start   (window0_run_start),
    .window0_mature      (window0_mature),
    .window1_valid       (window1_valid),
    .window1_write_index (window1_write_index),
    .window1_run_start   (window1_run_start),
    .window1_mature      (window1_mature),
    .buffer0_read_en     (buffer0_read_en_{name}),
    .buffer0_read_addr   (buffer0_read_addr_{name}),
    .buffer0_read_data   (buffer0_read_data_{name}),
    .buffer1_read_en     (buffer1_read_en_{name}),
    .buffer1_read_addr   (buffer1_read_addr_{name}),
    .buffer1_read_data   (buffer1_read_data_{name}),
    .phase               (phase_{name}),
    .table_row           (table_row_{name}),
    .taps_valid          (taps_valid_{name}),
    .taps_pol            (taps_pol_{name}),
    .taps                (taps_{name}),
    .underrun_count      (underrun_{name})
  );

  dish_phase_table #(
    .TAPS ({TAPS})
  ) u_phase_table_{name} (
    .clk               (clk),
    .rst_n             (rst_n),
    .phase             (phase_{name}),
    .row_index         (table_row_{name}),
    .access_req        (table_req_{name}),
    .access_we         (table_we_{name}),
    .access_addr       (table_addr_{name}),
    .access_wdata      (table_wdata_{name}),
    .access_ack        (table_ack_{name}),
    .access_rdata      (table_rdata_{name}),
    .memory_enable     (memory_enable_{name}),
    .memory_write      (memory_write_{name}),
    .memory_addr       (memory_addr_{name}),
    .memory_write_data (memory_write_data_{name}),
    .memory_read_data  (memory_read_data_{name}),
    .row               (row_{name})
  );

  dish_config u_config_{name} (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack_{name}),
    .cfg_rdata      (cfg_rdata_{name}),
    .table_req      (table_req_{name}),
    .table_we       (table_we_{name}),
    .table_addr     (table_addr_{name}),
    .table_wdata    (table_wdata_{name}),
    .table_ack      (table_ack_{name}),
    .table_rdata    (table_rdata_{name}),
    .delay_commit   (delay_commit_{name}),
    .delay_int      (delay_int_{name}),
    .delay_frac     (delay_frac_{name}),
    .delay_rate     (delay_rate_{name}),
    .delay_now      (delay_now_{name}),
    .present        (ctl_present),
    .catch_up       (catch_up_{name}),
    .count_good     (count_good),
    .count_bad      (count_bad),
    .count_order    (count_order),
    .count_discard  (count_discard),
    .count_underrun (underrun_{name}),
    .count_resync   (count_resync),
    .snapshot_taken (snapshot_taken),
    .snapshot_live  (snapshot_live)
  );

"""


def memory(name, enable, address):
    """Read data of one memory in both copies: one word where both read one address at one edge."""
    return f"""  logic {name}_same;

  always_ff @(posedge clk) begin
    {name}_same <= {enable.format(copy="design")} && {enable.format(copy="variant")}
                   && ({address.format(copy="design")} == {address.format(copy="variant")});
  end

  assign {name}_data_design  = {name}_word_design;
  assign {name}_data_variant = {name}_same ? {name}_word_design : {name}_word_variant;

"""


def miter(control):
    memories = [("buffer0", "buffer0_read_en_{copy}", "buffer0_read_addr_{copy}", 32),
                ("buffer1", "buffer1_read_en_{copy}", "buffer1_read_addr_{copy}", 32),
                ("table", "(memory_enable_{copy} && !memory_write_{copy})", "memory_addr_{copy}", 64)]
    words = "".join(f"  input logic [{width - 1}:0] {name}_word_{copy},\n"
                    for name, _, _, width in memories for copy in ("design", "variant"))
    models = "".join(memory(name, enable, address) for name, enable, address, _ in memories)
    models = models.replace("buffer0_data_", "buffer0_read_data_").replace("buffer1_data_", "buffer1_read_data_")
    models = models.replace("table_data_", "memory_read_data_")
    quiet = "" if control else f"""
  // no bring-up within {QUIET_CYCLES} cycles of the release
  always_comb begin
    if (rst_n && (released < 3'd{QUIET_CYCLES})) begin
      assume (!ctl_present);
    end
  end
"""
    phases = """
  // the second cycle after a release is even, and a present dish sees alternation
  always_comb begin
    if (rst_n && (released == 3'd0)) begin
      assume (!time_phase);
    end
    if (ctl_present && !first_step) begin
      assume (time_phase != time_phase_last);
    end
  end
"""
    return f"""module reader_miter (
  input logic        clk,
  input logic        rst_n,
  input logic [31:0] time_sample,
  input logic        time_phase,
  input logic        ctl_present,
  input logic        cfg_req,
  input logic        cfg_we,
  input logic [9:0]  cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic [15:0] count_good,
  input logic [15:0] count_bad,
  input logic [15:0] count_order,
  input logic [15:0] count_discard,
  input logic [15:0] count_resync,
  input logic        snapshot_taken,
  input logic        snapshot_live,
  input logic        pkt_alive,
  input logic [1:0]  desc_req,
  input logic [31:0] desc_index0,
  input logic [31:0] desc_index1,
  input logic [7:0]  write_count_gray0,
  input logic [7:0]  write_count_gray1,
{words}  output logic [1:0]  desc_ack
);

  logic        present_dsp;
  logic        partner_alive;
  logic        window0_valid;
  logic [31:0] window0_write_index;
  logic [31:0] window0_run_start;
  logic        window0_mature;
  logic        window1_valid;
  logic [31:0] window1_write_index;
  logic [31:0] window1_run_start;
  logic        window1_mature;
  logic        first_step = 1'b1;
  logic [2:0]  released = 3'd0;
  logic        time_phase_last;

  // index receivers, as in the ingress, shared by both copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_dsp <= 1'b0;
    end else begin
      present_dsp <= ctl_present;
    end
  end

  sync_2ff u_partner_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pkt_alive),
    .q     (partner_alive)
  );

  dish_index_receiver u_receiver0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .present            (present_dsp),
    .partner_alive      (partner_alive),
    .desc_req           (desc_req[0]),
    .desc_index         (desc_index0),
    .desc_ack           (desc_ack[0]),
    .write_count_gray   (write_count_gray0),
    .window_valid       (window0_valid),
    .window_write_index (window0_write_index),
    .window_run_start   (window0_run_start),
    .window_mature      (window0_mature)
  );

  dish_index_receiver u_receiver1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .present            (present_dsp),
    .partner_alive      (partner_alive),
    .desc_req           (desc_req[1]),
    .desc_index         (desc_index1),
    .desc_ack           (desc_ack[1]),
    .write_count_gray   (write_count_gray1),
    .window_valid       (window1_valid),
    .window_write_index (window1_write_index),
    .window_run_start   (window1_run_start),
    .window_mature      (window1_mature)
  );

{copy("design", "dish_reader")}{copy("variant", "dish_reader_variant")}  // memories
{models}  // start in reset, and count the cycles since the release
  always_ff @(posedge clk) begin
    first_step      <= 1'b0;
    time_phase_last <= time_phase;
    if (!rst_n) begin
      released <= 3'd0;
    end else if (released != 3'd7) begin
      released <= released + 3'd1;
    end
  end

  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end
  end
{phases}{quiet}
  always_comb begin
    cfg_ack_equal: assert (cfg_ack_design == cfg_ack_variant);
    cfg_rdata_equal: assert (cfg_rdata_design == cfg_rdata_variant);
    taps_valid_equal: assert (taps_valid_design == taps_valid_variant);
    taps_equal: assert (taps_design == taps_variant);
    row_equal: assert (row_design == row_variant);
    if (taps_pol_design != taps_pol_variant) begin
      taps_pol_unused: assert (!taps_valid_design && (taps_design == '0) && (row_design == '0));
    end
    table_write_equal: assert ((memory_enable_design && memory_write_design)
                               == (memory_enable_variant && memory_write_variant));
    if (memory_enable_design && memory_write_design) begin
      table_address_equal: assert (memory_addr_design == memory_addr_variant);
      table_data_equal: assert (memory_write_data_design == memory_write_data_variant);
    end
  end

endmodule
"""


def prove(work, name, sources):
    """Writes the miter as an AIG with its assumptions as constraints and proves it in ABC."""
    listing = " ".join(str(path) for path in SOURCES + sources)
    model = work / f"{name}.aig"
    # flops start at zero under the first step's reset, and later resets meet any reachable state
    (work / f"{name}.ys").write_text(f"""read_slang {listing} --top reader_miter
prep -top reader_miter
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
        reader = work / "dish_reader_variant.sv"
        reader.write_text(reader_variant(READER.read_text()))
        (work / "miter.sv").write_text(miter(control=False))
        (work / "control.sv").write_text(miter(control=True))

        proof, proof_output = prove(work, "proof", [reader, work / "miter.sv"])
        print(f"phase without reset, register port, taps and row: "
              f"{'proven equal' if proof == 'PASS' else 'NOT proven (' + proof + ')'}")
        control, control_output = prove(work, "control", [reader, work / "control.sv"])
        print(f"control, ctl_present free right after the release: "
              f"{'fails, as it must' if control == 'FAIL' else 'does not fail (' + control + ')'}")

    for status, output in ((proof, proof_output), (control, control_output)):
        if status == "FAIL":
            print("\n".join(line for line in output.splitlines() if line.startswith("failed assertion")))
        elif status != "PASS":
            print("\n".join(output.splitlines()[-8:]))
    passed = proof == "PASS" and control == "FAIL"
    print(f"reader phase reset proof: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
