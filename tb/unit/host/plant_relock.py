#!/usr/bin/env python3
"""Write a copy of the scheduler whose strays match the relock candidate only at its own
count, or whose missing check closes a symbol at count 3."""

import re
import sys
from pathlib import Path

NEAR = re.compile(r"^(?P<head>[ \t]*assign[ \t]+near_candidate[ \t]*=)[^;]*;", re.M)
CLOSED_NEAR = re.compile(r"^(?P<head>[ \t]*assign[ \t]+closed_near_candidate[ \t]*=)[^;]*;", re.M)
CHECK = re.compile(r"^(?P<head>[ \t]*localparam[ \t]+int[ \t]+CHECK_COUNT[ \t]*=[ \t]*)1;", re.M)


def replace_once(pattern, text, body, source):
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise ValueError(f"{pattern.pattern} is found {len(found)} times in {source}")
    return text[:found[0].start()] + found[0]["head"] + body + text[found[0].end():]


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("exact", "check"):
        print("usage: plant_relock.py exact|check SOURCE COPY")
        return 2
    kind, source, copy = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    text = source.read_text()
    try:
        if kind == "exact":
            text = replace_once(NEAR, text, " count == candidate;", source)
            text = replace_once(CLOSED_NEAR, text, " stray_count == candidate;", source)
        else:
            text = replace_once(CHECK, text, "3;", source)
    except ValueError as error:
        print(f"plant_relock: {error}")
        return 1

    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    print(f"plant_relock: {copy} " + ("matches strays only at the candidate's own count" if kind == "exact"
                                      else "closes a symbol at count 3"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
