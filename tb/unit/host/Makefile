# control units: scheduler, framer and host port
# make -C tb/unit/host [lint|sim|planted|launch|reset|select|relock|timing|all]

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/host
COMMON := $(ROOT)/rtl/common
VLT    := $(ROOT)/tb/unit/host/lint.vlt $(ROOT)/rtl/host/host.vlt

PKG         := $(COMMON)/kinvara_pkg.sv
SCHED_RTL   := $(COMMON)/sync_bit.sv $(ROOT)/rtl/sched/scheduler.sv
FRAMER_RTL  := $(ROOT)/rtl/framer/framer.sv
HOST_RTL    := $(COMMON)/sync_bit.sv $(COMMON)/reset_sync.sv $(ROOT)/rtl/host/host_fifo.sv \
               $(ROOT)/rtl/host/map_ram.sv $(ROOT)/rtl/host/qspi_target.sv $(ROOT)/rtl/host/host.sv
CELL_MODEL  := $(ROOT)/tb/primitives/TRELLIS_FF.sv
ALL_RTL     := $(COMMON)/sync_bit.sv $(COMMON)/reset_sync.sv $(ROOT)/rtl/host/host_fifo.sv \
               $(ROOT)/rtl/host/map_ram.sv $(ROOT)/rtl/host/qspi_target.sv $(ROOT)/rtl/host/host.sv \
               $(ROOT)/rtl/sched/scheduler.sv $(FRAMER_RTL)

SAMPLER     := $(ROOT)/tb/top/host_sampler.svh

VERILATOR_SIM := verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY
SIM_TIMEOUT   := timeout 600

.PHONY: all lint sim planted launch reset select relock timing map clean
all: lint map sim planted launch reset select relock

$(BUILD):
	mkdir -p $@

# lint in all three front ends
lint: | $(BUILD)
	verilator --lint-only -Wall $(VLT) $(PKG) $(SCHED_RTL) --top-module scheduler
	verilator --lint-only -Wall $(VLT) $(PKG) $(FRAMER_RTL) --top-module framer
	verilator --lint-only -Wall $(VLT) $(PKG) $(HOST_RTL) $(CELL_MODEL) --top-module host
	iverilog -g2012 -o $(BUILD)/lint.vvp $(PKG) $(ALL_RTL) $(CELL_MODEL)
	cd $(ROOT) && yosys -q -p "read_slang $(PKG) $(ALL_RTL) --top host; read_slang $(PKG) $(ALL_RTL) --top scheduler; read_slang $(PKG) $(ALL_RTL) --top framer"

# the committed map image must match its generator
map: | $(BUILD)
	python3 $(ROOT)/rtl/host/default_map.py $(BUILD)/default_map.mem
	cmp $(BUILD)/default_map.mem $(ROOT)/rtl/host/default_map.mem

$(BUILD)/sched.vvp: $(PKG) $(SCHED_RTL) $(ROOT)/tb/unit/sched/scheduler_tb.sv | $(BUILD)
	iverilog -g2012 -o $@ $^

$(BUILD)/framer_obj/Vframer_tb: $(PKG) $(FRAMER_RTL) $(ROOT)/tb/unit/framer/framer_tb.sv | $(BUILD)
	$(VERILATOR_SIM) --top-module framer_tb -Mdir $(BUILD)/framer_obj $(VLT) $^

$(BUILD)/host_obj/Vhost_tb: $(PKG) $(HOST_RTL) $(CELL_MODEL) $(ROOT)/tb/unit/host/host_tb.sv $(SAMPLER) | $(BUILD)
	$(VERILATOR_SIM) --top-module host_tb -Mdir $(BUILD)/host_obj -I$(ROOT)/tb/top $(VLT) $(filter %.sv,$^)

# four-state run of the host port around the device reset
$(BUILD)/host_xcheck.vvp: $(PKG) $(HOST_RTL) $(CELL_MODEL) $(ROOT)/tb/unit/host/host_xcheck_tb.sv | $(BUILD)
	iverilog -g2012 -s host_xcheck_tb -o $@ $^

