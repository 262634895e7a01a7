# Kinvara fixed-point model

The model is a Python package (`kinvara`) that reproduces the receiver bit for bit at every unit boundary of the specification, generates the synthetic symbols that drive it, and writes the vectors of the top-level testbench. Everything on the bit-exact path is integer NumPy (int64). Floating point appears only in the symbol generator and the statistics.

Commands are run from this folder, or with `model` on `PYTHONPATH`.

## Modules

| Module | Contents |
|---|---|
| `tables` | twiddle, log, exponent, weight and reciprocal tables, and the memory files of the RTL |
| `generator` | scenarios, maps, QAM and pilots, multipath, noise, ingress, 14-bit samples and digitizer slots |
| `frontend` | deframer on aligned slots or on raw pair bit streams, FFT window |
| `fft` | `fft2048(re, im)` in output order (entry t holds bin bitrev11(t)), `natural_order`, `index_order` |
| `lane` | one port's lane: measurement, tracker, channel store, equalizer and output word |
| `link` | link frame of one group and symbol, pair serialization |
| `receiver` | four ports end to end, from samples to link frames |
| `vectors` | vector writer and frame checker |
| `stats` | ingress statistics against the targets of the specification |
| `llr_stats` | accuracy of the LLR scale against the true SNR, and its settle times after bursts and steps |
| `report_stats` | false ranges and carrier coverage of the ingress report against REPORT_MIN |

`fft2048` takes arrays of shape (..., 2048) and transforms every frame at once. `receiver.reorder` turns output-order bins into index order, so entry i holds bin (i + 1024) mod 2048.

## Scenarios

A scenario is a small JSON file in `tests/cases`. Every key is optional. A key at the top applies to all four ports, and the entry of a port in `ports` replaces it for that port only.

| Key | Default | Meaning |
|---|---|---|
| `symbols` | 32 | link symbols, numbered from 0 at the first strobe |
| `warmup` | 3 | symbols sent ahead of symbol 0, so that the ports can lock |
| `seed` | 1 | random seed, each port drawing from (seed, port) |
| `snr_db` | 30 | signal to noise ratio per active subcarrier, before the channel |
| `level_dbfs` | −15 | RMS level of the complex samples relative to 8,192 |
| `echoes` | −20 dBc at 1 µs, −30 dBc at 2.5 µs | list of `delay_us`, `level_db` and an optional `phase_deg` (random otherwise) |
| `map` | none | ranges applied over the default map |
| `map_updates` | none | list of `symbol` and `ranges`, the new map applying from that symbol |
| `ingress` | none | list of carriers, see below |
| `channel_change` | none | list of `symbol`, `phase_deg`, `gain_db` and optional new `echoes`, relative to the first channel |
| `noise_step` | none | list of `symbol` and `db`, the noise level from that symbol relative to the start |
| `registers` | specification defaults | lane registers by name (`a_on`, `a_off`, `k_s`, `k_f`, `trim`, `noise_bias`, `llr_offset`) |
| `strobe` | none | `missing` (list of symbols) and `stray` (list of `symbol` and `cycle`) |
| `dc_offset` | none | digitizer offset, `i` and `q` in LSBs of the 14-bit samples, from the prefix of symbol `start` (from the first sample otherwise) |
| `noise_step` | none | list of `symbol` and `db`: the noise of every subcarrier set to `db` above its SNR from that symbol on |
| `noise_burst` | none | list of `symbol`, `db`, `period` and `end`: the noise of one whole symbol raised by `db`, at `symbol` and every `period` symbols up to `end` (once for period 0). Bursts and steps are noise, kept in the ingress-free run |
| `channel_change` | none | list of `symbol` with `phase_deg`, `gain_db` or new `echoes`: the channel from that symbol on |
| `noise_ramp` | none | list of `symbol`, `symbols` and `db`: the noise of every subcarrier rising by `db` in equal steps of dB over `symbols` symbols from `symbol`, and held there |
| `noise_profile` | none | list of `first`, `last` (inclusive) and `db`: the noise of those indices `db` above (or below) the SNR's noise for the whole run |

The default map has active indices 74 to 1,973 (pilot phase i mod 4, profile 10), unused indices 54 to 73 and 1,974 to 1,993, and every other index excluded. A range is `first`, `last` (inclusive), `type` (`active`, `unused` or `excluded`), and for active ranges an optional `phase` (i mod 4 otherwise) and `profile` (10 otherwise). Profiles of odd size use a rectangular constellation with one more bit on I than on Q.

An ingress carrier has `index` (position in subcarrier index units, fractional allowed), `inr_db`, `start` and `end` symbols (end exclusive, absent for no end), `drift` in subcarriers per symbol, `kind` (`cw` or `narrowband`) and, for `narrowband`, `bandwidth` in subcarriers. The power is the carrier's total power over the noise power in one subcarrier, taken at the starting noise level, or with `inr_per_subcarrier_db` in place of `inr_db` the power per subcarrier of the band. A carrier switches on and off at the start of a symbol's prefix, and its phase is continuous while it drifts.

