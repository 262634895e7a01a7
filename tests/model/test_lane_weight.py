from pathlib import Path

import numpy as np

from kinvara import generator, lane, stats

CASES = Path(__file__).resolve().parents[1] / "cases"
CARRIERS = (129, 1920)


def lane_run(re, im, maps):
    state = lane.LaneState()
    words = np.zeros((len(maps), lane.SIZE), dtype=np.int64)
    flags = np.zeros((len(maps), lane.SIZE), dtype=bool)
    for n in range(len(maps)):
        output, trace = lane.process_symbol(state, re[n], im[n], maps[n], n, True)
        words[n, (maps[n] & 3) >= lane.ACTIVE] = output
        flags[n] = trace["flag"]
    return words, flags


def test_clean_words_beside_a_carrier_on_a_bin_centre_keep_their_size():
    # port 3 at 35 dB SNR, carriers of 38 and 36 dB INR on whole indices from symbol 8
    scenario = dict(generator.load_scenario(CASES / "stats_centre_short.json"), symbols=16)
    inputs = stats.port_inputs(scenario, 3)
    maps = inputs["maps"]
    words, flags = lane_run(inputs["re"], inputs["im"], maps)
    twin, twin_flags = lane_run(inputs["clean_re"], inputs["clean_im"], maps)

    # clean data words that the spread of a carrier's own pilot flags
    _, clean = stats.truth(inputs["inr"], maps)
    symbol = np.arange(len(maps))[:, None]
    pilot = ((maps >> 2) & 3) == symbol % 4
    index = np.arange(lane.SIZE)[None, :]
    beside = np.zeros_like(clean)
    for carrier in CARRIERS:
        beside |= (np.abs(index - carrier) <= 3) & (index != carrier)
    chosen = clean & ~pilot & beside & flags & ~twin_flags & (symbol >= stats.SETTLE)
    assert chosen.sum() >= 12, "the carriers' pilots spread no flag over clean words"

    # the port's MER over its clean data words, and that of the flagged words alone, where
    # a weight floor at R + A_ON still costs a few dB
    data = clean & ~pilot & (symbol >= stats.SETTLE)
    sent = stats.UNIT * inputs["points"]
    for part, limit in ((data, 0.5), (chosen, 3.0)):
        error = np.sum(np.abs(stats.unpack(words[part]) - sent[part]) ** 2)
        twin_error = np.sum(np.abs(stats.unpack(twin[part]) - sent[part]) ** 2)
        loss = 10 * np.log10(error / twin_error)
        assert loss <= limit, f"MER of {part.sum()} clean data words {loss:.2f} dB below the twin"

    # the scale still takes the carrier's power
    scale = (words[chosen] >> 2) & 63
    twin_scale = (twin[chosen] >> 2) & 63
    assert (scale <= twin_scale - 16).all()
