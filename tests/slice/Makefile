ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/slice_rtl
PLATFORM ?= /opt/orfs/flow/platforms/asap7
SOURCES := $(ROOT)/tests/slice/bre_slice_tb.sv $(ROOT)/tests/slice/icg_cell.sv \
           $(wildcard $(ROOT)/rtl/bre_slice*.sv) $(ROOT)/rtl/bre_mac_lane.sv \
           $(wildcard $(ROOT)/rtl/bre_twiddle_*.sv) $(ROOT)/rtl/bre_sram_256x128.sv \
           $(ROOT)/rtl/bre_clock_gate.sv $(PLATFORM)/verilog/fakeram_256x128.v

LANE_COUNTS := 1 2 3
SLICE_IDS   := 0 1 2 3

.PHONY: all table sims
all: table sims

table:
	python3 $(ROOT)/scripts/gen_twiddle_table.py --check

$(BUILD)/vectors%/expected.hex: slice_vectors.py
	python3 slice_vectors.py --slice-id $* --out $(BUILD)/vectors$*

$(BUILD)/lanes%/sim: $(SOURCES)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    -GLANES=$* --top-module bre_slice_tb -Mdir $(BUILD)/lanes$* -o sim $(SOURCES) >$(BUILD)/lanes$*.build.log

# Every lane count with every slice position at the planned zoom delay (T = 15),
# the shortest and longest allowed delays (T = 13 and 18), and one delay past the
# bound (T = 19), which the turnaround assertion must stop.
sims: $(foreach l,$(LANE_COUNTS),$(BUILD)/lanes$(l)/sim) $(foreach s,$(SLICE_IDS),$(BUILD)/vectors$(s)/expected.hex)
	@set -e; cd $(ROOT); for lanes in $(LANE_COUNTS); do \
	    for id in $(SLICE_IDS); do \
	        $(BUILD)/lanes$$lanes/sim +vectors=$(BUILD)/vectors$$id +slice=$$id +zoom_delay=10 >$(BUILD)/run_l$${lanes}_s$${id}.log 2>&1; \
	        grep -q "SLICE TEST PASS" $(BUILD)/run_l$${lanes}_s$${id}.log || { echo "lanes $$lanes slice $$id failed"; exit 1; }; \
	    done; \
	    for delay in 8 13; do \
	        $(BUILD)/lanes$$lanes/sim +vectors=$(BUILD)/vectors1 +slice=1 +zoom_delay=$$delay >$(BUILD)/run_l$${lanes}_d$${delay}.log 2>&1; \
	        grep -q "SLICE TEST PASS" $(BUILD)/run_l$${lanes}_d$${delay}.log || { echo "lanes $$lanes delay $$delay failed"; exit 1; }; \
	    done; \
	    if $(BUILD)/lanes$$lanes/sim +vectors=$(BUILD)/vectors1 +slice=1 +zoom_delay=14 >$(BUILD)/run_l$${lanes}_d14.log 2>&1; then \
	        echo "lanes $$lanes: a turnaround of 19 cycles was not caught"; exit 1; fi; \
	    grep -q "Assertion failed" $(BUILD)/run_l$${lanes}_d14.log || { echo "lanes $$lanes: delay 14 failed without the assertion"; exit 1; }; \
	    grep -h "period" $(BUILD)/run_l$${lanes}_s1.log | head -1 | sed "s/^/lanes $$lanes: /"; \
	done; echo "slice unit test passed"
