#!/usr/bin/env python3
"""Planted faults: draw rows into table.tsv, and run each row's check on a faulty copy."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).resolve().parent / "table.tsv"
BUILD = ROOT / "build" / "faults"
COLUMNS = ["id", "file", "anchor", "occurrence", "operator", "mutated", "check", "note"]


# checks, run from the root of the copy: command, time-out in seconds, files it needs
CHECKS = {
    "fft": ("bash tb/unit/fft/run.sh", 600, ["tb/unit/fft/run.sh"]),
    "lane": ("bash tb/unit/lane/run.sh", 600, ["tb/unit/lane/run.sh"]),
    "port_front": ("sh tb/unit/port_front/run.sh", 600, ["tb/unit/port_front/run.sh"]),
    "control": ("make -C tb/unit/host sim", 900, ["tb/unit/host/Makefile"]),
    "top": ("make -f tb/top/tb.mk tb-ci", 900, ["tb/top/tb.mk", "tb/top/run.py"]),
    "pins": ("python3 flow/check_pins.py tests/cases/pins_ports.json constraints/kinvara.lpf", 120,
             ["flow/check_pins.py", "tests/cases/pins_ports.json"]),
    "flow": ("make -f flow/flow.mk lint flow-checks", 1200, ["flow/flow.mk"]),
}

# the cheapest check that covers a file, first match wins
CHECK_OF_PATH = [
    ("rtl/fft/", "fft"),
    ("rtl/lane/", "lane"),
    ("rtl/capture/", "port_front"),
    ("rtl/deframe/", "port_front"),
    ("rtl/common/reset_sync.sv", "port_front"),
    ("rtl/common/sync_bit.sv", "port_front"),
    ("rtl/common/pulse_sync.sv", "lane"),
    ("rtl/common/kinvara_pkg.sv", "lane"),
    ("rtl/framer/", "control"),
    ("rtl/sched/", "control"),
    ("rtl/host/", "control"),
    ("rtl/", "top"),
    ("constraints/", "pins"),
    ("flow/", "flow"),
]

# a failed build or elaboration, as opposed to a failed test
NO_BUILD = re.compile(r"%Error: Exiting due to|syntax error|I give up|^ERROR: ", re.M)


def check_of(path):
    for prefix, check in CHECK_OF_PATH:
        if path.startswith(prefix):
            return check
    raise SystemExit(f"no check covers {path}")


# table

def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda m: "\t" if m.group(1) == "t" else m.group(1), text)


def read_table(table):
    if not table.exists():
        return []
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise SystemExit(f"{table} does not start with the header {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"{table} line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
        rows.append(dict(zip(COLUMNS, [unescape(f) for f in fields])))
    return rows


def append_rows(table, rows):
    new = not table.exists()
    with open(table, "a") as output:
        if new:
            output.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            output.write("\t".join(escape(str(row[c])) for c in COLUMNS) + "\n")


# source lines

SV_TOKEN = re.compile(r"""
  (?P<space>\s+)
