#!/usr/bin/env python3
"""Write a copy of the QSPI target that takes SCK at once after a device reset, whatever CS_N did."""

import re
import sys
from pathlib import Path

IGNORE = re.compile(r"^(?P<head>[ \t]*assign[ \t]+ignore\s*=\s*)[^;]+;[ \t]*$", re.M)


def main():
    if len(sys.argv) != 3:
        print("usage: plant_reset.py SOURCE COPY")
        return 2
    source, copy = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    found = list(IGNORE.finditer(text))
    if len(found) != 1:
        print(f"plant_reset: the ignore assignment ({IGNORE.pattern}) is found {len(found)} times in {source}")
        return 1
    line = found[0]
    text = text[:line.start()] + line["head"] + "1'b0;" + text[line.end():]
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    print(f"plant_reset: {copy} never ignores a transaction cut by a device reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
