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

The lane at `93bcd66` follows a hot cluster from symbol to symbol (specification, Lane, Hot spread and tracks). Each index keeps a two-bit track count *H*. An index whose previous flag is clear leads when it is hot, or when its *H* is not zero and its measurement is at least R + A_TRACK (2,500, 7.3 dB). A lead is spread over ±3 like a hot index, and every index within three of a lead gets *H* = 2. The option `--track-hold 0` gives the earlier lane, and at `bfd7a5d`, where that was the default, the statistics equal those above in every figure. Both rows of each scenario below were run at `93bcd66`, on the same 100 port runs.

```
cd model
python3 -m kinvara.stats --seeds 1 2 3 4 5 --jobs 4
python3 -m kinvara.stats --seeds 1 2 3 4 5 --jobs 4 --track-hold 0
```

```
all scenarios (seeds 1 2 3 4 5)
  flag latency  12 of 8504 onsets late (1 seen by the own pilot)  FAIL
  release       1 of 4159 ends late, worst 23 symbols  FAIL
                30 of 4235 late against the last impaired symbol (1 after the ingress left)
  false flags   137799 of 27103470 clean subcarrier-symbols, 0.508 %  pass
  MER           30.75 dB against 30.77 dB without ingress, loss 0.017 dB over 20327448 words  pass
```

| Scenario | Lane | Late onsets | Late ends | Late against last impaired | False flags | MER loss |
|---|---|---|---|---|---|---|
| stats_drift | no tracks | 4 of 3,338 | 0 of 944 | 7 of 944 | 0.382 % | 0.020 dB |
| stats_drift | tracks | 0 | 0 | 7 | 0.503 % | 0.020 dB |
| stats_fast | no tracks | 35 of 2,635 | 0 of 2,580 | 10 of 2,625 | 0.391 % | 0.013 dB |
| stats_fast | tracks | 9 | 0 | 10 | 0.511 % | 0.013 dB |
| stats_mixed | no tracks | 1 of 2,218 | 0 of 450 | 6 of 451 | 0.366 % | 0.015 dB |
| stats_mixed | tracks | 1 | 0 | 6 | 0.482 % | 0.015 dB |
| stats_onset | no tracks | 0 of 232 | 1 of 165 | 5 of 195 | 0.424 % | 0.023 dB |
| stats_onset | tracks | 0 | 1 | 5 | 0.561 % | 0.023 dB |
| stats_weak | no tracks | 2 of 81 | 0 of 20 | 2 of 20 | 0.362 % | 0.002 dB |
| stats_weak | tracks | 2 | 0 | 2 | 0.487 % | 0.002 dB |
| all | no tracks | 42 of 8,504 | 1 of 4,159 | 30 of 4,235 | 0.385 % | 0.017 dB |
| all | tracks | 12 | 1 | 30 | 0.508 % | 0.017 dB |

The ingress-free runs flag 0.504 % of the active subcarrier-symbols with tracks, against 0.384 % without. The MER changes only in the fifth decimal.

### Trials

The rule was first tried on stats_fast and stats_drift with seeds 1 and 2, and every row below was then run on all five scenarios with seeds 1 to 5. The rows with an option were run at `93bcd66`. The others were run with a trial copy of the lane on the model of `3ff7e8d`, which was not committed, and give the same figures as `93bcd66` for the kept rule.

| Rule | Late onsets | Late ends | Late against last impaired | False flags |
|---|---|---|---|---|
| no tracks (`--track-hold 0`) | 42 | 1 | 30 | 0.385 % |
| every hot or tracked index leads, A_TRACK 3,000 (trial copy) | 16 | 4 | 63 | 0.433 % |
| the same, and a confirmed track keeps its flag for one symbol after its last lead (trial copy) | 8 | 16 | 441 | 0.479 % |
| flagged indices never lead, A_TRACK 3,000 (`--a-track 3000`) | 19 | 1 | 30 | 0.429 % |
| kept rule with a hold of one symbol (`--track-hold 1`) | 16 | 1 | 30 | 0.441 % |
| kept rule | 12 | 1 | 30 | 0.508 % |
| kept rule with a hold of three symbols (`--track-hold 3`) | 10 | 1 | 31 | 0.614 % |
| kept rule with A_TRACK 2,000 (`--a-track 2000`) | 9 | 1 | 32 | 0.760 % |
| kept rule, and a lead that moved since the last symbol flags one to three indices ahead of it in the next symbol (trial copy) | 12 | 1 | 37 | 0.539 % |
| kept rule, and a confirmed track keeps its flag for one symbol after its last lead (trial copy) | 7 | 3 | 94 | 0.618 % |

The MER loss was 0.017 dB in every row. When every hot index could lead, the pilots next to a 40 dB carrier at rest kept its track alive after the carrier ended, because their stores held its leakage (as in the late release above). The release then became late at three more ends, two in stats_mixed at index 1,305 and 1,306 of seed 3, port 3, and one in stats_onset at index 1,503 of seed 5, port 1. An index whose previous flag is set therefore never leads, and the release figures came back to those of the lane without tracks. Flagging ahead of a moving lead, which extends the spread along the drift, changed no late onset and raised the false flags, and why it missed was not traced. Keeping a track's flag after its last lead removed a few more misses, but it delayed releases, so neither was kept. A hold of two symbols and A_TRACK 2,500 were kept because they remove most of the misses while the false flags stay near half of the 1 % limit.

### What stays late

* 9 are on the 20 dB carrier of stats_fast port 0, which drifts +0.5 subcarrier per symbol. It is seen at R + 10 to 25 dB in three symbols of every eight, when a pilot lies within one index of it. In the other five its nearest pilots lie about two indices away, where its INR is 3 to 5 dB, and they measure it mostly between R − 12 and R + 10 dB. Five onsets at the start of such a stretch (seeds 2 and 4) were flagged after four or five symbols, because the track ran out after two symbols without a lead. Four onsets at symbols 137 and 139 (seeds 1 and 3) fall in the last three symbols before the carrier ends at symbol 140, and they were never flagged.
* 1 is at index 1,319 of stats_mixed, seed 2, port 3, in symbol 143, the last symbol of the 40 dB carrier drifting 0.12. Its skirt reached 16 dB there. The own pilot measured R + 4,145, just below A_ON, and the hot pilots next to the carrier had their flags set, so they led no track.
* 2 are at index 1,000 of the 17 dB narrowband carrier at rest in stats_weak, port 2 (seeds 3 and 5). Its power varies from symbol to symbol, and at the visits of its own pilot it was 0 and 9 dB, so no index measured it hot within four symbols.

### Not run, and failures

The top-level testbench on the CI case (`make tb-ci`) was run at `93bcd66` against RTL that has no track count, and it fails (`tb_ci: FAIL (43 errors)`), with mismatched words in all four groups. The same recorded run passes the check (`tb_ci: PASS (0 errors)`) against the model with `track_hold` 0. The word widths were compared at `85c9add`, where the floating-point lane keeps the same tracks (`--widths --seeds 1 2`, with and without `--track-hold 0`). Every MER and every largest value stayed as in the Word widths section, and with ingress 0.159 % of the flags differ from the floating-point lane, against 0.107 % without tracks. The lane unit testbench, the other top-level cases and the single-carrier sweep were not run with tracks.
