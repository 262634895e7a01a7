import numpy as np

from kinvara import lane


def state_with(counts, t=None):
    state = lane.LaneState()
    state.count = np.asarray(counts, dtype=np.int64)
    if t is not None:
        state.t = np.asarray(t, dtype=np.int64)
        state.tv = state.t > 0
    return state


def fields(words):
    header = {"index": words[0] & 0xFFFF, "port": (words[0] >> 16) & 3,
              "found": words[1] & 0x7FF, "covered": (words[1] >> 16) & 31, "overflow": words[1] >> 31}
    entries = [{"first": w0 & 0x7FF, "length": (w0 >> 16) & 0xFFF, "flagged": w0 >> 31,
                "power": w1 & 0xFFFF, "peak": (w1 >> 16) & 31}
               for w0, w1 in zip(words[2::2], words[3::2])]
    return header, entries


def test_ranges_at_both_ends():
    counts = np.zeros(lane.SIZE, dtype=np.int64)
    counts[0:3] = 5
    counts[100] = 4
    counts[101] = 3
    counts[2040:] = 16
    t = np.zeros(lane.SIZE, dtype=np.int64)
    t[1] = 9000
    t[2045] = 12000
    shown = np.zeros(lane.SIZE, dtype=bool)
    shown[2047] = True
    words = lane.report_words(state_with(counts, t), shown, 0x1234F, 16, 4, 2)
    header, entries = fields(words)
    assert header == {"index": 0x234F, "port": 2, "found": 3, "covered": 16, "overflow": 0}
    assert entries == [
        {"first": 0, "length": 3, "flagged": 0, "power": 9000, "peak": 5},
        {"first": 100, "length": 1, "flagged": 0, "power": 0, "peak": 4},
        {"first": 2040, "length": 8, "flagged": 1, "power": 12000, "peak": 16},
    ]


def test_every_index_impaired_is_one_range():
    words = lane.report_words(state_with(np.full(lane.SIZE, 16)), np.ones(lane.SIZE, dtype=bool), 15, 16, 16, 0)
    header, entries = fields(words)
    assert header["found"] == 1 and not header["overflow"]
    assert entries[0]["first"] == 0 and entries[0]["length"] == 2048


def test_every_other_index_overflows():
    counts = np.zeros(lane.SIZE, dtype=np.int64)
    counts[::2] = 8
    words = lane.report_words(state_with(counts), np.zeros(lane.SIZE, dtype=bool), 31, 16, 8, 1)
    header, entries = fields(words)
    assert header["found"] == 1024 and header["overflow"] == 1
    assert len(entries) == lane.REPORT_ENTRIES
    assert [entry["first"] for entry in entries] == list(range(0, 126, 2))


def test_threshold_is_inclusive():
    counts = np.zeros(lane.SIZE, dtype=np.int64)
    counts[500:503] = [3, 4, 3]
    header, entries = fields(lane.report_words(state_with(counts), np.zeros(lane.SIZE, dtype=bool), 15, 16, 4, 0))
    assert header["found"] == 1 and entries[0]["first"] == 501 and entries[0]["length"] == 1
    header, _ = fields(lane.report_words(state_with(counts), np.zeros(lane.SIZE, dtype=bool), 15, 16, 5, 0))
    assert header["found"] == 0


def test_covered_symbols_restart():
    covered = 0
    seen = []
    valid = [True] * 20 + [False] * 2 + [True] * 12
    for n, ok in enumerate(valid):
        covered = lane.covered_symbols(covered, n, ok)
        seen.append(covered)
    assert seen[15] == 16
    assert seen[16] == 1
    assert seen[21] == 0
    assert seen[31] == 10


def test_report_min_register():
    assert [lane.report_min_register(v) for v in (0, 1, 4, 16, 17, 31, 32, 0x24)] == [1, 1, 4, 16, 16, 16, 1, 4]


def test_count_restarts_each_period_and_clears_when_invalid():
    state = lane.LaneState()
    zeros = np.zeros(lane.SIZE, dtype=np.int64)
    entries = np.full(lane.SIZE, 1, dtype=np.int64)
    for n in range(17):
        lane.process_symbol(state, zeros, zeros, entries, n, True)
    assert state.count.max() <= 1
    lane.process_symbol(state, zeros, zeros, entries, 17, False)
    assert not state.count.any()
