# Ingress statistics of the lane model

The statistics were run at commit `63669af` on the fixed-point model, whose lane follows the specification's Lane section as revised (reference from the 16 nearest measured indices on each side within 64, hot spread of three, channel store in quarter LSBs, K_F 0, A_ON 4,300 and A_OFF 3,800). Five scenarios (`tests/cases/stats_*.json`) were run with seeds 1 to 5 on all four ports, 100 port runs of 150 or 160 symbols, and every port run was repeated without its ingress from the same seed. Each run goes through the whole chain: time-domain generator, 14-bit digitizer slots, deframer, window, FFT model and lane model. The scenarios have two or three echoes within the prefix (−8 to −26 dB, 0.4 to 4.6 µs) and an SNR of 30 to 35 dB. Every port but one carries one to three carriers with INRs of 10 to 40 dB, drifts of up to 2 subcarriers per symbol, and onsets and ends inside the run. Three carriers are narrowband noise 0.5 to 2 subcarriers wide and the others are CW. No sample was clipped.

```
cd model
python3 -m kinvara.stats --seeds 1 2 3 4 5 --jobs 8
python3 -m kinvara.stats --widths --seeds 1 2 --jobs 8
```

The first three rows of the comparison below were run with the same statistics and the lane model of commit `21c6f46` in place of the current one, with the register options shown and, for the third row, `--reach 64 --store-shift 2`. The lane at `63669af` is bit-exact to that lane with reach 64, spread 3, store shift 2, K_F 0, A_ON 4,300 and A_OFF 3,800, and gives the same figures.

## Results

Every figure counts the same events over seeds 1 to 5: 8,504 onsets, 4,159 ends of ingress, 4,235 last impaired symbols, 27,103,470 clean subcarrier-symbols and 20,327,448 clean data words. A release is judged from the end of the ingress on the subcarrier, the last symbol with an INR of −10 dB or more. The count against the last impaired symbol is given beside it. 55 ends (all in stats_fast, on the 20 dB carrier that runs until symbol 150 of 160) and 10 last impaired symbols lie too close to the end of a run and were not judged.

```
all scenarios (seeds 1 2 3 4 5)
  flag latency  42 of 8504 onsets late (3 seen by the own pilot)  FAIL
  release       1 of 4159 ends late, worst 23 symbols  FAIL
                30 of 4235 late against the last impaired symbol (1 after the ingress left)
  false flags   104330 of 27103470 clean subcarrier-symbols, 0.385 %  pass
  MER           30.75 dB against 30.77 dB without ingress, loss 0.017 dB over 20327448 words  pass
```

| Scenario | Late onsets | Late ends | Late against last impaired | False flags | MER loss |
|---|---|---|---|---|---|
| stats_drift | 4 of 3,338 | 0 of 944 | 7 of 944 | 0.382 % of 5,424,010 | 0.020 dB |
| stats_fast | 35 of 2,635 | 0 of 2,580 | 10 of 2,625 | 0.391 % of 5,571,126 | 0.013 dB |
| stats_mixed | 1 of 2,218 | 0 of 450 | 6 of 451 | 0.366 % of 5,492,766 | 0.015 dB |
| stats_onset | 0 of 232 | 1 of 165 | 5 of 195 | 0.424 % of 5,243,511 | 0.023 dB |
| stats_weak | 2 of 81 | 0 of 20 | 2 of 20 | 0.362 % of 5,372,057 | 0.002 dB |

The false-flag and MER targets are met. Flag latency is missed by 42 onsets and release by one end. The ingress-free runs flag 0.384 % of the active subcarrier-symbols.

## Changes against the first specification

| Lane | Late onsets (seen) | Late ends | Late against last impaired (left) | False flags | MER loss |
|---|---|---|---|---|---|
| first specification, A_ON 1,536, A_OFF 768, K_F 1 | 1,335 (793) | 507 | 1,130 (195) | 25.79 % | 0.032 dB |
| first specification, A_ON 4,600, A_OFF 3,800, K_F 0 | 4,077 (2,153) | 0 | 3 (0) | 0.78 % | 0.012 dB |
| measured reference, quarter-LSB store, A_ON 4,300, A_OFF 3,800, K_F 0, no spread | 1,072 (114) | 1 | 24 (1) | 0.15 % | 0.012 dB |
| revised specification, spread 3 | 42 (3) | 1 | 30 (1) | 0.385 % | 0.017 dB |

With the first register defaults every fourth clean subcarrier-symbol was flagged. A measurement is one power sample in the log domain, and with K_F 1 the onset test holds for a few percent of clean measurements. K_F 0 makes the test m ≥ R + A_ON, and the reference then sets the limit, because in an all-active band the window of ±16 indices holds only the eight pilots of the current phase. A threshold that kept false flags below 1 % (A_ON 4,600) missed 4,077 onsets, 2,153 of them seen by the own pilot. The 16 nearest measured indices on each side within 64 give 32 members in any band and keep the reference on the current symbol, which cut the late onsets to 1,072. Most of those were not seen by the own pilot, because a drifting carrier crosses a subcarrier between its pilot visits. The spread of three flags the neighbours of a hot measurement in the current symbol and brought the late onsets to 42.

## Remaining misses

Flag latency has now been attacked three ways (the registers, the reference and the spread) and is still missed by 42 of 8,504 onsets. Of these, 39 come from carriers drifting 0.5 subcarrier per symbol or faster, and 31 from a single weak carrier.

| Carriers in the five scenarios | Onsets | Late |
|---|---|---|
| drift below 0.25, INR 25 dB or less | 612 | 2 |
| drift below 0.25, INR above 25 dB | 1,695 | 1 |
| drift 0.25 or more, INR 25 dB or less | 1,075 | 31 |
| drift 0.25 or more, INR above 25 dB | 5,122 | 8 |

* 31 are on the 20 dB carrier of stats_fast port 0 (31 of its 305 onsets), which drifts +0.5 subcarrier per symbol. It returns to the same offset from the pilots every eight symbols, its own pilot sees it at 9 dB or less, and no index within three measures it at R + A_ON within the four symbols.
* 4 are in the last symbol of the 30 dB carrier of stats_fast port 2, drifting 2 subcarriers per symbol. The pilots of that symbol lay two indices away on each side and saw 10 dB, and the carrier was gone in the next symbol.
* 5 are 4 to 12 subcarriers from a 40 dB carrier (the narrowband one drifting 0.5 in stats_drift, and one drifting 0.12 in stats_mixed), at INRs of 15 to 19 dB. These account for the 3 seen by the own pilot.
* 2 are on the 17 dB narrowband carrier at rest in stats_weak, whose power at the pilot visit was 5 to 9 dB.

A sweep with one CW carrier per port shows the limit. Its scenarios were not committed: index 400.3, 800.3 and 1,200.3 for the three INRs, symbols 20 to 140 of 160, SNR 32 dB, default echoes and map, seeds 1 and 2. In the default map the pilots of symbol n are the indices equal to n mod 4, so they advance one index per symbol, and a carrier drifting with them keeps its offset from them.

| Drift (subcarriers per symbol) | 20 dB carrier | 30 dB carrier | 40 dB carrier |
|---|---|---|---|
| 0.05 | 0 of 14 late | 0 of 42 | 0 of 150 |
| 0.25 | 0 of 62 | 0 of 184 | 0 of 492 |
| 0.4 | 12 of 98 | 0 of 290 | 0 of 682 |
| 0.6 | 27 of 144 | 0 of 242 | 0 of 582 |
| 1.0 | 155 of 240 | 0 of 244 | 0 of 248 |
| 2.0 | 37 of 240 | 0 of 484 | 0 of 498 |

The one late end is index 1,502 of stats_onset, seed 5, port 1, two indices from a 40 dB carrier at rest for 50 symbols. While the subcarriers around it were unflagged, its leakage entered their channel stores, and after the carrier ended the own and interpolated residuals of index 1,502 stayed above R + A_OFF for 23 symbols, until the store of index 1,503 had recovered at a quarter per pilot visit and the release reloaded the store. Of the 30 late releases against the last impaired symbol, the other 29 still carry ingress after that symbol, at a highest INR of 11.5 to 15.0 dB (just short of the impaired level) within the 16 symbols. All 29 are released 1 to 8 symbols after the end of the ingress.

A later trace of that port (stats_onset, seed 5, port 1, lane model at `b02db4f`) showed the carrier's neighbourhood in more detail. The carrier sits at index 1,500 and its ingress ends after symbol 79. Indices 1,504 and 1,505, which never carry −10 dB of ingress, measured 8 dB above the reference before they were flagged, so the leakage entered their stores, and they stayed flagged until symbols 103 and 96. Index 1,502 then has no unflagged neighbour closer than 1,501 and 1,506 for its interpolated channel, and its own store also holds leakage, so its residual stayed 13 to 15 dB above the reference (4,333 to 5,250 in log units) at every pilot visit up to symbol 98, and it was released in symbol 102. As a trial, the store update was also blocked for indices shown as flagged by the hot spread (`smooth = pilot & gv & ~shown & ~release`). The run `python3 -m kinvara.stats --cases stats_onset.json --seeds 5` gave the same figures with and without it, because the leakage stays below the hot threshold as well, and the trial was not kept.

A decision-directed error measurement on data tones, which would measure every active subcarrier in every symbol, was not modelled.

## Word widths

The fixed-point chain was compared with a floating-point run of the same lane on 40 port runs, seeds 1 and 2. The row without store shift was run with the lane and statistics of commit `21c6f46` (`--proposal --store-shift 0`). In bin LSBs the store holds only 562 at most, and its rounding costs 0.086 dB, which the two fractional bits remove.

| MER of clean data words | ingress-free | with ingress |
|---|---|---|
| fixed point | 31.04 dB | 31.03 dB |
| fixed point, store in bin LSBs | 30.96 dB | 30.95 dB |
| floating-point lane on the fixed-point bins | 31.05 dB | 31.03 dB |
| floating-point FFT of the 14-bit samples and lane | 31.10 dB | 31.08 dB |
| floating point throughout | 31.10 dB | 31.08 dB |

| Word | Largest value seen | Precision |
|---|---|---|
| FFT bins, 18 bits | 2,892 (40 dB carrier), 1,074 without | error 1.0 LSB RMS against noise of 13.1 LSB RMS per bin |
| store, 18 bits, quarter LSBs | 2,246 | lane arithmetic loss 0.006 to 0.007 dB (largest port 0.016 dB) |
| normalized product, 18 bits | −131,072 | full range, set by the normalization |
| log, Q6.10 | 22,869 | 0.107 % of flags differ from the floating-point lane |
| output, 12 bits | 690 | error against the floating-point lane 0.69 LSB RMS, no saturated part |

Every multiplier input stays within 18 bits. Bins and store are saturated to 18 bits, the normalized product to 18 bits with EXP below 2^17, and the reference sums at most 32 values below 1,152 with a reciprocal of at most 32,768.

## Not covered

Map changes, outages and noise steps were left to the lane scenario tests, which pass on the revised lane. Profiles other than 10, SNRs below 30 dB and narrowband ingress wider than two subcarriers were not run, and the sweep used one start index only. The accuracy of the LLR scale was not judged. The lane RTL was not compared with the revised model in this run.

## Tracks of hot clusters

The lane at `148ecc4` follows a hot cluster from symbol to symbol (specification, Lane, Hot spread and tracks). Each index keeps a two-bit track count *H*. An index whose previous flag is clear leads when it is hot, or when its *H* is not zero and its measurement is at least R + A_TRACK (1,800, 5.3 dB). A hot lead writes 1 into the counts within three to start a track, or 3 to renew one, and a lead below A_ON carries its own count on. Every lead is spread over ±3 like a hot index. The options `--track-start 0 --track-hold 0` give the lane without tracks, and both rows of each scenario below were run at `148ecc4` on the same 100 port runs. At `bfd7a5d`, where the tracks were an option that was off by default, the statistics equal those of the earlier lane in every figure.

```
cd model
python3 -m kinvara.stats --seeds 1 2 3 4 5 --jobs 4
python3 -m kinvara.stats --seeds 1 2 3 4 5 --jobs 4 --track-start 0 --track-hold 0
```

```
all scenarios (seeds 1 2 3 4 5)
  flag latency  2 of 8504 onsets late (0 seen by the own pilot)  FAIL
  release       1 of 4159 ends late, worst 23 symbols  FAIL
                34 of 4235 late against the last impaired symbol (1 after the ingress left)
  false flags   155342 of 27103470 clean subcarrier-symbols, 0.573 %  pass
  MER           30.75 dB against 30.77 dB without ingress, loss 0.017 dB over 20327448 words  pass
```

| Scenario | Lane | Late onsets | Late ends | Late against last impaired | False flags | MER loss |
|---|---|---|---|---|---|---|
| stats_drift | no tracks | 4 of 3,338 | 0 of 944 | 7 of 944 | 0.382 % | 0.020 dB |
| stats_drift | tracks | 0 | 0 | 8 | 0.568 % | 0.020 dB |
| stats_fast | no tracks | 35 of 2,635 | 0 of 2,580 | 10 of 2,625 | 0.391 % | 0.013 dB |
| stats_fast | tracks | 0 | 0 | 10 | 0.592 % | 0.013 dB |
| stats_mixed | no tracks | 1 of 2,218 | 0 of 450 | 6 of 451 | 0.366 % | 0.015 dB |
| stats_mixed | tracks | 0 | 0 | 9 | 0.545 % | 0.015 dB |
| stats_onset | no tracks | 0 of 232 | 1 of 165 | 5 of 195 | 0.424 % | 0.023 dB |
| stats_onset | tracks | 0 | 1 | 5 | 0.619 % | 0.023 dB |
| stats_weak | no tracks | 2 of 81 | 0 of 20 | 2 of 20 | 0.362 % | 0.002 dB |
| stats_weak | tracks | 2 | 0 | 2 | 0.543 % | 0.002 dB |
| all | no tracks | 42 of 8,504 | 1 of 4,159 | 30 of 4,235 | 0.385 % | 0.017 dB |
| all | tracks | 2 | 1 | 34 | 0.573 % | 0.017 dB |

The ingress-free runs flag 0.566 % of the active subcarrier-symbols with tracks, against 0.384 % without. The MER changes only in the fifth decimal. The four more releases that are late against the last impaired symbol (stats_drift seed 3 port 1, stats_mixed seed 1 ports 0 and 3, seed 5 port 0) are on subcarriers that still carry 11.5 to 14.8 dB of ingress in the 16 symbols after it, and none of them adds a late end.

### Trials

The first rules were tried on stats_fast and stats_drift with seeds 1 and 2, and every row below was then run on all five scenarios with seeds 1 to 5. Rows with a commit were run with the lane of that commit and the options shown. The others were run with a trial copy of the lane that was not committed, which gives the committed figures for the rules that were kept.

| Rule | Late onsets | Late ends | Late against last impaired | False flags |
|---|---|---|---|---|
| no tracks (`148ecc4`, `--track-start 0 --track-hold 0`) | 42 | 1 | 30 | 0.385 % |
| every lead writes 2, any index can lead, A_TRACK 3,000 (trial copy) | 16 | 4 | 63 | 0.433 % |
| the same, and a confirmed track keeps its flag for one symbol after its last lead (trial copy) | 8 | 16 | 441 | 0.479 % |
| every lead writes 2, flagged indices never lead, A_TRACK 2,500 (`93bcd66`) | 12 | 1 | 30 | 0.508 % |
| the same with A_TRACK 3,000, 2,000 (`93bcd66`, `--a-track`) | 19, 9 | 1, 1 | 30, 32 | 0.429, 0.760 % |
| the same with a count of 1 or 3 (`93bcd66`, `--track-hold`) | 16, 10 | 1, 1 | 30, 31 | 0.441, 0.614 % |
| the same, and a lead that moved since the last symbol flags one to three indices ahead of it in the next symbol (trial copy) | 12 | 1 | 37 | 0.539 % |
| the same, and a confirmed track keeps its flag for one symbol after its last lead (trial copy) | 7 | 3 | 94 | 0.618 % |
| a lead writes 1 to start a track and 3 to continue it, A_TRACK 2,500 (`bb40ea0`) | 10 | 1 | 31 | 0.475 % |
| the same with A_TRACK 2,200, 2,000 (`bb40ea0`, `--a-track`) | 7, 3 | 2, 2 | 33, 34 | 0.617, 0.846 % |
| only a hot lead renews, A_TRACK 1,800 (`148ecc4`, kept) | 2 | 1 | 34 | 0.573 % |
| the same with A_TRACK 2,500, 2,000, 1,500 (`148ecc4`, `--a-track`) | 11, 3, 2 | 1, 1, 1 | 30, 32, 34 | 0.442, 0.519, 0.760 % |
| the same with a renewed count of 2 (`148ecc4`, `--track-hold 2`) | 7 | 1 | 33 | 0.567 % |

The MER loss was 0.017 dB in every row. When every hot index could lead, the pilots next to a 40 dB carrier at rest kept its track alive after the carrier ended, because their stores held its leakage (as in the late release above). The release then became late at three more ends, two in stats_mixed at index 1,305 and 1,306 of seed 3, port 3, and one in stats_onset at index 1,503 of seed 5, port 1. An index whose previous flag is set therefore never leads. Flagging ahead of a moving lead, which extends the spread along the drift, changed no late onset and raised the false flags, and why it missed was not traced. Keeping a track's flag after its last lead removed a few more misses but delayed releases. When any lead renewed the track, a threshold low enough to follow the weak carrier let leads on noise and on leaky stores renew it as well, and at A_TRACK 2,200 a release in stats_mixed (seed 3, port 3) became late again. With only hot leads renewing, noise can keep a track only while it leads in every symbol, and A_TRACK could go down to 1,800 with every release as before. A_TRACK 1,500 gains nothing more and costs 0.19 % of false flags.

### What stays late

Both late onsets are at index 1,000 of the 17 dB narrowband carrier at rest in stats_weak, port 2, at symbol 41 of seed 3 and symbol 81 of seed 5, and both are flagged after seven symbols, as before the tracks. The power of the carrier changes from symbol to symbol. At the visits of its own pilot (symbols 40 and 44, and 80 and 84) its INR was 0 to 10 dB. The own pilot measured it at most 11 dB above R and the pilots next to it 9 dB or less, all below A_ON (12.6 dB), so no index was hot and no track started. Flagging it in time would need a measurement of the subcarrier between the visits of its pilot.

### Not run, and failures

The top-level testbench on the CI case (`make tb-ci`) was run against RTL that has no track count, at `93bcd66`, and it failed (`tb_ci: FAIL (43 errors)`). The same recorded frames were checked again (`tb/top/run.py --check-only tb_ci`) against the model of `148ecc4`. They fail (`tb_ci: FAIL (44 errors)`, mismatched words in all four groups) and pass against the same model with `track_start` and `track_hold` 0 (`tb_ci: PASS (0 errors)`). The word widths were compared at `148ecc4`, where the floating-point lane keeps the same tracks (`--widths --seeds 1 2`, with and without the tracks). Every MER and every largest value stayed as in the Word widths section, and with ingress 0.193 % of the flags differ from the floating-point lane, against 0.107 % without tracks. The lane unit testbench, the other top-level cases and the single-carrier sweep were not run with tracks.

## Tracks on runs of unused tones

The five statistics scenarios use the default map, whose only unused tones are the two guard runs of 20. A map with many runs of unused tones was not among them. Every index of such a run is measured in every symbol, and a noise measurement reaches R + A_TRACK with probability 0.20 in the model, so a track there finds a lead among the seven indices in its reach in most symbols and does not die on noise. The case `lane_unused_runs` puts 45 runs of 10 unused tones into the band (1,450 active subcarriers, 72 symbols, no ingress) and counts the shown flags of port 0 from symbol 8 on. Three rules were tried, alone or together, on copies of `model/kinvara/lane.py` at `8551497` that were not kept, and the statistics run was repeated on each (`python3 -m kinvara.stats --seeds 1 2 3 4 5 --jobs 2`).

```
tracks as specified, lane_unused_runs seed 3
  AssertionError: 1.54% of clean subcarriers flagged
lead below A_ON carries H - 1 (trial copy), all scenarios
  flag latency  9 of 8504 onsets late (1 seen by the own pilot)  FAIL
  false flags   131334 of 27103470 clean subcarrier-symbols, 0.485 %  pass
```

| Lane | lane_unused_runs, seeds 1 to 5 | Late onsets | Late ends | False flags |
|---|---|---|---|---|
| no tracks | 0.68 to 0.87 % | 42 | 1 | 0.385 % |
| tracks as specified (`8551497`) | 1.40 to 1.84 % | 2 | 1 | 0.573 % |
| *H* is never below its own *H* − 1 (trial copy) | not run | 2 | 1 | 0.573 % |
| the same, and an unused tone leads only when hot (trial copy) | 1.19 to 1.33 % | 2 | 1 | 0.563 % |
| a lead below A_ON carries *H* − 1 (trial copy) | 0.96 to 1.12 % | 9 | 1 | 0.485 % |
| the same, and an unused tone leads only when hot (trial copy) | 0.92 to 1.08 % | 9 | 1 | 0.484 % |

Keeping unused tones from leading below A_ON is not enough, because the pilots next to a run are measured against a reference drawn mostly from unused tones, whose measurements lack the error of a store. Those pilots sit 454 above R on average against 204 for the unused tones, and they reach R + A_TRACK with probability 0.26 and A_ON with probability 0.003. A decaying count brings the runs close to the target but gives back seven of the late onsets that the tracks removed. No rule was adopted. The false-flag figure of the map is 0.68 to 0.87 % even without tracks, so the hot spread alone leaves little margin on it. The lane RTL, other maps with runs of unused tones and other ports were not run.

## Release run at commit 741fdd7

`make stats` in the release run of `741fdd7`, whose track count also keeps its own
count less one against a weaker lead nearby (DR-33), gave the figures of `148ecc4`
unchanged: 2 of 8,504 onsets late, 1 of 4,159 ends late (34 of 4,235 against the last
impaired symbol), false flags 0.573 % of 27,103,470 clean subcarrier-symbols and an
MER loss of 0.017 dB. The command exits with 1, because the flag latency and release
targets are missed.