# a run passes only on its own PASS line
sim: $(BUILD)/sched.vvp $(BUILD)/framer_obj/Vframer_tb $(BUILD)/host_obj/Vhost_tb $(BUILD)/host_xcheck.vvp
	$(SIM_TIMEOUT) vvp -n $(BUILD)/sched.vvp +shift=1000 > $(BUILD)/sched_1000.log
	grep -q "^PASS scheduler" $(BUILD)/sched_1000.log
	$(SIM_TIMEOUT) vvp -n $(BUILD)/sched.vvp +shift=3 > $(BUILD)/sched_3.log
	grep -q "^PASS scheduler" $(BUILD)/sched_3.log
	$(SIM_TIMEOUT) vvp -n $(BUILD)/sched.vvp +shift=4 > $(BUILD)/sched_4.log
	grep -q "^PASS scheduler" $(BUILD)/sched_4.log
	$(SIM_TIMEOUT) vvp -n $(BUILD)/sched.vvp +shift=4097 > $(BUILD)/sched_4097.log
	grep -q "^PASS scheduler" $(BUILD)/sched_4097.log
	$(SIM_TIMEOUT) vvp -n $(BUILD)/sched.vvp +shift=4150 > $(BUILD)/sched_4150.log
	grep -q "^PASS scheduler" $(BUILD)/sched_4150.log
	$(SIM_TIMEOUT) vvp -n $(BUILD)/sched.vvp +shift=4223 > $(BUILD)/sched_4223.log
	grep -q "^PASS scheduler" $(BUILD)/sched_4223.log
	$(SIM_TIMEOUT) vvp -n $(BUILD)/sched.vvp +shift=4224 > $(BUILD)/sched_4224.log
	grep -q "^PASS scheduler" $(BUILD)/sched_4224.log
	$(SIM_TIMEOUT) vvp -n $(BUILD)/sched.vvp +shift=4 +sides=-+ > $(BUILD)/sched_4_alternate.log
	grep -q "^PASS scheduler" $(BUILD)/sched_4_alternate.log
	$(SIM_TIMEOUT) vvp -n $(BUILD)/sched.vvp +shift=4 +sides=+--++++--+-+ > $(BUILD)/sched_4_irregular.log
	grep -q "^PASS scheduler" $(BUILD)/sched_4_irregular.log
	$(SIM_TIMEOUT) vvp -n $(BUILD)/sched.vvp +shift=-4 +sides=-+ > $(BUILD)/sched_-4_alternate.log
	grep -q "^PASS scheduler" $(BUILD)/sched_-4_alternate.log
	$(SIM_TIMEOUT) vvp -n $(BUILD)/sched.vvp +shift=-4 +sides=+--++++--+-+ > $(BUILD)/sched_-4_irregular.log
	grep -q "^PASS scheduler" $(BUILD)/sched_-4_irregular.log
	$(SIM_TIMEOUT) vvp -n $(BUILD)/sched.vvp +shift=3 +sides=-+ > $(BUILD)/sched_3_alternate.log
	grep -q "^PASS scheduler" $(BUILD)/sched_3_alternate.log
	$(SIM_TIMEOUT) $(BUILD)/framer_obj/Vframer_tb > $(BUILD)/framer.log
	grep -q "^PASS framer" $(BUILD)/framer.log
	cd $(ROOT) && $(SIM_TIMEOUT) $(BUILD)/host_obj/Vhost_tb > $(BUILD)/host.log
	grep -q "^PASS host" $(BUILD)/host.log
	cd $(ROOT) && $(SIM_TIMEOUT) $(BUILD)/host_obj/Vhost_tb +sck_high=8 > $(BUILD)/host_duty40.log
	grep -q "^PASS host" $(BUILD)/host_duty40.log
	cd $(ROOT) && $(SIM_TIMEOUT) $(BUILD)/host_obj/Vhost_tb +sck_high=12 > $(BUILD)/host_duty60.log
	grep -q "^PASS host" $(BUILD)/host_duty60.log
	cd $(ROOT) && $(SIM_TIMEOUT) vvp -n $(BUILD)/host_xcheck.vvp > $(BUILD)/host_xcheck.log
	grep -q "^PASS host_xcheck" $(BUILD)/host_xcheck.log

