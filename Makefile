LEVEL ?= bre_slice
LEVELS := bre_slice bre_search bre_top
THREADS ?= 4
PARAMS ?=
ABC_DELAY ?=
ABC_SCRIPT ?=
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_CACHE := build/lib
BUILD_DIR := build/$(LEVEL)
STAGE := bash flow/stage.sh

export TMPDIR := /tmp

.DEFAULT_GOAL := synth

-include flow/pnr.mk
include eco/eco.mk
include flow/handoff.mk

# KIT LIBERTY
SYNTH_LIB_FILES := $(foreach vt,LVT RVT,\
  $(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,\
    $(LIB_CACHE)/asap7sc7p5t_$(group).lib))

$(LIB_CACHE)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(LIB_CACHE)
	gunzip -c $< > $@.$$$$.tmp && mv $@.$$$$.tmp $@

# SYNTHESIS
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(LEVEL).json)

.PHONY: synth FORCE
synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.v: FORCE $(SYNTH_LIB_FILES)
	@mkdir -p $(BUILD_DIR)
	$(STAGE) $(BUILD_DIR)/synth.key $@ "$(LEVEL) $(PARAMS) $(ABC_DELAY)" $(ABC_SCRIPT) $(RTL_FILES) flow/synth.tcl flow/abc.script designs/$(LEVEL).json -- \
	  env LEVEL=$(LEVEL) OUT_DIR=$(BUILD_DIR) KIT_DIR=$(LIB_CACHE) PLATFORM_DIR=$(PLATFORM_DIR) \
	    THREADS=$(THREADS) PARAMS="$(PARAMS)" ABC_DELAY="$(ABC_DELAY)" ABC_SCRIPT="$(ABC_SCRIPT)" RTL_FILES="$(RTL_FILES)" \
	    yosys -q -l $(BUILD_DIR)/synth.log -c flow/synth.tcl

FORCE:

# SIGN-OFF
.PHONY: early ci signoff

early:
	$(MAKE) synth LEVEL=bre_search
	$(MAKE) synth LEVEL=bre_top
	$(MAKE) place LEVEL=bre_slice
	signoff run signoff/bre_slice.toml --early build/bre_slice/placed.odb -j $(THREADS)
	signoff run signoff/bre_search.toml --early build/bre_search/synth.v -j $(THREADS)
	signoff run signoff/bre_top.toml --early build/bre_top/synth.v -j $(THREADS)

# The three function runs go side by side, each on its own threads.
ci:
	mkdir -p build; pids=""; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out build/signoff-ci/$$level > build/signoff-ci-$$level.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do tail -n 25 build/signoff-ci-$$level.log; done; \
	exit $$status
	python3 -m pytest -q tests/
	$(MAKE) early
	$(MAKE) check_floorplan LEVEL=bre_slice
	python3 scripts/check_flag_path.py build/bre_search/synth.v
	scripts/turnaround.sh
	scripts/fourstate.sh