## Tracks renewed by a second hot measurement

The scenario `stats_unused_runs` puts the map of `lane_unused_runs` (45 runs of 10 unused tones, 1,450 active subcarriers) under the statistics, with SNR 32 dB, two echoes and one or two drifting carriers on every port, so that false flags, flag latency and release are judged on such a map with every run of `make stats`. On it the tracks of `6b4420b` flag 1.338 % of the clean subcarrier-symbols (seeds 1 to 5), against 0.656 % without tracks.

The cause is the one of DR-32. Over a run every index is measured in every symbol, so noise leads below A_ON somewhere among the seven indices that a track reaches in most symbols, and a track started by one hot noise measurement is carried on indefinitely. The pilots of this map also sit higher above their reference (454 log units on average, against 309 in the default map), because the reference is drawn mostly from unused tones, so a pilot is hot by noise about twice as often (0.0025 per measurement, against 0.0014) and starts twice as many tracks.

Three rules were tried, each on a copy of `spread_and_track` in the lane of `6b4420b` that was not committed, except the third, which is `00ed73b`.

1. Density. An unused tone leads below A_ON only at the index phase of the symbol (*i* mod 4 = *n* mod 4), which gives a run of unused tones the density of a pilot band. The map still gave 1.01 to 1.07 % per seed, because the higher hot rate of its pilots starts more tracks, and each track still lived a few symbols on pilot leads.
2. Renewed tracks carry. A lead below A_ON still flags its neighbours but carries the count only when it is 2 or more, so a track of one hot measurement ends after one symbol. This met the target on the statistics (0.86 to 0.92 % per seed), but the case `lane_unused_runs` (port 0, 72 symbols, no ingress, counted from symbol 8), where the stores are young in a larger share of the symbols, gave 0.96 to 1.20 % on seeds 1 to 5.
3. Renewed tracks lead (kept, `00ed73b`). A measurement below A_ON leads only where the previous *H* is 2 or more, so a track of one hot measurement takes no lead below A_ON at all, and only a second hot measurement within three renews it. The tracks then cost almost no false flags on any map. `lane_unused_runs` gives 0.69 to 0.94 % on seeds 1 to 5, against 0.68 to 0.87 % without tracks.

Side trials on the same copy: keeping a lead below A_ON from writing its count outside the indices that already hold a track, alone and with unused tones leading only when hot, and rule 2 combined with rule 1 or with unused tones leading only when hot.

| Rule (seeds 1 to 5) | Late onsets, five scenarios | Late onsets, stats_unused_runs | Late ends | Late against last impaired | False flags, five scenarios | False flags, stats_unused_runs (per seed) | MER loss |
|---|---|---|---|---|---|---|---|
| no tracks (`6b4420b`, `--track-start 0 --track-hold 0`) | 42 | 47 | 2 | 40 | 0.385 % | 0.656 % (0.63 to 0.67) | 0.016 dB |
| tracks of `6b4420b` | 2 | 4 | 2 | 53 | 0.573 % | 1.338 % (1.31 to 1.36) | 0.016 dB |
| 1, density (trial copy) | 2 | 4 | 2 | 46 | 0.564 % | 1.046 % (1.01 to 1.07) | 0.016 dB |
| 2, renewed tracks carry (trial copy) | 4 | 10 | 2 | 50 | 0.488 % | 0.889 % (0.86 to 0.92) | 0.016 dB |
| 3, renewed tracks lead (`00ed73b`) | 10 | 13 | 2 | 48 | 0.388 % | 0.675 % (0.65 to 0.69) | 0.016 dB |
| containment (trial copy) | 3 | 9 | 2 | 49 | 0.527 % | 1.023 % | 0.016 dB |
| containment, unused tones lead only when hot (trial copy) | 3 | 10 | 2 | 43 | 0.525 % | 0.923 % (0.89 to 0.95) | 0.016 dB |
| 2, unused tones lead only when hot (trial copy) | 4 | 11 | 2 | 44 | 0.487 % | 0.839 % (0.81 to 0.86) | 0.016 dB |
| 2 and 1 (trial copy) | 4 | 11 | 2 | 45 | 0.487 % | 0.850 % (0.82 to 0.87) | 0.016 dB |

Rule 3 was kept because it alone meets the false-flag target with margin on both the statistics and the directed case. It gives back 17 of the 83 late onsets that the tracks had removed. The rule and its settings (A_TRACK 1,800, counts 1 and 3) were then frozen and judged once on seeds 6 to 10, on which nothing had been tuned.

| Lane | Seeds | Late onsets | Late ends | Late against last impaired | False flags, five scenarios | False flags, stats_unused_runs (per seed) | MER loss |
|---|---|---|---|---|---|---|---|
| tracks of `6b4420b` | 1 to 5 | 6 of 11,363 | 2 of 6,146 | 53 | 0.573 % | 1.338 % (1.31 to 1.36) | 0.016 dB |
| tracks of `6b4420b` | 6 to 10 | 11 of 11,259 | 4 of 6,136 | 57 | 0.583 % | 1.287 % (1.26 to 1.31) | 0.016 dB |
| renewed tracks lead, `00ed73b` | 1 to 5 | 23 of 11,363 | 2 of 6,146 | 48 | 0.388 % | 0.675 % (0.65 to 0.69) | 0.016 dB |
| renewed tracks lead, `00ed73b` | 6 to 10 | 18 of 11,259 | 4 of 6,136 | 56 | 0.402 % | 0.667 % (0.64 to 0.70) | 0.016 dB |

On seeds 6 to 10 the five earlier scenarios have 7 late onsets with either lane, and the extra late onsets of the kept rule are all in `stats_unused_runs` (11 against 4).

```
stats_unused_runs (seeds 1 2 3 4 5), c17b582
  flag latency  13 of 2859 onsets late (3 seen by the own pilot)  FAIL
  release       1 of 1987 ends late, worst 31 symbols  FAIL
                16 of 1987 late against the last impaired symbol (0 after the ingress left)
  false flags   28402 of 4210237 clean subcarrier-symbols, 0.675 %  pass
  MER           31.01 dB against 31.02 dB without ingress, loss 0.014 dB over 3157655 words  pass
```

Most onsets that the kept rule flags late, and the tracks of `6b4420b` in time, lie at the edge of a carrier's life or spectrum. Of the 23 on seeds 1 to 5, ten are indices 359 and 360 under the 20 dB carrier drifting +0.5 per symbol in the last three symbols before it ends (`stats_fast` port 0, seeds 1 and 3, and `stats_unused_runs` port 0, seeds 1, 3 and 5). The renewed track there has decayed to 1 after a symbol without a lead, so the pilot two indices from the carrier no longer leads. Seven are indices 697 to 711 of `stats_unused_runs` port 2, 6 to 9 indices from its 40 dB narrowband carrier, at 15 to 18.5 dB. Three are indices 155, 156 and 176 of `stats_drift` port 3, near its 40 dB narrowband carrier. The others are index 1,319 of `stats_mixed` in the last symbol of its 40 dB carrier and the two onsets of `stats_weak` that the tracks never reached. The late end of `stats_unused_runs` (seed 3, port 2, index 734, 31 symbols) is a store that took the leakage of the 40 dB carrier at rest next to it, as in known issue 2, and is late without tracks as well.

The DR-32 model tests now pass and are ordinary tests, and tests of the rule were added: a track of one hot measurement takes no lead below A_ON, a second hot measurement renews it, and the DR-33 test now checks its renewed track in the symbol after the weak lead. The floating-point lane of the statistics calls the same function. The case `lane_unused_runs` was run on seeds 1 to 5 with the same trial copies.

## Digitizer DC offset

A DC offset of the digitizer lands in FFT bin 0, index 1,024, and nowhere else, because the window holds exactly 2,048 samples. The generator option `dc_offset` adds it to the samples of a port with the ingress, so the statistics count index 1,024 as impaired and its neighbours as clean. The scenario `stats_dc_offset` gives every port an offset of about 33 dB over the noise of a bin: port 0 from the start over the default map, port 1 from symbol 40 over the default map, port 2 from the start with index 1,024 alone unused, and port 3 from symbol 40 with indices 1,020 to 1,029 unused.

Over the default map, an offset present from the start enters the store of index 1,024 at its first pilot visit. Its pilot value is the same in every visit, so the residual never shows it, and the offset flags nothing. An offset that starts later is seen at the next pilot visit, sets the flag and freezes the store, and from then on index 1,024 is hot at every visit of its pilot. Every fourth symbol the spread then flagged indices 1,021 to 1,027 and set their noise floor to the power of the offset. With index 1,024 unused it is measured and hot in every symbol, so its six active neighbours were flagged in every symbol (seed 1, symbols 50 to 159) with a floor 33 dB up, which weights their words towards zero. An unused run around DC keeps the spread off active subcarriers.

The DC index is therefore never hot and never leads, while its own flag works as before (specification, Lane, Hot spread and tracks). A real carrier near DC is still flagged through its own measurements at the neighbouring indices. The model tests cover the DC rule with a directed symbol, the top-level case `dc_offset` (port 0 with index 1,024 unused, and a carrier crossing DC on port 1), and a check that the rule fails the old lane.

| Port of stats_dc_offset (seeds 1 to 5) | False flags before (`be0ef15`) | After (`3eb343a`) | MER loss before | After |
|---|---|---|---|---|
| 0, default map, offset from the start | 0.423 % | 0.422 % | 0.004 dB | 0.004 dB |
| 1, default map, offset from symbol 40 | 0.433 % | 0.369 % | 2.412 dB | 0.004 dB |
| 2, index 1,024 unused | 0.703 % | 0.386 % | 5.579 dB | 0.003 dB |
| 3, indices 1,020 to 1,029 unused | 0.383 % | 0.383 % | 0.024 dB | 0.024 dB |
| all ports | 0.487 % | 0.390 % | 2.677 dB | 0.008 dB |

On seeds 6 to 10 the scenario lost 2.670 dB of MER at `be0ef15` and 0.008 dB at `c17b582`. The rule changed no other scenario by more than 0.001 % of false flags.

## Statistics at c17b582

The statistics command of `make stats` was run with `--jobs 6` at `c17b582`, whose lane has both rules, and on seeds 6 to 10 as well. It exits with 1 because the flag latency and release targets are missed.

```
all scenarios (seeds 1 2 3 4 5)
  flag latency  26 of 13063 onsets late (6 seen by the own pilot)  FAIL
  release       3 of 7401 ends late, worst 31 symbols  FAIL
                50 of 7477 late against the last impaired symbol (1 after the ingress left)
  false flags   155410 of 36946117 clean subcarrier-symbols, 0.421 %  pass
  MER           30.81 dB against 30.83 dB without ingress, loss 0.015 dB over 27709248 words  pass
```

| Scenario | Late onsets, seeds 1 to 5 | Seeds 6 to 10 | Late ends, 1 to 5 | 6 to 10 | False flags, 1 to 5 | 6 to 10 | MER loss, 1 to 5 | 6 to 10 |
|---|---|---|---|---|---|---|---|---|
| stats_dc_offset | 3 of 1,700 | 8 of 1,700 | 1 of 1,255 | 0 of 1,255 | 0.390 % | 0.394 % | 0.008 dB | 0.008 dB |
| stats_drift | 3 of 3,338 | 0 of 3,314 | 0 of 944 | 0 of 935 | 0.384 % | 0.395 % | 0.020 dB | 0.019 dB |
| stats_fast | 4 of 2,635 | 5 of 2,635 | 0 of 2,580 | 0 of 2,580 | 0.395 % | 0.402 % | 0.013 dB | 0.014 dB |
| stats_mixed | 1 of 2,218 | 2 of 2,220 | 0 of 450 | 1 of 450 | 0.367 % | 0.382 % | 0.015 dB | 0.017 dB |
| stats_onset | 0 of 232 | 0 of 231 | 1 of 165 | 2 of 165 | 0.427 % | 0.452 % | 0.023 dB | 0.023 dB |
| stats_unused_runs | 13 of 2,859 | 11 of 2,771 | 1 of 1,987 | 1 of 1,986 | 0.675 % | 0.667 % | 0.014 dB | 0.012 dB |
| stats_weak | 2 of 81 | 0 of 88 | 0 of 20 | 0 of 20 | 0.365 % | 0.379 % | 0.002 dB | 0.002 dB |
| all | 26 of 13,063 | 26 of 12,959 | 3 of 7,401 | 4 of 7,391 | 0.421 % | 0.431 % | 0.015 dB | 0.015 dB |

The lane testbench (`tb/unit/lane/run.sh`) passes at `c17b582`. The RTL of `6f603bb` fails against the vectors of the new model (200 words and 499 state entries of the random case), so the testbench sees the track rule. The random and directed cases of the testbench hold no hot DC index, so the DC rule was checked once with a copy of `lane_reference` that adds a tone at index 1,024 on every port: bit-exact, and with the DC compare one stage late 14 state entries differ. That copy was not committed. The top-level testbench was not run on `dc_offset` or on any other case, and the word widths (`--widths`) were not compared again.

## Report threshold

`python3 -m kinvara.report_stats` (a step of `make stats`) ran every scenario with and without ingress on seeds 1 to 5 at `10839be`, with `--jobs 4`. It counts the ranges in the reports of the ingress-free run from the second report on, and whether each carrier of a scenario appears in the first and the second report after its onset, for every REPORT_MIN from 1 to 16.

| REPORT_MIN | False ranges per port and report | Carriers in the first report | Carriers in the second report |
|---|---|---|---|
| 1 | 15.548 | 218 of 255 | 250 of 255 |
| 3 | 11.066 | 174 of 255 | 250 of 255 |
| 4 | 9.556 | 166 of 255 | 250 of 255 |
| 5 | 0.391 | 154 of 255 | 244 of 255 |
| 6 | 0.095 | 150 of 255 | 239 of 255 |
| 7 | 0.070 | 148 of 255 | 239 of 255 |
| 8 | 0.050 | 114 of 255 | 232 of 255 |
| 12 | 0.004 | 58 of 255 | 192 of 255 |
| 16 | 0.001 | 0 of 255 | 152 of 255 |

The false ranges fall by a factor of 24 from 4 to 5. A pilot whose noise measurement is hot once sets its flag until its next visit four symbols later, where it is released, so a clean subcarrier reaches a count of exactly 4 far more often than 5. REPORT_MIN 6 was made the default (model, RTL reset value, interface manual): about one false range in ten reports of a port, and 239 of the 255 carriers in the second report after their onset.

| Scenario, REPORT_MIN 6 | False ranges per port and report | First report | Second report |
|---|---|---|---|
| stats_dc_offset | 0.067 | 15 of 20 | 20 of 20 |
| stats_drift | 0.100 | 25 of 40 | 35 of 40 |
| stats_fast | 0.067 | 20 of 30 | 30 of 30 |
| stats_mixed | 0.100 | 21 of 45 | 43 of 45 |
| stats_onset | 0.081 | 31 of 45 | 41 of 45 |
| stats_unused_runs | 0.178 | 25 of 40 | 40 of 40 |
| stats_weak | 0.069 | 13 of 35 | 30 of 35 |

The 16 carriers missed in the second report were not traced one by one. The count of an index needs six flagged symbols in one period, which a carrier drifting by one or more subcarriers per symbol gives an index only through the spread of seven, and a carrier that ends early in a period leaves too few. Seeds 6 to 10 were not run for the report.

## Release run at commit 111d2a8

The release run of 1.1 repeated the statistics of `c17b582` on seeds 1 to 5 exactly
(26 of 13,063 onsets late, 3 of 7,401 ends late, 0.421 % false flags, MER loss
0.015 dB), and the report statistics, run by hand in the same clone, repeated those
of `10839be` in every figure (`runs/release-1.1.md`).

## Operating range at commit 211b1b8

Twelve scenarios were added to the four at 30 to 35 dB and profile 10
(`tests/cases/stats_*.json`, commits `0e88ad2`, `a849a4b` and `59493e9`), each run on
all four ports through the whole chain and repeated without its ingress from the same
seed:

| Scenario | Content |
|---|---|
| stats_snr20, stats_snr25, stats_snr40 | 20 dB at profile 6, 25 dB at profile 8, 40 dB at profile 12, one to three drifting carriers of 15 to 35 dB INR per port |
| stats_wide_static, stats_wide_drift | narrowband noise four and eight subcarriers wide at 15 to 35 dB INR per subcarrier, at rest and drifting up to 0.5 subcarrier per symbol |
| stats_burst10, stats_burst20 | the noise of every subcarrier 10 or 20 dB higher in one symbol, every 20 symbols from symbol 30, with carriers (four and eight wide among them) |
| stats_burst10_quiet, stats_burst20_quiet | the same bursts without carriers |
| stats_noise_step, stats_noise_step10 | the noise floor 3 or 10 dB higher from symbol 50 to 109 |
| stats_channel_step | the channel turned by 10° at symbol 60 and again, with 1 dB of gain, at 110, with carriers |

A clean subcarrier flagged in or after a burst, a step or a channel change counts as a
false flag. Flag latency and release are n/a on the scenarios without ingress. The
model at `211b1b8` has the noise floor of the specification's equalizer (*R* − FLOOR),
which moves no flag, so every flag, release and false-flag figure below equals that of
the lane before it (`0e88ad2` and `a849a4b`, same seeds).

```
cd model
python3 -m kinvara.stats --seeds 1 2 3 4 5 --jobs 6
python3 -m kinvara.llr_stats --seeds 1 2 3 4 5 --jobs 6 [--truth thermal]
```

Seeds 1 to 5, then seeds 6 to 10:

| Scenario | Late onsets | Late ends | False flags | MER loss |
|---|---|---|---|---|
| stats_burst10 | 0 of 2,427 / 0 of 2,433 | 0 of 679 / 2 of 669 | 0.397 % / 0.402 % | 0.007 / 0.010 dB |
| stats_burst10_quiet | n/a | n/a | 0.393 % / 0.404 % | 0 |
| stats_burst20 | 3 of 2,649 / 2 of 2,668 | 0 of 679 / 0 of 669 | 0.443 % / 0.443 % | 0.002 / 0.004 dB |
| stats_burst20_quiet | n/a | n/a | 0.444 % / 0.447 % | 0 |
| stats_channel_step | 119 of 1,459 / 128 of 1,501 | 16 of 406 / 18 of 411 | **1.182 % / 1.207 %** | 0.000 / 0.008 dB |
| stats_noise_step | 1 of 834 / 0 of 841 | 0 of 175 / 3 of 175 | 0.416 % / 0.429 % | 0.111 / 0.112 dB |
| stats_noise_step10 | 1 of 509 / 0 of 497 | 0 of 114 / 0 of 109 | 0.424 % / 0.415 % | 0.036 / 0.035 dB |
| stats_snr20 | 2 of 1,454 / 2 of 1,454 | 0 of 870 / 0 of 873 | 0.424 % / 0.436 % | 0.007 / 0.007 dB |
| stats_snr25 | 1 of 1,454 / 2 of 1,454 | 0 of 870 / 0 of 873 | 0.416 % / 0.433 % | 0.007 / 0.007 dB |
| stats_snr40 | 2 of 1,454 / 0 of 1,454 | 0 of 870 / 0 of 873 | 0.246 % / 0.244 % | 0.007 / 0.007 dB |
| stats_wide_drift | 11 of 6,405 / 21 of 6,617 | 6 of 1,094 / 6 of 1,096 | 0.400 % / 0.404 % | 0.024 / 0.032 dB |
| stats_wide_static | 19 of 6,288 / 17 of 6,335 | 16 of 370 / 3 of 379 | 0.403 % / 0.405 % | 0.022 / 0.018 dB |
| the seven earlier scenarios | 26 of 13,063 / 26 of 12,959 | 3 of 7,401 / 4 of 7,391 | 0.421 % / 0.431 % | |
| all but the channel step | 66 of 36,537 / 70 of 36,712 | 25 of 13,122 / 18 of 13,107 | 0.408 % / 0.415 % | 0.013 / 0.014 dB (all) |

The MER target is met everywhere, and the false-flag target everywhere but on the
channel step. Flag latency and release stay missed as before, and more often on wide
ingress (release 22 of 1,464 on seeds 1 to 5). The release misses on wide ingress come
from edge stores that take the band in below A_ON and reload a released pilot through
the interpolated channel. Five rules tried against them are in
`runs/release-rules-0e88ad2.md`, and none was kept. After a common channel change every
store is off by the change, the pilots' residuals rise with it and with them the
reference. The smoothing takes four to eight visits to follow, and in that time carriers
below about 15 dB over the raised reference go unflagged and noise pushes clean
indices over A_ON. The rules that dropped the reload made this worse (1.805 % false
flags with no reload).

### LLR scale

The scale is judged against the SNR of the equalized word that the true channel and
noise give, the bin's noise plus the error of a settled store (8/7 of it), through the
specification's formula without quantized noise (`--truth thermal` counts the bin
noise alone). The LLR statistics ran at `1081e2e`, whose model is that of `211b1b8`
and whose `llr_stats` adds the class of clean words from symbol 96. Clean data words
from symbol 8, mean error in steps (RMS), seeds 1 to 5 and 6 to 10:

| SNR | Scenarios | All clean words | Clean words from symbol 96 |
|---|---|---|---|
| 20 dB | stats_snr20 | −0.59 (2.33) / −0.57 | −0.12 (2.16) / −0.12 |
| 25 dB | stats_snr25 | −0.59 (2.30) / −0.55 | −0.12 (2.14) / −0.12 |
| 30 dB | stats_fast, stats_noise_step | −0.59 (2.55) / −0.57 | −0.81 / −0.81 |
| 31 dB | bursts, channel step | −2.61 (4.92) / −2.58 | −2.84 / −2.83 |
| 32 dB | drift, wide, unused runs, 10 dB step | −0.65 (3.03) / −0.63 | −0.95 / −0.96 |
| 33 dB | stats_mixed | −0.67 (2.29) / −0.64 | −0.22 / −0.22 |
| 35 dB | stats_weak | −0.70 (2.28) / −0.70 | −0.20 / −0.22 |
| 40 dB | stats_snr40 | −0.84 (2.22) / −0.81 | −0.38 / −0.37 |

