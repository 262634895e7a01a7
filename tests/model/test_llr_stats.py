import dataclasses

import pytest

from kinvara import lane, llr_stats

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
    found, by_snr = llr_stats.faults(results)
    clean = llr_stats.moments(llr_stats.merge([item["classes"]["clean"] for item in by_snr[25.0]]))
    return found, clean["mean"]


def test_planted_offset_moves_the_mean_by_its_steps():
    _, mean = evaluate(SPEC)
    _, raised = evaluate(dataclasses.replace(SPEC, noise_bias=SPEC.noise_bias - 512))
    assert raised - mean == pytest.approx(2.0, abs=0.15)


def test_scale_four_steps_high_is_a_fault():
    found, _ = evaluate(dataclasses.replace(SPEC, noise_bias=SPEC.noise_bias - 1024))
    assert len(found) == 1 and found[0].startswith("clean mean error +")


def test_tracker_that_never_flags_fails():
    found, _ = evaluate(dataclasses.replace(SPEC, a_on=60000, a_track=60000))
    assert any(text.startswith("scale high under ingress") for text in found)


@pytest.mark.xfail(strict=True, reason="the scale starts low after an empty state and a burst pulls "
                                       "T up, so a short run's clean mean lies below half a step")
def test_specification_meets_the_bias_limit():
    found, _ = evaluate(SPEC)
    assert found == []
