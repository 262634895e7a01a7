#!/usr/bin/env python3
"""Write a copy of the QSPI target that leaves CS_N without one of its replacements."""

import re
import sys
from pathlib import Path

# nibble, flags: the nibble count or the read flags keep their values from the last transaction
NIBBLE_CLEAR = re.compile(r"^[ \t]*else[ \t]*\n[ \t]*nibble\s*<=\s*'0;[ \t]*\n", re.M)
FLAG_CLEAR = re.compile(r"if\s*\(step\s*<\s*5'd8\)\s*begin\s*read_failed\s*<=\s*1'b0;\s*word_sent\s*<=\s*1'b0;\s*"
                        r"end\s+else\s+(?=if\s*\(word_load\))")

# enable: the output enable leaves the chip-select clear for a plain SCK flop
ENABLE_CLEAR = re.compile(r"^[ \t]*out_enable\s*<=\s*1'b0;[ \t]*\n", re.M)
ENABLE_LOAD = re.compile(r"^[ \t]*out_enable\s*<=\s*launch_enable;[ \t]*\n", re.M)
PLAIN_PROCESS = re.compile(r"^[ \t]*always_ff\s*@\(posedge sck\)\s*begin[ \t]*\n", re.M)


def replace_once(pattern, text, new, source):
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise ValueError(f"{pattern.pattern} is found {len(found)} times in {source}")
    return text[:found[0].start()] + new + text[found[0].end():]


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("nibble", "flags", "enable"):
        print("usage: plant_select.py nibble|flags|enable SOURCE COPY")
        return 2
    kind, source, copy = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    text = source.read_text()
    try:
        if kind == "nibble":
            text = replace_once(NIBBLE_CLEAR, text, "", source)
        elif kind == "flags":
            text = replace_once(FLAG_CLEAR, text, "", source)
        else:
            text = replace_once(ENABLE_CLEAR, text, "", source)
            text = replace_once(ENABLE_LOAD, text, "", source)
            process = PLAIN_PROCESS.search(text)
            if process is None:
                raise ValueError(f"no plain SCK process in {source}")
            text = text[:process.end()] + "    out_enable <= launch_enable;\n" + text[process.end():]
    except ValueError as error:
        print(f"plant_select: {error}")
        return 1

    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    print(f"plant_select: {copy} clears its {kind} by neither CS_N nor the command cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
