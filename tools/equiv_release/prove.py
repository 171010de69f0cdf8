"""Prove one module of this release against its release 1.2 version, or see a planted fault fail."""
import argparse
import os
import re
import shutil
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("job")
parser.add_argument("--top", required=True)
parser.add_argument("--reference", nargs="+", required=True)
parser.add_argument("--candidate", nargs="+", required=True)
parser.add_argument("--lib", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--synthesis", default="gatesyn")
parser.add_argument("--checker", default="eqcheck")
parser.add_argument("--add-input", action="append", default=[])
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--parameter", action="append", default=[])
parser.add_argument("--memory-bits", default="4096")
parser.add_argument("--fault", nargs=3, metavar=("FILE", "PATTERN", "REPLACEMENT"))
args = parser.parse_args()

out = os.path.realpath(args.out)
if out != os.path.abspath(args.out):
    sys.exit("%s passes through a link, which the checker refuses" % args.out)


def run(command, log, cwd=None):
    with open(os.path.join(out, log), "w") as stream:
        status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd)
    return status


def fail(message, log):
    with open(os.path.join(out, log)) as stream:
        sys.stdout.write("".join(stream.readlines()[-20:]))
    sys.exit("%s: %s (%s/%s)" % (args.top, message, out, log))


shutil.rmtree(out, ignore_errors=True)
os.makedirs(os.path.join(out, "in"))

# Planted fault, in a copy of one candidate file
candidate = list(args.candidate)
if args.fault:
    name, pattern, replacement = args.fault
    if name not in candidate:
        sys.exit("%s is not among the candidate files" % name)
    text, count = re.subn(pattern, replacement, open(name).read())
    if count != 1:
        sys.exit("the fault pattern %r matches %d times in %s, not once" % (pattern, count, name))
    os.makedirs(os.path.join(out, "fault"))
    faulty = os.path.join(out, "fault", os.path.basename(name))
    open(faulty, "w").write(text)
    candidate[candidate.index(name)] = faulty

# Reference from release 1.2's sources
reference = os.path.join(out, "reference.v")
parameters = []
for parameter in args.parameter:
    parameters += ["-G", parameter]
command = [args.synthesis, "ref", "--top", args.top, "--lib", args.lib, "-o", reference] + parameters
for port in args.remove_port:
    command += ["--remove-port", port]
if run(command + args.reference, "reference.log") != 0:
    fail("the reference was not written", "reference.log")
text = open(reference).read()
for added in args.add_input:
    port, _, width = added.partition(":")
    header = re.search(r"^module\s+%s\s*\(([^)]*)\);" % re.escape(args.top), text, flags=re.M)
    if header is None or re.search(r"\b%s\b" % re.escape(port), header.group(1)):
        sys.exit("cannot add the input %s to the reference %s" % (port, args.top))
    bits = "[%d:0] " % (int(width) - 1) if width else ""
    declaration = "\n  input %s%s;\n  wire %s%s;" % (bits, port, bits, port)
    text = text[:header.end(1)] + ", " + port + text[header.end(1):header.end()] + declaration + text[header.end():]
open(os.path.join(out, "in", "ref.v"), "w").write(text)
shutil.copy(reference + ".boxes", os.path.join(out, "in", "ref.v.boxes"))

# Candidate synthesized from this release's sources, clock gates kept as cells
netlist = os.path.join(out, "synth.v")
command = [args.synthesis, "--top", args.top, "--lib", args.lib, "--lef", args.lef,
           "--same-polarity", "--registers", "keep", "--mem-max-bits", args.memory_bits,
           "--period", "7407", "--threads", "4", "--stages", os.path.join(out, "in", "stages"),
           "-o", netlist] + parameters
if run(command + candidate, "synthesis.log") != 0:
    fail("synthesis failed", "synthesis.log")
for port in args.remove_port:
    trimmed = netlist + "." + port
    if run([sys.executable, os.path.join(here, "..", "drop_port.py"), port, netlist, trimmed], "trim.log") != 0:
        fail("the port %s was not taken off the netlist" % port, "trim.log")
    netlist = trimmed
shutil.copy(netlist, os.path.join(out, "in", "net.v"))

job = open(args.job).read().replace("@LIB@", args.lib)
open(os.path.join(out, "job.yaml"), "w").write(job)

status = run([args.checker, "--config", "job.yaml"], "check.log", cwd=out)
verdict = [line.rstrip() for line in open(os.path.join(out, "check.log")) if "Verdict:" in line]
print("%s: %s" % (args.top, verdict[-1] if verdict else "no verdict, exit %d" % status))

# A planted fault passes only as a difference found; no answer or a refusal fails
expected = 1 if args.fault else 0
if status != expected:
    fail("the check ended with exit %d where %d was due" % (status, expected), "check.log")
