import dataclasses

from kinvara import lane, llr_stats

# settings chosen on seeds 1 to 5 of the statistics scenarios
PROPOSED = lane.LaneParams(noise_bias=656, seed_offset=827, burst_rise=2048, burst_limit=1024,
                           burst_store=1, reference_floor=2, floor_margin=-460)

SHORT = {
    "name": "llr_short",
    "symbols": 48,
    "snr_db": 25.0,
    "noise_burst": [{"symbol": 30, "db": 20.0}],
    "ingress": [{"index": 600.0, "inr_db": 30.0, "start": 14, "end": 40, "drift": 0.1}],
}


def faults(params):
    results = llr_stats.evaluate([SHORT], [1], [0], params, jobs=1)
    return llr_stats.faults(results)[0]


def test_proposed_settings_pass():
    assert faults(PROPOSED) == []


def test_noise_bias_off_by_512_fails():
    found = faults(dataclasses.replace(PROPOSED, noise_bias=PROPOSED.noise_bias - 512))
    assert len(found) == 1 and found[0].startswith("clean mean error +")


def test_tracker_that_never_flags_fails():
    found = faults(dataclasses.replace(PROPOSED, a_on=60000, a_track=60000))
    assert any(text.startswith("scale high under ingress") for text in found)


def test_defaults_fail_on_the_clean_bias():
    # the specification's defaults leave the pilot-tracked noise 8/7 high, start T from a
    # reference taken against stores of one observation and let the burst pull T up, so their
    # clean mean error is below minus half a step
    found = faults(lane.LaneParams())
    assert len(found) == 1 and found[0].startswith("clean mean error -")