A noise profile is noise, kept in the ingress-free run, and the INR of ingress is taken against each index's own noise. The noise of each symbol is then made cyclic over its body, like the signal, so that every bin of the window holds its index's level without leakage from louder neighbours. A band of raised noise that should count as ingress is written as `narrowband` ingress with `inr_per_subcarrier_db`.

A DC offset lands in FFT bin 0, that is index 1,024. It is added to the samples with the ingress and left out with it, so the statistics count it as ingress of index 1,024 and the ingress-free run has no offset.

The timing keys of a port only steer the testbench and the valid bits, and leave the samples alone.

| Key | Default | Meaning |
|---|---|---|
| `delay` | 0 | samples from sample 0 to the start of the symbol's prefix |
| `window` | 64 | window offset W |
| `clock_phase_ns` | 0 | phase of the forwarded clock |
| `clock_ppm` | 0 | frequency offset of the forwarded clock |
| `skew` | 0 0 0 0 | slots by which each pair leads |
| `bit_offset` | 0 | bits by which the serial stream is shifted against the capture word |
| `outages` | none | list of `from` and `to`, the clock being absent from the strobe of symbol `from` to that of `to` |
| `framing_faults` | none | list of `from`, `to` and `pair`, the framing bit of that pair being inverted from the strobe of symbol `from` to that of `to` |

The channel is applied per symbol in the frequency domain, so every echo must lie within the part of the prefix ahead of the window (192 + W − `delay` samples). The fixed gain that sets the RMS level is computed from the signal and the starting noise, so ingress and noise steps change the level.

## Vectors

`python3 -m kinvara.vectors CASE OUTDIR` writes the vectors of a scenario (a path, or a name in `tests/cases`), and `--units` adds the boundaries of the unit testbenches. Slot bytes, map entries and words are hexadecimal, and every other number is decimal. Vectors are generated under `build/vectors/CASE` and never committed.

| File | Lines |
|---|---|
| `portP.slots` | one per slot, the bytes of pairs 0 to 3 (`f1 8b 01 1d`) |
| `timing.txt` | keyword lines, see below |
| `host.txt` | `SYMBOL register PORT NAME VALUE`, `SYMBOL map PORT INDEX ENTRY` and `SYMBOL commit PORT`, in order |
| `framesG.txt` | one 32-bit word per slot, 2,304 per symbol, from symbol 0 |
| `validG.txt` | expected valid bit of every symbol |
| `windowP.txt` | with `--units`, decimal I and Q of the FFT input, 2,048 per symbol (zeros for an invalid symbol) |
| `binsP.txt` | with `--units`, decimal I and Q of every bin in output order, 2,048 per symbol |
| `laneP.txt` | with `--units`, per symbol and index (2,048 lines a symbol): m, R, T, TV, F, G I, G Q, GV after the update, −1 where m or R does not exist |
| `wordsP.txt` | with `--units`, the lane words of every symbol |

Slot 0 of every `portP.slots` file has framing phase 0, and the framing pattern runs on without a break. Symbol n of the link has its sample 0 at stream sample `sample0` + 2,304·n of `timing.txt`, which the testbench obtains by placing the strobe of symbol n at least 2 ns before that sample leaves the deframer. During an outage the testbench must skip the slots of the time that the clock is absent, so that the stream stays aligned with the strobe when it returns.

`timing.txt` holds `symbols`, `warmup` and `first_bank` (the bank of symbol 0 on each port), then one `port` line per port with `sample0` and the timing keys above, one `outage PORT from A to B` line per outage, and the `strobe missing N` and `strobe stray N CYCLE` lines.

Both map banks of every port hold the default map after configuration, and bank 0 is active. Host lines with symbol −1 are written before the first strobe. A port whose first map differs from the default gets the differing entries and a commit there, and the swap at the decision point of symbol 0 gives symbol 0 bank 1. A line with symbol n ≥ 1 belongs to the update that takes effect in symbol n. Its writes and commit must fall after the bank copy that follows the decision point of symbol n − 1 and before the decision point of symbol n. Only the entries that change are written, because the inactive bank already agrees with the active one.

## Checking a simulation

`python3 -m kinvara.vectors check CASE RECORDED` compares the frames that a simulation recorded in `RECORDED/framesG.txt` (same format as above, whole frames from symbol 0) with the model. The model is rerun with the valid bit of every recorded header, and with the sample-0 indices of `RECORDED/sample0_G.txt` (stream sample of sample 0, one decimal line per symbol) where that file exists, so that clock drift and the resynchronization time of a port are taken from the simulation. The checker then requires every symbol of an outage or a framing fault to be invalid, and every other symbol to be valid except the one before the outage or fault and the ten after it. It prints each mismatch and exits with 1 on any error, a missing file or a partial frame.

## Tests

The model tests are in `tests/model` and run with `pytest tests/model`. Long scenario tests are marked `slow` and left out with `-m "not slow"`.

## Statistics

`python3 -m kinvara.stats` runs every `stats_*.json` scenario of `tests/cases` through the full chain (generator, 14-bit digitizer slots, deframer, window, FFT, lane) on each port, once with ingress and once without it from the same seed, and judges the figures against the targets of the specification's Ingress statistics section. The INR of every subcarrier and symbol is taken from a floating-point FFT of the ingress alone through the same window, scaled like the FFT model. Onsets and ends in the first eight symbols are left out, and those too close to the end of the run to be judged are counted as unchecked. The command prints one block per scenario and one for all of them, and exits with 1 when any target is missed.

