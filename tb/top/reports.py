import numpy as np

from kinvara import generator, link, receiver, vectors

PORTS = 4
PERIOD = 16
WORDS = 128
SYMBOL_CORE = 4608
REPORT_STATUS = 0x9
REPORT_MIN = 0x16
WINDOW = 0x200000
READY = 1 << 17
BUSY = 1 << 16

# core cycles after the lane start of a report symbol: its sweep of 2,048 lane cycles, and the first
# and last cycle in which its report done can reach REPORT_STATUS
SWEEP = 2731
DONE_FIRST = 2890
DONE_LAST = 2893
DONE_MARGIN = 300

# a REPORT_MIN write reaches the core between 2 cycles before and 12 cycles after the rise of CS_N
WRITE_EARLY = 2
WRITE_LATE = 12
DECISION_HOLD = 4

MODES = ("normal", "before", "busy", "straddle", "left")


def procedures(scenario, segments):
    """Report reads of a scenario as (segment, sequence, mode), from the symbols of each segment."""
    wanted = scenario.get("tb_reports")
    if not wanted:
        return []
    if wanted == "all":
        return [(segment, sequence, "normal") for segment, count in enumerate(segments)
                for sequence in range(count // PERIOD)]
    chosen = [(int(item.get("segment", 0)), int(item["sequence"]), item.get("mode", "normal")) for item in wanted]
    for _, _, mode in chosen:
        if mode not in MODES:
            raise ValueError(f"unknown report read mode {mode}")
    return chosen


def plan_lines(scenario, segments):
    return [f"report {segment} {sequence} {mode}" for segment, sequence, mode in procedures(scenario, segments)]


def wanted(scenario):
    reset_read = scenario.get("tb_port_reset_read", {})
    tokens = list(reset_read.get("during", [])) + list(reset_read.get("after", []))
    return bool(scenario.get("tb_reports")) or "report" in tokens


class Context:
    """Model reports of one segment, the bank images they leave, and the times the run recorded."""

    def __init__(self, reports, start_images, lane_starts, errors, report_min):
        self.reports = reports
        self.lane_starts = lane_starts
        self.errors = errors
        self.report_min = report_min
        self.start = start_images.copy()
        self.after = {}
        images = start_images.copy()
        for sequence in sorted(reports[0]):
            for port in range(PORTS):
                words = reports[port][sequence]
                images[port, sequence & 1, :len(words)] = words
            self.after[sequence] = images.copy()
        self.final = images

    def done(self, sequence):
        start = self.lane_starts.get(PERIOD * sequence + PERIOD - 1)
        return None if start is None else start + DONE_FIRST

    def images_at(self, cycle):
        """Bank contents at a core cycle, or None when a report done lies too close to tell."""
        images = self.start
        for sequence in sorted(self.after):
            done = self.done(sequence)
            if done is None:
                break
            if abs(cycle - done) < DONE_MARGIN:
                return None
            if done < cycle:
                images = self.after[sequence]
        return images


def report_min_values(scenario, plan, events, symbols):
    """REPORT_MIN taken with each symbol's descriptor, by the rule of the interface manual."""
    value = receiver.lane_params(scenario).report_min
    errors = []
    for line in plan:
        fields = line.split()
        if fields[0] == "host" and fields[2] == "w" and int(fields[1]) < 0 and int(fields[3], 16) == REPORT_MIN:
            value = int(fields[-1], 16)
        if fields[0] == "step" and fields[3] == "w" and int(fields[2]) < 0 and int(fields[4], 16) == REPORT_MIN:
            value = int(fields[-1], 16)
    value = min(max(value & 31, 1), PERIOD)

    writes = [(int(e[3]), int(e[5])) for e in events if e[0] == "write" and int(e[1], 16) == REPORT_MIN
              and int(e[-1]) >= 0]
    step_data = {int(f[1]): int(f[-1], 16) for f in (line.split() for line in plan)
                 if f[0] == "step" and f[3] == "w" and int(f[4], 16) == REPORT_MIN}
    decisions = {int(e[1]): int(e[3]) for e in events if e[0] == "decision" and int(e[1]) >= 0}
    values = []
    for n in range(symbols):
        if n not in decisions:
            errors.append(f"no decision recorded for symbol {n}")
            values.append(value)
            continue
        latest = decisions[n] - DECISION_HOLD
        for step, cycle in writes:
            if cycle - WRITE_EARLY <= latest < cycle + WRITE_LATE:
                errors.append(f"REPORT_MIN write of step {step} at cycle {cycle} too close to the decision of "
                              f"symbol {n} at {decisions[n]} to tell which descriptor takes it")
        taken = [step for step, cycle in writes if cycle + WRITE_LATE <= latest]
        values.append(min(max(step_data[taken[-1]] & 31, 1), PERIOD) if taken else value)
    return values, errors


def model_reports(scenario, folder, symbols, report_min):
    """Reports of the model, run with the valid bits and sample 0 that the run recorded."""
    signals = generator.generate(scenario)
    valid, sample0 = [], []
    for group in range(PORTS):
        words = vectors.read_words(folder / f"frames{group}.txt")
        if len(words) < symbols * link.SLOTS:
            raise ValueError(f"frames{group}.txt holds {len(words)} words, {symbols * link.SLOTS} needed")
        frames = words[:symbols * link.SLOTS].reshape(symbols, link.SLOTS)
        valid.append(np.array([link.parse_header(frame[1])["valid"] for frame in frames], dtype=bool))
        sample0.append(np.array((folder / f"sample0_{group}.txt").read_text().split(), dtype=np.int64)[:symbols])
    trimmed = [generator.PortSignal(**{**signal.__dict__, "maps": signal.maps[:symbols],
                                       "map_changes": [n for n in signal.map_changes if n < symbols]})
               for signal in signals]
    inputs = receiver.scenario_inputs(scenario, trimmed, sample0, valid)
    outputs = receiver.run(inputs, receiver.lane_params(scenario), report_min=report_min)
    return [{sequence: np.asarray(words, dtype=np.int64) for sequence, words in output.reports.items()}
            for output in outputs], valid


def context(scenario, folder, plan, events, symbols, start_images=None, plant=False):
    report_min, errors = report_min_values(scenario, plan, events, symbols)
    reports, valid = model_reports(scenario, folder, symbols, report_min)
    if plant:
        for port in range(PORTS):
            for words in reports[port].values():
                words[1] ^= 1
    lane_starts = {int(e[6]): int(e[2]) for e in events if e[0] == "lane_start" and len(e) > 6}
    start = np.zeros((PORTS, 2, WORDS), dtype=np.int64) if start_images is None else start_images
    found = Context(reports, start, lane_starts, errors, report_min)
    found.valid = valid
    return found


def parse(events):
    """Every procedure's status reads, words and outcome, by tag."""
    runs = {}
    for e in events:
        if e[0] == "report_status":
            run = runs.setdefault(int(e[1]), {"words": {}, "status": {}, "fetch": {}})
            run["status"][e[2]] = int(e[3], 16)
            run["fetch"][e[2]] = int(e[7])
        elif e[0] == "report_word":
            run = runs.setdefault(int(e[1]), {"words": {}, "status": {}, "fetch": {}})
            run["words"][(int(e[2]), int(e[4]))] = int(e[5], 16)
            run["bank"] = int(e[3])
        elif e[0] == "report_read":
            run = runs.setdefault(int(e[1]), {"words": {}, "status": {}, "fetch": {}})
            run.update(sequence=int(e[3]), mode=e[5], read_bank=int(e[7]), accepted=int(e[9]))
    return runs


def compare(label, words, images, limit=10):
    errors = []
    for (port, w), have in sorted(words.items()):
        want = int(images[port, w])
        if have != want:
            errors.append(f"{label} port {port} word {w}: {have:08x}, model {want:08x}")
    if len(errors) > limit:
        errors = errors[:limit] + [f"{label}: {len(errors) - limit} more mismatches"]
    return errors


def lengths(label, words, images):
    """Each port read the header and the entries that its header announces in the model."""
    errors = []
    for port in range(PORTS):
        found = int(images[port, 1]) & 0x7FF
        want = 2 + 2 * min(found, 63)
        have = sum(1 for p, _ in words if p == port)
        if have != want:
            errors.append(f"{label} port {port}: {have} words read, the model's header announces {want}")
    return errors


def check(ctx, scenario, segments, segment, events, name="", quiet=False):
    """Every read procedure of the segment against the model and the outcome its mode requires."""
    say = (lambda text: None) if quiet else (lambda text: print(f"{name}: {text}"))
    errors = list(ctx.errors)
    runs = parse(events)
    chosen = [(tag, item) for tag, item in enumerate(procedures(scenario, segments)) if item[0] == segment]
    for tag, (_, sequence, mode) in chosen:
        label = f"report {sequence} ({mode})"
        run = runs.get(tag)
        if not run or "mode" not in run:
            errors.append(f"{label}: the read procedure did not finish")
            continue
        first, last = run["status"].get("first"), run["status"].get("last")
        words = run["words"]
        bank = run.get("bank", sequence & 1)
        if not words:
            errors.append(f"{label}: no report word read")
            continue

        if mode == "left":
            if first != 0:
                errors.append(f"{label}: REPORT_STATUS {first:08x} after the core reset, 0 expected")
            errors += compare(label, words, ctx.start[:, bank])
            say(f"{label}: REPORT_STATUS {first:08x}, {len(words)} words of bank {bank} against those left "
                "before the reset")
            continue

        if sequence not in ctx.after:
            errors.append(f"{label}: the model has no report {sequence}")
            continue
        old = ctx.after[sequence][:, bank]
        accepted = bool(run["accepted"])
        headers = " ".join(f"{int(old[p, 1]) & 0x7FF}/{(int(old[p, 1]) >> 16) & 31}" for p in range(PORTS))
        next_start = ctx.lane_starts.get(PERIOD * (sequence + 1) + PERIOD - 1)

        if mode in ("normal", "before", "busy"):
            errors += compare(label, words, old) + lengths(label, words, old)
        if mode in ("normal", "before") and not accepted:
            errors.append(f"{label}: rejected, REPORT_STATUS {first:08x} then {last:08x}")
        if mode in ("busy", "straddle") and accepted:
            errors.append(f"{label}: accepted, REPORT_STATUS {first:08x} both times")
        if mode in ("before", "busy"):
            fetch = run["fetch"].get("last", -1)
            if next_start is None or fetch < 0:
                errors.append(f"{label}: no lane start of report symbol {PERIOD * (sequence + 1) + 15} or no fetch")
            else:
                gap = fetch - next_start
                say(f"{label}: last REPORT_STATUS fetched {gap} cycles from the lane start of the next report "
                    f"symbol, read {last:08x}")
                if mode == "before" and not -100 <= gap < 0:
                    errors.append(f"{label}: last REPORT_STATUS fetched {gap} cycles from the next lane start, "
                                  "not just before it")
                if mode == "busy" and not (100 <= gap <= DONE_FIRST - 200 and last & BUSY and (last & 0xFFF) == sequence):
                    errors.append(f"{label}: last REPORT_STATUS {last:08x} fetched {gap} cycles after the next "
                                  "lane start, not inside its BUSY")
        if mode == "straddle":
            if sequence + 2 not in ctx.after:
                errors.append(f"{label}: the model has no report {sequence + 2}")
                continue
            new = ctx.after[sequence + 2][:, bank]
            neither = [(p, w) for (p, w), have in words.items() if have not in (int(old[p, w]), int(new[p, w]))]
            newer = [(p, w) for (p, w), have in words.items() if have == int(new[p, w]) != int(old[p, w])]
            older = [(p, w) for (p, w), have in words.items() if have == int(old[p, w]) != int(new[p, w])]
            for p, w in neither[:10]:
                errors.append(f"{label} port {p} word {w}: {words[(p, w)]:08x}, neither report {sequence} "
                              f"({int(old[p, w]):08x}) nor {sequence + 2} ({int(new[p, w]):08x})")
            if not newer or not older:
                errors.append(f"{label}: {len(older)} words of the old report and {len(newer)} of the new, "
                              "not a mix")
            say(f"{label}: REPORT_STATUS {first:08x} then {last:08x}, {len(older)} words of report {sequence}, "
                f"{len(newer)} of report {sequence + 2}, {len(neither)} of neither")
            continue
        say(f"{label}: {'accepted' if accepted else 'rejected'}, REPORT_STATUS {first:08x} then {last:08x}, "
            f"{len(words)} words of bank {bank}, FOUND/COVERED {headers}")

    # REPORT_MIN writes that a case places in a report symbol's sweep
    writes = {int(e[3]): int(e[5]) for e in events if e[0] == "write" and "step" in e}
    for number, step in enumerate(scenario.get("tb_host_steps", []), 1):
        if not step.get("in_sweep") or segment:
            continue
        cycle = writes.get(number)
        starts = [(n, start) for n, start in ctx.lane_starts.items()
                  if n % PERIOD == PERIOD - 1 and cycle is not None and start <= cycle]
        if not starts:
            errors.append(f"host step {number}: no report sweep before its write")
            continue
        n, start = max(starts)
        say(f"host step {number}: write {cycle - start} cycles after the lane start of report symbol {n}")
        if cycle - start > SWEEP:
            errors.append(f"host step {number}: write {cycle - start} cycles after the lane start of report "
                          f"symbol {n}, after its sweep")
    return errors


def expected_word(ctx, address, cycle):
    """A REPORT window word at a core cycle, or None when a report done lies too close to tell."""
    images = ctx.images_at(cycle)
    if images is None:
        return None
    offset = address - WINDOW
    return int(images[(offset >> 8) & 3, (offset >> 7) & 1, offset & 0x7F])


def done_times(events, symbols, name="", shift=0, quiet=False):
    """Core cycles from the lane start of every report symbol of a segment to the report done's change of
    REPORT_STATUS, each against the specification's bounds moved by shift cycles."""
    say = (lambda text: None) if quiet else (lambda text: print(f"{name}: {text}"))
    first, last = DONE_FIRST + shift, DONE_LAST + shift
    starts = {int(e[2]): int(e[4]) for e in events if e[0] == "report_start"}
    written = [(int(e[1]), int(e[3])) for e in events if e[0] == "report_written"]
    done = [(int(e[2]), int(e[8])) for e in events
            if e[0] == "report_fields" and e[4] == "1" and e[6] == "0" and e[10] == "0"]
    ends = [int(e[e.index("cycle") + 1]) for e in events if e[0] in ("device_reset", "end")]
    errors = []
    if not ends:
        return [], ["no end of the segment recorded, report done times not judged"]
    horizon = min(ends)

    delays = []
    seen = set()
    for cycle, sequence in done:
        n = PERIOD * sequence + PERIOD - 1
        start = starts.get(n)
        if start is None:
            errors.append(f"report done of sequence {sequence} at cycle {cycle} without a lane start of "
                          f"report symbol {n}")
            continue
        seen.add(n)
        delay = cycle - start
        delays.append(delay)
        ports = []
        for port in range(PORTS):
            cycles = [c for p, c in written if p == port and start < c <= cycle]
            if len(cycles) != 1:
                errors.append(f"report {sequence}: port {port} wrote its last header {len(cycles)} times before "
                              "the report done")
            ports.append(f"+{cycles[0] - start}" if len(cycles) == 1 else "-")
        say(f"report {sequence}: lane start at cycle {start}, last header written at " + " ".join(ports)
            + f" (ports 0 to 3), REPORT_STATUS at +{delay}")
        if not first <= delay <= last:
            errors.append(f"report {sequence}: REPORT_STATUS changed {delay} cycles after the lane start of "
                          f"report symbol {n}, outside {first} to {last}")

    # every report symbol of the segment, and any later one whose done was due before the segment ended
    for n in range(PERIOD - 1, symbols, PERIOD):
        if n not in starts:
            errors.append(f"no lane start of report symbol {n}")
    for n, start in sorted(starts.items()):
        if n not in seen and (n < symbols or start + last < horizon):
            errors.append(f"no report done of sequence {n // PERIOD} after the lane start of report symbol {n} "
                          f"at cycle {start}")
    if delays:
        say(f"report done {min(delays)} to {max(delays)} cycles after the lane start over {len(delays)} reports, "
            f"{first} to {last} specified")
    else:
        say(f"no report done, {len([n for n in range(PERIOD - 1, symbols, PERIOD)])} expected")
    return delays, errors