| (?P<string>"(?:\\.|[^"\\])*")
| (?P<number>\d[\d_]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ](?![\w'])|\d[\d_]*(?:\.\d+)?)
| (?P<name>[A-Za-z_$][\w$]*(?:::[A-Za-z_]\w*)*)
| (?P<op><<<=|>>>=|<<=|>>=|===|!==|<<<|>>>|->|\+\+|--|\+=|-=|\+:|-:|&&|\|\||==|!=|<=|>=|<<|>>|\*\*|::
        |[-+*/%&|^~!<>=?:;,.(){}\[\]\#@'`])
""", re.X)

OPERAND_END = {"name", "number"}
CLOSERS = {")", "]", "}"}
OPENERS = {"(": ")", "[": "]", "{": "}"}


def strip_comments(lines, marker):
    """Code part of every line, with block comments of SystemVerilog blanked."""
    code = []
    in_block = False
    for line in lines:
        text = ""
        i = 0
        while i < len(line):
            # blank block comments in place, so that positions in the code match the line
            if in_block:
                close = line.find("*/", i)
                end = len(line) if close < 0 else close + 2
                in_block = close < 0
                text += " " * (end - i)
                i = end
                continue
            if marker == "//" and line.startswith("/*", i):
                in_block = True
                text += "  "
                i += 2
                continue
            if line.startswith(marker, i):
                break
            if line[i] == '"':
                end = line.find('"', i + 1)
                end = len(line) if end < 0 else end + 1
                text += line[i:end]
                i = end
                continue
            text += line[i]
            i += 1
        code.append(text)
    return code


def tokens(code):
    found = []
    position = 0
    while position < len(code):
        match = SV_TOKEN.match(code, position)
        if not match:
            return None
        kind = match.lastgroup
        if kind != "space":
            found.append((kind, match.group(), match.start(), match.end()))
        position = match.end()
    return found


def depths(found):
    """Parenthesis and bracket depth in front of every token."""
    paren = bracket = 0
    result = []
    for kind, text, _, _ in found:
        if text in (")",):
            paren -= 1
        if text == "]":
            bracket -= 1
        result.append((paren, bracket))
        if text == "(":
            paren += 1
        if text == "[":
            bracket += 1
    return result


def primary_right(found, i):
    """End index (exclusive) of the primary that starts at token i, or None."""
    if i >= len(found):
        return None
    kind, text = found[i][0], found[i][1]
    if text in OPENERS and text != "[":
        depth = 0
        for j in range(i, len(found)):
            if found[j][1] in OPENERS:
                depth += 1
            elif found[j][1] in CLOSERS:
                depth -= 1
                if depth == 0:
                    return j + 1
        return None
    if kind == "number":
        return i + 1
    if kind == "name" and not text.startswith("$"):
        j = i + 1
        while j < len(found) and (found[j][1] == "[" or (found[j][1] == "." and j + 1 < len(found))):
            if found[j][1] == ".":
                j += 2
                continue
            depth = 0
            for k in range(j, len(found)):
                if found[k][1] == "[":
                    depth += 1
                elif found[k][1] == "]":
                    depth -= 1
                    if depth == 0:
                        j = k + 1
                        break
            else:
                return None
        if j < len(found) and found[j][1] in ("(", "'"):
            return None
        return j
    return None


def primary_left(found, end):
    """Start index of the primary that ends just before token end, or None."""
    i = end - 1
    if i < 0:
        return None
    kind, text = found[i][0], found[i][1]
    if text in (")", "}", "]"):
        depth = 0
        for j in range(i, -1, -1):
            if found[j][1] in CLOSERS:
                depth += 1
            elif found[j][1] in OPENERS:
                depth -= 1
                if depth == 0:
                    if text != "]":
                        if j > 0 and found[j - 1][0] == "name" and text == ")":
                            return None
                        return j
                    # a select belongs to the name in front of it
                    return primary_left(found, j) if j > 0 else None
        return None
    if kind == "number":
        return i
    if kind == "name" and not text.startswith("$"):
        while i >= 2 and found[i - 1][1] == "." and found[i - 2][0] == "name":
            i -= 2
        return i
    return None


BEFORE_LEFT = {"(", "=", "<=", ",", "?", ":", "{", "+", "==", "!=", "<", ">", ">=", "&&", "||", "&", "|", "^",
               "return", "assign"}
AFTER_RIGHT = {")", ";", ",", "?", ":", "}", "+", "-", "==", "!=", "<", ">", "<=", ">=", "&&", "||", "&", "|", "^"}
NEGATE = {"==": "!=", "!=": "==", "<": ">=", ">=": "<", ">": "<=", "<=": ">"}
SKIP_LINE = re.compile(r"\b(assert|cover|assume)\b|\$(display|error|fatal|warning|info|write|readmem\w*)|`")


def replace(line, start, end, text):
    return line[:start] + text + line[end:]


def bump_number(text):
    """The literal with its value moved by one, in its own base and width."""
    sized = re.fullmatch(r"(\d[\d_]*)'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)", text)
    if sized:
        width, signed, base, digits = sized.groups()
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
        value = int(digits.replace("_", ""), radix)
        limit = 1 << int(width.replace("_", ""))
        new = value + 1 if value + 1 < limit else value - 1
        if new < 0:
            return None
        body = {2: format(new, "b"), 8: format(new, "o"), 10: str(new), 16: format(new, "x")}[radix]
        return f"{width}'{signed}{base}{body}"
    plain = re.fullmatch(r"\d[\d_]*", text)
    if plain:
        return str(int(text.replace("_", "")) + 1)
    return None


def in_reset_branch(code_lines, index):
    """Whether line index sits in the reset branch of a clocked block."""
    for j in range(index - 1, max(index - 16, -1), -1):
        text = code_lines[j].strip()
        if not text or text == "begin":
            continue
        if re.match(r"(end\b|else\b)", text):
            return False
        if re.match(r"if\s*\(", text):
            return bool(re.search(r"rst|reset", text))
        if re.search(r"\b(always\w*|case|for)\b", text):
            return False
    return False


def sv_mutations(code_lines, index, line):
    """Every (operator, mutated line) that applies to one SystemVerilog line."""
    code = code_lines[index]
    if not code.strip() or SKIP_LINE.search(code):
        return []
    found = tokens(code)
    if not found:
        return []
    level = depths(found)
    loop = bool(re.match(r"\s*for\b", code))
    result = []

    for i, (kind, text, start, end) in enumerate(found):
        paren, bracket = level[i]
        previous = found[i - 1] if i else None
        after_operand = previous is not None and (previous[0] in OPERAND_END or previous[1] in CLOSERS)

        # comparisons
        if text in NEGATE and after_operand and not loop and bracket == 0:
            if text != "<=" or paren > 0:
                result.append(("invert_comparison", replace(line, start, end, NEGATE[text])))

        # constants
        if kind == "number" and bracket == 0 and paren >= 0 and not (previous and previous[1] in ("#", "'")):
            following = found[i + 1][1] if i + 1 < len(found) else ""
            if following != "'" and not text.startswith("'"):
                bumped = bump_number(text)
                if bumped and not loop:
                    result.append(("constant_by_one", replace(line, start, end, bumped)))

        # reset values
        if text in ("1'b0", "1'b1", "'0", "'1") and previous and previous[1] in ("<=", "=") \
                and i + 1 < len(found) and found[i + 1][1] == ";" and in_reset_branch(code_lines, index):
            flipped = {"1'b0": "1'b1", "1'b1": "1'b0", "'0": "'1", "'1": "'0"}[text]
            result.append(("flip_reset_value", replace(line, start, end, flipped)))

        # bitwise and
        if text == "&" and after_operand and bracket == 0:
            result.append(("and_to_or", replace(line, start, end, "|")))

        # binary minus and plus with plain operands
        if text in ("-", "+") and after_operand and bracket == 0:
            left = primary_left(found, i)
            right_end = primary_right(found, i + 1)
            if left is None or right_end is None:
                continue
            before = found[left - 1][1] if left else ""
            after = found[right_end][1] if right_end < len(found) else ""
            if (left and before not in BEFORE_LEFT) or (after and after not in AFTER_RIGHT):
                continue
            # leave cast widths alone
            if after == ")" and right_end + 1 < len(found) and found[right_end + 1][1] == "'":
                continue
            left_text = code[found[left][2]:found[i - 1][3]]
            right_text = code[found[i + 1][2]:found[right_end - 1][3]]
            if text == "-" and before != "-" and left_text != right_text:
                left_start, left_end = found[left][2], found[i - 1][3]
                right_start, right_end_char = found[i + 1][2], found[right_end - 1][3]
                swapped = line[:left_start] + right_text + line[left_end:right_start] + left_text \
                    + line[right_end_char:]
                result.append(("swap_subtraction", swapped))
            if text == "+":
                dropped = line[:found[i - 1][3]] + line[found[right_end - 1][3]:]
                result.append(("drop_sum_term", dropped))
    return result


IO_TYPES = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25", "LVCMOS25D": "LVCMOS33D",
            "LVCMOS33D": "LVCMOS25D"}


def lpf_mutations(code_lines, index, line):
    code = code_lines[index]
    result = []
    match = re.search(r"IO_TYPE\s*=\s*(\w+)", code)
    if match:
        new = IO_TYPES.get(match.group(1).upper(), "LVCMOS33")
        result.append(("change_io_type", replace(line, match.start(1), match.end(1), new)))
    match = re.search(r'LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"([A-Z]+)(\d+)"', code)
    if match:
        number = int(match.group(2))
        moved = f"{match.group(1)}{number + 1 if number < 30 else number - 1}"
        result.append(("move_locate", replace(line, match.start(1), match.end(2), moved)))
    match = re.search(r"FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+(\d+(?:\.\d+)?)\s*MHZ", code, re.I)
    if match:
        value = float(match.group(1))
        result.append(("change_frequency", replace(line, match.start(1), match.end(1), f"{value * 0.9:.1f}")))
    return result


def flow_mutations(code_lines, index, line):
    code = code_lines[index]
    result = []
    for match in re.finditer(r"(?<=\s)--?[A-Za-z][\w-]*(?=\s|$)", code):
        following = code[match.end():].split()
        # only options that stand alone, because dropping one with a value breaks the command line
        if following and not following[0].startswith("-") and not following[0].startswith(("\\", ";", "|", "&", ">")):
            continue
        result.append(("remove_option", replace(line, match.start() - 1, match.end(), "")))
    return result


def kind_of(path):
    if path.startswith("rtl/") and path.endswith((".sv", ".svh")):
        return "sv"
    if path.startswith("constraints/") and path.endswith(".lpf"):
        return "lpf"
    if path.startswith("flow/") and not path.startswith("flow/faults/") and \
            (path.endswith((".ys", ".tcl", ".mk", ".sh")) or Path(path).name == "Makefile"):
        return "flow"
    return None


MUTATORS = {"sv": (sv_mutations, "//"), "lpf": (lpf_mutations, "#"), "flow": (flow_mutations, "#")}


def committed_text(path, revision):
    result = subprocess.run(["git", "show", f"{revision}:{path}"], cwd=ROOT, check=True, capture_output=True,
                            text=True)
    return result.stdout


def candidates(path, revision):
    """Lines of one file with the operators that apply to each."""
    kind = kind_of(path)
    if kind is None:
        return []
    mutate, marker = MUTATORS[kind]
    lines = committed_text(path, revision).splitlines()
    code_lines = strip_comments(lines, marker)
    found = []
    for index, line in enumerate(lines):
        options = [(op, text) for op, text in mutate(code_lines, index, line) if text.strip() != line.strip()]
        if options:
            found.append((index, options))
    return found


def tracked_files(revision=None):
    command = ["git", "ls-tree", "-r", "-z", "--name-only", revision] if revision else ["git", "ls-files", "-z"]
    listing = subprocess.run(command, cwd=ROOT, check=True, capture_output=True, text=True)
    return [p for p in listing.stdout.split("\0") if p]


# draw

def draw(args):
    rng = random.Random(args.seed)
    files = [p for p in tracked_files(args.rev) if kind_of(p) and any(p.startswith(x) for x in args.paths)]
    if not files:
        raise SystemExit(f"no file to draw from under {' '.join(args.paths)}")
    pool = []
    for path in sorted(files):
        for index, options in candidates(path, args.rev):
            pool.append((path, index, options))
    rows = read_table(args.table)
    taken = {(r["file"], r["anchor"], r["occurrence"], r["operator"], r["mutated"]) for r in rows}
    number = max([int(r["id"][1:]) for r in rows] + [0])
    drawn = []
    attempts = 0
    while len(drawn) < args.count:
        attempts += 1
        if attempts > 1000:
            raise SystemExit("no new fault found in 1,000 draws")
        path, index, options = rng.choice(pool)
        operator = rng.choice(sorted({op for op, _ in options}))
        mutated = rng.choice([text for op, text in options if op == operator])
        lines = committed_text(path, args.rev).splitlines()
        anchor = lines[index].strip()
        occurrence = sum(1 for line in lines[:index + 1] if line.strip() == anchor)
        key = (path, anchor, str(occurrence), operator, mutated.strip())
        if key in taken:
            continue
        taken.add(key)
        number += 1
        drawn.append({"id": f"F{number:02d}", "file": path, "anchor": anchor, "occurrence": occurrence,
                      "operator": operator, "mutated": mutated.strip(), "check": check_of(path),
                      "note": f"drawn with seed {args.seed}"})
    append_rows(args.table, drawn)
    for row in drawn:
        print(f"{row['id']}  {row['file']}  {row['operator']}  {row['check']}")
        print(f"     - {row['anchor']}")
        print(f"     + {row['mutated']}")
    return 0


# run

def copy_tree(destination, revision):
    if destination.exists():
        shutil.rmtree(destination)
    destination.mkdir(parents=True)
    if revision:
        archive = subprocess.run(["git", "archive", revision], cwd=ROOT, check=True, capture_output=True)
        subprocess.run(["tar", "-x", "-C", str(destination)], input=archive.stdout, check=True)
        return
    for path in tracked_files():
        source = ROOT / path
        if not source.exists():
            continue
        target = destination / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target, follow_symlinks=False)


def apply(row, destination):
    """Put the row's fault into the copy, or say why it cannot be."""
    path = destination / row["file"]
    if not path.is_file():
        return f"file {row['file']} is missing"
    text = path.read_text()
    lines = text.split("\n")
    matches = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    occurrence = int(row["occurrence"])
    if len(matches) < occurrence:
        return f"anchor found {len(matches)} times in {row['file']}, occurrence {occurrence} wanted"
    index = matches[occurrence - 1]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["mutated"]
    path.write_text("\n".join(lines))
    return None


def run_check(name, destination, log):
    if name not in CHECKS:
        return "no check", 0.0, f"check {name} is not defined"
    command, timeout, needs = CHECKS[name]
    missing = [path for path in needs if not (destination / path).is_file()]
    if missing:
        return "no check", 0.0, f"check {name} needs {' '.join(missing)}"
    # the check runs as it would alone, outside the job server and flags of a make that started this
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(["bash", "-o", "pipefail", "-c", command], cwd=destination, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout, start_new_session=True,
                                    env=environment)
        except subprocess.TimeoutExpired:
            return "timeout", time.monotonic() - start, f"no result within {timeout} s"
    wall = time.monotonic() - start
    text = Path(log).read_text(errors="replace")
    if result.returncode == 0:
        return "pass", wall, ""
    if result.returncode in (126, 127):
        return "no check", wall, "the check did not start"
    if NO_BUILD.search(text):
        return "no build", wall, "the copy does not build"
    return "fail", wall, ""


def baseline(name, revision):
    destination = BUILD / f"baseline_{name}"
    copy_tree(destination, revision)
    return run_check(name, destination, BUILD / f"baseline_{name}.log")


def fault(row, revision):
    destination = BUILD / row["id"]
    copy_tree(destination, revision)
    problem = apply(row, destination)
    if problem:
        return "not applied", 0.0, problem
    return run_check(row["check"], destination, BUILD / f"{row['id']}.log")


def run(args):
    rows = read_table(args.table)
    if args.ids:
        unknown = set(args.ids) - {r["id"] for r in rows}
        if unknown:
            raise SystemExit(f"no row {' '.join(sorted(unknown))} in {args.table}")
        rows = [r for r in rows if r["id"] in args.ids]
    active = [r for r in rows if not r["note"].startswith(("removed", "equivalent"))]
    for row in rows:
        if row not in active:
            print(f"{row['id']}  listed, not run ({row['note']})")
    if not active:
        raise SystemExit("no row to run")
    BUILD.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    checks = sorted({r["check"] for r in active})
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        bases = {name: pool.submit(baseline, name, args.rev) for name in checks}
        faults = {r["id"]: pool.submit(fault, r, args.rev) for r in active}
        bases = {name: job.result() for name, job in bases.items()}
        faults = {key: job.result() for key, job in faults.items()}

    failed = 0
    for name, (status, wall, message) in bases.items():
        print(f"check {name:<10}  unchanged copy  {status:<10} {wall:6.1f} s  {message}")
        if status != "pass":
            failed += 1
    for row in active:
        status, wall, message = faults[row["id"]]
        broken = bases[row["check"]][0] != "pass"
        # a time-out is reported apart, because a hung check proves nothing about the fault
        if status == "fail" and not broken:
            verdict = "caught"
        elif status == "pass":
            verdict = "SURVIVED"
        elif broken:
            verdict = "NO RESULT (check fails unchanged)"
        else:
            verdict = status.upper()
        if verdict != "caught":
            failed += 1
        print(f"{row['id']}  {row['file']:<32} {row['operator']:<18} {row['check']:<10} {verdict:<10} "
              f"{wall:6.1f} s  {message}")
    total = time.monotonic() - start
    print(f"{len(active)} faults, {sum(1 for r in active if faults[r['id']][0] == 'fail')} failed "
          f"their check, {len(checks)} checks, {total:.0f} s")
    if failed:
        print("FAIL")
        return 1
    print("PASS")
    return 0


def main():
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--table", type=Path, default=TABLE, help="table to read and append to")
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw", parents=[common], help="append rows to the table")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--paths", nargs="+", default=["rtl/", "constraints/"],
                         help="draw only from files under these folders (flow/ needs a whole synthesis)")
    drawing.add_argument("--rev", default="HEAD", help="draw from the files of this commit")
    running = commands.add_parser("run", parents=[common], help="plant each fault in a copy and run its check")
    running.add_argument("ids", nargs="*")
    running.add_argument("--jobs", type=int, default=6)
    running.add_argument("--rev", help="copy this commit instead of the tracked files as they are")
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
