BUILD    ?= build
TOP      ?= kinvara_top
PART     := --85k --package CABGA756
SPEED    ?= 8
SEED     ?= 1
UNIT     ?= fft_pair
PYTHON   ?= python3

RTL_UNITS := capture deframe fft lane sched framer host top
RTL       := rtl/common/kinvara_pkg.sv \
             $(filter-out rtl/common/kinvara_pkg.sv,$(wildcard rtl/common/*.sv)) \
             $(foreach unit,$(RTL_UNITS),$(wildcard rtl/$(unit)/*.sv))
TABLES    := $(wildcard rtl/*/*.mem)
WAIVERS   := flow/lint.vlt $(wildcard rtl/*/*.vlt)
CELLS     := $(addprefix tb/primitives/,EHXPLLL.sv CLKDIVF.sv ECLKSYNCB.sv DELAYF.sv IDDRX1F.sv ODDRX2F.sv MULT18X18D.sv \
                                       DP16KD.sv TRELLIS_IO.sv TRELLIS_FF.sv CCU2C.sv)
LPF       := constraints/kinvara.lpf
CELLS_BB   = $(shell yosys-config --datdir)/ecp5/cells_bb.v $(DP16KD_BB) flow/CCU2C_bb.v
TOOLS      = $(shell yosys -V; nextpnr-ecp5 --version 2>&1; verilator --version)

STAMP     := $(PYTHON) flow/stamp.py

.PHONY: lint synth pack pnr bitstream ooc pins check-pins timing dsp-clocks dsp-bits crossings interfaces placement \
        breakdown \
        sim-primitives flow-cases flow-checks FORCE
.DELETE_ON_ERROR:

# Yosys keeps the DP16KD black box in cells_sim.v, among models that synthesis must not
# read, so the declaration alone is copied out for the RTL that places its own block RAM.
# Its pin inversion parameters are left out, because the instances would carry them into
# the netlist and the gate-level cell model has none. Every make of the grid runs this
# at once, so each writes its own temporary file and renames it into place.
DP16KD_BB := $(BUILD)/cells/DP16KD_bb.v

$(DP16KD_BB): FORCE
	mkdir -p $(@D)
	new=$@.$$$$; \
	{ echo '(* blackbox *)'; awk '/^module DP16KD\(/ { on = 1 } on && !/MUX = |WID = / { print } on && /^endmodule/ { exit }' \
	  $(shell yosys-config --datdir)/ecp5/cells_sim.v; } > $$new && \
	grep -q '^endmodule' $$new && \
	{ cmp -s $$new $@ && rm $$new || mv $$new $@; }

# lint
LINT_FLAGS := --lint-only -Wall --timing --timescale 1ns/1ps --top-module $(TOP)

lint: $(BUILD)/lint/lint.ok

$(BUILD)/lint/inputs.sha256: FORCE
	@$(STAMP) $@ --text "$(LINT_FLAGS) $(TOOLS)" $(WAIVERS) $(RTL) $(CELLS)

$(BUILD)/lint/lint.ok: $(BUILD)/lint/inputs.sha256
	rm -f $@
	verilator $(LINT_FLAGS) $(WAIVERS) $(RTL) $(CELLS) > $(BUILD)/lint/lint.log 2>&1 || \
	  { cat $(BUILD)/lint/lint.log; exit 1; }
	touch $@

# synthesis
SYNTH_FLAGS := -D SYNTHESIS --top $(TOP)
SYNTH_CMD    = read_slang $(SYNTH_FLAGS) $(CELLS_BB) $(RTL); \
               synth_ecp5 -top $(TOP) -nowidelut -json $(BUILD)/synth/kinvara.json; \
               tee -o $(BUILD)/synth/resources.txt stat

synth: $(BUILD)/synth/kinvara.json

$(BUILD)/synth/inputs.sha256: FORCE
	@$(STAMP) $@ --text "$(SYNTH_CMD) $(TOOLS)" $(RTL) $(TABLES) flow/CCU2C_bb.v

$(BUILD)/synth/kinvara.json: $(BUILD)/synth/inputs.sha256 $(DP16KD_BB)
	yosys -q -l $(BUILD)/synth/yosys.log -p "$(SYNTH_CMD)"

# pins, the committed constraints must equal a fresh run of the generator
pins:
	mkdir -p $(BUILD)/pins
	$(PYTHON) flow/pins.py --output $(BUILD)/pins/kinvara.lpf
	cmp $(BUILD)/pins/kinvara.lpf $(LPF) || { echo "$(LPF) differs from flow/pins.py output"; exit 1; }

check-pins: pins $(BUILD)/synth/kinvara.json
	$(PYTHON) flow/check_pins.py $(BUILD)/synth/kinvara.json $(LPF)

# pack
PACK_FLAGS := $(PART) --speed $(SPEED) --lpf $(LPF) --pack-only

pack: $(BUILD)/pack/pack.ok

$(BUILD)/pack/inputs.sha256: FORCE | $(BUILD)/synth/kinvara.json
	@$(STAMP) $@ --text "$(PACK_FLAGS) $(TOOLS)" $(BUILD)/synth/kinvara.json $(LPF)

$(BUILD)/pack/pack.ok: $(BUILD)/pack/inputs.sha256
	rm -f $@
	nextpnr-ecp5 $(PACK_FLAGS) --json $(BUILD)/synth/kinvara.json -l $(BUILD)/pack/nextpnr.log
	touch $@

# place and route, one folder per speed grade and seed
RUN        := $(BUILD)/pnr/speed$(SPEED)_seed$(SEED)
ROUTER     ?= router1
REGIONS    ?= flow/regions.py
PNR_FLAGS  := $(PART) --speed $(SPEED) --lpf $(LPF) --placer static --seed $(SEED) --detailed-timing-report \
              --router $(ROUTER) $(if $(REGIONS),--pre-place $(REGIONS))

pnr: $(RUN)/routed.json

$(RUN)/inputs.sha256: FORCE | $(BUILD)/synth/kinvara.json
	@$(STAMP) $@ --text "$(PNR_FLAGS) $(TOOLS)" $(BUILD)/synth/kinvara.json $(LPF) $(REGIONS)

# nextpnr exits with 1 when a clock misses its target but still writes its results;
# its status is kept and judged by the timing target, so the report is always read.
# A run that the static placer's legaliser or router1 cannot finish is stopped after
# PNR_TIMEOUT seconds and fails. The limit lies above the longest routed run of the
# design so far (12,176 s of placement and routing, speed 8 seed 2 of a5aff29).
PNR_TIMEOUT ?= 12600

$(RUN)/routed.json: $(RUN)/inputs.sha256
	rm -f $@ $(RUN)/report.json $(RUN)/kinvara.config $(RUN)/nextpnr.status
	timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(PNR_FLAGS) --json $(BUILD)/synth/kinvara.json --write $@ \
	  --report $(RUN)/report.json --textcfg $(RUN)/kinvara.config -l $(RUN)/nextpnr.log; \
	  echo $$? > $(RUN)/nextpnr.status
	test -s $@ && test -s $(RUN)/report.json && test -s $(RUN)/kinvara.config

timing: $(RUN)/routed.json
	$(PYTHON) flow/timing_report.py $(RUN)/report.json $(RUN)/nextpnr.log
	test "$$(cat $(RUN)/nextpnr.status)" = 0 || { echo "nextpnr exited with status $$(cat $(RUN)/nextpnr.status)"; exit 1; }

dsp-clocks: $(RUN)/routed.json
	$(PYTHON) flow/check_dsp_clocks.py $(RUN)/routed.json flow/clock_domains.csv --report $(RUN)/report.json

crossings: $(RUN)/routed.json
	$(PYTHON) flow/check_crossings.py $(RUN)/report.json flow/clock_domains.csv flow/crossings.csv

interfaces: $(RUN)/routed.json
	$(PYTHON) flow/interface_timing.py $(RUN)/report.json $(RUN)/routed.json

placement: $(RUN)/placement.png

$(RUN)/placement.png: $(RUN)/routed.json flow/placement.py
	$(PYTHON) flow/placement.py $< $@

bitstream: $(RUN)/kinvara.bit

$(RUN)/kinvara.bit: $(RUN)/routed.json
	ecppack --compress --input $(RUN)/kinvara.config --bit $@

# the unpacked text must pack back to the same bitstream, so that the check reads what the device gets
dsp-bits: $(RUN)/kinvara.bit
	ecpunpack --input $(RUN)/kinvara.bit --textcfg $(RUN)/kinvara.unpacked.config
	ecppack --compress --input $(RUN)/kinvara.unpacked.config --bit $(RUN)/kinvara.repacked.bit
	cmp $(RUN)/kinvara.bit $(RUN)/kinvara.repacked.bit
	$(PYTHON) flow/check_dsp_bits.py $(RUN)/kinvara.unpacked.config $(RUN)/kinvara.config $(RUN)/routed.json \
	  flow/clock_domains.csv

# out of context, one unit with the clocks listed in flow/ooc_clocks.csv; a clock
# without a register-to-register path in the unit is not reported, and not required
OOC        := $(BUILD)/ooc/$(UNIT)_speed$(SPEED)
OOC_SYNTH   = read_slang -D SYNTHESIS --top $(UNIT) $(CELLS_BB) $(RTL); \
              synth_ecp5 -top $(UNIT) -nowidelut -json $(OOC)/$(UNIT).json; tee -o $(OOC)/resources.txt stat
OOC_FLAGS  := $(PART) --speed $(SPEED) --out-of-context --placer static --seed $(SEED) --detailed-timing-report

ooc: $(OOC)/routed.json
	$(PYTHON) flow/timing_report.py --domains $(OOC)/domains.csv $(OOC)/report.json $(OOC)/nextpnr.log

$(OOC)/inputs.sha256: FORCE
	@$(STAMP) $@ --text "$(OOC_SYNTH) $(OOC_FLAGS) $(TOOLS)" $(RTL) $(TABLES) flow/CCU2C_bb.v flow/ooc_clocks.csv

$(OOC)/routed.json: $(OOC)/inputs.sha256 $(DP16KD_BB)
	yosys -q -l $(OOC)/yosys.log -p "$(OOC_SYNTH)"
	awk -F, -v unit=$(UNIT) '$$1 == unit { printf "create_clock -period %.6f [get_ports %s]\n", 1000 / $$3, $$2 }' \
	  flow/ooc_clocks.csv > $(OOC)/clocks.sdc
	awk -F, -v unit=$(UNIT) 'BEGIN { print "domain,net,megahertz,timed" } $$1 == unit { printf "%s,^%s$$,%s,no\n", $$2, $$2, $$3 }' \
	  flow/ooc_clocks.csv > $(OOC)/domains.csv
	test -s $(OOC)/clocks.sdc
	nextpnr-ecp5 $(OOC_FLAGS) --json $(OOC)/$(UNIT).json --sdc $(OOC)/clocks.sdc --write $@ \
	  --report $(OOC)/report.json -l $(OOC)/nextpnr.log

# resources of the lanes by group and of the host unit, each synthesized alone
BREAKDOWN        := $(BUILD)/breakdown
BREAKDOWN_SYNTH   = read_slang -D SYNTHESIS --top $(1) $(CELLS_BB) $(RTL); \
                    synth_ecp5 -top $(1) -nowidelut -json $(BREAKDOWN)/$(1).json

breakdown: $(BREAKDOWN)/lane_top.json $(BREAKDOWN)/host.json
	$(PYTHON) flow/lane_breakdown.py $(BREAKDOWN)/lane_top.json
	$(PYTHON) flow/lane_breakdown.py --whole --top host $(BREAKDOWN)/host.json

$(BREAKDOWN)/inputs.sha256: FORCE
	@$(STAMP) $@ --text "$(call BREAKDOWN_SYNTH,lane_top) $(TOOLS)" $(RTL) $(TABLES) flow/CCU2C_bb.v

$(BREAKDOWN)/%.json: $(BREAKDOWN)/inputs.sha256 $(DP16KD_BB)
	yosys -q -l $(BREAKDOWN)/$*.log -p "$(call BREAKDOWN_SYNTH,$*)"

# checks run on the bad inputs kept in tests/cases; each must fail with its expected lines
flow-cases: $(DP16KD_BB)
	$(PYTHON) flow/expect_failure.py tests/cases/pins_bad.expect -- \
	  $(PYTHON) flow/check_pins.py tests/cases/pins_ports.json tests/cases/pins_bad.lpf
	$(PYTHON) flow/expect_failure.py tests/cases/crossings_bad.expect -- \
	  $(PYTHON) flow/check_crossings.py tests/cases/crossings_report.json flow/clock_domains.csv \
	  tests/cases/crossings_bad.csv
	$(PYTHON) flow/expect_failure.py tests/cases/dsp_mixed.expect -- \
	  $(PYTHON) flow/check_dsp_clocks.py tests/cases/dsp_mixed_routed.json flow/clock_domains.csv \
	  --report tests/cases/dsp_mixed_report.json
	mkdir -p $(BUILD)/cases
	ecppack --compress --input tests/cases/dsp_bits_written.config --bit $(BUILD)/cases/dsp_bits.bit
	ecpunpack --input $(BUILD)/cases/dsp_bits.bit --textcfg $(BUILD)/cases/dsp_bits.unpacked.config
	$(PYTHON) flow/expect_failure.py tests/cases/dsp_bits.expect -- \
	  $(PYTHON) flow/check_dsp_bits.py $(BUILD)/cases/dsp_bits.unpacked.config tests/cases/dsp_bits_written.config \
	  tests/cases/dsp_bits_routed.json flow/clock_domains.csv
	$(PYTHON) flow/expect_failure.py tests/cases/timing_bad.expect -- \
	  $(PYTHON) flow/timing_report.py tests/cases/timing_bad.json tests/cases/timing_bad.log
	$(PYTHON) flow/expect_failure.py tests/cases/interface_bad.expect -- \
	  $(PYTHON) flow/interface_timing.py tests/cases/interface_bad_report.json tests/cases/interface_bad_routed.json
	$(PYTHON) flow/expect_failure.py tests/cases/interface_host_bad.expect -- \
	  $(PYTHON) flow/interface_timing.py tests/cases/interface_host_bad_report.json \
	  tests/cases/interface_host_bad_routed.json
	$(PYTHON) flow/expect_failure.py tests/cases/interface_host_input_bad.expect -- \
	  $(PYTHON) flow/interface_timing.py tests/cases/interface_host_input_bad_report.json \
	  tests/cases/interface_host_input_bad_routed.json
	$(PYTHON) flow/expect_failure.py tests/cases/interface_host_budget_bad.expect -- \
	  $(PYTHON) flow/interface_timing.py tests/cases/interface_host_budget_bad_report.json \
	  tests/cases/interface_host_budget_bad_routed.json
	mkdir -p $(BUILD)/cases
	yosys -q -p "read_slang -D SYNTHESIS --top regions_rams $(CELLS_BB) tests/cases/regions_rams.sv; \
	  synth_ecp5 -top regions_rams -json $(BUILD)/cases/regions_rams.json"
	$(PYTHON) flow/expect_failure.py tests/cases/regions_rams.expect -- \
	  nextpnr-ecp5 $(PART) --json $(BUILD)/cases/regions_rams.json --pre-place flow/regions.py

flow-checks: check-pins flow-cases

FORCE:

# cell models and the clocking of the top level, in both simulators
PRIMITIVE_TESTS := primitives_tb clock_link_tb
SIM_SOURCES     := rtl/common/reset_sync.sv rtl/top/clock_reset.sv rtl/top/link_out.sv $(CELLS)

sim-primitives:
	mkdir -p $(BUILD)/primitives
	for test in $(PRIMITIVE_TESTS); do \
	  iverilog -g2012 -s $$test -o $(BUILD)/primitives/$$test.vvp $(SIM_SOURCES) tb/primitives/$$test.sv && \
	  vvp -n $(BUILD)/primitives/$$test.vvp | tee $(BUILD)/primitives/$$test.icarus.log | grep -q '^PASS' && \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $$test \
	    -Mdir $(BUILD)/primitives/$$test.obj $(SIM_SOURCES) tb/primitives/$$test.sv > $(BUILD)/primitives/$$test.build.log 2>&1 && \
	  $(BUILD)/primitives/$$test.obj/V$$test | tee $(BUILD)/primitives/$$test.verilator.log | grep -q '^PASS' && \
	  echo "$$test passed in Icarus and Verilator" || { echo "$$test failed"; exit 1; }; \
	done