| Word class, all scenarios, seeds 1 to 5 | Mean (steps) | RMS | More than one step off |
|---|---|---|---|
| clean | −1.27 | 3.55 | 55.5 % |
| under ingress (INR 15 dB or more) | −4.41 | 10.65 | 83.3 % |
| weak ingress (−10 to 15 dB) | −2.37 | 7.13 | 63.2 % |
| 16 symbols after an ingress end | −2.63 | 6.43 | 60.1 % |
| burst symbol | +5.83 | 6.22 | 99.7 % |

Against the bin noise alone every clean figure is 0.77 step lower. The tracked noise
plus NOISE_BIAS of unused tones lies 0.01 step from the bin noise (`--truth thermal`),
which confirms NOISE_BIAS for pure noise. A pilot's residual holds the store's error as
well, so the scale gives the word's SNR, and that is what the decoder's LLR needs.

Causes of the misses:

* Start-up. After an empty state *T* starts at the reference, taken against stores
  loaded from one observation, and comes down at 1/8 per pilot visit, while the stores
  settle within a few visits. The clean words of the plain scenarios are within 0.12
  to 0.38 step from symbol 96, but −0.55 to −0.84 over the whole run. The 40 dB figure
  keeps the FFT's quantization noise (0.2 to 0.3 step).
* Bursts. The pilots measured in a burst carry it into their stores and their *T*,
  and with bursts every 20 symbols the same pilot phase is hit each time, so a quarter
  of the subcarriers stay low (−2.6 steps at 31 dB). After a 20 dB burst half the
  subcarriers take 8 symbols or more to come back within a step, and 126,220 of 514,898
  subcarrier events do not within the 19 symbols to the next burst.
* Steps. *T* follows a step at 1/8 per visit. A 3 dB step settles within a step in a
  median of 32 symbols (95 % 44), a 10 dB step not within its 60 symbols. The floor
  holds the scale within about 4 steps of a rise, and nothing holds it on a fall.
* Ingress. Between pilot visits *T* holds the last measured ingress level, so words
  under ingress whose level rose since carry a scale too high for up to 8 symbols,
  and one run in `stats_weak` (seed 8, port 1, index 801) for 10.
* DC offset present from symbol 0. The store of index 1,024 absorbs the offset, its
  residual is noise only, and its scale is 48 to 55 steps too high for the whole run on
  every seed. The specification's DC rule does not reach this case, and the index
  should be mapped unused or excluded where the digitizer has an offset.

Fixes tried: the rules of `7a181b5` (NOISE_BIAS 656, *T* seeded at *R* − 827, a burst
limit on the slow update with a burst floor, interpolation from neighbours without a
track count) met the bias limit on the plain scenarios against the bin noise, but their
review found that they took a noise step for a burst and made words 0.77 step too
confident (design review LR-1 to LR-12), and they were withdrawn. Holding the store in
a burst fixed the burst bias and broke the channel step (MER 16.0 dB against 24.9 dB).
The kept change is the floor *R* − FLOOR in the equalizer (`422e201`, model and RTL at
`3420b76`): burst-symbol words go from +19.4 to +5.8 steps (seeds 1 to 5) and from
+19.4 to +5.9 (seeds 6 to 10), the MER of `stats_burst20` rises by 0.24 dB, and every
flag stays as it was. Against the settled-store truth it costs 0.15 step of clean mean
error (−1.14 to −1.27 over all scenarios).

The review of the floor (design review LF-1 to LF-7) found that this truth misjudges
the words whose store has not settled or carries a burst: after a 20 dB burst the words
of the burst's phase score −9.6 steps against it and −0.6 against their store's real
error (seed 1, one port), so the 31 dB figure and most of the floor's cost above are
the truth's. It also found that the floor itself lowers the other phases' words by 5.2
steps four symbols after a 20 dB burst, because the burst's pilots raise the reference,
and that it sits about 4 dB, not 3 dB, below the neighbourhood's noise. A truth from
each store's own error was not built in this release. `llr_stats` exits with 1 on the clean mean error at every SNR and on the DC
offset, and both are listed in the README.

### Report statistics

At REPORT_MIN 6 the ingress-free runs give 0.179 false ranges per port and report over
all nineteen scenarios (seeds 1 to 5), 0.028 to 0.178 on each scenario but the channel
step, which gives 1.739. 354 of 575 carriers are in the first report after their onset
and 554 in the second.

## LLR truth from each word's own store at c7342dd

`llr_stats` now judges every data word against the SNR of the word as it was
equalized: with *g* the store over 2√2 and *c* the true channel of the bin, the word's
error power is |*g* − *c*|² plus the bin's noise (steps, bursts, ramp and profile of
that symbol and index) plus the ingress of the bin, and its SNR is |*g*|² over that. The
settled-store truth of the earlier runs stays as `--truth settled`. The error is the
scale less the true scale in steps, positive when the word is over-confident, and each
class gives the mean of its positive and of its negative errors over all its words
(columns Over and Under, which add up to the mean). The classes are listed in the
Kinvara fixed-point model notes, section Statistics. The bars are no class of any scenario more than one
step over-confident on average, clean words from symbol 96 within half a step at every
SNR over the scenarios without bursts, steps, ramps or channel changes, and no run of
more than eight symbols with the scale high under ingress. The whole-run clean mean of
the earlier bar is still given per SNR.

Five scenarios were added for the review rows that had none (`c7342dd`):
`stats_burst_every4` (LR-4), `stats_burst_pilot` (LR-3), `stats_plateau` (LF-7),
`stats_notch` (LF-4) and `stats_noise_ramp` (LR-10). The generator's new keys
`noise_ramp` and `noise_profile` leave every other scenario alone: the samples, noise
and channel of all 67 files of `tests/cases` and the unit vectors of
`stats_noise_step` were identical before and after `a9d95ad`. The lane model is
unchanged since `211b1b8`, so the flag figures of the old scenarios recorded above
stand. The figures below are at `c7342dd`.

```
cd model
python3 -m kinvara.llr_stats --seeds 1 2 3 4 5 --jobs 5 [--truth settled]
python3 -m kinvara.llr_stats --seeds 6 7 8 9 10 --jobs 5 [--truth settled]
python3 -m kinvara.stats --cases stats_burst_every4.json stats_burst_pilot.json \
    stats_plateau.json stats_notch.json stats_noise_ramp.json --seeds 1 2 3 4 5 --jobs 5
python3 -m kinvara.report_stats --seeds 1 2 3 4 5 --jobs 5
```

| Command (24 scenarios, 4 ports, 5 cores of a shared machine) | Seeds 1 to 5 | Seeds 6 to 10 |
|---|---|---|
| `llr_stats`, store truth, 480 port runs | 91 s | 106 s |
| `llr_stats --truth settled` | 89 s | 115 s |
| `stats` on the five new scenarios, 100 port runs | 27 s | 33 s |
| `report_stats`, all scenarios | 124 s | not run |
| `make model-tests` | 20 s | |

### Word classes, all scenarios

| Class, seeds 1 to 5 | Words | Mean | RMS | Over | Under | >1 high | >1 low |
|---|---|---|---|---|---|---|---|
| clean, from 96 | 27,520,944 | −0.56 | 2.65 | +0.66 | −1.22 | 18.7 % | 30.6 % |
| clean, before 96 | 43,355,820 | −0.94 | 2.52 | +0.49 | −1.43 | 13.4 % | 39.9 % |
| burst symbol | 1,576,855 | +4.86 | 5.32 | +4.91 | −0.05 | 97.5 % | 0.4 % |
| after burst, own phase | 4,111,121 | −3.45 | 6.01 | +0.55 | −4.00 | 11.7 % | 66.6 % |
| after burst, other phases | 11,630,058 | −0.91 | 2.68 | +0.52 | −1.43 | 14.6 % | 37.1 % |
| ingress | 194,540 | −4.46 | 10.06 | +1.64 | −6.10 | 18.4 % | 67.1 % |
| weak ingress | 2,150,709 | −2.20 | 6.95 | +1.00 | −3.20 | 23.6 % | 39.8 % |
| after ingress end | 201,812 | −1.78 | 5.88 | +0.87 | −2.64 | 20.2 % | 42.8 % |
| after release | 1,006,627 | −1.07 | 6.76 | +1.57 | −2.64 | 35.3 % | 28.5 % |
| after noise step | 6,221,486 | −0.39 | 4.30 | +1.51 | −1.90 | 37.2 % | 36.3 % |
| noise ramp | 3,727,121 | +2.02 | 3.13 | +2.28 | −0.27 | 63.1 % | 5.8 % |
| quiet index | 59,280 | −4.56 | 5.46 | +0.03 | −4.59 | 0.5 % | 87.1 % |

| Class, seeds 6 to 10 | Words | Mean | RMS | Over | Under | >1 high | >1 low |
|---|---|---|---|---|---|---|---|
| clean, from 96 | 27,519,117 | −0.57 | 2.65 | +0.66 | −1.22 | 18.6 % | 30.4 % |
| clean, before 96 | 43,334,031 | −0.90 | 2.51 | +0.50 | −1.40 | 13.9 % | 39.1 % |
| burst symbol | 1,576,711 | +4.86 | 5.33 | +4.91 | −0.05 | 97.5 % | 0.4 % |
| after burst, own phase | 4,112,096 | −3.45 | 6.02 | +0.55 | −4.00 | 11.8 % | 66.5 % |
| after burst, other phases | 11,632,098 | −0.88 | 2.67 | +0.53 | −1.41 | 14.9 % | 36.4 % |
| ingress | 194,938 | −4.49 | 10.03 | +1.61 | −6.10 | 18.3 % | 67.1 % |
| weak ingress | 2,161,693 | −2.20 | 6.94 | +1.00 | −3.20 | 23.5 % | 39.9 % |
| after ingress end | 201,864 | −1.74 | 5.76 | +0.85 | −2.59 | 19.9 % | 42.5 % |
| after release | 1,018,521 | −1.07 | 6.75 | +1.57 | −2.64 | 35.5 % | 28.4 % |
| after noise step | 6,222,860 | −0.38 | 4.30 | +1.52 | −1.89 | 37.4 % | 36.2 % |
| noise ramp | 3,727,806 | +2.03 | 3.14 | +2.30 | −0.26 | 63.5 % | 5.8 % |
| quiet index | 59,280 | −4.54 | 5.44 | +0.03 | −4.57 | 0.6 % | 87.1 % |

The store truth against the settled-store truth, mean error over all scenarios (seeds 1
to 5 / 6 to 10):

| Class | Store truth | Settled-store truth |
|---|---|---|
| clean, from 96 | −0.56 / −0.57 | −0.82 / −0.82 |
| clean, before 96 | −0.94 / −0.90 | −1.34 / −1.29 |
| burst symbol | +4.86 / +4.86 | +5.58 / +5.59 |
| after burst, own phase | −3.45 / −3.45 | −7.78 / −7.77 |
| after burst, other phases | −0.91 / −0.88 | −0.91 / −0.88 |
| ingress | −4.46 / −4.49 | −4.01 / −4.03 |
| weak ingress | −2.20 / −2.20 | −2.62 / −2.62 |
| after ingress end | −1.78 / −1.74 | −3.21 / −3.11 |
| after release | −1.07 / −1.07 | −1.95 / −1.93 |
| after noise step | −0.39 / −0.38 | −0.49 / −0.47 |
| noise ramp | +2.02 / +2.03 | +2.12 / +2.14 |
| quiet index | −4.56 / −4.54 | −4.70 / −4.66 |

### Clean words per SNR

Mean error (seeds 1 to 5 / 6 to 10). The last column carries the bar. 31 dB holds the
burst scenarios and the channel step, whose clean words from symbol 96 lie
between the bursts or after the change, and 28 dB is `stats_notch` alone.

| SNR | Whole run | Before 96 | From 96 | From 96, plain scenarios (bar ±0.5) |
|---|---|---|---|---|
| 20 dB | −0.55 / −0.52 | −0.83 / −0.78 | −0.17 / −0.17 | −0.17 / −0.17 |
| 25 dB | −0.55 / −0.53 | −0.83 / −0.78 | −0.18 / −0.18 | −0.18 / −0.18 |
| 28 dB | −0.54 / −0.51 | −0.81 / −0.76 | −0.18 / −0.17 | −0.18 / −0.17 |
| 30 dB | −0.74 / −0.73 | −0.96 / −0.93 | −0.21 / −0.23 | −0.21 / −0.23 |
| 31 dB | −1.50 / −1.47 | −1.27 / −1.22 | −1.91 / −1.90 | −0.19 / −0.18 |
| 32 dB | −0.57 / −0.55 | −0.80 / −0.76 | −0.22 / −0.22 | −0.22 / −0.22 |
| 33 dB | −0.59 / −0.56 | −0.86 / −0.81 | −0.23 / −0.22 | −0.23 / −0.22 |
| 35 dB | −0.59 / −0.59 | −0.84 / −0.82 | −0.18 / −0.20 | −0.18 / −0.20 |
| 40 dB | −0.64 / −0.62 | −0.91 / −0.87 | −0.27 / −0.27 | −0.27 / −0.27 |

### Mean error per scenario and class

Seeds 1 to 5 / 6 to 10, bold where a class is more than one step over-confident.

| Scenario | clean ≥96 | clean <96 | burst | after burst, own | after burst, other | ingress | weak | after end | after release | step | ramp | quiet |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| burst10 | −1.0 / −1.0 | −1.3 / −1.2 | **+5.1 / +5.1** | −2.3 / −2.3 | −0.5 / −0.4 | −5.0 / −5.0 | −2.4 / −2.5 | −1.3 / −1.3 | −1.8 / −1.9 |  |  |  |
| burst10_quiet | −1.0 / −1.0 | −1.3 / −1.2 | **+5.1 / +5.1** | −2.3 / −2.3 | −0.4 / −0.4 |  |  |  | +0.4 / +0.4 |  |  |  |
| burst20 | −2.5 / −2.5 | −1.5 / −1.5 | **+5.1 / +5.1** | −3.4 / −3.4 | −1.3 / −1.2 | −5.0 / −5.0 | −2.9 / −2.9 | −2.4 / −2.3 | −2.6 / −2.7 |  |  |  |
| burst20_quiet | −2.5 / −2.5 | −1.5 / −1.5 | **+5.1 / +5.1** | −3.4 / −3.4 | −1.3 / −1.2 |  |  |  | −1.1 / −1.0 |  |  |  |
| burst_every4 | −2.8 / −2.8 | −1.3 / −1.3 | **+4.5 / +4.5** | −7.6 / −7.7 | −0.6 / −0.6 | −2.4 / −3.0 | −4.3 / −4.4 | −3.6 / −3.5 | −2.0 / −2.1 |  |  |  |
| burst_pilot | −1.2 / −1.2 | −1.1 / −1.0 | **+5.2 / +5.1** | +0.3 / +0.3 | −1.6 / −1.6 | −5.9 / −5.8 | −2.7 / −2.8 | −1.8 / −2.3 | −3.4 / −3.4 |  |  |  |
| channel_step | −3.8 / −3.8 | −1.6 / −1.6 |  |  |  | −4.3 / −4.5 | −2.7 / −2.6 | −4.9 / −4.8 | −2.5 / −2.4 |  |  |  |
| dc_offset | −0.2 / −0.2 | −0.8 / −0.8 |  |  |  | −1.5 / −1.5 | −1.8 / −1.8 | −1.1 / −1.1 | +0.3 / +0.2 |  |  |  |
| drift | −0.2 / −0.2 | −0.8 / −0.8 |  |  |  | −7.8 / −7.7 | −1.2 / −1.2 | −2.0 / −2.0 | −1.1 / −1.1 |  |  |  |
| fast | −0.2 / −0.2 | −0.8 / −0.8 |  |  |  | −4.4 / −4.5 | −1.5 / −1.6 | −0.9 / −0.9 | +0.3 / +0.2 |  |  |  |
| mixed | −0.2 / −0.2 | −0.9 / −0.8 |  |  |  | −6.8 / −7.2 | −1.4 / −1.4 | −2.3 / −2.1 | −1.3 / −1.2 |  |  |  |
| noise_ramp |  | −1.3 / −1.3 |  |  |  | −4.4 / −4.3 | −1.6 / −1.7 | +0.3 / +0.5 | +0.2 / +0.2 |  | **+2.0 / +2.0** |  |
| noise_step |  | −1.2 / −1.2 |  |  |  | −0.6 / −1.0 | −4.5 / −4.3 | −1.1 / −1.2 | −0.1 / −0.1 | −0.2 / −0.1 |  |  |
| noise_step10 |  | −1.2 / −1.2 |  |  |  | −3.3 / −3.2 | −4.9 / −4.7 | +0.4 / +0.4 | −0.3 / −0.4 | −0.6 / −0.6 |  |  |
| notch | −0.2 / −0.2 | −0.8 / −0.8 |  |  |  | −2.8 / −2.8 | −3.3 / −3.3 | −1.3 / −1.1 | +0.7 / +0.9 |  |  | −4.6 / −4.5 |
| onset | −0.2 / −0.2 | −0.8 / −0.8 |  |  |  | −7.2 / −7.4 | −1.2 / −1.3 | −2.9 / −3.2 | −0.4 / −0.3 |  |  |  |
| plateau | −0.3 / −0.3 | −0.8 / −0.8 |  |  |  | −2.8 / −2.8 | −3.6 / −3.6 | −4.2 / −4.0 | −2.5 / −2.5 |  |  |  |
| snr20 | −0.2 / −0.2 | −0.8 / −0.8 |  |  |  | −1.0 / −1.0 | −2.6 / −2.6 | −1.1 / −1.1 | −0.6 / −0.6 |  |  |  |
| snr25 | −0.2 / −0.2 | −0.8 / −0.8 |  |  |  | −2.0 / −2.0 | −2.8 / −2.8 | −1.0 / −1.2 | −0.8 / −0.6 |  |  |  |
| snr40 | −0.3 / −0.3 | −0.9 / −0.9 |  |  |  | −3.4 / −3.4 | −2.9 / −2.8 | −1.3 / −1.3 | −1.4 / −1.4 |  |  |  |
| unused_runs | −0.2 / −0.2 | −0.1 / −0.1 |  |  |  | −3.4 / −3.4 | −2.4 / −2.5 | −1.0 / −1.1 | +0.3 / +0.2 |  |  |  |
| weak | −0.2 / −0.2 | −0.8 / −0.8 |  |  |  | **+0.4 / +1.5** | −2.2 / −2.2 | −0.1 / −0.6 | **+1.2 / +1.1** |  |  |  |
| wide_drift | −0.2 / −0.2 | −0.8 / −0.8 |  |  |  | −5.5 / −5.7 | −1.4 / −1.3 | −2.1 / −2.0 | −1.5 / −1.5 |  |  |  |
| wide_static | −0.2 / −0.2 | −0.8 / −0.8 |  |  |  | −6.0 / −5.7 | −1.4 / −1.3 | −3.2 / −3.0 | −2.2 / −2.3 |  |  |  |

### Bars

`llr_stats` exits with 1 on both seed sets. The settled clean words meet their bar at
every SNR (−0.17 to −0.27 steps). The misses:

| Bar | Seeds 1 to 5 | Seeds 6 to 10 |
|---|---|---|
| burst symbol, one step | +4.5 to +5.2 on the six burst scenarios | +4.5 to +5.2 on the same |
| noise ramp, one step | +2.02 on `stats_noise_ramp` | +2.03 |
| after release, one step | +1.17 on `stats_weak` | +1.13 |
| ingress, one step | +0.44 on `stats_weak` (met) | +1.51 on `stats_weak` (264 words) |
| scale high under ingress | 6 runs, longest 152 symbols (`stats_dc_offset`, index 1,024) | 6 runs, longest 152 |

The class means hide over-confident subsets. On the 128-wide plateau of
`stats_plateau` (port 3, seeds 1 to 5) the 5,213 unflagged impaired words are 9.9 steps
high on average, because the interior of the band rises with its own reference and is
never flagged, while the flagged words around them are 2.9 steps low. After a release
still under the ingress the words there are 0.5 step high on average and 16 at the 95th
percentile. In `stats_burst_pilot` 20 dB bursts released 20 of the 30 flagged carriers
of 20 to 30 dB that they hit, and the released words of the 25 and 30 dB carriers are 6
to 12 steps high until the next visit, which the class of 16 symbols after a release
averages away. In `stats_burst_every4` the burst's phase stays 10.4 steps low in the 17
symbols after the last burst (seeds 1 and 2). The words of `stats_notch` quieter than
their neighbourhood are 4.6 steps low.

The test of the earlier bias limit (`test_specification_meets_the_bias_limit`, whole-run
clean mean of a 48-symbol run with a burst) stays a strict expected failure: its mean is
−1.33 steps against the store truth and −1.86 against the settled one.

### Ingress statistics of the new scenarios

Seeds 1 to 5 / 6 to 10:

| Scenario | Late onsets | Late ends | False flags | MER loss |
|---|---|---|---|---|
| stats_burst_every4 | 1 of 1,629 / 7 of 1,640 | 1 of 366 / 0 of 364 | 0.407 % / 0.418 % | −0.002 / 0.001 dB |
| stats_burst_pilot | 0 of 1,346 / 2 of 1,350 | 2 of 231 / 1 of 232 | 0.409 % / 0.408 % | 0.015 / 0.012 dB |
| stats_noise_ramp | 0 of 671 / 0 of 655 | 0 of 183 / 0 of 185 | 0.421 % / 0.429 % | 0.026 / 0.022 dB |
| stats_notch | 0 of 430 / 0 of 430 | 0 of 240 / 0 of 240 | 0.803 % / 0.774 % | 0.002 / 0.002 dB |
| stats_plateau | **2,596 of 20,986 / 2,710 of 21,015** | **32 of 1,455 / 10 of 1,449** | 0.413 % / 0.397 % | 0.065 / 0.017 dB |

