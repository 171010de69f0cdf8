#!/usr/bin/env python3
"""Proves that the staging FIFO's bank gate may stay open in functional mode.

The partition's mutant test draws 'scan_en inverted at pin SCE' for the bank gate of write
engine 0's staging FIFO. With scan_en at 0, as in functional mode (Specification, section
Scan), the inverted pin holds the gate open, so the storage is also written in cycles
without a push: entry[write_pointer] takes push_entry0, and entry[write_pointer_one] takes
push_entry1 while push_two is 1 (it is shared with the other polarization). Those slots are
free unless the FIFO is full, or holds 23 entries while the other polarization pushes two,
in a cycle without a pop. A free slot is read only after a push has written it again, and
the head is read only while the FIFO holds it, so the outputs cannot differ if that never
happens. This script proves that in two lemmas, each by its own engine:

* the parser, with every input free (the engines' space and start_free included), pushes
  to each polarization only as the engine lemma assumes: a first sample only into a free
  start and alone, pairs and the closing entry only inside an open packet, a pair for the
  other polarization only while this one's packet is closed, and nothing without space or
  while disabled;
* a write engine and its staging FIFO, with the bank gate taken as the enable it forms
  with scan_en at 0 and its inputs held to those rules, never reaches either state. The
  invariants that make this inductive are asserted beside it: a stalled engine holds only
  the entries of one packet, that packet's first sample is the only first mark in the
  FIFO, an abort mark ends its packet, and the entry count is odd exactly while the packet
  is open, so it stops at 23 and the other polarization cannot push two then.

The controls, which must fail: the parser without its wait for a free start at beat 3, and
the FIFO reporting space up to 23 entries, where a bounded search must reach the state.
"""

import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
PARSER = ROOT / "rtl/dish/difi_parser.sv"
ENGINE = ROOT / "rtl/dish/dish_write_engine.sv"
STAGING = ROOT / "rtl/dish/dish_staging_fifo.sv"
SYNCHRONIZER = ROOT / "rtl/common/sync_2ff.sv"
TIME_LIMIT = 300
ROOM = "      space <= (count_next <= 5'd22);\n"
WAIT = "  assign room_selected = space_selected && ((beat_index != 7'd3) || start_free_selected);\n"

# the rules between the parser and one engine, as written for the engine's ports
RULES = [
    ("first_alone", "push && push_first", "!push_two && start_free && start_set"),
    ("start_with_first", "start_set", "push && push_first"),
    ("push_with_space", "push", "space"),
    ("entries_in_packet", "push && !push_first", "open"),
    ("pair_elsewhere_closed", "push_two && !push", "!open"),
    ("abort_alone", "push && push_abort", "!push_two && !push_first"),
    ("pair_not_first", "push_two", "!push_first"),
    ("push_enabled", "push || push_two", "enable"),
]
PARSER_NAMES = {"push_first": "stage_first", "push_two": "stage_push_two", "push_abort": "stage_abort",
                "push": "stage_push[y]", "start_free": "start_free[y]", "start_set": "start_set[y]",
                "space": "stage_space[y]", "open": "open[y]"}


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"expected one '{old.strip()}' in {what}, found {count}")
    return text.replace(old, new)


def for_parser(expression):
    return re.sub(r"\b(push_first|push_two|push_abort|push|start_free|start_set|space|open)\b",
                  lambda match: PARSER_NAMES[match.group(1)], expression)


def staging_ideal(text, control):
    text = replace_once(text, "module dish_staging_fifo (", "module staging_fifo_ideal (", "dish_staging_fifo")
    gates = re.findall(r"^  clock_gate u_gate \(\n.*?^  \);\n", text, re.M | re.S)
    if len(gates) != 1:
        sys.exit(f"expected one bank gate, found {len(gates)}")
    text = text.replace(gates[0], "  assign storage_clk = clk;\n")
    text = replace_once(text, "    end else begin\n      entry[write_pointer] <= push_entry0;\n",
                        "    end else if (push) begin\n      entry[write_pointer] <= push_entry0;\n", "the storage")
    if control:
        text = replace_once(text, ROOM, ROOM.replace("5'd22", "5'd23"), "the room check")
    return text


def engine_ideal(text):
    text = replace_once(text, "module dish_write_engine (", "module engine_ideal (", "dish_write_engine")
    return replace_once(text, "  dish_staging_fifo u_staging (", "  staging_fifo_ideal u_staging (",
                        "dish_write_engine")


