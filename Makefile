# make ci runs the checks of every landing; make release runs the full-size work

PYTHON ?= python3

include flow/flow.mk
include tb/top/tb.mk

.PHONY: ci release docs model-tests model-tests-all unit-tests stats faults coverage gate \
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

# unit testbenches
unit-tests:
	bash tb/unit/carry/run.sh
	bash tb/unit/port_front/run.sh
	bash tb/unit/fft/run.sh
	bash tb/unit/lane/run.sh
	$(MAKE) -C tb/unit/host all

# documents
docs:
	$(PYTHON) flow/check_docs.py $(wildcard doc/*.rst doc/units/*.rst)
	$(PYTHON) flow/expect_failure.py tests/cases/docs_bad.expect -- \
	  $(PYTHON) flow/check_docs.py tests/cases/docs_bad.rst

# planted faults
faults:
	$(PYTHON) flow/faults/faults.py run

ci: lint docs model-tests unit-tests sim-primitives tb-ci synth check-pins pack flow-cases faults
	@echo "ci: every check passed"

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