The plateau's late onsets are nearly all on its 128-wide band at 15 dB per subcarrier
(2,590 of 11,906 on port 3, seeds 1 to 5), whose interior rises with its own reference,
and its late ends lie on the bands 32 to 128 wide. The notches and band edges double the
false flags, and in the report statistics `stats_notch` gives 1.361 false ranges per
port and report at REPORT_MIN 6, against 0.07 to 0.13 on the other new scenarios (all
24 scenarios 0.216, seeds 1 to 5). A first version of `stats_burst_pilot` with its
carriers on bin centres lost 1.9 dB of MER on seed 1, because the spread de-weights the
six clean neighbours of a static carrier whose bin leaks nothing into them. The kept
version puts each carrier 0.3 subcarrier off its bin.

### Not run

`make model-tests-all` passed at `ab0909e`, whose model is that of `c7342dd` (124
tests and the expected failure, 22 s). The report statistics on seeds 6 to 10, `--truth
thermal` and the lane RTL were not run. The FFT's quantization noise is not part of the
truth, which is the likely reason why the 40 dB figure lies 0.05 to 0.1 step below the
others. That was not checked.

## Lane rules against the channel step and the over-confident classes, 17ad195

Three bars were fixed before this work and judged on seeds 1 to 5, with seeds 6 to 10
run once at the end, on which nothing was chosen: (A) fewer than 1 % of clean
subcarriers flagged on every scenario, the channel step included; (B) no class of
words more than one step over-confident on average in any scenario, against each word's
own store error (`llr_stats` of the section above); (C) no scenario with more late
onsets, late ends, false flags or MER loss than the lane of release 1.2, and the MER
target met everywhere. The comparison lane is the model of these commits with
`--trim-by-kind 0 --common-rise 1048576 --trim-bias 0`, which gave the figures of
`13a018d` bit for bit on the nineteen earlier scenarios (seeds 1 to 5). Three rules were
kept and went into the specification, model, lane RTL and lane testbench together:
pilots and unused tones are each trimmed against their own first mean (model
`579436a`, RTL `3fa8d87`), the equalizer's floor is lifted to *R* + TRIM_BIAS where the
neighbourhood has risen, and a release sets *T* to *R* + TRIM_BIAS (both `17ad195`).

```
cd model
python3 -m kinvara.stats --seeds 1 2 3 4 5 --jobs 3 [lane options]
python3 -m kinvara.llr_stats --seeds 1 2 3 4 5 --jobs 3 [lane options]
python3 -m kinvara.stats --seeds 6 7 8 9 10 --jobs 3     (and llr_stats, once, at the end)
```

### Channel step: cause

On `stats_channel_step` (seed 1, port 0) the clean flags rose from about 0.8 % a symbol
before the 10° step at symbol 60 to 2 to 3 % after it and stayed near 1.3 % to the end.
Of the 1,744 false flags of symbols 60 to 109, 1,509 lay on 39 indices flagged in every
symbol: the active indices 74 to 87 beside the lower guard tones and 1,971 to 1,973
beside the upper ones. The interior gave no more false flags than before the step. The
trace of the lane of release 1.2 (m − R of the pilots of each symbol, F where the
flag is set after the update):

```
n  59 R  6208  75:+595   79:-1814  83:+3140  87:-1265  91:+2173
n  60 R  7936  76:+5731F 80:+6419F 84:+5941F 88:+5050F 92:+3360
n  62 R  7136  74:+6515F 78:+6484F 82:+6324F 86:+6662F 90:+5997F 94:+5084F
n 100 R  7008  76:+6832F 80:+6658F 84:+6741F 88:+6764F 92:+2624
```

After the step every store is off by the change, so the pilots' residuals rise by about
16 dB while the guard tones stay at the noise. The reference of an index near the
guard tones holds both, and the one trim threshold *M*1 + TRIM, set by their mixed mean,
cut the risen pilots as outliers. *R* fell to the tones' level, the pilots were hot and
flagged, their stores froze with the old channel, and the interpolated channel had no
unflagged neighbour on the guard side, so they were never released. With each kind
trimmed against its own mean the same pilots lie 1,300 to 4,000 above *R* in symbols 60
to 64 and none is flagged. The 119 late onsets of the scenario are the interior's, where
*R* rises with the store error of every pilot until the stores follow, and no rule here
changes them.

### Attempts against the channel step

Every rule ran on the nineteen earlier scenarios, seeds 1 to 5 (the sixth after the
five new scenarios came in, on all 24, and is given here over the nineteen).

| Rule | Channel step false flags | `stats_unused_runs` false flags | Late onsets, 19 scenarios | Late ends | False flags, 19 scenarios | Kept |
|---|---|---|---|---|---|---|
| release 1.2 | 1.182 % | 0.675 % | 185 of 37,996 | 41 of 13,528 | 0.450 % | |
| 1, members of the centre's own kind only | 0.266 % | 1.831 % | 188 | 43 | 0.458 % | no |
| 2, pilots' members pilots only | 0.261 % | 1.636 % | 188 | 43 | 0.446 % | no |
| 3, each kind trimmed against its own first mean | 0.256 % | 0.600 % | 185 | 41 | 0.389 % | yes |
| 4, both kinds trimmed against the pilots' mean | 0.256 % | 0.747 % | 186 | 44 | 0.399 % | no |
| 5, tones against the mean of all, pilots against theirs | 0.256 % | 0.596 % | 186 | 40 | 0.390 % | no |
| 6, tones never trimmed, pilots against their mean | 0.248 % | 0.202 % | 195 | 40 | 0.363 % | no |

Rules 1 and 2 left about twelve members of a kind on the map with runs of unused tones,
where a pilot's hot rate rose from 0.0026 to 0.0069 per measurement, and broke the
false flags there. Rule 4 adds three late ends and 0.07 % of false flags on that map,
rule 5 one late onset, and rule 6 ten late onsets, because unused tones under new
ingress then stay in their neighbours' reference. Rule 3 costs nothing on any scenario
and was kept. Faster following of the stores was not tried, because the stuck pilots are
flagged and their stores frozen, and the interior's false flags did not rise.

### Over-confident classes

The first three rows changed only the equalizer's floor, the fourth only the release,
and none moves a flag. The costs are the settled clean words of the plain scenarios, whose
own bar is half a step.

| Rule (seeds 1 to 5) | Burst symbol | Noise ramp | After release, `stats_weak` | Clean from 96, plain | Kept |
|---|---|---|---|---|---|
| floor *R* − FLOOR (trim by kind, `efa8b16`) | +4.53 to +5.21 | +2.02 | +1.16 | −0.17 to −0.27 | |
| floor *R* + 288 where it exceeds the own *T* by 512 | −0.58 to +0.16 | −0.12 | +0.18 | −0.84 to −0.93 | no |
| the same by 1,024 | −0.57 to +0.19 | +0.67 | +0.74 | −0.44 to −0.50 | no |
| the same by 1,536 | −0.56 to +0.35 | +1.51 | +1.08 | −0.23 to −0.31 | no |
| release to *R* + 288 alone | +4.53 to +5.20 | +2.01 | +0.28 | −0.18 to −0.28 | with the next |
| release to max(*R*, *T*\ slow) | −0.01 to +0.98 | −0.03 | −9.31 | −0.40 to −0.52 | no |
| floor *R* + 288 where the members' mean excess over their own *T* is 512, release to *R* + 288 | −0.01 to +0.88 | 0.00 | +0.18 | −0.35 to −0.42 | yes |
| the same with 1,024 | −0.01 to +1.99 | +1.10 | +0.28 | −0.19 to −0.28 | no |

The max(*R*, *T*\ slow) row was run with the kept floor. A floor compared with the
index's own *T* raises the noise of words whose own store is better than the
neighbourhood's and cost up to 0.27 step of the settled words, the 40 dB ones at
−0.503 past their bar. The neighbourhood's excess over its own *T* fires on about 6 % of
quiet words (seed 1, `stats_snr25`, `stats_fast`, `stats_unused_runs`, from symbol 96).

### Before and after

Ingress statistics, release 1.2 lane → `17ad195`, seeds 1 to 5 and 6 to 10. A single
figure means no change.

| Scenario | Late onsets, 1 to 5 | 6 to 10 | Late ends, 1 to 5 | 6 to 10 | False flags, 1 to 5 | 6 to 10 | MER loss (dB), 1 to 5 | 6 to 10 |
|---|---|---|---|---|---|---|---|---|
| burst10 | 0 of 2,427 | 0 of 2,433 | 0 of 679 | 2 of 669 | 0.397 → 0.389 % | 0.402 → 0.398 % | 0.0071 → 0.0072 | 0.0099 → 0.0101 |
| burst10_quiet | n/a | n/a | n/a | n/a | 0.393 → 0.390 % | 0.404 → 0.400 % | 0.0000 → 0.0000 | 0.0000 → 0.0000 |
| burst20 | 3 of 2,649 | 2 of 2,668 | 0 of 679 | 0 of 669 | 0.443 → 0.405 % | 0.443 → 0.412 % | 0.0022 → 0.0018 | 0.0035 → 0.0032 |
| burst20_quiet | n/a | n/a | n/a | n/a | 0.444 → 0.411 % | 0.447 → 0.418 % | 0.0000 → 0.0000 | 0.0000 → 0.0000 |
| burst_every4 | 1 of 1,629 | 7 of 1,640 | 1 of 366 | 0 of 364 | 0.407 → 0.397 % | 0.418 → 0.409 % | -0.0019 → -0.0011 | 0.0012 → 0.0019 |
| burst_pilot | 0 of 1,346 | 2 of 1,350 | 2 of 231 | 1 of 232 | 0.409 → 0.395 % | 0.408 → 0.394 % | 0.0146 → 0.0165 | 0.0116 → 0.0121 |
| channel_step | 119 of 1,459 | 128 of 1,501 | 16 of 406 | 18 of 411 | 1.182 → 0.256 % | 1.207 → 0.267 % | -0.0015 → 0.0045 | 0.0081 → 0.0058 |
| dc_offset | 3 of 1,700 | 8 of 1,700 | 1 of 1,255 | 0 of 1,255 | 0.390 → 0.384 % | 0.394 → 0.391 % | 0.0085 → 0.0086 | 0.0077 → 0.0077 |
| drift | 3 of 3,338 | 0 of 3,314 | 0 of 944 | 0 of 935 | 0.384 → 0.380 % | 0.395 → 0.390 % | 0.0196 → 0.0196 | 0.0192 → 0.0193 |
| fast | 4 of 2,635 | 5 of 2,635 | 0 of 2,580 | 0 of 2,580 | 0.395 → 0.391 % | 0.402 → 0.398 % | 0.0132 → 0.0133 | 0.0136 → 0.0137 |
| mixed | 1 of 2,218 | 2 of 2,220 | 0 of 450 | 1 of 450 | 0.367 → 0.364 % | 0.382 → 0.376 % | 0.0151 → 0.0151 | 0.0171 → 0.0171 |
| noise_ramp | 0 of 671 | 0 of 655 | 0 of 183 | 0 of 185 | 0.421 → 0.417 % | 0.429 → 0.425 % | 0.0264 → 0.0263 | 0.0217 → 0.0217 |
| noise_step | 1 of 834 | 0 of 841 | 0 of 175 | 3 of 175 | 0.416 → 0.410 % | 0.429 → 0.426 % | 0.1111 → 0.1111 | 0.1121 → 0.1121 |
| noise_step10 | 1 of 509 | 0 of 497 | 0 of 114 | 0 of 109 | 0.424 → 0.417 % | 0.415 → 0.411 % | 0.0364 → 0.0360 | 0.0354 → 0.0354 |
| notch | 0 of 430 | 0 of 430 | 0 of 240 | 0 of 240 | 0.803 → 0.795 % | 0.774 → 0.771 % | 0.0024 → 0.0024 | 0.0019 → 0.0019 |
| onset | 0 of 232 | 0 of 231 | 1 of 165 | 2 of 165 | 0.427 → 0.424 % | 0.452 → 0.447 % | 0.0233 → 0.0233 | 0.0227 → 0.0228 |
| plateau | 2,596 of 20,986 | 2,710 of 21,015 | 32 of 1,455 | 10 of 1,449 | 0.413 → 0.408 % | 0.397 → 0.392 % | 0.0648 → 0.0649 | 0.0167 → 0.0168 |
| snr20 | 2 of 1,454 | 2 of 1,454 | 0 of 870 | 0 of 873 | 0.424 → 0.419 % | 0.436 → 0.434 % | 0.0065 → 0.0076 | 0.0068 → 0.0074 |
| snr25 | 1 of 1,454 | 2 of 1,454 | 0 of 870 | 0 of 873 | 0.416 → 0.411 % | 0.433 → 0.428 % | 0.0067 → 0.0070 | 0.0068 → 0.0070 |
| snr40 | 2 of 1,454 | 0 of 1,454 | 0 of 870 | 0 of 873 | 0.246 → 0.242 % | 0.244 → 0.242 % | 0.0071 → 0.0072 | 0.0069 → 0.0069 |
| unused_runs | 13 of 2,859 | 11 → 10 of 2,771 | 1 of 1,987 | 1 of 1,986 | 0.675 → 0.600 % | 0.667 → 0.593 % | 0.0142 → 0.0126 | 0.0125 → 0.0121 |
| weak | 2 of 81 | 0 of 88 | 0 of 20 | 0 of 20 | 0.365 → 0.365 % | 0.379 → 0.378 % | 0.0022 → 0.0022 | 0.0017 → 0.0018 |
| wide_drift | 11 of 6,405 | 21 of 6,617 | 6 of 1,094 | 6 of 1,096 | 0.400 → 0.398 % | 0.404 → 0.399 % | 0.0241 → 0.0242 | 0.0318 → 0.0317 |
| wide_static | 19 of 6,288 | 17 of 6,335 | 16 of 370 | 3 of 379 | 0.403 → 0.398 % | 0.405 → 0.401 % | 0.0219 → 0.0220 | 0.0177 → 0.0177 |
| all 24 | 2,782 of 63,058 | 2,917 → 2,916 of 63,303 | 76 of 16,003 | 47 of 15,988 | 0.458 → 0.409 % | 0.464 → 0.415 % | 0.0116 → 0.0120 | 0.0118 → 0.0117 |

The lane of release 1.2 for seeds 1 to 5 of the five new scenarios is the one above at
`efa8b16`; every flag figure of the nineteen earlier scenarios equals the record of
`211b1b8`. Flag latency and release stay missed as listed, with no onset or end later
than before on any scenario (one late onset fewer on `stats_unused_runs`, seeds 6 to 10).

LLR classes over all 24 scenarios, mean error in steps, release 1.2 lane → `17ad195`:

| Class | Seeds 1 to 5 | Seeds 6 to 10 | Over, 1 to 5 (after) | >1 high, 1 to 5 (after) |
|---|---|---|---|---|
| clean, from 96 | −0.56 → −0.77 | −0.57 → −0.78 | +0.61 | 17.4 % |
| clean, before 96 | −0.95 → −1.09 | −0.90 → −1.05 | +0.45 | 12.6 % |
| burst symbol | +4.85 → +0.40 | +4.86 → +0.39 | +1.22 | 27.0 % |
| after burst, own phase | −3.46 → −3.48 | −3.45 → −3.48 | +0.54 | 11.5 % |
| after burst, other phases | −0.91 → −1.11 | −0.88 → −1.09 | +0.50 | 14.0 % |
| ingress | −4.46 → −4.56 | −4.49 → −4.58 | +1.54 | 18.2 % |
| weak ingress | −2.20 → −2.84 | −2.20 → −2.84 | +0.72 | 17.1 % |
| after ingress end | −1.77 → −2.39 | −1.74 → −2.36 | +0.60 | 13.9 % |
| after release | −1.08 → −2.04 | −1.07 → −2.04 | +1.00 | 22.2 % |
| after noise step | −0.39 → −1.66 | −0.38 → −1.66 | +0.56 | 15.2 % |
| noise ramp | +2.02 → 0.00 | +2.03 → 0.00 | +0.85 | 22.4 % |
| quiet index | −4.56 → −5.26 | −4.54 → −5.22 | +0.03 | 0.5 % |

Every class and scenario more than half a step over-confident on either side of the
change (release 1.2 lane → `17ad195`):

| Scenario | Class | Seeds 1 to 5 | Seeds 6 to 10 |
|---|---|---|---|
| stats_burst10 | burst symbol | +5.10 → 0.00 | +5.14 → +0.04 |
| stats_burst10_quiet | burst symbol | +5.09 → −0.01 | +5.15 → +0.05 |
| stats_burst20 | burst symbol | +5.11 → +0.01 | +5.14 → +0.03 |
| stats_burst20_quiet | burst symbol | +5.11 → 0.00 | +5.15 → +0.04 |
| stats_burst_every4 | burst symbol | +4.53 → +0.88 | +4.51 → +0.84 |
| stats_burst_pilot | burst symbol | +5.21 → +0.15 | +5.10 → +0.03 |
| stats_noise_ramp | noise ramp | +2.02 → 0.00 | +2.03 → 0.00 |
| stats_noise_ramp | after ingress end | | +0.53 → −1.24 |
| stats_notch | after release | +0.74 → −0.22 | +0.95 → −0.04 |
| stats_weak | after release | +1.17 → +0.18 | +1.13 → +0.16 |
| stats_weak | ingress | | **+1.51 → +1.41** (264 words) |

Settled clean words of the plain scenarios, from symbol 96, bar ±0.5 step:

| SNR | 1 to 5 | 6 to 10 |
|---|---|---|
| 20, 25, 28 dB | −0.17 to −0.18 → −0.35 | −0.17 to −0.18 → −0.35 |
| 30 dB | −0.21 → −0.38 | −0.23 → −0.40 |
| 31 to 35 dB | −0.18 to −0.23 → −0.35 to −0.38 | −0.18 to −0.22 → −0.36 to −0.38 |
| 40 dB | −0.27 → −0.42 | −0.27 → −0.42 |

The floor and the release make the words less confident where they were too confident,
and the clean words pay about 0.17 step, because the lifted floor fires on some quiet
neighbourhoods and lies above the *T* of indices whose own store is better than their
neighbours'. The after-burst, after-release, after-step and quiet-index classes move
further below their truth. `llr_stats` still exits with 1, on seeds 1 to 5 for the DC
offset alone and on seeds 6 to 10 also for the ingress class of `stats_weak`.

### MER

The MER loss moves by less than 0.002 dB on every scenario but the channel step, where
it goes from −0.0015 to +0.0045 dB on seeds 1 to 5 (and from 0.0081 to 0.0058 dB on
seeds 6 to 10). The trim by kind raised the MER of that scenario by 0.31 dB in both the
ingress and the ingress-free run (25.22 to 25.53 dB), and the difference moved with it.
The lifted floor then lowered the absolute MER of the burst scenarios, 22.84 to 22.60 dB
on `stats_burst20` and 20.02 to 19.73 dB on `stats_burst_every4`, with the loss
unchanged. In a 20 dB burst symbol (seed 1, port 0) the equalized words' gain against
the sent points goes from 0.930 to 0.855 and their MER from 11.06 to 10.71 dB. The
weight takes *q*, which is log₂ SNR less one, as if it were log₂ SNR, so it is the
MMSE weight of an SNR 3 dB lower. With *N* low by 5 steps in the burst the two errors
had nearly cancelled. That weight is older than these rules and was not changed.

### Lane RTL, testbench and timing

The lane RTL of `3fa8d87` (trim by kind), `17ad195` (floor and release) and `2046d0a`
(a kept copy of the measured flag for the list queue) is bit-exact with the model on
every case of `tb/unit/lane/run.sh`, with the latency of 282 core cycles and the
state-write delay unchanged. The testbench fails, as it must, on the vectors of a lane
with one trim for both kinds (3,972 state entries), of one whose floor is never lifted
(7,995 words, no state entry) and of one released to *R* (345 state entries), and the
directed reference case separates the one-trim lane (834 state entries, 374 words).
`make tb-ci` passes at `2046d0a` (built with `-j 2`), and so do `make model-tests-all`
(142 tests and the expected failure) and the word widths (`--widths` on the channel
step, `stats_burst20` and `stats_unused_runs`, seeds 1 and 2: fixed and floating-point
lane within 0.01 dB of MER, 0.096 % of flags differing, largest measurement 23,419).
`make ooc UNIT=lane_top SPEED=7`, lane and core clock against bars of 102.4 and
136.5 MHz, no hold violation on any run:

| Seed | `3fa8d87` | `17ad195` | `2046d0a` |
|---|---|---|---|
| 1 | 112.73, **132.89** MHz | 104.94, 149.66 MHz | 111.63, 151.29 MHz |
| 2 | 112.38, 159.46 MHz | 114.06, 155.04 MHz | not run |
| 3 | **99.35**, 146.13 MHz | **102.38**, 158.38 MHz | 109.09, 159.62 MHz |

The two misses of `3fa8d87` lay on an output FIFO RAM and the list controls, which the
change did not touch, placed far apart. The miss of `17ad195` was the measured flag that
feeds the sequence RAMs and the list queue, whose route to the queue took 3.70 ns, and
the queue now has its own copy. The lanes grow by 1,128 flip-flops (3.0 %) and 4,812
LUT positions (12.8 %) against `efc1dd1`, with 126 block RAMs as before and 60
multipliers against 56 (`make breakdown`, lane unit notes).

The report statistics at `17ad195` give 0.050 false ranges per port and report on the
channel step at REPORT_MIN 6 (1.739 before) and 0.144 over all 24 scenarios (0.216),
with 704 of 730 carriers in the second report after their onset.

### Bars

| Bar | Seeds 1 to 5 | Seeds 6 to 10 | State |
|---|---|---|---|
| A, false flags below 1 % on every scenario | largest 0.795 % (`stats_notch`), channel step 0.256 % | 0.771 %, channel step 0.267 % | met |
| B, no class more than one step over-confident | largest +0.88 (burst symbols, `stats_burst_every4`) | +1.41, ingress on `stats_weak` (264 words) | met on 1 to 5, missed on 6 to 10 by one class |
| C, late onsets, late ends, false flags | none higher on any scenario | none higher, one late onset fewer | met |
| C, MER loss | up to 0.002 dB higher, the channel step +0.006 dB | up to 0.001 dB higher | higher in the third decimal |
| C, MER target | met, largest loss 0.111 dB | met, 0.112 dB | met |

