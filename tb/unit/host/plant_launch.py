#!/usr/bin/env python3
"""Write a copy of the QSPI target whose read nibbles leave one SCK cycle late or early."""

import re
import sys
from pathlib import Path

# launch register of the read data, and the nibble that its input holds one cycle later
LAUNCH = re.compile(r"^(?P<head>[ \t]*else[ \t]+pin_data\s*<=\s*)(?P<input>launch_nibble);[ \t]*$", re.M)
NEXT_NIBBLE = "launch_rest[27:24]"
CLOCK = re.compile(r"always_ff\s*@\(\s*(?P<edge>(?:pos|neg)edge\s+sck)\b")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("late", "early"):
        print("usage: plant_launch.py late|early SOURCE COPY")
        return 2
    kind, source, copy = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    text = source.read_text()
    found = list(LAUNCH.finditer(text))
    if len(found) != 1:
        print(f"plant_launch: the launch register line ({LAUNCH.pattern}) is found {len(found)} times in {source}")
        return 1
    launch = found[0]

    if kind == "early":
        text = text[:launch.start()] + launch["head"] + NEXT_NIBBLE + ";" + text[launch.end():]
    else:
        # a copy of the input one cycle older, on the launch register's own edge
        clocks = list(CLOCK.finditer(text, 0, launch.start()))
        ports_end = text.find(");\n")
        module_end = re.compile(r"^endmodule\b", re.M).search(text, launch.end())
        if not clocks or ports_end < 0 or module_end is None:
            print(f"plant_launch: no clock edge, port list or endmodule around the launch register in {source}")
            return 1
        edge = clocks[-1]["edge"]
        text = (text[:ports_end + 3] + "\n  logic [3:0] launch_late;\n" + text[ports_end + 3:launch.start()]
                + launch["head"] + "launch_late;" + text[launch.end():module_end.start()]
                + f"  always_ff @({edge}) launch_late <= {launch['input']};\n\n" + text[module_end.start():])

    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    print(f"plant_launch: {copy} launches read data one cycle {kind}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