def parser_lemma():
    checks = "".join(f"      if ({for_parser(condition)}) begin\n"
                     f"        {label}: assert ({for_parser(rule)});\n      end\n"
                     for label, condition, rule in RULES)
    return f"""module parser_lemma (
  input logic        clk,
  input logic        rst_n,
  input logic        enable,
  input logic        fifo_valid,
  input logic [63:0] fifo_data,
  input logic        fifo_keep_full,
  input logic        fifo_keep_half,
  input logic        fifo_last,
  input logic [1:0]  stage_space,
  input logic [1:0]  start_free
);

  logic        fifo_take;
  logic [1:0]  stage_push;
  logic        stage_push_two;
  logic        stage_first;
  logic        stage_abort;
  logic [31:0] stage_data0;
  logic [31:0] stage_data1;
  logic [1:0]  start_set;
  logic [31:0] start_index;
  logic        packet_good;
  logic        packet_bad;
  logic        packet_order;
  logic        packet_discard;
  logic [1:0]  open;
  logic        first_step = 1'b1;

  difi_parser u_parser (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_keep_full (fifo_keep_full),
    .fifo_keep_half (fifo_keep_half),
    .fifo_last      (fifo_last),
    .fifo_take      (fifo_take),
    .stage_space    (stage_space),
    .start_free     (start_free),
    .stage_push     (stage_push),
    .stage_push_two (stage_push_two),
    .stage_first    (stage_first),
    .stage_abort    (stage_abort),
    .stage_data0    (stage_data0),
    .stage_data1    (stage_data1),
    .start_set      (start_set),
    .start_index    (start_index),
    .packet_good    (packet_good),
    .packet_bad     (packet_bad),
    .packet_order   (packet_order),
    .packet_discard (packet_discard)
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

  for (genvar y = 0; y < 2; y++) begin : g_polarization
    // a packet is open from its first sample to its closing entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        open[y] <= 1'b0;
      end else if (!enable) begin
        open[y] <= 1'b0;
      end else if (stage_push[y] && stage_first) begin
        open[y] <= 1'b1;
      end else if (stage_push[y] && !stage_push_two) begin
        open[y] <= 1'b0;
      end
    end

    always_comb begin
{checks}    end
  end

endmodule
"""


def engine_lemma(invariants):
    rules = "".join(f"    if ({condition}) begin\n      assume ({rule});\n    end\n" for _, condition, rule in RULES)
    invariant_checks = """    assert (read_pointer < 5'd24);
    assert (write_pointer < 5'd24);
    assert (first_slot < 5'd24);
    assert (count <= 5'd23);
    assert ({1'b0, write_pointer} == ((end_slot >= 6'd24) ? end_slot - 6'd24 : end_slot));
    assert (space == (count <= 5'd22));
    if (start_valid) begin
      assert (first_offset < count);
      assert (u_engine.u_staging.entry[first_slot][32]);
      assert (current[0] == open);
    end
    if (u_engine.state != 2'd0) begin
      assert (((count == 5'd0) && !open) || (start_valid && (first_offset == 5'd0)));
    end
    for (int i = 0; i < 24; i++) begin
      if (offset(5'(i), read_pointer) < count) begin
        if (u_engine.u_staging.entry[i][32]) begin
          assert (start_valid && (first_slot == 5'(i)));
        end
        if (u_engine.u_staging.entry[i][33]) begin
          assert (!u_engine.u_staging.entry[i][32]);
          assert (((offset(5'(i), read_pointer) == count - 5'd1) && !open)
                  || (({1'b0, offset(5'(i), read_pointer)} + 6'd1 < {1'b0, count}) && start_valid
                      && (first_slot == ((i == 23) ? 5'd0 : 5'(i + 1)))));
        end
      end
    end
""" if invariants else ""
    return f"""module engine_lemma (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        enable,
  input logic        partner_alive,
  input logic        push,
  input logic        push_two,
  input logic        push_first,
  input logic        push_abort,
  input logic [31:0] push_data0,
  input logic [31:0] push_data1,
  input logic        start_set,
  input logic [31:0] start_index_in,
  input logic        desc_ack
);

  logic        space;
  logic        start_free;
  logic        write_en;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [7:0]  write_count_gray;
  logic        desc_req;
  logic [31:0] desc_index;
  logic        resync;
  logic        busy;
  logic        open;
  logic [4:0]  first_slot;
  logic [4:0]  count;
  logic [4:0]  read_pointer;
  logic [4:0]  write_pointer;
  logic        start_valid;
  logic [5:0]  end_slot;
  logic [4:0]  first_offset;
  logic [4:0]  current;
  logic        unsafe;
  logic        first_step = 1'b1;

  engine_ideal u_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .partner_alive    (partner_alive),
    .push             (push),
    .push_two         (push_two),
    .push_first       (push_first),
    .push_abort       (push_abort),
    .push_data0       (push_data0),
    .push_data1       (push_data1),
    .space            (space),
    .start_set        (start_set),
    .start_index_in   (start_index_in),
    .start_free       (start_free),
    .write_en         (write_en),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .write_count_gray (write_count_gray),
    .desc_req         (desc_req),
    .desc_index       (desc_index),
    .desc_ack         (desc_ack),
    .resync           (resync),
    .busy             (busy)
  );

  function automatic logic [4:0] offset(input logic [4:0] slot, input logic [4:0] head);
    logic [5:0] wide;
    wide = (slot >= head) ? {{1'b0, slot}} - {{1'b0, head}} : {{1'b0, slot}} + 6'd24 - {{1'b0, head}};
    return wide[4:0];
  endfunction

  // start in reset
  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  // the open packet and the slot of its first sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open       <= 1'b0;
      first_slot <= '0;
    end else if (!enable) begin
      open <= 1'b0;
    end else if (push && push_first) begin
      open       <= 1'b1;
      first_slot <= u_engine.u_staging.write_pointer;
    end else if (push && !push_two) begin
      open <= 1'b0;
    end
  end

  // the parser's rules
  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end
{rules}  end

  assign count         = u_engine.u_staging.count;
  assign read_pointer  = u_engine.u_staging.read_pointer;
  assign write_pointer = u_engine.u_staging.write_pointer;
  assign start_valid   = u_engine.start_valid;
  assign end_slot      = {{1'b0, read_pointer}} + {{1'b0, count}};
  assign first_offset  = offset(first_slot, read_pointer);
  assign current       = count - first_offset;

  // a write without a push that lands on a held entry
  assign unsafe = !push && (((count == 5'd24) && !u_engine.pop)
                            || (push_two && ((count == 5'd24) || ((count == 5'd23) && !u_engine.pop))));

  always_comb begin
    no_held_write: assert (!unsafe);
{invariant_checks}  end

endmodule
"""