# each testbench must report a planted mismatch
planted: $(BUILD)/sched.vvp $(BUILD)/framer_obj/Vframer_tb $(BUILD)/host_obj/Vhost_tb $(BUILD)/host_xcheck.vvp
	$(SIM_TIMEOUT) vvp -n $(BUILD)/sched.vvp +plant=2 > $(BUILD)/sched_planted.log
	grep -q "^FAIL scheduler" $(BUILD)/sched_planted.log
	$(SIM_TIMEOUT) $(BUILD)/framer_obj/Vframer_tb +plant=2 > $(BUILD)/framer_planted.log
	grep -q "^FAIL framer" $(BUILD)/framer_planted.log
	cd $(ROOT) && $(SIM_TIMEOUT) $(BUILD)/host_obj/Vhost_tb +plant=1 > $(BUILD)/host_planted.log
	grep -q "^FAIL host" $(BUILD)/host_planted.log
	cd $(ROOT) && $(SIM_TIMEOUT) vvp -n $(BUILD)/host_xcheck.vvp +plant=1 > $(BUILD)/host_xcheck_planted.log
	grep -q "^FAIL host_xcheck" $(BUILD)/host_xcheck_planted.log

# Read data launched one SCK cycle late or early, in an edited copy of the target, read
# data that reaches the host 11 ns late and read data that changes 0.5 ns after its edge
# must each fail the host testbench with the lines of its expect file.
LAUNCH_RTL := $(filter-out %/qspi_target.sv,$(HOST_RTL))

.PRECIOUS: $(BUILD)/launch_%/qspi_target.sv

$(BUILD)/launch_%/qspi_target.sv: $(ROOT)/rtl/host/qspi_target.sv $(ROOT)/tb/unit/host/plant_launch.py | $(BUILD)
	python3 $(ROOT)/tb/unit/host/plant_launch.py $* $< $@

$(BUILD)/launch_%/obj/Vhost_tb: $(PKG) $(LAUNCH_RTL) $(CELL_MODEL) $(BUILD)/launch_%/qspi_target.sv $(ROOT)/tb/unit/host/host_tb.sv \
                                $(SAMPLER)
	$(VERILATOR_SIM) --top-module host_tb -Mdir $(BUILD)/launch_$*/obj -I$(ROOT)/tb/top $(VLT) $(filter %.sv,$^)

expect_host = cd $(ROOT) && python3 flow/expect_failure.py tests/cases/$(1).expect -- sh -c \
  "$(SIM_TIMEOUT) $(2) $(3) > $(BUILD)/$(1).log; cat $(BUILD)/$(1).log; grep -q '^PASS host' $(BUILD)/$(1).log"

launch: $(BUILD)/launch_late/obj/Vhost_tb $(BUILD)/launch_early/obj/Vhost_tb $(BUILD)/host_obj/Vhost_tb
	$(call expect_host,host_launch_late,$(BUILD)/launch_late/obj/Vhost_tb,+sck_high=8)
	$(call expect_host,host_launch_early,$(BUILD)/launch_early/obj/Vhost_tb,+sck_high=8)
	$(call expect_host,host_read_setup,$(BUILD)/host_obj/Vhost_tb,+sck_high=8 +io_delay_max=18)
	$(call expect_host,host_read_hold,$(BUILD)/host_obj/Vhost_tb,+sck_high=8 +io_delay_min=0.5)

# A copy of the target that takes SCK at once after a device reset must fail the cases
# of a transaction cut by the reset.
$(BUILD)/reset_cut/qspi_target.sv: $(ROOT)/rtl/host/qspi_target.sv $(ROOT)/tb/unit/host/plant_reset.py | $(BUILD)
	python3 $(ROOT)/tb/unit/host/plant_reset.py $< $@

$(BUILD)/reset_cut/obj/Vhost_tb: $(PKG) $(LAUNCH_RTL) $(CELL_MODEL) $(BUILD)/reset_cut/qspi_target.sv \
                                 $(ROOT)/tb/unit/host/host_tb.sv $(SAMPLER)
	$(VERILATOR_SIM) --top-module host_tb -Mdir $(BUILD)/reset_cut/obj -I$(ROOT)/tb/top $(VLT) $(filter %.sv,$^)

reset: $(BUILD)/reset_cut/obj/Vhost_tb
	$(call expect_host,host_reset_cut,$(BUILD)/reset_cut/obj/Vhost_tb,)

# Copies of the target whose nibble count and read flags keep the last transaction's
# values, or whose output enable is not cleared by CS_N, must fail the host testbench.
.PRECIOUS: $(BUILD)/select_%/qspi_target.sv

