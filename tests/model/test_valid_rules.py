import numpy as np

from kinvara import receiver


def test_framing_fault_counts_as_outage():
    clock = receiver.outage_symbols({"symbols": 30, "outages": [{"from": 5, "to": 9}]})
    framing = receiver.outage_symbols({"symbols": 30, "framing_faults": [{"from": 5, "to": 9, "pair": 1}]})
    assert np.array_equal(clock[0], framing[0]) and np.array_equal(clock[1], framing[1])
    must, may = framing
    assert must[5:9].all() and not must[:5].any() and not must[9:].any()
    assert may[4:19].all() and not may[:4].any() and not may[19:].any()


def test_both_kinds_apply():
    must, _ = receiver.outage_symbols({"symbols": 30, "outages": [{"from": 2, "to": 3}],
                                       "framing_faults": [{"from": 20, "to": 22, "pair": 0}]})
    assert np.nonzero(must)[0].tolist() == [2, 20, 21]