def run_sby(work, name, sources, top, mode, engine):
    listing = " ".join(str(path) for path in sources)
    depth = {"prove": "", "bmc": "depth 24\n", "induction": "depth 3\n"}[mode]
    (work / f"{name}.sby").write_text(f"""[options]
mode {'prove' if mode == 'induction' else mode}
{depth}timeout {TIME_LIMIT}

[engines]
{engine}

[script]
read_slang {listing} --top {top}
prep -top {top}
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
    results = []
    with tempfile.TemporaryDirectory() as folder:
        work = pathlib.Path(folder)
        files = {}
        for name, text in (("parser_lemma", parser_lemma()), ("engine_lemma", engine_lemma(invariants=True)),
                           ("engine_search", engine_lemma(invariants=False)),
                           ("staging_fifo_ideal", staging_ideal(STAGING.read_text(), control=False)),
                           ("staging_fifo_room", staging_ideal(STAGING.read_text(), control=True)),
                           ("engine_ideal", engine_ideal(ENGINE.read_text())),
                           ("difi_parser_no_wait", replace_once(PARSER.read_text(), WAIT,
                                                                "  assign room_selected = space_selected;\n",
                                                                "the beat 3 wait"))):
            files[name] = work / f"{name}.sv"
            files[name].write_text(text)

        runs = [
            ("parser keeps the engine's rules", "PASS",
             [PARSER, files["parser_lemma"]], "parser_lemma", "prove", "abc pdr"),
            ("engine never writes a held entry without a push", "PASS",
             [SYNCHRONIZER, files["staging_fifo_ideal"], files["engine_ideal"], files["engine_lemma"]],
             "engine_lemma", "induction", "smtbmc z3"),
            ("control, parser without its wait at beat 3", "FAIL",
             [files["difi_parser_no_wait"], files["parser_lemma"]], "parser_lemma", "prove", "abc pdr"),
            ("control, FIFO with space up to 23 entries", "FAIL",
             [SYNCHRONIZER, files["staging_fifo_room"], files["engine_ideal"], files["engine_search"]],
             "engine_lemma", "bmc", "smtbmc yices"),
        ]
        for number, (label, wanted, sources, top, mode, engine) in enumerate(runs):
            status, output = run_sby(work, f"run{number}", sources, top, mode, engine)
            results.append((label, wanted, status, output))
            verdict = {"PASS": "proven", "FAIL": "fails"}.get(status, f"undecided ({status})")
            print(f"{label}: {verdict}{', as it must' if status == wanted == 'FAIL' else ''}")

    for label, wanted, status, output in results:
        if status == "FAIL":
            print("\n".join(line for line in output.splitlines()
                            if "failed assertion" in line))
        elif status != "PASS":
            print("\n".join(output.splitlines()[-8:]))
    passed = all(status == wanted for _, wanted, status, _ in results)
    print(f"staging gate scan enable proof: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