$(BUILD)/select_%/qspi_target.sv: $(ROOT)/rtl/host/qspi_target.sv $(ROOT)/tb/unit/host/plant_select.py | $(BUILD)
	python3 $(ROOT)/tb/unit/host/plant_select.py $* $< $@

$(BUILD)/select_%/obj/Vhost_tb: $(PKG) $(LAUNCH_RTL) $(CELL_MODEL) $(BUILD)/select_%/qspi_target.sv $(ROOT)/tb/unit/host/host_tb.sv \
                                $(SAMPLER)
	$(VERILATOR_SIM) --top-module host_tb -Mdir $(BUILD)/select_$*/obj -I$(ROOT)/tb/top $(VLT) $(filter %.sv,$^)

select: $(BUILD)/select_nibble/obj/Vhost_tb $(BUILD)/select_flags/obj/Vhost_tb $(BUILD)/select_enable/obj/Vhost_tb
	$(call expect_host,host_select_nibble,$(BUILD)/select_nibble/obj/Vhost_tb,)
	$(call expect_host,host_select_flags,$(BUILD)/select_flags/obj/Vhost_tb,)
	$(call expect_host,host_select_enable,$(BUILD)/select_enable/obj/Vhost_tb,)

# Copies of the scheduler whose strays match the relock candidate only at its own count,
# or whose missing check closes a symbol at count 3, must fail the scheduler testbench
# with strobes that alternate between two adjacent counts.
.PRECIOUS: $(BUILD)/relock_%/scheduler.sv

$(BUILD)/relock_%/scheduler.sv: $(ROOT)/rtl/sched/scheduler.sv $(ROOT)/tb/unit/host/plant_relock.py | $(BUILD)
	python3 $(ROOT)/tb/unit/host/plant_relock.py $* $< $@

$(BUILD)/relock_%/sched.vvp: $(PKG) $(COMMON)/sync_bit.sv $(BUILD)/relock_%/scheduler.sv $(ROOT)/tb/unit/sched/scheduler_tb.sv
	iverilog -g2012 -o $@ $^

expect_sched = cd $(ROOT) && python3 flow/expect_failure.py tests/cases/$(1).expect -- sh -c \
  "$(SIM_TIMEOUT) vvp -n $(2) $(3) > $(BUILD)/$(1).log; cat $(BUILD)/$(1).log; grep -q '^PASS scheduler' $(BUILD)/$(1).log"

relock: $(BUILD)/relock_exact/sched.vvp $(BUILD)/relock_check/sched.vvp
	$(call expect_sched,sched_relock_exact,$(BUILD)/relock_exact/sched.vvp,+shift=4 +sides=-+)
	$(call expect_sched,sched_relock_check,$(BUILD)/relock_check/sched.vvp,+shift=4 +sides=+--++++--+-+)

# out-of-context timing of the three units together, both speed grades; the pin
# registers lose syn_useioff, because without pins nextpnr cannot place them in I/O cells
$(BUILD)/control_ooc.json: $(PKG) $(ALL_RTL) $(ROOT)/tb/unit/host/control_ooc.sv | $(BUILD)
	cd $(ROOT) && yosys -q -l $(BUILD)/control_ooc_synth.log \
	  -p "read_slang $(PKG) $(ALL_RTL) $(ROOT)/tb/unit/host/control_ooc.sv --top control_ooc" \
	  -p "setattr -unset syn_useioff" \
	  -p "synth_ecp5 -top control_ooc -json $@" -p "stat"

timing: $(BUILD)/control_ooc.json
	nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --seed 1 --json $< \
	  --pre-pack $(ROOT)/tb/unit/host/clocks.py --report $(BUILD)/report_speed8.json \
	  > $(BUILD)/pnr_speed8.log 2>&1 & \
	nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 7 --seed 1 --json $< \
	  --pre-pack $(ROOT)/tb/unit/host/clocks.py --report $(BUILD)/report_speed7.json \
	  > $(BUILD)/pnr_speed7.log 2>&1 & \
	wait %1 && wait %2
	grep "Max frequency" $(BUILD)/pnr_speed8.log $(BUILD)/pnr_speed7.log

clean:
	rm -rf $(BUILD)
