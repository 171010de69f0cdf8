"""Copy a netlist with one output port turned into an inner wire."""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
header_end = text.index(");")
header = re.sub(r"\s*\b%s\b,?" % re.escape(port), "", text[:header_end])
header = re.sub(r",(\s*)$", r"\1", header)
body = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text[header_end:], flags=re.M)
if body == text[header_end:]:
    sys.exit("no output %s in %s" % (port, source))
open(target, "w").write(header + body)
