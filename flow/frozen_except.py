#!/usr/bin/env python3
"""Write an ECO's changes into the except list of a sign-off configuration's [frozen] table.

Usage: frozen_except.py REMOVED_LIST START_DEF FINAL_DEF CONFIG. The cells of REMOVED_LIST
(eco_removed.txt, one a line) and the cells of START_DEF that stand elsewhere in FINAL_DEF (the ones
that timing repair widened, which the legalizer then placed again) replace the quoted names before
the first pattern (a name with a '*') of the list.
"""
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def placements(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match:
                name, _, x, y, orientation = match.groups()
                cells[name.replace("\\", "")] = (x, y, orientation)
    if not cells:
        sys.exit("frozen_except: FAIL: no placed components in " + path)
    return cells


def main():
    removed_path, start_path, final_path, config_path = sys.argv[1:5]
    removed = [line.strip() for line in open(removed_path) if line.strip()]
    if not removed:
        sys.exit("frozen_except: FAIL: no removed cells in " + removed_path)
    start = placements(start_path)
    final = placements(final_path)
    moved = sorted(name for name, place in start.items() if name in final and final[name] != place)
    text = open(config_path).read()
    match = re.search(r'(\[frozen\]\n(?:(?!\n\[).)*?except = \[\n)(.*?)(\n\])', text, re.S)
    if not match:
        sys.exit("frozen_except: FAIL: no except list under [frozen] in " + config_path)
    patterns = [entry for entry in re.findall(r'"[^"]*"', match.group(2)) if "*" in entry]
    if not patterns:
        sys.exit("frozen_except: FAIL: the except list holds no pattern to keep")
    entries = [f'"{name}"' for name in removed + moved] + patterns
    lines = []
    line = " "
    for entry in entries:
        if len(line) + len(entry) + 2 > 100:
            lines.append(line.rstrip())
            line = " "
        line += f" {entry},"
    lines.append(line.rstrip())
    text = text[:match.start(2)] + "\n".join(lines) + text[match.end(2):]
    open(config_path, "w").write(text)
    print(f"frozen_except: {len(removed)} removed cells, {len(moved)} moved cells "
          f"({' '.join(moved)}) and {len(patterns)} patterns in {config_path}")


if __name__ == "__main__":
    main()
