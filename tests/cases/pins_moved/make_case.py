"""Writes a copy of a DEF with pin fe_data[3] moved 0.96 um along its edge and sym_data[0] and sym_data[1] swapped.

Usage: make_case.py GOOD.def OUT.def
"""

import re
import sys


def placement(text, name):
    pattern = rf"(- {re.escape(name)} \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+)"
    found = re.search(pattern, text, re.S)
    if not found:
        sys.exit(f"make_case: no pin {name}")
    return pattern, found


def main():
    good, out = sys.argv[1:]
    text = open(good).read()

    pattern, found = placement(text, "fe_data[3]")
    moved = f"{found.group(1)}{int(found.group(2)) + 960} {found.group(3)}{found.group(4)}"
    text = text[:found.start()] + moved + text[found.end():]

    first = placement(text, "sym_data[0]")[1]
    second = placement(text, "sym_data[1]")[1]
    points = [(first.group(2), first.group(3)), (second.group(2), second.group(3))]
    for found, (x, y) in sorted(zip((first, second), reversed(points)), key=lambda pair: -pair[0].start()):
        text = text[:found.start()] + f"{found.group(1)}{x} {y}{found.group(4)}" + text[found.end():]

    open(out, "w").write(text)


if __name__ == "__main__":
    main()
