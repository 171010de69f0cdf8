"""Layouts, parasitics and timing sessions shared by the sign-off checks."""

import concurrent.futures
import hashlib
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build"
WORK = pathlib.Path(os.environ.get("CHECK_WORK", BUILD / "signoff_checks"))
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))

PARTITION_VIEWS = pathlib.Path(os.environ.get("PARTITION_VIEWS", BUILD / "dbf_dish/views"))
PARTITION_LEF = PARTITION_VIEWS / "dbf_dish.lef"
CORNERS = ("slow", "fast")
MODES = ("func", "shift", "capture", "atspeed")

# Routed layouts first; the top falls back to its latest stage while it is being routed
ROUTED = {
    "dbf_dish": [BUILD / "dbf_dish/results/6_final.def"],
    "lychee_dbf": [BUILD / "lychee_dbf/final/lychee_dbf.def", BUILD / "lychee_dbf/results/6_final.def"],
}
STAGES = {
    "dbf_dish": [BUILD / "dbf_dish/stages", BUILD / "dbf_dish/placed"],
    "lychee_dbf": [BUILD / "lychee_dbf/stages", BUILD / "lychee_dbf/placed"],
}

# A layout named in the environment is the only one read, with no fallback to a stage
for level, variable in (("dbf_dish", "CHECK_PARTITION_DEF"), ("lychee_dbf", "CHECK_TOP_DEF")):
    if os.environ.get(variable):
        ROUTED[level] = [pathlib.Path(os.environ[variable]).absolute()]
        STAGES[level] = []

TOP_GDS = pathlib.Path(os.environ.get("CHECK_TOP_GDS", BUILD / "lychee_dbf/results/6_final.gds"))


class Report:
    """Figures and misses of one check; any miss ends it with status 1."""

    def __init__(self, title):
        self.title = title
        self.misses = []
        print(title)

    def line(self, text=""):
        print(text)

    def miss(self, text):
        self.misses.append(text)
        print(f"MISS {text}")

    def check(self, passed, text):
        if passed:
            print(f"ok   {text}")
        else:
            self.miss(text)

    def finish(self):
        if self.misses:
            print(f"{self.title}: FAIL, {len(self.misses)} misses")
            sys.exit(1)
        print(f"{self.title}: PASS")
        sys.exit(0)


def layout(level, report):
    """The level's routed DEF, or its latest stage DEF with a miss recorded."""
    routed = [path for path in ROUTED[level] if path.is_file() and path.stat().st_size > 0]
    if routed:
        return max(routed, key=lambda path: path.stat().st_mtime)
    stages = [path for folder in STAGES[level] if folder.is_dir() for path in folder.glob("*.def")]
    if not stages:
        report.miss(f"{level}: no routed DEF ({', '.join(map(str, ROUTED[level]))}) and no stage DEF")
        report.finish()
    latest = max(stages, key=lambda path: path.stat().st_mtime)
    report.miss(f"{level}: not routed, figures from its latest stage {latest.relative_to(ROOT)}")
    return latest


def environment(**values):
    env = dict(os.environ)
    env.update(CHECK_WORK=str(WORK), PROJECT_ROOT=str(ROOT), FLOW_HOME=str(FLOW_HOME), PDK_ROOT=str(PDK_ROOT))
    env.update({key: str(value) for key, value in values.items()})
    return env


def run(tool, script, log, **values):
    """One openroad or sta session; its output, or None when it failed or did not finish."""
    log.parent.mkdir(parents=True, exist_ok=True)
    command = [tool, "-no_init", "-exit", str(HERE / script)]
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment(**values), stdout=stream, stderr=subprocess.STDOUT,
                                cwd=ROOT, timeout=3600)
    text = log.read_text()
    if result.returncode != 0 or "\nDONE" not in text and not text.startswith("DONE"):
        return None
    return text


def run_all(sessions):
    """Sessions side by side: {key: (tool, script, log, values)} to {key: output or None}."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=int(os.environ.get("CHECK_JOBS", "4"))) as pool:
        futures = {key: pool.submit(run, tool, script, log, **values)
                   for key, (tool, script, log, values) in sessions.items()}
        return {key: future.result() for key, future in futures.items()}


def failed(report, outputs, sessions):
    for key, text in outputs.items():
        if text is None:
            log = sessions[key][2]
            tail = log.read_text().splitlines()[-5:] if log.exists() else ["no log"]
            report.miss(f"session {key} failed, see {log}: " + " | ".join(tail))
    return any(text is None for text in outputs.values())


def parasitics(levels, report, sources=None, work=None):
    """Netlist and per-corner SPEF of each level, extracted again when its layout is newer
    or the extraction scripts' content has changed. Layouts and work folder default to the
    levels' routed DEFs and WORK."""
    work = work or WORK
    scripts = hashlib.sha256(b"".join((HERE / name).read_bytes() for name in ("extract.tcl", "load.tcl"))).hexdigest()
    sessions = {}
    for level in levels:
        source = sources[level] if sources else layout(level, report)
        for corner in CORNERS:
            spef = work / level / f"{corner}.spef"
            record = work / level / f"{corner}.source"
            stamp = work / level / f"{corner}.scripts"
            inputs = [source] + ([PARTITION_LEF] if level == "lychee_dbf" and PARTITION_LEF.is_file() else [])
            current = (spef.is_file() and spef.stat().st_size > 0 and record.is_file()
                       and record.read_text().split()[0] == str(source)
                       and stamp.is_file() and stamp.read_text() == scripts
                       and all(spef.stat().st_mtime > path.stat().st_mtime for path in inputs))
            if not current:
                values = {"CHECK_LEVEL": level, "CHECK_CORNER": corner, "CHECK_DEF": source,
                          "CHECK_PARTITION_LEF": PARTITION_LEF, "CHECK_WORK": work}
                sessions[(level, corner)] = ("openroad", "extract.tcl", work / "logs" / f"extract_{level}_{corner}.log",
                                             values)
    outputs = run_all(sessions)
    if failed(report, outputs, sessions):
        report.finish()
    for level, corner in sessions:
        (work / level / f"{corner}.scripts").write_text(scripts)
    for level in levels:
        for corner in CORNERS:
            report.line(f"parasitics {level} {corner}: {(work / level / f'{corner}.source').read_text().strip()}")


def partition_liberty(corner):
    return PARTITION_VIEWS / f"dbf_dish_{corner}.lib"


def records(text, tag):
    """Lines of one kind from a session's output, split into fields."""
    return [line.split()[1:] for line in text.splitlines() if line.startswith(tag + " ")]
