UNIT_ROOT := $(patsubst %/tb/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
UNIT_OUT ?= $(UNIT_ROOT)/build/unit
UNIT_RTL ?= $(UNIT_ROOT)/rtl
UNIT_THREADS ?= 2
UNIT_TIMEOUT ?= 300
VERILATOR ?= verilator
SBY ?= sby

UNIT_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(UNIT_THREADS)
UNIT_DESIGN := $(UNIT_RTL)/nhu_pkg.sv $(filter-out $(UNIT_RTL)/nhu_pkg.sv,$(wildcard $(UNIT_RTL)/*.sv))

# the drain tracker alone
UNIT_TRACKER_SOURCES := $(UNIT_RTL)/nhu_pkg.sv $(UNIT_RTL)/nhu_event_count.sv $(UNIT_RTL)/nhu_drain_tracker.sv \
	$(UNIT_ROOT)/tb/unit/nhu_drain_tracker_tb.sv

# the whole top with a staging macro model that can upset a word after the parity check
UNIT_PARITY_SOURCES := $(UNIT_DESIGN) $(UNIT_ROOT)/tb/macros/fakeram_256x64.sv $(UNIT_ROOT)/tb/unit/fakeram_256x128.sv \
	$(wildcard $(UNIT_ROOT)/tb/cells/*.sv) $(UNIT_ROOT)/model/nhu_model.sv $(UNIT_ROOT)/tb/nhu_tb_pkg.sv \
	$(UNIT_ROOT)/tb/unit/nhu_parity_pkg.sv $(UNIT_ROOT)/tb/unit/nhu_parity_tb.sv

# staging control and sequencer with free inputs, for the order of two waiting batches
UNIT_ORDER_SOURCES := $(UNIT_ROOT)/tb/unit/nhu_staging_order.sby $(UNIT_RTL)/nhu_pkg.sv $(UNIT_RTL)/nhu_staging.sv \
	$(UNIT_RTL)/nhu_sequencer.sv $(UNIT_RTL)/nhu_ecc_encoder.sv $(UNIT_ROOT)/tb/unit/nhu_clock_gate_free.sv \
	$(UNIT_ROOT)/tb/unit/nhu_staging_order.sv

# the partition with free inputs, for queue occupancy and for entry writes against waiting lookups. The stage
# register stands in as an enable register, because the proofs run on one clock.
UNIT_QUEUE_SOURCES := $(UNIT_ROOT)/tb/unit/nhu_replica_queues.sby $(UNIT_RTL)/nhu_pkg.sv $(UNIT_ROOT)/tb/unit/nhu_macro_free.sv \
	$(UNIT_RTL)/nhu_sram_256x64.sv $(UNIT_RTL)/nhu_sram_256x128.sv $(UNIT_RTL)/nhu_ecc_decoder.sv \
	$(UNIT_RTL)/nhu_replica_arbiter.sv $(UNIT_RTL)/nhu_replica_queue.sv $(UNIT_ROOT)/tb/unit/nhu_replica_stage_enable.sv \
	$(UNIT_RTL)/nhu_replica_lane.sv $(UNIT_RTL)/nhu_replica.sv $(UNIT_ROOT)/tb/unit/nhu_replica_occupancy.sv \
	$(UNIT_ROOT)/tb/unit/nhu_replica_write_guard.sv

UNIT_RUNS := drain_tracker apply_parity

.PHONY: unit
unit: $(UNIT_RUNS:%=$(UNIT_OUT)/%.pass) $(UNIT_OUT)/staging_order.pass $(UNIT_OUT)/replica_queues.pass
	@echo "unit: $(words $(UNIT_RUNS)) benches, the staging order proof and the partition queue proofs passed"

$(UNIT_OUT)/drain_tracker/unit_tb: $(UNIT_TRACKER_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) $(UNIT_FLAGS) --top-module nhu_drain_tracker_tb --Mdir $(@D) -o unit_tb $^ > $(@D)/build.log 2>&1 \
		|| { tail -n 20 $(@D)/build.log; exit 1; }

$(UNIT_OUT)/apply_parity/unit_tb: $(UNIT_PARITY_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) $(UNIT_FLAGS) --top-module nhu_parity_tb --Mdir $(@D) -o unit_tb $^ > $(@D)/build.log 2>&1 \
		|| { tail -n 20 $(@D)/build.log; exit 1; }

# a run passes only on a clean exit with BENCH PASS as its last line
$(UNIT_OUT)/%.pass: $(UNIT_OUT)/%/unit_tb
	@rm -f $@
	timeout $(UNIT_TIMEOUT) $< +seed=1 > $(UNIT_OUT)/$*.log 2>&1 || { grep -m 5 -E 'MISMATCH|Error|watchdog' $(UNIT_OUT)/$*.log; exit 1; }
	@test "$$(grep -v '^- ' $(UNIT_OUT)/$*.log | tail -n 1)" = "BENCH PASS" || { echo "unit: $* did not pass"; exit 1; }
	@! grep -q 'BENCH FAIL' $(UNIT_OUT)/$*.log || { echo "unit: $* failed"; exit 1; }
	@touch $@

$(UNIT_OUT)/staging_order.pass: $(UNIT_ORDER_SOURCES)
	@rm -rf $(UNIT_OUT)/staging_order $@
	@mkdir -p $(UNIT_OUT)/staging_order
	cp $^ $(UNIT_OUT)/staging_order/
	cd $(UNIT_OUT)/staging_order && timeout $(UNIT_TIMEOUT) $(SBY) -f nhu_staging_order.sby > sby.log 2>&1 \
		|| { tail -n 5 sby.log; exit 1; }
	@grep -q 'DONE (PASS' $(UNIT_OUT)/staging_order/sby.log
	@touch $@

# two proofs and their two reachability checks, each of which must say PASS
$(UNIT_OUT)/replica_queues.pass: $(UNIT_QUEUE_SOURCES)
	@rm -rf $(UNIT_OUT)/replica_queues $@
	@mkdir -p $(UNIT_OUT)/replica_queues
	cp $^ $(UNIT_OUT)/replica_queues/
	cd $(UNIT_OUT)/replica_queues && timeout $(UNIT_TIMEOUT) $(SBY) -j $(UNIT_THREADS) -f nhu_replica_queues.sby > sby.log 2>&1 \
		|| { grep -E 'failed assertion|unreached|DONE|ERROR' sby.log | tail -n 5; exit 1; }
	@test "$$(grep -c 'DONE (PASS' $(UNIT_OUT)/replica_queues/sby.log)" = 4
	@touch $@

# every planted fault in tests/cases must make the unit checks fail on a private copy of the design
UNIT_FAULTS := $(patsubst $(UNIT_ROOT)/tests/cases/unit_%.patch,%,$(wildcard $(UNIT_ROOT)/tests/cases/unit_*.patch))

.PHONY: unit-faults
unit-faults: $(UNIT_FAULTS:%=$(UNIT_OUT)/fault_%.caught)
	@echo "unit-faults: $(words $(UNIT_FAULTS)) planted faults caught"

$(UNIT_OUT)/fault_%.caught: $(UNIT_ROOT)/tests/cases/unit_%.patch
	@rm -rf $(UNIT_OUT)/fault_$* $@
	@mkdir -p $(UNIT_OUT)/fault_$*/rtl
	cp $(UNIT_ROOT)/rtl/*.sv $(UNIT_OUT)/fault_$*/rtl/
	patch -s -p1 -d $(UNIT_OUT)/fault_$*/rtl < $<
	@if $(MAKE) -f $(UNIT_ROOT)/tb/unit.mk -k unit UNIT_RTL=$(UNIT_OUT)/fault_$*/rtl UNIT_OUT=$(UNIT_OUT)/fault_$*/out \
		> $(UNIT_OUT)/fault_$*.log 2>&1; then echo "unit-faults: $* was not caught"; exit 1; fi
	@grep -E '^MISMATCH|Assertion failed|failed assertion|did not pass' $(UNIT_OUT)/fault_$*.log | head -n 3
	@touch $@