| Option | Default | Meaning |
|---|---|---|
| `--cases` | `stats_*.json` | file patterns in `tests/cases` |
| `--seeds` | 1 2 3 | seeds, each run on every port |
| `--ports` | 0 1 2 3 | ports, each with its own ingress |
| `--jobs` | 8 | worker processes |
| `--json FILE` | none | all figures, per scenario and in total |
| `--a-on` and the other register names | specification default | one lane register |
| `--a-track`, `--track-start`, `--track-hold` | 1,800, 1, 3 | lead threshold within a track, and the counts that a hot index writes when it starts or renews a track (`--track-start 0 --track-hold 0` runs the lane without tracks) |
| `--floor`, `--trim-by-kind`, `--trim-bias`, `--common-rise`, `--common-fall` | 1,024, 1, 288, 512, 1,024 | the specification's constants of the equalizer's floor and ceiling, the reference trim and the release (`--trim-by-kind 0 --trim-bias 0 --common-rise 1048576 --common-fall 1048576` runs the lane of release 1.2) |
| `--weight-cap` | 1 | the spread enters the weight no higher than *R* + A_ON (`--weight-cap 0` gives the weight the whole spread, as the LLR scale) |
| `--widths` | off | compares the fixed-point chain with a floating-point reference instead |

The ingress on a subcarrier ends at a symbol with an INR of −10 dB or more that is followed by 16 symbols below −10 dB, so a gap shorter than that does not end it. A release is judged at every end that follows an impaired symbol of the subcarrier, and it is late unless the flag is clear in one of the 16 symbols after the end. Beside it the command gives the count against the last impaired symbol, which skips a subcarrier that is impaired again within 16 symbols. A late release of that count is marked "after the ingress left" when the INR stayed below −10 dB through the 16 symbols, and a late onset is marked "seen by the own pilot" when the subcarrier's pilot symbol within the four symbols had an INR of at least 15 dB.

With `--widths` the command reports, for the ingress-free and the ingress runs, the MER of clean data subcarriers for the fixed-point chain, for a floating-point lane on the fixed-point bins, for a floating-point lane on a floating-point FFT of the 14-bit samples, and for floating point throughout. It also gives the FFT and digitizer errors against the noise per bin, and the largest bin, store, normalized product, measurement, tracked power and output value.

`python3 -m kinvara.llr_stats` takes the same scenarios, seeds and lane options and compares the LLR scale of every active data word with the scale that the word's true SNR gives through the specification's formula. The truth is taken from the channel store that the word was equalized with: with *g* the store over 2√2 in bin units and *c* the true channel of the bin (the signal's own bin through the window over the point sent), the word's error has the power |*g* − *c*|² plus the noise of the bin, so its SNR is |*g*|² over that sum. The noise of the bin is the thermal noise with the steps, bursts, ramp and profile of that symbol and index, plus the ingress power of the bin where there is ingress. The FFT's quantization noise is not counted. `--truth settled` takes the earlier truth, the true channel over the noise plus a settled store's error (1/7 of it), and `--truth thermal` the noise of the bin alone.

The error of a word is its scale less the true scale, in steps, so a positive error means a scale above the truth, that is an over-confident word. Every class is given with its mean and RMS error, the mean of the positive and of the negative errors over all its words (which add up to the mean), and the shares more than one step above and more than one step below. The classes are those of data words of valid symbols from symbol 8 with a valid store, and a word can belong to more than one of them:

| Class | Words |
|---|---|
| clean, from 96 | clean words from symbol 96, whose stores and *T* have had 24 pilot visits, outside the burst, release, ingress end, step, ramp and quiet index classes |
| clean, before 96 | the same before symbol 96 |
| burst symbol | clean words of a burst symbol |
| after burst, own phase | clean words 1 to 16 symbols after a burst, on the pilot phase that the burst hit |
| after burst, other phases | the same on the other three phases |
| ingress | INR of 15 dB or more |
| weak ingress | INR from −10 to 15 dB |
| after ingress end | the 16 symbols after an end of the ingress, INR below −10 dB |
| after release | the 16 symbols after the tracker's flag *F* of the index fell, whatever the INR |
| after noise step | clean words of the step's symbol and the 59 after it |
| noise ramp | clean words from the start of a ramp to 60 symbols after its end |
| quiet index | clean words of indices whose noise profile lies 3 dB or more below the mean noise of the active indices within 64 of them |

The command also gives each scenario's tracked noise against the true noise, the high runs under ingress, the settle times after every burst and step (against a twin run of the same noise without the event), and per SNR the mean error of all clean words over the whole run. It exits with 1 when any class of any scenario is more than one step over-confident on average, when the clean words from symbol 96 lie more than half a step from the truth at any SNR over the scenarios without bursts, steps, ramps or channel changes, or when the scale of an impaired subcarrier stays more than one step high for more than eight symbols.