The ingress class of `stats_weak` on seeds 6 to 10 comes from the 17 dB narrowband
carrier at rest at index 1,000 of port 2, whose power changes from symbol to symbol.
Where the visits of its pilot see it below A_ON it is not flagged and *T* stays at the
noise, so its words under 15 dB or more of ingress are about 7 steps too confident on
seeds 6, 9 and 10 (23 to 26 words each), the same carrier whose onsets are late in
known issue 1. None of the rules above is aimed at it, and it stays listed with its
cause. The MER loss of the channel step moves
with the 0.31 dB that the trim by kind gave both of its runs.

### Not run

The top-level review cases (`make tb-long`), the full-length case, the gate-level run
and the full device in place and route were not run with these rules, so the device's
LUT positions and lane clock with the grown lanes are not known. The unit was not
routed on speed 8 or on seeds above 3. `--truth thermal` and the report statistics on
seeds 6 to 10 were not run. A store that follows faster after a common rise was not
modelled.

## Reference split by kind at commit a643291

Two faults remained after the trim by kind (`3fa8d87`). Beside the lower guard tones a
carrier that starts right after a 10° turn, between guard tone 73 and subcarrier 74,
was flagged late, because the candidates of tone 73 are about 19 tones and 13 pilots,
the pilots' rise is kept in *R* and the tone is not hot, so it spreads no flag. After a
45° turn the pilots beside the guard tones were flagged (*R* counts their rise only in
the pilots' share), their stores froze and port 0 kept indices 74 to 90 flagged to the
end of the run. On maps of active islands 12 and 24 wide between runs of unused tones a
10° turn did the same to most islands.

The kept rule splits the reference when at least eight pilots and one tone are members
and the pilots' first mean exceeds the tones' by more than one log2 unit: each index
then takes the kept mean of its own kind. New scenarios: `stats_edge_step` (a 20 dB
carrier at 73.5 or 73.3 from symbol 61), `stats_guard_step` (16 dB carriers on guard
tones 60, 64, 68 and 71 from symbol 61), `stats_channel_step45`, `stats_islands12` and
`stats_islands24` (no ingress, turns at symbols 60 and 110) and `stats_islands_ingress`
(the 24-wide islands without a turn, with ingress that covers one island, half of one,
a CW carrier and an 8-wide band).

```
cd model
python3 -m kinvara.stats --seeds 1 2 3 4 5 --jobs 4 [--split 0]
python3 -m kinvara.stats --seeds 6 7 8 9 10 --jobs 4 [--split 0]
```

Seeds 1 to 5, then 6 to 10, `3fa8d87` against `a643291`. The figures of
`stats_islands_ingress`, which was written after the run of `3fa8d87`, are those of
`a643291` with `--split 0`, whose lane is that of `3fa8d87`:

| Scenario | Late onsets | Late ends | False flags |
|---|---|---|---|
| stats_edge_step | 9 → 0 of 10 / 7 → 0 of 10 | 0 → 0 / 1 → 0 of 10 | 0.310 → 0.309 % / 0.340 → 0.334 % |
| stats_channel_step45 | n/a | n/a | **1.153 → 0.258 % / 1.171 → 0.267 %** |
| stats_channel_step | 119 of 1,459 / 128 of 1,501, unchanged | 16 / 18, unchanged | 0.256 → 0.254 % / 0.267 → 0.263 % |
| stats_unused_runs | 13 → 14 of 2,859 / 10 → 12 of 2,771 | 1 → 0 / 1 → 1 | 0.600 → 0.649 % / 0.593 → 0.622 % |
| stats_burst20 | unchanged | unchanged | 0.405 → 0.385 % / 0.412 → 0.392 % |
| stats_islands12 | n/a | n/a | **65.138 % / 65.206 %, unchanged** |
| stats_islands24 | n/a | n/a | **62.368 % / 62.232 %, unchanged** |
| stats_islands_ingress | 1 of 2,777 / 0 of 2,819, unchanged | 6 of 285 / 5 of 287, unchanged | 0.833 % / 0.809 %, unchanged |
| the 24 earlier scenarios | 2,782 → 2,783 of 63,058 / 2,916 → 2,918 of 63,303 | 76 → 75 of 16,003 / 47 of 15,988 | at most 0.02 % apart but on stats_unused_runs |

The MER loss is unchanged (at most 0.111 and 0.112 dB, on `stats_noise_step`). The
guard-step carriers impair no active subcarrier in the truth, because a carrier on a bin
centre leaks into no other bin, so the scenario counts no onset. Index 74 beside the
carrier on tone 71 was first flagged 6, 5, 7, 3, 5 and 7, 7, 5, 4, 8 symbols after onset
before, and at onset in all ten runs with the split. On `stats_edge_step` the first flag
of index 74 came 1 to 9 symbols after onset in 40 runs, 20 of them later than four, and
at onset in all 40 with the split.

### Attempts

Seeds 1 to 5 against `3fa8d87` unless stated:

| Rule | Figures | Outcome |
|---|---|---|
| A: an unused tone against the tones alone when eight or more count | stats_edge_step 9 → 0 late; stats_unused_runs 0.600 → 0.800 %; every other scenario +0.004 to +0.006 %; the 45° turn and the islands unchanged | dropped, the split fixes the same case without the cost |
| Pilots against the pilots alone when four or more count | stats_islands24 seed 1 port 0: 47 of 696 active subcarriers flagged in symbol 56, before the turn | dropped after the probe |
| B: split at a rise of 64 (TRIM), from one pilot | stats_islands12 1.725 %, stats_islands24 1.255 %, stats_channel_step45 0.262 %, stats_edge_step 0 late, stats_unused_runs 15 late, 0.603 % | replaced by C |
| C: split at a rise of 32, from one pilot | stats_islands12 1.177 %, stats_islands24 0.782 %, stats_channel_step45 0.259 %, stats_unused_runs 0.649 %; **stats_islands_ingress 1 → 764 of 2,777 late onsets** (836 of 2,819 on seeds 6 to 10) | dropped, ingress that covers an island's few pilots is taken for a channel change |
| D: C, and a flagged pilot without *G*<sub>int</sub> smoothed at 1/4 | stats_plateau late ends 32 → 107 and false flags 0.407 → 0.460 %, stats_wide_static 16 → 17 late ends, nothing gained elsewhere | dropped |
| E: split at a rise of 32, from eight pilots | the table above | **kept** |
| E, and a flagged pilot without *G*<sub>int</sub> smoothed at 1/16 | seeds 1 to 5: late ends 81 → 68 (stats_plateau 32 → 24, stats_islands_ingress 6 → 0, stats_wide_static 16 → 17), stats_islands12 61.4 %, stats_islands24 59.4 %; seeds 6 to 10: late ends 52 → 58 (stats_plateau 10 → 13, stats_wide_drift 6 → 9) | dropped, it costs more than it gains on seeds 6 to 10 and leaves the islands flagged |

The islands stay flagged with every rule that keeps ingress on an island visible. Most
flagged island pilots are not without *G*<sub>int</sub>: after the turn they interpolate
from a neighbour up to eight subcarriers away whose error across that gap, with the
2.6 µs echo, is itself above A_OFF (seed 1, port 0, indices 107 to 114 from symbol 90 on,
all with *G*<sub>int</sub>). Smoothing only the stores without *G*<sub>int</sub> therefore
frees few of them, and freeing every flagged store would take in carriers at rest. The
state word has one spare bit in its seven 2,048 × 9 block RAMs (62 of 63 bits), too few
for a visit count or a test of the residual's phase across visits, which would tell a
store error from ingress.

Not run: seeds beyond 10, the islands maps with a 45° turn, and any map whose islands
hold eight or more pilots within reach of each other.

## Open weaknesses of the lifted floor at 7f0aa4c

The floor is lifted to *R* + TRIM_BIAS where the members of the reference measure on
average COMMON_RISE above their own *T*. Two cases in which that rule sets the scale
wrongly are listed here with their figures and are not fixed in this release (design
review, LF-8 and LF-9). The lane is that of `7f0aa4c`, and the runs were made at
`dbee55e`, which adds only the scenario `stats_burst_train`: the bursts of
`stats_burst_every4` (10 dB on ports 0 and 1, 20 dB on ports 2 and 3) continued every
four symbols from symbol 30 to 318, in a run of 340 symbols.

```
cd model
python3 -m kinvara.llr_stats --cases stats_burst_train.json --seeds 1 2 3 4 5 --jobs 6
python3 -m kinvara.llr_stats --cases stats_burst_every4.json --seeds 1 2 3 4 5 --jobs 6
python3 -m kinvara.llr_stats --cases stats_burst20.json --seeds 1 2 3 4 5 --jobs 6 [--common-rise 1048576]
python3 -m kinvara.stats --cases stats_burst_train.json --seeds 1 2 3 4 5 --jobs 6
python3 -m kinvara.report_stats --cases stats_burst_train.json --seeds 1 2 3 4 5 --jobs 6
```

The split of a class by symbol or by offset from the burst, and the share of indices
whose floor is lifted, were taken with a short script that is not kept in the
repository. It calls `lane_run`, `true_scale` and `word_classes` of `llr_stats` on the
same seeds and ports, sums the class's errors per symbol, and records the result of
`lane.risen` per symbol.

### Long burst trains

In a long train the members' *T* rises with the bursts, so their excess over their
own *T* no longer reaches COMMON_RISE, the floor stays at *R* − FLOOR and the
burst-symbol words become about as over-confident as they were before the lift. The
LLR statistics fail on the scenario:

```
stats_burst_train
  words                          count    mean    rms   over  under  >1 high   >1 low
  burst symbol                 2062984  +2.783   4.50  +3.36  -0.57   69.31%   16.36%
  after burst, own phase       2148163 -10.292  11.93  +0.15 -10.44    2.79%   93.79%
  after burst, other phases    4410367  -0.465   2.38  +0.65  -1.11   18.37%   30.82%
FAULT burst symbol words +2.783 steps on stats_burst_train (2062984 words)
```

| Burst-symbol words, seeds 1 to 5 | Before symbol 138 | From symbol 138 |
|---|---|---|
| all ports | +1.00 (753,094 words) | +3.81 (1,309,890 words) |
| ports 0 and 1, 10 dB | +1.46 | +3.91 |
| ports 2 and 3, 20 dB | +0.55 | +3.70 |

Over windows of 16 symbols the class lies between −0.8 and +0.6 step up to symbol 79,
rises through symbols 80 to 143 and stays at +3.5 to +4.0 from symbol 144 to the end of
the train. On seed 1 the floor is lifted for every active index in the burst symbols of
symbols 30 to 47, for 39 % (port 0) and 74 % (port 2) in symbols 80 to 111, and for 9 to
19 % from symbol 144 on. The same seeds give +0.865 on `stats_burst_every4`, whose
bursts stop at symbol 126, so its figure does not show the drift. The ingress
statistics of the scenario miss only the flag latency target (known issue 1): 2 of
1,649 onsets late, 0 of 361 ends late, 0.412 % false flags, a MER loss of −0.001 dB, and 0.090 false report
ranges per port and report at REPORT_MIN 6.

### Other phases after a single burst

Four symbols after a burst the pilots of its phase carry the burst in their stores, so
their residuals stand above their own *T* and the floor of the whole neighbourhood is
lifted to *R* + TRIM_BIAS, where *R* itself is raised by those residuals. The words of
the other three phases then take a floor 1,312 (Q6.10, about 3.9 dB) above *R* − FLOOR. On seed 1,
port 0 of `stats_burst20` the floor is lifted for 93 %, 26 % and 13 % of the active
indices four symbols after the bursts of symbols 50, 70 and 90.

| `stats_burst20`, seeds 1 to 5, other-phase words | Lifted floor (COMMON_RISE 512) | No lift (COMMON_RISE 1,048,576) |
|---|---|---|
| +1 to +16 symbols after a burst, 2,124,171 words | −1.592 | −1.325 |
| +4 | −7.41 | −5.87 |
| +8 | −3.88 | −3.36 |
| +12 | −1.77 | −1.70 |
| +16 | −0.87 | −0.87 |
| offsets between visits of the burst's phase (+1 to +3, +5 to +7, ...) | −0.53 to −0.62 | −0.42 to −0.52 |
| burst symbols (the lift's purpose) | −0.005 | +5.100, fails the bar |

On seed 1, ports 0 and 1 of `stats_burst20_quiet`, where design review LF-1 gave −5.2
at four symbols, the figures are −7.48 with the lift and −5.86 without it. The lift
thus adds about 1.5 steps of under-confidence four symbols after a burst and 0.27 step
over the 16 symbols, while without it the burst symbols are 5.1 steps over-confident.

### No fix in this release

Both cases come from judging the rise against *T*, which follows every measurement.
A rule that does not fail in either needs to know, per index, the previous symbol's
reference or whether the neighbourhood had already risen there, so that a rise is
judged against the last symbol rather than against *T*. The state word has one spare
bit, which cannot hold a reference, and a one-bit record of the risen state would take
the last bit of the state RAMs and change the specification, model, lane RTL and lane
testbench together. No fix was attempted, and the lane rules, model and RTL are those of
`7f0aa4c`.

### Not run

Seeds 6 to 10, the other truths (`--truth settled` and `thermal`), the full statistics
over every scenario with the new one, and burst trains of other periods or levels were
not run. The model tests (`make model-tests`, 142 passed, one expected failure) pass
with the scenario added.

## Clean words after a channel change, ceiling on T at 856830d

At `7f0aa4c` the clean words from symbol 96 lay 4.77 steps below their truth on
`stats_channel_step` and 7.50 on `stats_channel_step45`, and the run record of the
merge laid it to the lifted floor following the pilots under the split. The lane was
traced per symbol on seed 1, port 0, for the noise that set each clean word (*T*, *m*h
or the floor), the share of lifted floors, and *T*, *R* + TRIM_BIAS and *R* − FLOOR
against the word's true noise. The short script that did it calls `lane_run`-like
code with `lane.risen` and `lane.spread_and_track` wrapped and is not kept in the
repository.

### Cause

The floor was lifted for none of the clean words after symbol 96, and *T* set the noise
of 99.8 % of them. *T* of every index rises with the stores' error that the pilots'
residuals carry after the change and then comes down by an eighth of the log difference
per visit, while each store loses a quarter of its error per visit. In steps against
the thermal noise, on `stats_channel_step45` (seed 1, port 0, clean words of four
symbols from the one given):

```
 84 err  -5.69 T-therm +18.37 truthN-therm +16.87 store-therm  +16.50 lifted  98%
 96 err  -9.36 T-therm +17.67 truthN-therm  +8.30 store-therm   +6.49 lifted   0%
108 err -11.20 T-therm +14.21 truthN-therm  +3.01 store-therm   -3.38 lifted   0%
132 err  -6.40 T-therm  +7.24 truthN-therm  +0.84 store-therm  -13.62 lifted   0%
156 err  -2.94 T-therm  +3.63 truthN-therm  +0.72 store-therm  -14.50 lifted   0%
```

The same words of symbols 96 to 109 on `stats_channel_step` lie −4.94 steps from their
truth with the lift and the split, −4.94 without the lift, −4.94 without the split and
−4.93 with the lane of release 1.2 (`--trim-by-kind 0 --common-rise 1048576
--trim-bias 0`), whose whole class was −3.8 at `c7342dd`. The lag is therefore older
than the lane rules. The lift only acts in the 20 symbols after each change, where
*R* + TRIM_BIAS lies about 5 steps above the words' noise because the residuals hold
the stores' error before their update and NOISE_BIAS is added to an error that is not
exponential: symbols 110 to 129 of `stats_channel_step` are −4.13 with the lift and
−1.12 without it, and that window is the only part of the class that the merge moved.
In the interior of the band there are no unused tones, so the split does not act
there at all.

### Attempts

Seeds 1 to 5, all 31 scenarios, against `7f0aa4c`. The runs of `7f0aa4c` were made with
the model of `4322be4`. With `--common-fall 1048576` the fall cannot fire, since each
member's term is at least −2,047, so the later model then runs the lane of `7f0aa4c`;
that was used for seeds 6 to 10 and not compared word for word.

| Rule | Clean from 96, channel step / 45° turn | All scenarios, clean from 96 | Over-confident classes | Kept |
|---|---|---|---|---|
| none (`7f0aa4c`) | −4.77 / −7.50 | −1.47 | burst symbol on `stats_burst_train` +2.78 | |
| A: *T* capped at *R* + TRIM_BIAS where the members fall 512 below their own *T* | −1.60 / −0.83 | −0.49 | also own phase after a burst on `stats_burst_pilot` +1.37 | no |
| A on flagged indices as well (seed 1, seven scenarios) | −1.59 / −0.79 | | also ingress on `stats_noise_step` +1.20 and `stats_weak` +1.74 | no |
| B: A with COMMON_FALL 1,024 | −2.24 / −1.25 | −0.86 | as without the rule | **yes** |
| C: B, and no lift for an index other than an unused tone where the reference is split (a model patch, four scenarios) | −2.17 / −1.25 | | as B | no |

A flagged index keeps its *T*, because that holds its ingress, and the first row
without that exception made the words under ingress over-confident after a noise step
down. Rule A takes the ceiling from the pilots measured in the symbol, which are of
another phase than the word. After a burst on `stats_burst_pilot` the pilots of the
phase hit 21 symbols before still carry that burst in their *T*, so their mean falls
below it, while the words of the latest burst's phase hold it in their stores. On
seed 1, port 0, the fall then covered 17 to 48 % of those words one to three symbols
after the burst and raised their error from +2.6 to +3.7 steps. A 20 dB burst adds
about 850 to the *T* of the pilots it hits, an eighth of lg 100, so B takes a fall of
1,024, which an earlier burst's *T* alone reaches only with the noise of the members'
mean (8 to 12 % of the same words). Rule B gives up part of A's gain, because A also
took the settled clean words of the plain scenarios from −0.36 to −0.09 step, and the
fall fired on 5 to 10 % of the quiet words there, as the rise does. Rule C moved the 10°
channel step by 0.07 step and the 45° turn not at all, since the split acts only
within reach of the guard tones, and it would have changed the split's logic, so it
was dropped.

```
cd model
python3 -m kinvara.llr_stats --seeds 1 2 3 4 5 --jobs 5 [--common-fall 512 | 1048576]
python3 -m kinvara.stats --seeds 1 2 3 4 5 --jobs 5 [--common-fall 1048576]
python3 -m kinvara.llr_stats --seeds 6 7 8 9 10 --jobs 5 [--common-fall 1048576]
```

| Command, 620 port runs, five cores of a loaded shared machine | Time |
|---|---|
| `llr_stats`, seeds 1 to 5, `7f0aa4c` lane | 666 s |
| `llr_stats`, seeds 1 to 5, `856830d` | 762 s |
| `stats`, seeds 1 to 5 | 1,004 s |

### Before and after, seeds 1 to 5

LLR classes, mean error in steps, `7f0aa4c` → `856830d`, bold where over one step:

| Scenario | clean ≥96 | clean <96 | burst | after burst, own | after burst, other | ingress | weak | after end | after release | step | ramp | quiet |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| burst10 | −1.14 → −1.13 | −1.38 → −1.24 | −0.02 → −0.02 | −2.38 → −2.33 | −0.56 → −0.46 | −5.02 → −5.01 | −2.87 → −2.83 | −2.10 → −2.01 | −2.78 → −2.71 |  |  |  |
| burst10_quiet | −1.13 → −1.12 | −1.38 → −1.24 | −0.02 → −0.02 | −2.37 → −2.32 | −0.55 → −0.45 |  |  |  | −0.78 → −0.70 |  |  |  |
| burst20 | −2.66 → −2.64 | −1.64 → −1.50 | −0.00 → −0.00 | −3.44 → −3.36 | −1.59 → −1.56 | −5.01 → −5.01 | −3.37 → −3.35 | −3.14 → −3.07 | −3.74 → −3.69 |  |  |  |
| burst20_quiet | −2.64 → −2.62 | −1.65 → −1.50 | −0.01 → −0.01 | −3.42 → −3.34 | −1.58 → −1.55 |  |  |  | −2.34 → −2.28 |  |  |  |
| burst_every4 | −2.90 → −2.73 | −1.45 → −1.27 | +0.86 → +0.86 | −7.65 → −7.47 | −0.76 → −0.70 | −2.44 → −2.44 | −4.63 → −4.60 | −4.02 → −3.83 | −3.34 → −3.23 |  |  |  |
| burst_pilot | −1.23 → −1.11 | −1.20 → −1.09 | +0.14 → +0.14 | +0.23 → +0.50 | −2.09 → −1.96 | −5.95 → −5.94 | −3.04 → −2.97 | −2.54 → −2.41 | −4.31 → −4.23 |  |  |  |
| burst_train | −3.42 → −3.31 | −1.42 → −1.24 | **+2.78 → +2.78** | −10.29 → −10.12 | −0.47 → −0.43 | −2.36 → −2.36 | −4.61 → −4.59 | −2.73 → −2.70 | −3.11 → −3.04 |  |  |  |
| channel_step | −4.77 → −2.24 | −2.67 → −2.22 |  |  |  | −4.49 → −4.45 | −4.44 → −3.95 | −5.47 → −2.03 | −3.78 → −3.40 |  |  |  |
| channel_step45 | −7.50 → −1.25 | −3.14 → −3.03 |  |  |  |  |  |  | −1.30 → −0.86 |  |  |  |
| dc_offset | −0.35 → −0.34 | −0.94 → −0.86 |  |  |  | −1.47 → −1.47 | −2.49 → −2.49 | −1.67 → −1.64 | −0.75 → −0.72 |  |  |  |
| drift | −0.37 → −0.35 | −0.94 → −0.86 |  |  |  | −7.78 → −7.78 | −1.96 → −1.94 | −2.43 → −2.26 | −1.95 → −1.91 |  |  |  |
| edge_step | −2.75 → −1.35 | −2.70 → −2.24 |  |  |  | −2.46 → −2.46 | −7.86 → −7.65 | −0.68 → −0.33 | −1.05 → −0.80 |  |  |  |
| fast | −0.36 → −0.34 | −0.94 → −0.85 |  |  |  | −4.44 → −4.44 | −2.12 → −2.11 | −1.56 → −1.51 | −0.76 → −0.72 |  |  |  |
| guard_step | −2.75 → −1.35 | −2.70 → −2.24 |  |  |  |  |  |  | −1.05 → −0.82 |  |  |  |
| islands12 | −4.37 → −4.37 | −1.71 → −1.70 |  |  |  |  |  |  | −4.89 → −4.89 |  |  |  |
| islands24 | −4.59 → −4.59 | −1.78 → −1.77 |  |  |  |  |  |  | −5.61 → −5.60 |  |  |  |
| islands_ingress | −0.31 → −0.30 | −0.14 → −0.13 |  |  |  | −4.87 → −4.87 | −6.13 → −6.12 | −2.60 → −2.53 | −1.44 → −1.43 |  |  |  |
| mixed | −0.39 → −0.37 | −0.96 → −0.88 |  |  |  | −6.85 → −6.85 | −2.11 → −2.09 | −2.85 → −2.73 | −2.17 → −2.13 |  |  |  |
| noise_ramp |  | −1.43 → −1.25 |  |  |  | −4.38 → −4.38 | −3.02 → −3.02 | −1.42 → −1.42 | −1.58 → −1.56 |  | −0.01 → −0.00 |  |
| noise_step |  | −1.31 → −1.16 |  |  |  | −0.62 → −0.62 | −4.87 → −4.79 | −1.60 → −1.40 | −1.24 → −1.11 | −0.76 → −0.60 |  |  |
| noise_step10 |  | −1.31 → −1.16 |  |  |  | −3.35 → −3.35 | −5.56 → −3.73 | −1.22 → +0.01 | −1.76 → −0.91 | −2.57 → −0.42 |  |  |
| notch | −0.35 → −0.34 | −0.92 → −0.83 |  |  |  | −2.78 → −2.78 | −3.65 → −3.64 | −1.78 → −1.76 | −0.23 → −0.18 |  |  | −5.26 → −5.23 |
| onset | −0.38 → −0.36 | −0.93 → −0.85 |  |  |  | −7.18 → −7.18 | −1.75 → −1.73 | −3.65 → −3.55 | −1.33 → −1.28 |  |  |  |
| plateau | −0.44 → −0.39 | −0.96 → −0.87 |  |  |  | −3.19 → −3.19 | −4.27 → −4.26 | −4.80 → −2.91 | −3.19 → −3.06 |  |  |  |
| snr20 | −0.35 → −0.33 | −0.94 → −0.85 |  |  |  | −0.99 → −0.99 | −3.06 → −3.05 | −1.62 → −1.57 | −1.53 → −1.49 |  |  |  |
| snr25 | −0.36 → −0.34 | −0.94 → −0.85 |  |  |  | −2.03 → −2.03 | −3.29 → −3.28 | −1.57 → −1.53 | −1.70 → −1.65 |  |  |  |
| snr40 | −0.42 → −0.41 | −1.01 → −0.95 |  |  |  | −3.42 → −3.42 | −3.29 → −3.28 | −1.77 → −1.74 | −2.27 → −2.25 |  |  |  |
| unused_runs | −0.42 → −0.41 | −0.91 → −0.89 |  |  |  | −3.36 → −3.36 | −3.44 → −3.41 | −2.11 → −2.04 | −1.37 → −1.34 |  |  |  |
| weak | −0.35 → −0.34 | −0.93 → −0.86 |  |  |  | +0.32 → +0.32 | −2.34 → −2.30 | −0.95 → −0.90 | +0.17 → +0.21 |  |  |  |
| wide_drift | −0.39 → −0.37 | −0.95 → −0.87 |  |  |  | −5.55 → −5.55 | −2.16 → −2.12 | −2.58 → −2.35 | −2.35 → −2.30 |  |  |  |
| wide_static | −0.39 → −0.37 | −0.95 → −0.87 |  |  |  | −6.00 → −6.00 | −2.10 → −2.05 | −3.81 → −3.42 | −2.99 → −2.92 |  |  |  |

Over all scenarios:

| Class, all scenarios | Words | Mean | Over | >1 high |
|---|---|---|---|---|
| clean, from 96 | 35,051,693 | −1.47 → −0.86 | +0.51 → +0.61 | 14.5 → 17.2 % |
| clean, before 96 | 54,148,297 | −1.37 → −1.23 | +0.42 → +0.49 | 11.7 → 13.3 % |
| burst symbol | 3,639,839 | +1.74 → +1.74 | +2.43 → +2.43 | 50.9 → 50.9 % |
| after burst, own phase | 6,259,284 | −5.83 → −5.70 | +0.40 → +0.49 | 8.5 → 9.3 % |
| after burst, other phases | 16,040,425 | −0.95 → −0.89 | +0.54 → +0.58 | 15.1 → 16.1 % |
| ingress | 206,255 | −4.54 → −4.53 | +1.53 → +1.53 | 18.1 → 18.1 % |
| weak ingress | 2,208,416 | −2.91 → −2.85 | +0.71 → +0.74 | 17.0 → 17.5 % |
| after ingress end | 209,684 | −2.45 → −2.12 | +0.61 → +0.71 | 14.2 → 16.1 % |
| after release | 1,226,581 | −2.39 → −2.30 | +1.00 → +1.05 | 21.9 → 23.0 % |
| after noise step | 6,221,486 | −1.67 → −0.51 | +0.56 → +0.75 | 15.2 → 20.5 % |
| noise ramp | 3,727,121 | −0.01 → −0.00 | +0.85 → +0.85 | 22.3 → 22.5 % |
| quiet index | 59,280 | −5.26 → −5.23 | +0.03 → +0.03 | 0.5 → 0.5 % |

Settled clean words of the plain scenarios, from symbol 96, bar ±0.5 step:

| SNR | plain, from 96 |
|---|---|
| 20 dB | −0.35 → −0.33 |
| 25 dB | −0.36 → −0.34 |
| 28 dB | −0.35 → −0.34 |
| 30 dB | −0.38 → −0.36 |
| 31 dB | −0.35 → −0.33 |
| 32 dB | −0.39 → −0.37 |
| 33 dB | −0.39 → −0.37 |
| 35 dB | −0.35 → −0.34 |
| 40 dB | −0.42 → −0.41 |

Ingress statistics, `7f0aa4c` → `856830d`. The ceiling changes no state, so every flag
figure is the same, and a single figure means no change:

| Scenario | Late onsets | Late ends | False flags | MER loss (dB) |
|---|---|---|---|---|
| burst10 | 0 of 2,427 | 0 of 679 | 0.385 % | 0.0070 |
| burst10_quiet | 0 of 0 | 0 of 0 | 0.387 % | 0.0000 |
| burst20 | 3 of 2,649 | 0 of 679 | 0.385 % | 0.0020 |
| burst20_quiet | 0 of 0 | 0 of 0 | 0.393 % | 0.0000 |
| burst_every4 | 1 of 1,629 | 1 of 366 | 0.393 % | -0.0013 → -0.0014 |
| burst_pilot | 0 of 1,346 | 2 of 231 | 0.385 % | 0.0165 → 0.0166 |
| burst_train | 2 of 1,649 | 0 of 361 | 0.412 % | -0.0010 |
| channel_step | 119 of 1,459 | 16 of 406 | 0.254 % | 0.0045 |
| channel_step45 | 0 of 0 | 0 of 0 | 0.258 % | 0.0000 |
| dc_offset | 3 of 1,700 | 1 of 1,255 | 0.383 % | 0.0086 |
| drift | 3 of 3,338 | 0 of 944 | 0.376 % | 0.0196 |
| edge_step | 0 of 10 | 0 of 10 | 0.309 % | 0.0001 |
| fast | 4 of 2,635 | 0 of 2,580 | 0.387 % | 0.0133 |
| guard_step | 0 of 0 | 0 of 0 | 0.310 % | 0.0009 |
| islands12 | 0 of 0 | 0 of 0 | 65.138 % | 0.0000 |
| islands24 | 0 of 0 | 0 of 0 | 62.368 % | 0.0000 |
| islands_ingress | 1 of 2,777 | 6 of 285 | 0.833 % | 0.0174 |
| mixed | 1 of 2,218 | 0 of 450 | 0.362 % | 0.0151 → 0.0150 |
| noise_ramp | 0 of 671 | 0 of 183 | 0.414 % | 0.0263 |
| noise_step | 1 of 834 | 0 of 175 | 0.408 % | 0.1111 |
| noise_step10 | 1 of 509 | 0 of 114 | 0.413 % | 0.0360 → 0.0361 |
| notch | 0 of 430 | 0 of 240 | 0.792 % | 0.0024 |
| onset | 0 of 232 | 1 of 165 | 0.423 % | 0.0233 |
| plateau | 2596 of 20,986 | 32 of 1,455 | 0.406 % | 0.0649 → 0.0643 |
| snr20 | 2 of 1,454 | 0 of 870 | 0.416 % | 0.0076 |
| snr25 | 1 of 1,454 | 0 of 870 | 0.408 % | 0.0070 |
| snr40 | 2 of 1,454 | 0 of 870 | 0.240 % | 0.0072 |
| unused_runs | 14 of 2,859 | 0 of 1,987 | 0.649 % | 0.0123 |
| weak | 2 of 81 | 0 of 20 | 0.363 % | 0.0022 |
| wide_drift | 11 of 6,405 | 6 of 1,094 | 0.396 % | 0.0242 |
| wide_static | 19 of 6,288 | 16 of 370 | 0.394 % | 0.0220 |

Over all 31 scenarios the figures stand at 2,786 of 67,494 onsets late, 81 of 16,659
ends late, 1.999 % false flags (the islands maps, known issue 13) and a MER loss of
0.005 dB, with or without the ceiling.

### Bars

| Bar | `7f0aa4c` | `856830d` |
|---|---|---|
| False flags below 1 % on every scenario | missed on `stats_islands12` and `stats_islands24` | the same |
| No class more than one step over-confident | missed by the burst symbols of `stats_burst_train` (+2.78) | the same, and the largest other class is +0.86 (burst symbols, `stats_burst_every4`) |
| Clean words from 96 within half a step, plain scenarios | −0.35 to −0.42 | −0.33 to −0.41 |
| No late onset, late end, false flag or MER loss worse than release 1.2 | as recorded at `7f0aa4c` | unchanged, MER loss within 0.0006 dB |

`llr_stats` exits with 1 on both, for `stats_burst_train` (known issue 14) and the
scale held high at index 1,024 of `stats_dc_offset` (known issue 5).

### Seeds 6 to 10

`llr_stats` on seeds 6 to 10 (1,029 s and 1,032 s), lane of `7f0aa4c` → `856830d`, with
nothing chosen on these seeds:

| Scenario and class | Mean error, steps |
|---|---|
| `stats_channel_step`, clean from 96 | −4.76 → −2.24 |
| `stats_channel_step45`, clean from 96 | −7.50 → −1.27 |
| `stats_edge_step` and `stats_guard_step`, clean from 96 | −2.75 → −1.35 |
| `stats_noise_step10`, after noise step | −2.57 → −0.43 |
| `stats_burst_pilot`, after burst, own phase | +0.26 → +0.53 |
| all scenarios, clean from 96 | −1.47 → −0.86 |
| plain scenarios, clean from 96, per SNR | −0.35 to −0.42 → −0.33 to −0.41 |

Every other class that moved by more than 0.2 step moved up towards its truth. Both
runs fail on the same three faults: the burst symbols of `stats_burst_train` (+2.784),
the 264 words under the 17 dB carrier of `stats_weak` (+1.413, unchanged) and index
1,024 of `stats_dc_offset`.

### Not run

The ingress statistics on seeds 6 to 10 were not run, since the ceiling changes no
state and seeds 1 to 5 gave every flag figure unchanged. `--truth settled` and
`--truth thermal`, the report statistics, `make model-tests-all`, the word widths
(`--widths`), `make tb-ci` and the top-level cases were not run. The lane was not
synthesized: its growth (one comparison on the existing excess sum, a 12-bit delay of
six stages and one 16-bit comparison and multiplexer per lane) is not measured, and
out-of-context timing was not run. The ceiling was not tried with a fall judged per
phase, which the lane has no reference for.

## Reference split from eight tones with every pilot above them, 2757ed0

A reading of the split of `a643291` found two serious faults, and three scenarios
were written for them before any change (`0b4825d`). `stats_scattered_tones` adds a
lone unused tone at every 24th index from 98 to 1,946 to the default map, with CW
carriers on ports 2 and 3. `stats_scattered_wideband` has the same map with bands of
ingress 12 to 60 subcarriers wide at 12 to 20 dB per subcarrier on every port.
`stats_edge_wideband` puts bands 40 to 80 wide at 10 to 15 dB per subcarrier beside
the guard tones, from symbol 40 to 100.

```
cd model
python3 -m kinvara.stats --cases stats_scattered_tones.json stats_scattered_wideband.json \
    stats_edge_wideband.json --seeds 1 2 3 4 5 --jobs 5 [--split 0] \
    [--trim-by-kind 0 --trim-bias 0 --common-rise 1048576]
```

| Scenario at `4322be4`, seeds 1 to 5 | Split | No split | Lane of release 1.2 |
|---|---|---|---|
| stats_scattered_tones | 0 of 60 / 0 of 60 / **1.089 %** | 0 / 0 / 0.438 % | 0 / 0 / 0.492 % |
| stats_scattered_wideband | 42 of 20,232 / 40 of 1,332 / **1.070 %** | 27 / 44 / 0.427 % | 31 / 22 / 0.468 % |
| stats_edge_wideband | **495 of 10,787** / 1 of 1,176 / 0.392 % | 125 / 15 / 0.402 % | 47 / 8 / 0.402 % |

Each cell gives late onsets, late ends and false flags.

### Cause

With a lone tone among the candidates the tones' first mean is one or two
measurements, whose log spread in noise alone is about 1.9 log2 units, so it lies
more than SPLIT_RISE below the pilots' mean in a good share of the symbols. The
tone is then judged against the two to four other tones within reach, and its hot
measurements spread flags to the active subcarriers within three. Beside the guard
tones a band of ingress raises most pilot members of the indices near the band
edge, their first mean exceeds the tones' as after a channel change, and the data
indices take *R* from the pilots alone, most of them in the band, so the band's
onsets are not hot. The pilots outside the band (74 to 79, and above the band's
upper edge) stay at the tones' level, which no channel change leaves.

### Attempts

Eight scenarios (the three above, `stats_edge_step`, `stats_channel_step45`,
`stats_channel_step`, `stats_unused_runs` and `stats_guard_step`), seeds 1 to 5,
with a trial copy of `lane.reference` that was not kept:

| Rule | Figures | Outcome |
|---|---|---|
| A: eight tones, means as before | stats_scattered_tones 0.437 %, stats_scattered_wideband 0.429 % (27 and 44 late), stats_edge_wideband 403 late onsets and 3 late ends; the other five as before | kept as a part, fixes the lone tones only |
| B: A, and the pilots on each side of the centre above the tones | stats_edge_step 9 of 10 onsets late, stats_channel_step45 0.480 %, stats_edge_wideband 323 late | dropped, a guard tone has no pilots below it |
| C: A, and no pilot member at or below the tones' first mean + SPLIT_RISE | stats_edge_wideband 127 late onsets and 7 late ends, stats_unused_runs 13 late onsets, 1 late end, 0.600 %, stats_channel_step45 0.262 %, stats_edge_step none late | kept |
| D: C without the comparison of the means | every count of the eight scenarios equal to C | **kept**, the simpler rule |

C was also run on every scenario (seeds 1 to 5), and its totals equal those of D at
the tip (2,939 late onsets, 133 late ends, 1.860 % false flags). A test that most
pilot members lie above the tones would need a count of 33 bits in the lane, and a
comparison with the pilots' trimmed mean a third pass, so neither was tried once C
met the figures of the lane without the split.

### Before and after

`make stats STATS_SEEDS="1 2 3 4 5"` was run as its three commands with `--jobs 5`
at `2757ed0`, whose model is that of the tip. Late onsets, late ends and false flags,
seeds 1 to 5, `4322be4` against `2757ed0`:

| Scenario | Late onsets | Late ends | False flags |
|---|---|---|---|
| stats_burst10 | 0 of 2,427 | 0 of 679 | 0.385 → 0.389 % |
| stats_burst10_quiet | n/a | n/a | 0.387 → 0.390 % |
| stats_burst20 | 3 of 2,649 | 0 of 679 | 0.385 → 0.404 % |
| stats_burst20_quiet | n/a | n/a | 0.393 → 0.410 % |
| stats_burst_every4 | 1 of 1,629 | 1 of 366 | 0.393 → 0.397 % |
| stats_burst_pilot | 0 of 1,346 | 2 of 231 | 0.385 → 0.395 % |
| stats_burst_train | 2 of 1,649 | 0 of 361 | 0.412 → 0.415 % |
| stats_channel_step | 119 of 1,459 | 16 of 406 | 0.254 → 0.256 % |
| stats_channel_step45 | n/a | n/a | 0.258 → 0.262 % |
| stats_dc_offset | 3 of 1,700 | 1 of 1,255 | 0.383 → 0.384 % |
| stats_drift | 3 of 3,338 | 0 of 944 | 0.376 → 0.380 % |
| stats_edge_step | 0 of 10 | 0 of 10 | 0.309 → 0.310 % |
| stats_edge_wideband | **495 → 127 of 10,787** | 1 → 7 of 1,176 | 0.392 → 0.395 % |
| stats_fast | 4 of 2,635 | 0 of 2,580 | 0.387 → 0.391 % |
| stats_guard_step | n/a | n/a | 0.310 → 0.311 % |
| stats_islands12 | n/a | n/a | 65.138 % |
| stats_islands24 | n/a | n/a | 62.368 % |
| stats_islands_ingress | 1 of 2,777 | 6 of 285 | 0.833 % |
| stats_mixed | 1 of 2,218 | 0 of 450 | 0.362 → 0.364 % |
| stats_noise_ramp | 0 of 671 | 0 of 183 | 0.414 → 0.417 % |
| stats_noise_step | 1 of 834 | 0 of 175 | 0.408 → 0.410 % |
| stats_noise_step10 | 1 of 509 | 0 of 114 | 0.413 → 0.417 % |
| stats_notch | 0 of 430 | 0 of 240 | 0.792 → 0.795 % |
| stats_onset | 0 of 232 | 1 of 165 | 0.423 → 0.424 % |
| stats_plateau | 2,596 of 20,986 | 32 of 1,455 | 0.406 → 0.408 % |
| stats_scattered_tones | 0 of 60 | 0 of 60 | **1.089 → 0.438 %** |
| stats_scattered_wideband | 42 → 27 of 20,232 | 40 → 44 of 1,332 | **1.070 → 0.428 %** |
| stats_snr20 | 2 of 1,454 | 0 of 870 | 0.416 → 0.419 % |
| stats_snr25 | 1 of 1,454 | 0 of 870 | 0.408 → 0.411 % |
| stats_snr40 | 2 of 1,454 | 0 of 870 | 0.240 → 0.242 % |
| stats_unused_runs | 14 → 13 of 2,859 | 0 → 1 of 1,987 | 0.649 → 0.600 % |
| stats_weak | 2 of 81 | 0 of 20 | 0.363 → 0.365 % |
| stats_wide_drift | 11 of 6,405 | 6 of 1,094 | 0.396 → 0.398 % |
| stats_wide_static | 19 of 6,288 | 16 of 370 | 0.394 → 0.398 % |
| all scenarios | 3,323 → 2,939 of 98,573 | 122 → 133 of 19,227 | 1.896 → 1.860 % |

```
all scenarios (seeds 1 2 3 4 5)
  flag latency  2939 of 98573 onsets late (1387 seen by the own pilot)  FAIL
  release       133 of 19227 ends late, worst 61 symbols  FAIL
  false flags   3425221 of 184149859 clean subcarrier-symbols, 1.860 %  FAIL
  MER           22.80 dB against 22.81 dB without ingress, loss 0.005 dB over 138112165 words  pass
```

The MER loss moved by at most 0.008 dB (`stats_scattered_wideband` 0.030 to 0.022
dB) and stays at most 0.111 dB (`stats_noise_step`). Every scenario gains 0.001 to
0.004 % of false flags, and the burst scenarios 0.010 to 0.019 %, which brings
`stats_burst20` back to its figure before the split (0.405 % at `3fa8d87`). Which
indices lose the split there was not traced.
The ingress statistics still fail, as at `4322be4`, on the islands maps (known issue
13), on the flag latency of `stats_plateau` and `stats_channel_step` and on the late
ends of earlier scenarios.

The LLR statistics at `2757ed0` (seeds 1 to 5) fail on the same two faults as
before, the burst-symbol words of `stats_burst_train` (+2.796 steps) and index 1,024
of `stats_dc_offset`. The clean words from symbol 96 lie within −0.35 and −0.42 step
of their truth at every SNR, and those of the three new scenarios at −0.33 to −0.38.
After a channel change they stay −4.75 (10°) and −7.50 steps (45°) below their
truth, as at `7f0aa4c`.

### Seeds 6 to 10

No setting was chosen on these seeds. `python3 -m kinvara.stats --seeds 6 7 8 9 10
--jobs 5` was run on `2757ed0` and on `4322be4` with the three new scenarios added.
Every scenario not listed kept its late onsets and ends and moved by at most 0.006 %
of false flags:

| Scenario | Late onsets | Late ends | False flags |
|---|---|---|---|
| stats_burst20 | 2 of 2,668 | 0 of 669 | 0.392 → 0.412 % |
| stats_burst20_quiet | n/a | n/a | 0.398 → 0.417 % |
| stats_edge_step | 0 of 10 | **0 → 1 of 10** | 0.334 → 0.335 % |
| stats_edge_wideband | **468 → 120 of 10,794** | **2 → 10 of 1,174** | 0.402 → 0.408 % |
| stats_scattered_tones | 0 of 60 | 0 of 60 | **1.122 → 0.460 %** |
| stats_scattered_wideband | **21 → 25 of 20,273** | **33 → 50 of 1,332** | **1.111 → 0.458 %** |
| stats_unused_runs | 12 → 9 of 2,771 | 1 of 1,986 | 0.622 → 0.594 % |
| all scenarios | 3,413 → 3,066 of 98,919 | 87 → 113 of 19,210 | 1.902 → 1.867 % |

On these seeds the change costs late ends: 16 more on the two wideband scenarios and
one on `stats_edge_step`, which had that late end before the split as well (1 of 10
at `3fa8d87`). Their cause was not traced. The MER loss moved by at most 0.014 dB
(`stats_scattered_wideband`, 0.021 to 0.035 dB).

### Bars

Against release 1.2, `stats_unused_runs` is back to 13 late onsets (13 in release
1.2), with 1 late end (1) and 0.600 % false flags (0.675 %). On the new scenarios the
lane of release 1.2 gives fewer late onsets on `stats_edge_wideband` (47 against 127)
and fewer late ends on `stats_scattered_wideband` (22 against 44). The lane without
any split gives 125 and 44, so the trim by kind costs them, not the split, and they
stay open. Every other scenario keeps the late onsets and ends that it had at
`4322be4` on seeds 1 to 5. `python3 -m kinvara.report_stats --seeds 1 2 3 4 5` passes
at `2757ed0`.

### Lane RTL

Each of the 33 candidates gets one comparison of its *μ* with the tones' first mean
plus SPLIT_RISE, registered with the snapshot of the candidates, and the OR of the
33 results masks the split at the kept flags. The level comes from the multiplier of
the tones' first mean with SPLIT_RISE added to its rounding constant, so it needs no
adder. The pipeline, its latency of 282 core cycles and the word widths are
unchanged. The lane testbench is bit-exact on every case. Its directed case adds 15
dB on unused tones 1,138 and 1,139 of port 0 after the 45° turn, where the tones have
exactly seven and eight pilots among their candidates. With the new condition the
case no longer separated splits from seven or nine pilots, and with the two tones it
does again. Splits from seven or nine tones and on the means of the kinds (from one
or from eight tones) each change state entries as well, and a planted lane with the
old condition is caught (515 state entries).

The comparisons are not cheap. `synth_ecp5 -nowidelut` of `lane_top` alone gives:

| Lane top | LUT4 | CCU2C | LUT positions | Flip-flops |
|---|---|---|---|---|
| `4322be4` | 27,993 | 7,258 | 42,701 | 38,902 |
| `430e585` | 29,485 | 8,030 | 45,737 | 39,062 |

That is 3,036 LUT positions (7.1 %) and 160 flip-flops more for the four lanes. The 772
carry cells are the expected six per comparison, while the 1,492 LUT4 are about eleven
per candidate and were not traced. A copy that compares the registered snapshot one
stage later, in front of the kept flags, was synthesized as a trial and gave 45,810,
so it was not taken. Timing was not run, so the cost of the new path from the list to
the snapshot and of the OR of 33 results into the kept flags is not known.

### Not run

Out-of-context timing of the lane, the LLR statistics of `4322be4` (so the LLR
figures above have no before side on the new scenarios), the report statistics of
seeds 6 to 10, the LLR statistics of seeds 6 to 10, and release 1.2's lane on seeds 6
to 10 of the new scenarios. The model tests fail at `2757ed0` itself, whose
specification test of the lane still held the old condition, and pass from
`1685884` on.

## Shared rise on the islands maps

At `7f0aa4c` the islands maps miss the false-flag target by far, 65.138 %
(`stats_islands12`) and 62.368 % (`stats_islands24`) on seeds 1 to 5. A trace of seed 1,
port 0 of `stats_islands24` shows the cause. Before the 10° turn of symbol 60 the island
pilots measure within about 3,000 (Q6.10) of *R*, and their store error, taken against a
noise-free run of the same channel, lies below the noise. In symbol 60 the pilots' *m*
rises to 12,200 to 15,400 with *R* at 8,900 to 9,200, and the store error accounts for
nearly all of it (lg of the error 11,900 to 14,600). Each island holds two to six pilots
in its reference among about 27 unused tones, so the split cannot apply and *R* stays
with the tones. The pilots are flagged, their stores freeze, and from symbol 64 to the
end 597 to 666 of the port's 696 active indices are flagged. *m* of a flagged pilot
stays 4,000 to 7,000 above *R* to the end of the run, both against its own store and
against the interpolated one, whose neighbours are flagged or carry the same error.

A rule that only releases such pilots cannot meet the target. Each change flags an index
for at least one visit of its pilot (four symbols) plus the spread, and two turns in 152
counted symbols then give about 5 % false flags. The pilot must not be flagged by the
turn at all. Its residual alone cannot tell a turn from ingress that covers the island,
which is why the split from one pilot made 764 onsets late on `stats_islands_ingress`.
What differs is coherence: after a common change every pilot's residual carries (*c* −
1)·*G*·*s*/4, so the residual of a pilot less the residuals of the pilots four indices
away, each turned to its pilot, keeps only (*c* − 1) times the difference of the stores,
while ingress stays in it. This pair residual is the basis of all three rules tried.

```
cd model
python3 -m kinvara.stats --seeds 1 2 3 4 5 --jobs 8 [--shared 0]
python3 -m kinvara.llr_stats --cases stats_islands12.json stats_islands24.json stats_islands_ingress.json --seeds 1 2 3 4 5 --jobs 8 [--shared 0]
```

`--shared 0` gives the lane of `7f0aa4c`. The dropped rules ran with model switches that
are not kept in the repository.

### Attempts

Seeds 1 to 5, against `7f0aa4c` (`stats_islands12` 65.138 %, `stats_islands24` 62.368 %,
`stats_channel_step` 119 late onsets and 16 late ends, `stats_unused_runs` 14 late
onsets):

| Rule | Figures | Outcome |
|---|---|---|
| A: a pilot whose previous flag is clear is neither hot nor flagged when *m*p < *R* + A_ON, on every reference | `stats_islands24` 0.857 %, `stats_islands12` 3.103 %; `stats_islands_ingress` 0 late onsets, 0 late ends, 0.612 %; `stats_channel_step` **139 late onsets** and 17 late ends, 0.164 %; `stats_channel_step45` 0.171 % | dropped |
| A, and only where *m*p < *m* − A_TRACK | `stats_islands12` 11.233 %, `stats_islands24` 4.762 %, `stats_channel_step` 121 late onsets | dropped |
| B: A only where the second pass holds both kinds | `stats_islands12` 3.163 %, `stats_islands24` 0.857 %, `stats_channel_step` 119 late onsets | replaced by B with *E*p |
| B with *E*p: *m*p < *R* + A_ON + *E*p | `stats_islands12` 0.523 %, `stats_islands24` 0.272 %, `stats_islands_ingress` 1 late onset, 4 late ends, 0.306 %; over all scenarios **`stats_unused_runs` 22 late onsets**, every other scenario's onsets and ends as before and its false flags 0.01 to 0.02 % lower | dropped |
| B with *E*p, and *m*p < *m* | `stats_unused_runs` 21 late onsets, `stats_islands12` 0.895 % | dropped |
| B with *E*p for one member only | `stats_unused_runs` 18 late onsets, `stats_islands12` 0.869 % | dropped |
| C: B with *E*p, only where the members hold a tone and one to seven pilots | the table below | **kept** |

Rule A took the store error after a turn out of the pilots of `stats_channel_step`,
whose references are split and rise with it, so carriers that the error had helped over
*R* + A_ON were flagged a visit later. The islands' pilots at the end of an island have
one pair member, and the difference of two stores four indices apart with the 2.6 µs
echo, times the turn, leaves up to about 4 dB over the noise, on top of the noise of the
member itself. *E*p allows for the member's noise (lg 2 for one member, lg 1.5 for two)
and brings `stats_islands12` under the target. Near the runs of unused tones of
`stats_unused_runs` the same allowance let marginal ingress pass as shared, for example
seed 4, port 0, index 359 in symbol 139 with *m* 4,716 and *m*p 4,709 above *R*, below
*R* + A_ON + 599. Those references hold eight pilots or more and can be split, so rule C
leaves them to the split and keeps the pair test for the references that the split
cannot serve.

### Before and after

Seeds 1 to 5, lane of `7f0aa4c` against rule C, all 31 scenarios:

| Scenario | Late onsets | Late ends | False flags | MER loss |
|---|---|---|---|---|
| stats_islands12 | n/a | n/a | **65.138 → 0.523 %** | 0.000 dB, MER 16.10 → 25.31 dB |
| stats_islands24 | n/a | n/a | **62.368 → 0.272 %** | 0.000 dB, MER 16.52 → 25.33 dB |
| stats_islands_ingress | 1 → 1 of 2,777 | 6 → 4 of 285, worst 61 → 33 | 0.833 → 0.306 % | 0.017 → 0.007 dB |
| the 28 other scenarios | unchanged, 2,785 of 64,717 | unchanged, 75 of 16,374 | unchanged, every count equal | unchanged |
| all scenarios | 2,786 → 2,786 of 67,494 | 81 → 79 of 16,659 | 1.999 → 0.394 % | 0.0045 → 0.0049 dB |

The MER loss over all scenarios moves because the islands' words enter the sum of
powers. No scenario's loss grew. The float lane of the word-width run takes the same
rule (`stats_islands12`, seed 1, port 0: 0.025 % of flags differ from it).

### LLR scale

```
stats_islands12
  clean, from 96                651823  -4.365 -> 665434  -2.616
  clean, before 96              899221  -1.712 -> 913575  +0.967
  after release                  35836  -4.890 ->   7871  +2.486
stats_islands24
  after release                  75444  -5.606 ->   5300  +1.803
FAULT after release words +2.486 steps on stats_islands12 (7871 words)
FAULT after release words +1.803 steps on stats_islands24 (5300 words)
```

`llr_stats` now fails on the islands maps. Before the rule the islands' words were
flagged and far below their truth. With it they follow the stores, and the few pilots
still flagged after a turn are released by an interpolated store from neighbours that
are still learning the turn, with *T* set to *R* + TRIM_BIAS. Their words then carry a
store error that *T* does not hold. `stats_islands_ingress` passes (its after-release
class −2.60 steps). This was found after the rule was kept and is not fixed.

### Lane RTL and testbench

The lane computes the pair residual at stages 21 to 30 beside the own residual, with two
more multipliers and one more block RAM for its LOG table and one for its delay line to
the tracker, and the mixed flag beside the split decision. `bash tb/unit/lane/run.sh`
passes, bit-exact on every case and on the new case `tests/cases/lane_islands.json`
(islands 12 and 24 wide, turns of 10° and 20°, 20 dB of ingress on one island), and the
planted lane without the shared rise fails on it (29,176 of 131,072 state entries).
`make lint` and `make model-tests` pass.

### Not run

Seeds 6 to 10, `llr_stats` and `report_stats` on the scenarios other than the three
islands maps (their ingress statistics are equal count for count, which was not taken as
proof that their words are), the islands maps with a 45° turn, synthesis, resource
counts and out-of-context timing of the changed lane. No design review of the rule was
made.

## Review of the split from eight tones, the ceiling on T and the shared rise

The three rules merged at `3bbabf1` were read against the requirements, the Lane
section and the model, and worked through on scenarios that their own runs had not
tried. Every figure comes from the model of `73d210a`, whose lane is that of
`3bbabf1`, and from the model of `4322be4` on the same scenario files, with
`python3 -m kinvara.stats` or `kinvara.llr_stats --cases CASE --seeds 1 2 3 4 5`.
The scenarios are in `tests/cases` and fail their targets.

| Scenario | What it holds | Figure | Design review |
|---|---|---|---|
| `stats_pair_cw` | islands map, 20 dB CW on pilot 94 and its pair 98 at phase differences 0, 90, 180 and 270°, turns at 60 and 110 | seed 1: 1 of 8 onsets late, worst 14 symbols; index 94 of port 2 unflagged in 24 of its 60 symbols under ingress | SR-3 |
| `stats_pair_cw_random` | the same pairs at random phases on four islands | 3 of 40 onsets late, worst 10 symbols; none without the shared rise and on `4322be4` | SR-3 |
| `stats_fall_weak` | 45° turn at 60, CW and narrowband ingress of 7 to 12 dB from 20 to 150 | words under ingress +1.451 steps (1,209 words); −0.068 without the ceiling and on `4322be4` | LF-12 |
| `stats_split_turn` | lone-tone map, 10° turn at 40 with narrowband ingress 16 and 40 wide at 18 and 22 dB from 40 to 100 | 103 of 577 ends late against 57 on `4322be4`; onsets 767 against 931 of 6,917 late; false flags 0.419 % against 1.078 % | LR-15 |

The RTL of the three rules was read against the model (the pair chain and its masks
at the symbol boundary, the turn, the rounding of the pair mean, the 18-bit
saturation, the signed compare of the pair residual, the mixed flag from the first
pass counts, the low-pilot compare at the snapshot and the ceiling at stage 112), and
no difference was found by reading. The new scenarios were not added to the lane
testbench, and seeds 6 to 10 were not run on them.

## Pilot excess for the shared rise, and T lowered by the fall under the ceiling

Two faults of the review above were worked from the lane traces: the shared rise of
rows SR-3 and the ceiling on *T* of row LF-12. The ceiling is changed at `fbf45a6`. The
shared rise is not, because both tests tried for it raised the false flags of the
islands maps above the target. Every figure is from seeds 1 to 5.

```
cd model
python3 -m kinvara.stats --cases stats_pair_cw.json stats_pair_cw_random.json stats_islands12.json stats_islands24.json stats_islands_ingress.json --seeds 1 2 3 4 5 --jobs 3
python3 -m kinvara.llr_stats --cases stats_fall_weak.json stats_channel_step.json stats_channel_step45.json stats_burst_pilot.json --seeds 1 2 3 4 5 --jobs 3 [--lowered 0]
python3 -m kinvara.llr_stats --seeds 1 2 3 4 5 --jobs 3
```

The attempts ran with model switches that are not kept. `--lowered 0` gives the clamp
of `856830d`.

### Shared rise (SR-3)

On port 2 of `stats_pair_cw` (seed 1) the carriers on pilot 94 and its pair 98 are in
opposite phase. In symbol 42 pilot 94 measures 8,591 above *R* and its pair residual
3,335, so the rise is taken as shared, while pilot 98 is flagged. The reference of 94
is mixed and holds two pilot members, 98 and 102. Once 98 is flagged, 102 is the only
one, and 94 is flagged in symbol 54, 14 symbols late. A carrier at a whole index keeps
its phase from one visit of the pilot phase to the next, so the store takes in a
quarter of it per visit exactly as it takes in a turn of the channel. Only the other
pilots of the reference can tell the two apart.

Both tests were applied where the rise would otherwise count as shared:

| Test | `stats_islands12` | `stats_islands24` | `stats_islands_ingress` | `stats_pair_cw` | `stats_pair_cw_random` | Outcome |
|---|---|---|---|---|---|---|
| none (shared rise of `73d210a`) | 0.523 % at `226bc54` | 0.272 % at `226bc54` | 1 of 2,777 onsets, 4 of 285 ends late, 0.306 % at `226bc54` | 5 of 40 onsets late, 4 of 40 ends (worst 31), 0.667 % | 3 of 40 onsets late, 0.642 % | fails |
| A: pilot members' mean excess over their own *T* ≥ COMMON_RISE | **3.313 %** | **2.259 %** | 1 onset, 4 ends late, 0.738 % | 5 of 40 onsets, 4 ends (worst 47), **3.483 %** | 3 of 40, **3.431 %** | dropped |
| B: that mean ≥ the pilot's own excess − A_TRACK | **6.608 %** | **4.695 %** | 1 onset, 3 ends late (worst 61), 0.804 % | 0 of 40 onsets, 4 ends (worst 61), **6.817 %** | 0 of 40, **6.639 %** | dropped |

The first row's islands figures are those of the shared rise as it was kept and were
not run again at this commit. The pair scenarios' figures of that row come from the
model of `fbf45a6`, whose shared rise is unchanged.

In the lane traces of `stats_islands12` (seeds 1 to 5, 68,863 pilot rises over *R* +
A_ON on clean subcarriers taken as shared), the mean excess of the pilot members lay
below 512 for 7.3 % and the pilot's own excess lay more than A_TRACK above it for 9.4 %.
A mixed reference holds one to seven pilots, here the other pilots of the phase on the
island (two on `stats_islands12`, up to five on `stats_islands24`), and the
excess of one pilot measurement over its *T* spreads by several thousand, so their mean
is too noisy for either test. On the carriers the pair member is often itself a
member, which keeps test A's mean high. Of the ten rises under ingress that the shared rise
hid on `stats_pair_cw`, the mean lay below 512 for one. A third test was not tried. The fault stays
in the README.

### Ceiling on T (LF-12)

After the 45° turn of `stats_fall_weak` the indices under 7 to 12 dB of ingress carry
*T* 600 to 6,200 above *R* (5th to 99th percentile, seeds 1 and 2) where the members
have fallen, and the clamp set them to *R* + TRIM_BIAS. Clean indices there carry *T*
900 to 4,000 above *R*, so no margin on *T* − *R* separates them. *T* less the
members' mean fall lies at −750 to +1,070 above *R* on the clean indices and keeps
−1,340 to +3,400 on those under ingress.

| Class, mean error in steps | clamp | A: leave out *T* > *R* + A_TRACK | B: *T* + mean fall of the members, not below *R* + TRIM_BIAS | C: as B, pilot members only |
|---|---|---|---|---|
| `stats_fall_weak`, ingress | **+1.451** | +0.025 | +0.835 | +0.835 |
| `stats_fall_weak`, clean from 96 | −1.262 | −6.467 | −1.818 | −1.753 |
| `stats_channel_step`, clean from 96 | −2.210 | −3.684 | −2.569 | −2.558 |
| `stats_channel_step45`, clean from 96 | −1.223 | **−6.471** | −1.775 | −1.710 |
| `stats_burst_pilot`, after burst, own phase | +0.498 | +0.348 | +0.436 | +0.436 |
| Outcome | fails | dropped | **kept** | dropped |

A removes the ceiling from most clean words after a 45° turn. B and C differ by at most
0.07 step, and C needs sums of the pilot members of its own, while B takes the sum and
count that the fall test already forms and one multiplier for RCP. With B every word's
noise is at least what the clamp gave and the state is unchanged, so no word's scale
rises and no flag moves. The clean words after a turn lose 0.36 and 0.55 step, because
the lag of one index's *T* differs from the mean lag of its members and only the part
above the clamp is kept.

LLR statistics of every scenario at `fbf45a6` (seeds 1 to 5):

```
    20 dB ... plain from 96: mean -0.336, rms 2.28 over 1768273 words
    40 dB ... plain from 96: mean -0.412, rms 2.17 over 1773656 words
all scenarios
  clean, from 96              45130891  -0.908   2.95  +0.62  -1.53   16.65%   38.26%
FAULT burst symbol words +2.796 steps on stats_burst_train (2062984 words)
FAULT after release words +2.498 steps on stats_islands12 (7871 words)
FAULT after release words +1.817 steps on stats_islands24 (5300 words)
FAULT ingress words +3.207 steps on stats_pair_cw (1800 words)
FAULT after ingress end words +4.075 steps on stats_pair_cw (480 words)
FAULT after release words +2.928 steps on stats_pair_cw (8810 words)
FAULT ingress words +1.626 steps on stats_pair_cw_random (1800 words)
FAULT after ingress end words +2.904 steps on stats_pair_cw_random (480 words)
FAULT after release words +2.786 steps on stats_pair_cw_random (8816 words)
FAULT scale high under ingress for more than 8 symbols on 45 subcarrier runs, longest 152 (stats_dc_offset seed 1 port 0 index 1024 from symbol 8)
```

`stats_fall_weak` no longer appears. The faults of `stats_burst_train`, the islands maps
and `stats_dc_offset` are README known issues. Those of `stats_pair_cw` and
`stats_pair_cw_random` come from the carriers that the shared rise hides (SR-3), and
these two scenarios had not been run through the LLR statistics before. This run was
not repeated with the clamp, so the moves of the classes outside the four scenarios
above are not measured. The clean words of the plain scenarios from symbol 96 stay
within half a step at every SNR from 20 to 40 dB (−0.336 to −0.412).

### Lane RTL and testbench

The ingress statistics of `stats_burst_pilot`, `stats_channel_step`,
`stats_channel_step45`, `stats_edge_step`, `stats_fall_weak` and `stats_noise_step10`
(`python3 -m kinvara.stats --cases ... --seeds 1 2 3 4 5 --jobs 3`, with and without
`--lowered 0`) print the same figures with either rule, MER included (all six: 582 of
4,821 onsets and 18 of 761 ends late, 0.317 % false flags, 0.002 dB MER loss). Over every scenario at
`fbf45a6` (`python3 -m kinvara.stats --seeds 1 2 3 4 5 --jobs 3`) 4,176 of 107,067
onsets and 233 of 19,884 ends are late, false flags are 0.400 % and the MER loss
0.006 dB. The islands maps give 0.523 %, 0.272 % and 0.306 % there, the figures of
`226bc54` in the first row of the shared-rise table. This run was not repeated with the
clamp, which changes no state and so no flag.

### Lane RTL and testbench

The lane multiplies the members' excess sum by RCP of their count beside the fall test,
carries the 12-bit mean to the noise stages, and there takes the larger of *T* + 32·*D*
and the ceiling. This adds one MULT18X18D per lane (four in all), a read of the RCP table
in LUTs, 14 stages of a 12-bit delay and an 18-bit adder and comparator per lane.
`bash tb/unit/lane/run.sh` passes bit-exact on every case, and the planted lane with
*T* clamped fails on 860 of 151,720 words with no wrong state entry. `make
model-tests`, `make lint`, `make docs`, `make tb-ci` (`tb_ci` and `tb_report_dense`,
with their planted errors caught) and `make faults` (5 of 5 planted faults caught) pass.
The new scenarios are not in the lane testbench, whose cases the planted lane already
fails on.

### Not run

Synthesis, resource counts and out-of-context or full-device timing of the changed
lane, so its LUT cost and the timing of the adder and two comparisons at stages 111
and 112 are unchecked. Seeds 6 to 10. The LLR and ingress statistics of every scenario with
the clamp at this commit. `report_stats`. No review was made of the new rule.

## Own rise, reload T and the pair member that rises alone, 000971e

Three over-confident classes of the LLR statistics were traced to their rules at the
lane of `fbf45a6` (main at `1c94c44`): the burst-symbol words of `stats_burst_train`
(+2.80 steps), the released words of the islands maps (+2.50 and +1.82), and the words
under the carriers of `stats_pair_cw` and `stats_pair_cw_random`, whose pilots the
shared rise hid (5 and 3 of 40 onsets late, SR-3). Every figure is from seeds 1 to 5
unless a row says otherwise.

```
cd model
python3 -m kinvara.llr_stats --seeds 1 2 3 4 5 --jobs 4 --json llr.json [--own-rise N] [--reload-t 0] [--pair-alone 0]
python3 -m kinvara.stats --seeds 1 2 3 4 5 --jobs 4 --json stats.json [same switches]
```

The dropped variants ran with model switches that are not kept.

### Causes

In a train of bursts every four symbols the pilots of the burst's phase are measured
in every burst, so their *T* climbs to the burst level and their excess over it no
longer reaches COMMON_RISE. The words of the other three phases keep the *T* of the
quiet symbols, and in the burst symbols *R* + TRIM_BIAS − *T* of those words is the
burst itself.

An island pilot still flagged after a turn is released with *int* smaller and its
store reloaded from neighbours that are still learning the turn. The release
measurement is its residual against that store, but *T* was set to *R* + TRIM_BIAS,
the noise alone. On `stats_snr20` 835 of 1,488 releases take *int* (seeds 1 and 2), so
the test must not fire on noise alone.

On port 2 of `stats_pair_cw` (seed 1) the carriers on pilots 94 and 98 start at symbol
40. In symbol 42 pilot 94 measures 8,591 above *R* and its pair residual, against 98
alone, 3,335, so its rise is shared, while 98 measures 8,391 and its own pair residual
5,948 and is flagged. 98's residual holds the carrier that cancelled in 94's pair.

### Attempts

| Rule | Figures | Outcome |
|---|---|---|
| Own rise: floor lifted where *R* + TRIM_BIAS ≥ *T* + OWN_RISE, OWN_RISE 768, 1,024, 1,536, 2,048, 2,560 (seed 1, `stats_burst_train`, `stats_snr20`, `stats_snr40`) | burst symbol −0.65, −0.65, −0.64, −0.59, −0.41; clean from 96 at 20 dB −0.689, −0.529, −0.368, −0.334, −0.330 (−0.329 without) | 2,048 kept first |
| Own rise at 2,048, every scenario | `stats_burst_train` +2.80 → −0.58, `stats_burst_every4` +0.89 → −0.53, plain clean from 96 −0.340 → −0.344 (20 dB), −0.414 → −0.415 (40 dB) | replaced after the review (`stats_review3_burst_weak` +1.02) |
| Own rise at 1,536 | the table below | **kept** (`000971e`) |
| Reload: *T* = max(*T*fast, *R* + TRIM_BIAS) on a release with *int* smaller | islands after release −1.16 and −0.25, `stats_snr20` −2.64 (−1.48 without), `stats_weak` −0.68 (+0.21) | dropped, a step of under-confidence on every plain release |
| Reload: the same on every release (seed 1) | `stats_weak` after release −1.89 (+0.29), islands −1.12 and −0.44 | dropped |
| Reload: *T* halfway between *T*fast and *R* + TRIM_BIAS on *int* (seeds 1 and 2) | islands +0.96 and +0.92 | dropped, at the bar |
| Reload: *T*fast where it lies A_TRACK or more over *R* + TRIM_BIAS, on *int* | the table below | **kept** (`4e9ae5e`) |
| Pair: members whose previous flag is set left out of the pair | `stats_pair_cw` 5 of 40 onsets late as before, 94 flagged at symbol 46 against 54; `stats_islands12` 0.537 % | dropped |
| Pair: the pair formed again without members that are unshared onsets in this symbol | onsets of both scenarios timely, `stats_islands12` 0.538 %, `stats_islands_ingress` 2 of 285 ends late | dropped, three pair logarithms per lane |
| Pair: no shared rise where a member is an unshared onset, on its own *R* | onsets timely, `stats_islands12` 0.664 %, `stats_pair_cw` 0.814 % | replaced by the next, which the RTL can carry |
| Pair: the same with the pilot's *R* (member rises alone) | the table below | **kept** (`4e9ae5e`) |
| Pair: member alone only where its pair measurement lies 1,024 or 2,048 above the pilot's | `stats_islands12` 0.597 % and 0.533 %, `stats_review3_turn_onset` 2.338 % and 2.229 % (2.349 % without the margin), at 2,048 1 and 2 onsets late on the pair scenarios | dropped |

### Before and after

LLR classes, mean error in steps, lane of `1c94c44` against `000971e` (own rise at
1,536):

| Scenario, class | before | after |
|---|---|---|
| `stats_burst_train`, burst symbol | +2.80 | −0.63 |
| `stats_burst_every4`, burst symbol | +0.88 | −0.57 |
| `stats_review3_burst_weak`, burst symbol | +2.64 | +0.18 |
| `stats_islands12`, after release | +2.50 | −0.52 |
| `stats_islands24`, after release | +1.82 | +0.42 |
| `stats_pair_cw`, ingress / after ingress end / after release | +3.21 / +4.08 / +2.93 | +1.68 / +1.92 / −0.41 |
| `stats_pair_cw_random`, ingress / after ingress end / after release | +1.63 / +2.90 / +2.79 | +1.39 / +1.16 / −0.43 |
| `stats_weak`, after release | +0.21 | −0.33 |
| `stats_snr20`, after release | −1.48 | −2.18 |
| `stats_burst20`, after burst, other phases | −1.53 | −2.37 |
| `stats_notch`, quiet index | −5.23 | −7.43 |
| plain scenarios, clean from 96, 20 to 40 dB | −0.336 to −0.412 | −0.367 to −0.434 |

Every after-release and after-ingress-end class of the other scenarios lies 0.4 to 1.3
steps lower than before (for example `stats_plateau` after release −3.07 → −3.60),
which the reload and the own rise share. The faults left in `llr_stats`:

```
FAULT ingress words +1.682 steps on stats_pair_cw (1800 words)
FAULT after ingress end words +1.917 steps on stats_pair_cw (480 words)
FAULT ingress words +1.389 steps on stats_pair_cw_random (1800 words)
FAULT after ingress end words +1.160 steps on stats_pair_cw_random (480 words)
FAULT clean, before 96 words +1.757 steps on stats_review3_islands45 (909269 words)
FAULT ingress words +1.732 steps on stats_review3_turn_onset (9450 words)
FAULT weak ingress words +6.994 steps on stats_review3_turn_onset (3150 words)
FAULT scale high under ingress for more than 8 symbols on 262 subcarrier runs, longest 152 (stats_dc_offset seed 1 port 0 index 1024 from symbol 8)
```

The carriers of the pair scenarios are now flagged at onset, but a flagged pilot's *T*
follows the smaller of its own and its interpolated residual, while its words use its
own frozen store, which after the turn of symbol 60 holds the turn as well. On port 1
of `stats_pair_cw` (seed 2) index 94 stays flagged from symbol 42 to the end of the
carrier with *m* 4,800 to 6,500 over *R*, below the carrier's 20 dB. The long runs of
high scale are on `stats_review3_turn_onset` (140), `stats_review3_drift_end` (79),
`stats_pair_cw` (28), `stats_pair_cw_random` (6), `stats_dc_offset` (5),
`stats_split_turn` (3) and `stats_channel_step` (1). The review scenarios fail without
the three rules as well (design review, SR-4 to SR-6 and LR-17).

Ingress statistics, `1c94c44` against `4e9ae5e`, whose flags `000971e` keeps (the own
rise moves only the floor). The scenarios that moved:

| Scenario | Late onsets | Late ends | False flags |
|---|---|---|---|
| `stats_pair_cw` | 5 → 0 of 40 | 4 → 4 of 40 | 0.667 → 0.803 % |
| `stats_pair_cw_random` | 3 → 0 of 40 | 0 → 0 | 0.642 → 0.783 % |
| `stats_islands12` | n/a | n/a | 0.523 → 0.656 % |
| `stats_islands24` | n/a | n/a | 0.272 → 0.283 % |
| `stats_islands_ingress` | 1 → 1 of 2,777 | 4 → 1 of 285 | 0.306 → 0.307 % |
| the 38 scenarios before the review | 4,176 → 4,168 of 107,067 | 233 → 230 of 19,884 | 0.400 → 0.405 % |

`stats_edge_wideband` gives 128 late onsets and 1 late end at `4e9ae5e` against 127 and 2,
and `stats_burst_pilot` the same counts with a few flags moved. The MER loss over the 38
scenarios is 0.006 dB before and after, and no scenario's loss grew by more than
0.001 dB. The scenarios that the review added (`stats_review3_*`) are in the tables of
the design review and in the README.

A variant in which a flagged pilot's *T* follows its own residual, while the release
still takes the smaller of the two, brought the words under the carriers to +1.05 and
+0.36 steps (ingress) and +0.66 and +0.53 (after the end), so `stats_pair_cw` still
fails, at a cost of about 0.2 step on the ingress words of `stats_channel_step` and
`stats_plateau` (seeds 1 to 5, a model copy with that change). It needs the own
residual's logarithm beside *m* through the tracker's delay line and was not taken into
the lane in this change.

### Seeds 6 to 10

No setting was chosen on these seeds. The lane of `1c94c44` against `000971e`:

| Scenario, class or figure | before | after |
|---|---|---|
| `stats_burst_train`, burst symbol | +2.80 | −0.64 |
| `stats_burst_every4`, burst symbol | +0.84 | −0.59 |
| `stats_review3_burst_weak`, burst symbol | not run | +0.21 |
| `stats_islands12`, after release | +2.40 | −0.63 |
| `stats_islands24`, after release | +1.96 | +0.56 |
| `stats_pair_cw`, ingress / after ingress end | +4.13 / +3.87 | +2.32 / +1.45 |
| `stats_pair_cw_random`, after ingress end | +2.70 | +1.43 |
| `stats_weak`, ingress | +1.41 | +0.86 |
| `stats_edge_step`, after ingress end | +1.27 | −2.33 |
| `stats_notch`, quiet index | −5.20 | −7.36 |
| plain scenarios, clean from 96, 20 to 40 dB | −0.335 to −0.412 | −0.373 to −0.434 |
| late onsets, 38 scenarios | 4,265 of 107,398 | 4,260 |
| late ends | 185 of 19,866 | 183 |
| false flags | 0.408 % | 0.411 % |
| `stats_pair_cw` / `stats_pair_cw_random` late onsets | 5 / 1 of 40 | 0 / 0 |
| `stats_islands12` / `stats_islands24` false flags | 0.548 / 0.241 % | 0.650 / 0.255 % |

The faults of `llr_stats` on these seeds are those of seeds 1 to 5 less
`stats_pair_cw_random`'s ingress class (+0.15): `stats_pair_cw` ingress +2.32 and after
ingress end +1.45, `stats_pair_cw_random` after ingress end +1.43, the review scenarios
(`stats_review3_islands45` clean before 96 +1.80, `stats_review3_turn_onset` ingress
+1.64 and weak ingress +7.47) and the runs of high scale (261, longest on
`stats_dc_offset`). The false flags of the review scenarios are 7.669 %
(`stats_review3_drift_end`), 32.098 % (`stats_review3_islands45`), 1.478 %
(`stats_review3_islands_cw`) and 2.278 % (`stats_review3_turn_onset`), and every other
scenario lies below 1 %.

### Report statistics

`python3 -m kinvara.report_stats --seeds 1 2 3 4 5 --jobs 6` at `000971e`, and the
same scenarios on a model copy without the member test. False ranges per port and
report in the ingress-free run at REPORT_MIN 6, and carriers in the first report after
onset:

| Scenario | without the member test | with it |
|---|---|---|
| `stats_islands12` | 0.961 | 1.528 |
| `stats_islands24` | 0.422 | 0.444 |
| `stats_pair_cw` | 0.961, 35 of 40 in the first report | 1.528, 40 of 40 |

The other scenarios lie at or below 0.139 except `stats_notch` (1.361) and the review
scenarios (`stats_review3_islands45` 38.106). The islands maps were far above the one
false range in ten reports of the default REPORT_MIN before the member test as well.

### Not run

`report_stats` on seeds 6 to 10. Bursts weaker than OWN_RISE in a long train. The
reload's variant that keeps only the excess over A_TRACK. The lane of release 1.2 on
the review scenarios.


## Weight under the spread beside carriers at rest on a bin centre, 14a8427

A CW carrier at rest exactly on a bin centre puts no power into the bins beside it, so
the data subcarriers there are clean, but its hot pilot gave every index within three
the carrier's power *m*h as a noise floor, and the MMSE weight shrank those words
towards zero. Three scenarios were added for it (`e85e494`): `stats_centre_rest` and
`stats_centre_short` with carriers of 36 to 38 dB INR on whole indices, on ports at 25
to 35 dB SNR with two echoes (for 6 to 105 symbols from symbol 15 on, and from symbol 8
to 14 as in the failing case), and `stats_centre_near` with the same carriers 0.01 to
0.03 of a bin off the centre. Every figure is from seeds 1 to 5 unless a row says otherwise.

```
cd model
python3 -m kinvara.stats --seeds 1 2 3 4 5 --jobs 4 --json stats.json [--weight-cap 0]
python3 -m kinvara.llr_stats --seeds 1 2 3 4 5 --jobs 4 --json llr.json [--weight-cap 0]
python3 -m kinvara.report_stats --seeds 1 2 3 4 5 --jobs 3
```

The main figures are those of the lane of `caf2f8b` with the new scenarios, which
`--weight-cap 0` reproduces. The rejected attempts ran with model switches that are not
kept, on the three new scenarios and, for the LLR scale, on `stats_drift`, `stats_fast`,
`stats_mixed`, `stats_onset`, `stats_plateau`, `stats_snr25`, `stats_weak` and
`stats_wide_drift` as well.

### Cause

Port 2 of `stats_centre_short` (seed 1, 32 dB SNR) has a carrier on index 877 from
symbol 8. Pilot 877 is measured in symbols 9 and 13, and in both the six data words
around it take its measurement as their floor and leave with LLR scale 0, while the
pilots at 873 and 881 measure the noise:

```
sym 9:  m  873: 8799  877: 19833  881: 8888   R 6592
        floor 874 to 880: 19833, LLR 0 0 0 0 0 0 0 (38 to 44 in the symbols between)
        word error 874 to 880: 567 94 275 489 416 641 198 (sent at 512 RMS, 3 to 43 elsewhere)
```

A word shrunk to zero holds the whole transmitted power as error, about 3,000 times
that of a word at 35 dB SNR, so a dozen of them cost a port more than 1 dB. By port,
`stats_centre_rest` lost 0.53 to 0.58 dB at 25 dB SNR and 5.27 to 5.66 dB at 35 dB,
and `stats_centre_short` 0.21 to 0.31 dB and 2.42 to 2.81 dB.

### Attempts

| Rule | Figures | Outcome |
|---|---|---|
| 1. Leakage bound from this symbol's measurements: a word at *j* takes min(*m*h, *m*(*k*)) for every measured *k* on its side of the hot index *h* with \|*k* − *h*\| ≤ \|*j* − *h*\|, since leakage falls away from a carrier on each side | MER loss `stats_centre_rest` 1.509 → 1.270 dB (the carrier on guard tone 72 only), `stats_centre_short` 0.670 → 0.670, `stats_centre_near` 0.167 → 0.167 | dropped: in a band no index within three of a pilot is measured in its symbol |
| 1, second form: the same, and a measured *k* beyond *j* (up to four from *h*, the pair pilots in a band) bounds *j* by *m*(*k*) plus the largest ratio of CW leakage at the two distances for a carrier within half a bin of *h* (3,246 to 5,749 at \|*j* − *h*\| = 1, 1,509 and 2,503 at 2, 994 at 3) | MER loss 0.026, 0.016 and 0.002 dB, no port above 0.06 dB; impaired words more than a step too confident 17.68 → 22.79 % over the eleven scenarios (`stats_plateau` 23.56 → 30.06 %, `stats_wide_drift` 12.99 → 21.14 %, `stats_fast` 21.18 → 25.27 %), longest run of high scale on `stats_plateau` 7 → 8 symbols | dropped: a band of narrowband ingress has no CW leakage shape, and an edge of the band between *h* and *k* leaves the floor of an impaired word far below it (1,000 of 23,224 impaired words of `stats_plateau`, seeds 1 and 2) |
| 2. Carrier at rest: a hot index whose previous flag is set and whose *m* lies within 256 of its previous *T* (the *m* of its previous visit) gives its neighbours *R* + A_ON, because each neighbour has been measured since without being hot | MER loss 0.103, 0.475 and 0.017 dB, but `stats_centre_short` still 1.26 to 1.73 dB on the ports at 35 dB, from the first visit after onset; impaired words more than a step high 17.68 → 19.03 % (`stats_onset` 1.85 → 5.36 %, `stats_snr25` 26.12 → 29.55 %), because narrowband ingress passes the test by chance (235, 107 and 53 words of `stats_plateau` newly low at margins of 256, 128 and 64) | dropped |
| 3. The weight takes min(*m*h, *R* + A_ON) in the spread and the LLR scale keeps *m*h | below | **kept** (`14a8427`) |

The third rule changes no flag, no state and no scale. Within one symbol a carrier on
a bin centre cannot be told from one half a bin off it, whose power fills the next
bin, or from a band of narrowband ingress, so every rule that lowers the floor of the
scale moved words under ingress towards over-confidence. The weight alone can be
lowered without that, and at *R* + A_ON it still de-weights every flagged word.

### Before and after

Ingress statistics, `caf2f8b` (with the new scenarios) against `14a8427`. Every late
onset, late end and false flag of every scenario is the same count for count, and the
MER loss moved by less than 0.01 dB on every scenario not listed:

| Scenario, MER loss in dB | before | after |
|---|---|---|
| `stats_centre_rest` | 1.509 | 0.006 |
| `stats_centre_short` | 0.670 | 0.005 |
| `stats_centre_near` | 0.167 | 0.004 |
| `stats_noise_step` | 0.111 | 0.003 |
| `stats_noise_step10` | 0.036 | 0.003 |
| `stats_noise_ramp` | 0.026 | 0.002 |
| `stats_pair_cw` | 0.091 | 0.011 |
| `stats_pair_cw_random` | 0.108 | 0.009 |
| `stats_scattered_tones` | 0.057 | 0.001 |
| `stats_review3_islands_cw` | 1.456 | 0.055 |
| `stats_review3_turn_onset` | 0.676 | 0.174 |
| `stats_review3_drift_end` | 6.007 | 5.251 |
| all 46 scenarios | 0.115 | 0.076 |

No port of the three new scenarios loses more than 0.02 dB. The ingress-free MER
rises by up to 0.01 dB on most scenarios (0.14 dB on `stats_review3_islands45`),
because hot measurements of noise alone no longer shrink the words around them. The
LLR statistics are identical to the last digit, every class and fault included, and
`stats_centre_short` adds one fault to those of the earlier record, before and after:

```
FAULT ingress words +12.461 steps on stats_centre_short (180 words)
```

Those are the words of the carriers' own indices in the up to three symbols before
the first visit of their pilot, which are half of the impaired words of a carrier of
six symbols. Run on the three new scenarios alone, `llr_stats` also reports that no
clean word from symbol 96 has 32 dB SNR, because the port at 32 dB runs 40 symbols.

`report_stats` gives the same table before and after, as the rule moves no flag and no
*T*. At REPORT_MIN 6 the new scenarios have 0.094 to 0.117 false ranges per port and
report, and their carriers of 6 and 7 symbols are gone before the second report.

### Seeds 6 to 10

No setting was chosen on these seeds. Again every flag figure is unchanged and the LLR
statistics are identical. MER loss before and after: `stats_centre_rest` 1.505 →
0.006 dB, `stats_centre_short` 0.686 → 0.007, `stats_centre_near` 0.161 → 0.004,
`stats_noise_step` 0.112 → 0.003, `stats_pair_cw_random` 0.129 → 0.009,
`stats_scattered_tones` 0.092 → 0.002, `stats_review3_islands_cw` 1.420 → 0.054,
`stats_review3_drift_end` 5.947 → 5.171, all scenarios 0.114 → 0.074.

### Model tests

`pytest tests/model` at `14a8427` passes 223 tests, the slow ones included, with the
one expected failure it had before. The specification test now forms the weight noise of the rule, `test_lane_floor` checks
the capped word beside a hot tone and `test_lane_weight` the clean words beside the
carriers of `stats_centre_short` (port MER within 0.5 dB of the twin, the 24 flagged
words within 3 dB, their scale at least 16 steps low). With `weight_cap` off, four of
them fail (`test_lane_weight` at 6.21 dB of port MER loss, the specification test on
three scenarios) and both hot-floor cases of `test_lane_floor`.

### Lane RTL

The lane RTL was not changed, so at `14a8427` it is no longer bit-exact to the model:
the model's frames of `tb_ci` differ in 270 words (92, 62, 84 and 32 on groups 0 to
3), so the top-level and lane testbenches, which compare the RTL with the model, will
fail until it takes the rule (not run). The rule needs *R* +
A_ON of the index at the equalizer, ({*r*_ceiling, 5'b0} − TRIM_BIAS + A_ON, one 17-bit
adder beside the reference floor), a 16-bit comparison of the spread with it and a
second floor, noise and *q* for the weight (about 100 flip-flops), against the seven
17-bit comparisons and 238 flip-flops of the present spread of *m*h.

### Not run

The lane RTL and its testbenches, synthesis and timing of the rule. `report_stats` on
seeds 6 to 10. The rejected attempts on the other scenarios and on seeds 6 to 10, and
their ingress statistics beyond the three new scenarios.