# Partitions first, since the top reads their views and their own runs, and
# the base before revision B, which starts from the base's databases. A build
# that fails stops the target, so no run judges an old database. The command
# runs on both revisions of every level before the own checks, and any
# failure fails the target at the end. The revision-B runs are named
# LEVEL-revb, so their folders under build/signoff stay apart from the base's.
# The recorded runs built the partitions at 4 threads and the top at 8, and
# a stage's key holds its thread count.
#
# Levels that do not depend on each other are built and signed off side by
# side, so that the whole target fits about six hours on 15 cores: both
# partitions' synthesis, then their layouts; then the top (8 threads) while
# revision B's partitions are built and all four partition runs of the
# sign-off command are made (3 cores each); then revision B's top while the
# base top is signed off; then revision B's top is signed off. Each job
# writes build/logs/signoff_NAME.log, and a failed job fails the target once
# the jobs beside it have ended. The recipe calls $(MAKE), so make -n runs
# it too: don't.
SIGNOFF_LOG := build/logs/signoff
define background
( $(2) ) > $(SIGNOFF_LOG)_$(1).log 2>&1 & pids="$$pids $$!:$(1)"
endef
define wait_all
for job in $$pids; do \
  wait $${job%%:*} || { status=1; echo "signoff: job $${job#*:} failed, see $(SIGNOFF_LOG)_$${job#*:}.log"; \
                        tail -n 20 $(SIGNOFF_LOG)_$${job#*:}.log; }; \
done; pids=""
endef
signoff:
	mkdir -p build/logs
	status=0; pids=""; \
	$(call background,synth_slice,$(MAKE) synth LEVEL=bre_slice THREADS=4); \
	$(call background,synth_search,$(MAKE) synth LEVEL=bre_search THREADS=4); \
	$(call wait_all); test $$status -eq 0 || exit 1; \
	$(MAKE) strip PARTITION_THREADS=4 > $(SIGNOFF_LOG)_strip.log 2>&1 || { tail -n 20 $(SIGNOFF_LOG)_strip.log; exit 1; }; \
	$(call background,bre_slice,$(MAKE) final LEVEL=bre_slice THREADS=4); \
	$(call background,bre_search,$(MAKE) final LEVEL=bre_search THREADS=4); \
	$(call wait_all); test $$status -eq 0 || exit 1; \
	$(call background,bre_top,$(MAKE) final LEVEL=bre_top THREADS=8 PARTITION_THREADS=4); \
	$(call background,revb_partitions,$(MAKE) revb_rtl && \
	  $(MAKE) revb_final LEVEL=bre_slice THREADS=4 && $(MAKE) revb_final LEVEL=bre_search THREADS=4 && \
	  { s=0; signoff run signoff/revb/bre_slice.toml -j 3 || s=1; \
	    signoff run signoff/revb/bre_search.toml -j 3 || s=1; exit $$s; }); \
	$(call background,partitions_signoff,s=0; signoff run signoff/bre_slice.toml -j 3 || s=1; \
	  signoff run signoff/bre_search.toml -j 3 || s=1; exit $$s); \
	$(call wait_all); \
	$(call background,bre_top_signoff,signoff run signoff/bre_top.toml -j 4); \
	$(call background,revb_top,$(MAKE) revb_final LEVEL=bre_top THREADS=8 PARTITION_THREADS=4); \
	$(call wait_all); \
	signoff run signoff/revb/bre_top.toml -j 8 > $(SIGNOFF_LOG)_revb_top_signoff.log 2>&1 || \
	  { status=1; tail -n 20 $(SIGNOFF_LOG)_revb_top_signoff.log; }; \
	$(MAKE) own_checks || status=1; \
	exit $$status

# OWN CHECKS
.PHONY: own_checks turnaround fourstate scan_shift scan_shift_revb flat_timing flat_timing_revb targets
own_checks:
	status=0; \
	for check in turnaround fourstate scan_shift scan_shift_revb flat_timing flat_timing_revb targets; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

turnaround:
	scripts/turnaround.sh

fourstate:
	scripts/fourstate.sh

scan_shift:
	scripts/scan_shift.sh

# Revision B's chains, on its final netlists at every level.
scan_shift_revb:
	scripts/scan_shift.sh $(foreach level,$(LEVELS),$(level)=build/revb/$(level)/final.v)

# Both read the full sign-off runs of all three levels under build/signoff.
flat_timing:
	sta -no_init -no_splash -exit scripts/flat_timing.tcl

# Revision B: its three sign-off runs (LEVEL-revb), into build/flat_revb.
REVB_SIGNOFF = build/signoff/$(1)-revb
flat_timing_revb:
	FLAT_OUT_DIR=build/flat_revb \
	FLAT_TOP_NETLIST=$(call REVB_SIGNOFF,bre_top)/layout/final.v FLAT_TOP_SPEF=$(call REVB_SIGNOFF,bre_top)/parasitics/CORNER.spef \
	FLAT_SLICE_NETLIST=$(call REVB_SIGNOFF,bre_slice)/layout/final.v FLAT_SLICE_SPEF=$(call REVB_SIGNOFF,bre_slice)/parasitics/CORNER.spef \
	FLAT_SEARCH_NETLIST=$(call REVB_SIGNOFF,bre_search)/layout/final.v FLAT_SEARCH_SPEF=$(call REVB_SIGNOFF,bre_search)/parasitics/CORNER.spef \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl

targets:
	python3 scripts/targets.py

-include eco/revb.mk
