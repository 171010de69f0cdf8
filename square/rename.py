#!/usr/bin/env python3
"""Gives the square derivative's modules, and the files named after them, their own names in a
copy of the sources."""

import argparse
import pathlib
import re
import sys

NAMES = {"dbf_dish": "dbf_dish_sq", "lychee_dbf": "lychee_dbf_sq"}
IDENTIFIER = re.compile(r"(?<![\w$])(" + "|".join(NAMES) + r")(?![\w$])")

# Comments and string literals, which keep their text, between the code that is renamed
SKIPPED = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\\n])*"', re.S)


def rename_code(text):
    return IDENTIFIER.sub(lambda match: NAMES[match.group(1)], text)


def rename_source(text):
    pieces = []
    start = 0
    for match in SKIPPED.finditer(text):
        pieces.append(rename_code(text[start:match.start()]))
        pieces.append(match.group(0))
        start = match.end()
    pieces.append(rename_code(text[start:]))
    return "".join(pieces)


# A Verilator configuration names modules in quotes
def rename_configuration(text):
    return re.sub(r'"(\w+)"', lambda match: '"' + NAMES.get(match.group(1), match.group(1)) + '"', text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()

    changed = 0
    declared = set()
    for path in arguments.files:
        text = path.read_text()
        if path.suffix == ".vlt":
            renamed = rename_configuration(text)
        else:
            renamed = rename_source(text)
        if renamed != text:
            path.write_text(renamed)
            changed += 1
            print(f"renamed: {path}")

        # A file named after its module follows the module's new name
        for old, new in NAMES.items():
            if path.suffix == ".sv" and re.search(rf"^\s*module\s+{new}\b", renamed, re.M):
                declared.add(old)
                if path.stem == old:
                    path.rename(path.with_name(new + path.suffix))
                    print(f"moved: {path} to {path.with_name(new + path.suffix)}")

    # Both modules must have been found, or the copy is not the one expected
    for old in NAMES:
        if old not in declared:
            print(f"rename: no module {old} among the files", file=sys.stderr)
            return 1
    print(f"rename: {changed} of {len(arguments.files)} files changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
