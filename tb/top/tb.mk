TB_DIR      := build/tb
TB_RTL      := rtl/common/kinvara_pkg.sv $(filter-out rtl/common/kinvara_pkg.sv,$(sort $(wildcard rtl/*/*.sv)))
TB_CELLS    := $(filter-out %_tb.sv,$(sort $(wildcard tb/primitives/*.sv)))
TB_SOURCES  := $(TB_RTL) $(TB_CELLS) tb/top/tb_top.sv
TB_CONFIG   := $(sort $(wildcard rtl/*/*.vlt))
TB_PLANTED  := tb_ci tb_report_dense
TB_DEFECTS  := tb_clock_gap tb_relock_header tb_strobe_early tb_strobe_reset tb_strobe_reset_pin tb_map_reset \
               tb_relock_asserts tb_relock_alternate tb_relock_irregular
TB_CI       := $(TB_PLANTED) $(TB_DEFECTS)
TB_LONG     := tb_dr2 tb_dr3 tb_dr4 tb_dr6 tb_dr7 tb_dr8 tb_dr11 tb_dr12 tb_dr18 tb_reset_pin tb_reset_pll \
               tb_framing_loss tb_host_errors tb_report_periods tb_report_outage tb_report_min \
               tb_report_port_reset tb_report_core_reset tb_report_phase dc_offset tb_wide_burst \
               tb_channel_burst
TB_FULL     := tb_full

TB_VERILATOR = verilator --binary --timing -j 15 -O3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_top \
  -Itb/top -CFLAGS -O2 -o Vtb_top

$(TB_DIR)/obj/Vtb_top: $(TB_SOURCES) $(TB_CONFIG) tb/top/probes.svh tb/top/host_sampler.svh tb/top/tb.mk
	mkdir -p $(TB_DIR)
	$(TB_VERILATOR) --Mdir $(TB_DIR)/obj $(TB_CONFIG) $(TB_SOURCES) > $(TB_DIR)/build.log 2>&1 \
	  || (tail -40 $(TB_DIR)/build.log; exit 1)

# the same testbench with the lane start two lane cycles late
$(TB_DIR)/obj_late/Vtb_top: $(TB_SOURCES) $(TB_CONFIG) tb/top/probes.svh tb/top/host_sampler.svh tb/top/tb.mk
	mkdir -p $(TB_DIR)
	$(TB_VERILATOR) -DTB_LANE_LATE --Mdir $(TB_DIR)/obj_late $(TB_CONFIG) $(TB_SOURCES) \
	  > $(TB_DIR)/build_late.log 2>&1 || (tail -40 $(TB_DIR)/build_late.log; exit 1)

.PHONY: tb-build tb-ci tb-planted tb-long tb-full tb-x
tb-build: $(TB_DIR)/obj/Vtb_top $(TB_DIR)/obj_late/Vtb_top

# the planted cases and each of the others run side by side under make -j
tb-ci: tb-planted $(addprefix tb-case-,$(TB_DEFECTS))

tb-planted: $(TB_DIR)/obj/Vtb_top
	python3 tb/top/run.py --plant $(TB_PLANTED)

tb-case-%: $(TB_DIR)/obj/Vtb_top
	python3 tb/top/run.py $*

tb-long: tb-build
	python3 tb/top/run.py $(TB_LONG)

tb-full: $(TB_DIR)/obj/Vtb_top
	python3 tb/top/run.py $(TB_FULL)

tb-%: tb-build
	python3 tb/top/run.py $*

tb-x:
	mkdir -p $(TB_DIR)/xcheck
	iverilog -g2012 -s tb_xcheck -o $(TB_DIR)/xcheck/tb_xcheck.vvp $(TB_RTL) $(TB_CELLS) tb/top/tb_xcheck.sv \
	  > $(TB_DIR)/xcheck/build.log 2>&1 || (cat $(TB_DIR)/xcheck/build.log; exit 1)
	cd $(TB_DIR)/xcheck && for memory in $(abspath $(wildcard rtl/*/*.mem)); do ln -sf $$memory .; done && \
	  ln -sfn $(abspath rtl) rtl && \
	  vvp -n tb_xcheck.vvp > run.log 2>&1; status=$$?; tail -20 run.log; \
	  test $$status -eq 0 && grep -q "^xcheck PASS" run.log
