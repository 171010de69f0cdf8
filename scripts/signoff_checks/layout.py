"""Layouts, parasitics and timing sessions shared by the sign-off checks."""

import concurrent.futures
import hashlib
import os
import pathlib
import subprocess
import sys
import tempfile
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))

# Either block: the released one, or the square derivative with its own level names,
# build folders and work folder (Architecture, Square derivative)
BLOCKS = {
    "released": {"partition": "dbf_dish", "top": "lychee_dbf", "work": "signoff_checks"},
    "square": {"partition": "dbf_dish_sq", "top": "lychee_dbf_sq", "work": "signoff_checks_sq"},
}
BLOCK = os.environ.get("CHECK_BLOCK", "released")
if BLOCK not in BLOCKS:
    print(f"ERROR CHECK_BLOCK is {BLOCK}, not one of {', '.join(BLOCKS)}")
    sys.exit(2)
PARTITION = BLOCKS[BLOCK]["partition"]
TOP = BLOCKS[BLOCK]["top"]
RELEASED_NAMES = {BLOCKS[BLOCK][role]: BLOCKS["released"][role] for role in ("partition", "top")}
WORK = pathlib.Path(os.environ.get("CHECK_WORK", BUILD / BLOCKS[BLOCK]["work"]))

PARTITION_VIEWS = pathlib.Path(os.environ.get("PARTITION_VIEWS", BUILD / PARTITION / "views"))
PARTITION_LEF = PARTITION_VIEWS / f"{PARTITION}.lef"
CORNERS = ("slow", "fast")
MODES = ("func", "shift", "capture", "atspeed")

# Routed layouts first; the top falls back to its latest stage while it is being routed
ROUTED = {
    PARTITION: [BUILD / PARTITION / "results/6_final.def"],
    TOP: [BUILD / TOP / "final" / f"{TOP}.def", BUILD / TOP / "results/6_final.def"],
}
STAGES = {
    PARTITION: [BUILD / PARTITION / "stages", BUILD / PARTITION / "placed"],
    TOP: [BUILD / TOP / "stages", BUILD / TOP / "placed"],
}

# A layout named in the environment is the only one read, with no fallback to a stage
for level, variable in ((PARTITION, "CHECK_PARTITION_DEF"), (TOP, "CHECK_TOP_DEF")):
    if os.environ.get(variable):
        ROUTED[level] = [pathlib.Path(os.environ[variable]).absolute()]
        STAGES[level] = []

TOP_GDS = pathlib.Path(os.environ.get("CHECK_TOP_GDS", BUILD / TOP / "results/6_final.gds"))


def flow_settings(config, names):
    """Flow settings as make reads them from a level's config.mk, its includes and computed
    values too; the partition views that a top's outline reads come from PARTITION_VIEWS."""
    printer = "settings-of-the-flow:\n\t@:$(foreach name,$(SETTING_NAMES),$(info SETTING $(name)=$($(name))))\n"
    with tempfile.NamedTemporaryFile("w", suffix=".mk") as stream:
        stream.write(printer)
        stream.flush()
        command = ["make", "-s", "--no-print-directory", "-f", str(config), "-f", stream.name, "settings-of-the-flow",
                   f"PROJECT_ROOT={ROOT}", "SETTING_NAMES=" + " ".join(names)]
        if os.environ.get("PARTITION_VIEWS"):
            command.append(f"PARTITION_VIEWS={os.environ['PARTITION_VIEWS']}")
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    settings = {}
    for line in result.stdout.splitlines():
        if line.startswith("SETTING "):
            name, value = line[8:].split("=", 1)
            if value.strip():
                settings[name] = value.strip()
    return settings, result.returncode, result.stderr.strip()


def sdc(level, mode):
    """The constraints of one level and mode. The derivative's come from its sign-off
    configuration, which may name the released level's files; without that
    configuration, its own files where they exist, else the released level's."""
    if os.environ.get("CHECK_CONSTRAINTS"):
        folder = pathlib.Path(os.environ["CHECK_CONSTRAINTS"])
        own = folder / f"{level}.{mode}.sdc"
        return own if own.is_file() or BLOCK == "released" else folder / f"{RELEASED_NAMES[level]}.{mode}.sdc"
    if BLOCK == "released":
        return ROOT / "constraints" / f"{level}.{mode}.sdc"
    configuration = ROOT / "signoff" / f"{level}.toml"
    if configuration.is_file():
        with open(configuration, "rb") as stream:
            modes = {entry.get("name"): entry.get("sdc", []) for entry in tomllib.load(stream).get("mode", [])}
        files = modes.get(mode, [])
        if len(files) != 1:
            print(f"ERROR {configuration} gives mode {mode} {len(files)} constraint files, not one")
            sys.exit(2)
        return ROOT / files[0]
    own = ROOT / "constraints" / f"{level}.{mode}.sdc"
    return own if own.is_file() else ROOT / "constraints" / f"{RELEASED_NAMES[level]}.{mode}.sdc"


class Report:
    """Figures and misses of one check; any miss ends it with status 1."""

    def __init__(self, title):
        self.title = title
        self.misses = []
        print(title)
        if BLOCK != "released":
            print(f"block {BLOCK}: partition {PARTITION}, top {TOP}, work folder {WORK}")
            files = sorted({str(sdc(level, mode).relative_to(ROOT)) for level in (PARTITION, TOP) for mode in MODES})
            print(f"constraints {', '.join(files)}")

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
    env.update(CHECK_WORK=str(WORK), PROJECT_ROOT=str(ROOT), FLOW_HOME=str(FLOW_HOME), PDK_ROOT=str(PDK_ROOT),
               CHECK_PARTITION_LEVEL=PARTITION, CHECK_TOP_LEVEL=TOP)
    if BLOCK != "released":
        env.update({f"CHECK_SDC_{level}_{mode}": str(sdc(level, mode)) for level in (PARTITION, TOP) for mode in MODES})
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
            inputs = [source] + ([PARTITION_LEF] if level == TOP and PARTITION_LEF.is_file() else [])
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
    return PARTITION_VIEWS / f"{PARTITION}_{corner}.lib"


def records(text, tag):
    """Lines of one kind from a session's output, split into fields."""
    return [line.split()[1:] for line in text.splitlines() if line.startswith(tag + " ")]
