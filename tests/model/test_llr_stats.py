import dataclasses

import numpy as np
import pytest

from kinvara import generator, lane, llr_stats

SPEC = lane.LaneParams()

SHORT = {
    "name": "llr_short",
    "symbols": 48,
    "snr_db": 25.0,
    "noise_burst": [{"symbol": 30, "db": 20.0}],
    "ingress": [{"index": 600.0, "inr_db": 30.0, "start": 14, "end": 40, "drift": 0.1}],
}


def evaluate(params):
    results = llr_stats.evaluate([SHORT], [1], [0], params, jobs=1)
    return llr_stats.faults(results), results


def early_mean(results):
    return llr_stats.class_figure(results, "clean, before 96")["mean"]


# truth from the word's own store

def test_truth_follows_a_planted_store_error():
    channel = np.full((4, 8), np.sqrt(1000.0) + 0j)
    noise = np.ones((4, 8))
    store = 2.0 * np.sqrt(2.0) * channel
    exact, _ = llr_stats.true_scale(channel, store, noise, SPEC)

    # an error of three times the noise power across the channel takes 2 log2 units, 8 steps
    store[2, 3] += 2.0 * np.sqrt(2.0) * 1j * np.sqrt(3.0)
    planted, word_noise = llr_stats.true_scale(channel, store, noise, SPEC)
    assert planted[2, 3] == exact[2, 3] - 8
    assert word_noise[2, 3] == pytest.approx(4.0)
    others = np.ones(exact.shape, dtype=bool)
    others[2, 3] = False
    assert np.array_equal(planted[others], exact[others])

    # a store 6 dB high leaves the word with the channel itself as error, an SNR of about 4
    store[1, 1] = 4.0 * np.sqrt(2.0) * channel[1, 1]
    high, _ = llr_stats.true_scale(channel, store, noise, SPEC)
    assert high[1, 1] == (1024 + SPEC.llr_offset) // llr_stats.STEP - 1

    settled, _ = llr_stats.true_scale(channel, store, noise, SPEC, truth="settled")
    assert np.all(settled == settled[0, 0])


# class bars on a synthetic port

def synthetic_port(scenario, count, plant=None, steps=0):
    config = generator.port_config(dict(scenario, symbols=count), 0)
    maps = np.repeat(generator.default_map()[None, :], count, axis=0)
    inr = np.full(maps.shape, -np.inf)
    held = np.zeros(maps.shape, dtype=bool)
    held[40:50, [500, 504]] = True
    run = {"gv": np.ones(maps.shape, dtype=bool), "held": held}
    masks, _, _ = llr_stats.word_classes(maps, inr, run, config, np.ones(lane.SIZE))

    # every class half a step high, by groups of four indices alternately right and one step high
    error = np.repeat(((np.arange(lane.SIZE) // 4) % 2)[None, :], count, axis=0)
    if plant:
        error[masks[plant]] += steps
    figures = llr_stats.class_tallies(error, masks)
    return masks, [{"scenario": "synthetic", "seed": 1, "port": 0, "snr_db": 30.0,
                    "plain": llr_stats.plain(config), "classes": figures, "long_runs": []}]


BURST = {"noise_burst": [{"symbol": 20, "db": 20.0}]}


def test_synthetic_port_within_the_bars():
    masks, results = synthetic_port(BURST, 80)
    for name in ("clean, before 96", "burst symbol", "after burst, own phase", "after burst, other phases",
                 "after release"):
        assert masks[name].any(), name
    assert llr_stats.faults(results) == []


@pytest.mark.parametrize("name", ["after burst, other phases", "after release", "clean, before 96"])
def test_class_a_step_high_fails_its_bar(name):
    _, results = synthetic_port(BURST, 80, plant=name, steps=1)
    found = llr_stats.faults(results)
    assert len(found) == 1 and found[0].startswith(f"{name} words +1.5")


def test_settled_clean_words_a_step_low_fail_their_bar():
    masks, results = synthetic_port({}, 100)
    assert results[0]["plain"] and masks["clean, from 96"].any()
    assert llr_stats.faults(results) == []
    _, results = synthetic_port({}, 100, plant="clean, from 96", steps=-2)
    found = llr_stats.faults(results)
    assert len(found) == 1 and found[0].startswith("clean words from symbol 96 -1.5")


# whole lane on a short scenario

def test_planted_offset_moves_the_mean_by_its_steps():
    _, results = evaluate(SPEC)
    _, raised = evaluate(dataclasses.replace(SPEC, noise_bias=SPEC.noise_bias - 512))
    assert early_mean(raised) - early_mean(results) == pytest.approx(2.0, abs=0.15)


def test_scale_four_steps_high_is_a_fault():
    found, _ = evaluate(dataclasses.replace(SPEC, noise_bias=SPEC.noise_bias - 1024))
    assert any(text.startswith("clean, before 96 words +") for text in found)


def test_tracker_that_never_flags_fails():
    found, _ = evaluate(dataclasses.replace(SPEC, a_on=60000, a_track=60000))
    assert any(text.startswith("scale high under ingress") for text in found)


@pytest.mark.xfail(strict=True, reason="the scale starts low after an empty state and a burst pulls "
                                       "T up, so a short run's clean mean lies below half a step")
def test_specification_meets_the_bias_limit():
    _, results = evaluate(SPEC)
    assert abs(llr_stats.clean_mean(results)[25.0]["mean"]) <= llr_stats.BIAS_LIMIT
