# make ci runs the checks of every landing; make release runs the full-size work

PYTHON ?= python3

include flow/flow.mk
include tb/top/tb.mk

.PHONY: ci release docs model-tests model-tests-all unit-tests unit-host stats faults coverage gate \
        pnr-grid timing-grid

# model
model-tests:
	$(PYTHON) -m pytest -q -m "not slow" tests/model

model-tests-all:
	$(PYTHON) -m pytest -q tests/model

# every statistic runs even when an earlier one misses a target, and the first miss is
# kept as the status
STATS_SEEDS ?= 1 2 3 4 5

stats:
	cd model && status=0; \
	  $(PYTHON) -m kinvara.report_stats --seeds $(STATS_SEEDS) --jobs 8 || status=1; \
	  $(PYTHON) -m kinvara.llr_stats --seeds $(STATS_SEEDS) --jobs 8 || status=1; \
	  $(PYTHON) -m kinvara.stats --seeds $(STATS_SEEDS) --jobs 8 || status=1; \
	  exit $$status

# unit testbenches, one target each so that they can run side by side
UNIT_SCRIPTS := carry port_front fft lane
UNIT_STEPS   := $(addprefix unit-,$(UNIT_SCRIPTS)) unit-host

unit-tests: $(UNIT_STEPS)

unit-%:
	bash tb/unit/$*/run.sh

unit-host:
	$(MAKE) -C tb/unit/host all

# documents
docs:
	$(PYTHON) flow/check_docs.py $(wildcard doc/*.rst doc/units/*.rst)
	$(PYTHON) flow/expect_failure.py tests/cases/docs_bad.expect -- \
	  $(PYTHON) flow/check_docs.py tests/cases/docs_bad.rst

# planted faults
faults:
	$(PYTHON) flow/faults/faults.py run

# The checks of a landing run side by side, each in a make of its own with its output in
# its own log, which is printed when the step fails. Synthesis, the longest, is listed first.
# Steps that read the netlist wait for synthesis, so that no two makes write it.
CI_STEPS := synth faults tb-ci $(UNIT_STEPS) model-tests sim-primitives flow-cases lint docs check-pins pack
CI_JOBS  ?= 15
CI_LOGS  := $(BUILD)/ci

ci:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	$(MAKE) --no-print-directory --keep-going --output-sync=target -j $(CI_JOBS) $(addprefix ci-,$(CI_STEPS)) || \
	  { echo "ci: failed in $$(cat $(CI_LOGS)/failed 2>/dev/null | tr '\n' ' ')"; exit 1; }
	@echo "ci: every check passed"

ci-check-pins ci-pack: ci-synth

ci-%:
	@mkdir -p $(CI_LOGS); start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* > $(CI_LOGS)/$*.log 2>&1; then \
	  echo "$*: passed in $$(($$(date +%s) - start)) s"; \
	else \
	  echo "$*: FAILED after $$(($$(date +%s) - start)) s, log $(CI_LOGS)/$*.log follows"; \
	  cat $(CI_LOGS)/$*.log; \
	  echo "$*: FAILED"; \
	  echo $* >> $(CI_LOGS)/failed; \
	  exit 1; \
	fi

# full-size work, run outside CI from a clean checkout
SEEDS_8 ?= 1 2 3 4
SEEDS_7 ?= 1 2 3 4 5 6 7 8
GRID    := $(foreach seed,$(SEEDS_8),pnr-8-$(seed)) $(foreach seed,$(SEEDS_7),pnr-7-$(seed))

pnr-grid: synth
	$(MAKE) -j 12 $(GRID)

# the placement picture is drawn for every routed run, the bitstream only behind the checks
pnr-%:
	$(MAKE) pnr placement SPEED=$(word 1,$(subst -, ,$*)) SEED=$(word 2,$(subst -, ,$*))
	$(MAKE) timing dsp-clocks crossings interfaces bitstream dsp-bits SPEED=$(word 1,$(subst -, ,$*)) SEED=$(word 2,$(subst -, ,$*))

release: ci model-tests-all stats tb-long tb-full tb-x coverage gate pnr-grid
	@echo "release: every check passed"

# release checks outside CI
coverage:
	$(PYTHON) tb/coverage/coverage.py $(TB_CI) $(TB_LONG)

gate:
	$(PYTHON) tb/gate/gate.py
