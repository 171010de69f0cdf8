"""Netlist that the partition's ECO takes on: the new synthesis with the start layout's scan.

Each register of the new netlist becomes the scan flop that the start layout has for it,
with its scan data and enable as there, and each scan output is driven as there. Scan
paths are traced back through buffers, delay cells and inverter pairs to a register or a
port; anything else on them stops the script. Gates are renamed, since two synthesis runs
give unrelated gates the same names, and only registers and macros pair by name.
"""
import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "A_DOUT", "B_DOUT", "GCLK", "COUT"}
PASS_THROUGH = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
PLAIN_FLOP = re.compile(r"sg13g2_dfrbpq?_\d+$")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", re.S)


def statements(text):
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    return [s.strip() for s in body.split(";") if s.strip()]


def parse(path):
    text = open(path).read()
    instances = {}
    aliases = {}
    for statement in statements(text):
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "wire", "inout"):
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases[left.strip()] = right.strip()
            continue
        match = STATEMENT.match(statement)
        if not match:
            sys.exit(f"unparsed statement in {path}: {statement[:120]}")
        cell, name, pins = match.groups()
        instances[name.strip()] = (cell, {p: n.strip() for p, n in PIN.findall(pins)})
    return text, instances, aliases


def drivers(instances):
    driven = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and not net.startswith("{"):
                driven[net] = (name, pin)
    return driven


def trace(net, instances, driven, aliases, registers, ports):
    seen = set()
    inverted = False
    while True:
        if net in seen:
            sys.exit(f"scan path loops at {net}")
        seen.add(net)
        end = None
        if net in ports:
            end = net
        elif net in aliases:
            net = aliases[net]
            continue
        elif net not in driven:
            sys.exit(f"scan path ends at undriven net {net}")
        else:
            name, pin = driven[net]
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "Q":
                end = registers[name]
            elif PASS_THROUGH.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = pins["A"]
                continue
            else:
                sys.exit(f"scan path runs through {cell} {name}, which this script does not follow")
        if inverted:
            sys.exit(f"scan path from {end} is inverted")
        return end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist written from the start layout")
    parser.add_argument("--new", required=True, help="netlist of the new synthesis")
    parser.add_argument("--out", required=True)
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--outputs", default="scan_out")
    args = parser.parse_args()

    _, start, start_aliases = parse(args.start)
    new_text, new, new_aliases = parse(args.new)
    start_driven = drivers(start)
    new_driven = drivers(new)

    # Registers pair by instance name, less the suffix that synthesis gives the flop's kind
    def base(name):
        return name.lstrip("\\").split("$", 1)[0]

    start_registers = {n: base(n) for n, (cell, pins) in start.items() if SCAN_FLOP.match(cell)}
    new_registers = {base(n): n for n, (cell, pins) in new.items() if PLAIN_FLOP.match(cell)}
    if len(set(start_registers.values())) != len(start_registers):
        sys.exit("two scan flops of the start share a name")
    if len(start_registers) != len(new_registers):
        sys.exit(f"{len(start_registers)} scan flops in the start, {len(new_registers)} registers in the new netlist")
    missing = [b for b in start_registers.values() if b not in new_registers]
    if missing:
        sys.exit(f"{len(missing)} registers of the start are not in the new netlist, such as {missing[:3]}")

    def q_net(register):
        return new[new_registers[register]][1]["Q"]

    ports = set()
    for width, port in re.findall(r"\binput\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", new_text):
        if width:
            ports.update(f"{port}[{bit}]" for bit in range(int(width) + 1))
        else:
            ports.add(port)

    edits = {}
    for name in start_registers:
        cell, pins = start[name]
        data = trace(pins["SCD"], start, start_driven, start_aliases, start_registers, ports)
        enable = trace(pins["SCE"], start, start_driven, start_aliases, start_registers, ports)
        if enable != args.enable:
            sys.exit(f"{name}: scan enable comes from {enable}")
        if data not in ports:
            data = q_net(data)
        edits[new_registers[start_registers[name]]] = (cell, data)

    outputs = {}
    for bit in range(4):
        port = f"{args.outputs}[{bit}]"
        outputs[port] = q_net(trace(port, start, start_driven, start_aliases, start_registers, ports))

    out = []
    text = new_text
    position = 0
    pattern = re.compile(r"(\n  )(\S+)(\s+)(\\\S+|\S+)(\s*\()(.*?)(\n  \);)", re.S)
    for match in pattern.finditer(text):
        name = match.group(4).strip()
        cell = match.group(2)
        pins = match.group(6)
        if not PLAIN_FLOP.match(cell) and not cell.startswith("RM_"):
            renamed = "n" + name if not name.startswith("\\") else "\\n" + name[1:]
            if renamed.strip() in start:
                sys.exit(f"renamed gate {renamed} is a name of the start")
            match_name = match.group(4).replace(name, renamed)
        else:
            match_name = match.group(4)
        if name in edits:
            scan_cell, data = edits[name]
            cell = scan_cell
            pins = pins + f",\n    .SCD({data} ),\n    .SCE({args.enable})"
        elif PASS_THROUGH.match(cell):
            driven = dict(PIN.findall(pins)).get("X", "").strip()
            if driven in outputs:
                pins = re.sub(r"\.A\(\s*[^()]*?\s*\)", lambda _: f".A({outputs[driven]} )", pins)
        out.append(text[position:match.start()])
        out.append(f"{match.group(1)}{cell}{match.group(3)}{match_name}{match.group(5)}{pins}{match.group(7)}")
        position = match.end()
    out.append(text[position:])
    result = "".join(out)

    for port, source in outputs.items():
        if f".A({source} )" not in result:
            sys.exit(f"{port}: no buffer of the new netlist drives it")
    with open(args.out, "w") as stream:
        stream.write(f"// Generated by flow/dbf_dish/eco_netlist.py from {args.new} and the scan of {args.start}\n")
        stream.write(result)
    print(f"{len(edits)} registers take their scan flop, {len(outputs)} scan outputs are driven")


if __name__ == "__main__":
    main()
