# REVISION B DATABASE
# Revision B of a partition is built under build/revb/LEVEL: synthesis of the
# patched RTL copy, the functional ECO on the base's routed database, then the
# base's finish, GDS and view scripts on the patched database. The top's RTL
# is unchanged, so its revision B starts from the base's routed top on the
# partitions' revision-B views (TOP below).
#
#   make revb_final LEVEL=bre_slice
#
# The base's final.odb is an input of the first stage's key, never a make
# prerequisite, because its rule would bring every base stage up to date.
# The base is built with make final.
REVB_BUILD := build/revb/$(LEVEL)
BASE_DATABASE := build/$(LEVEL)/final.odb
ECO_CELL_LIMIT_bre_slice := 300
ECO_CELL_LIMIT_bre_search := 300
ECO_CELL_LIMIT_bre_top := 100

# Every stage script reads its folder from BUILD_DIR.
$(REVB_BUILD)/%: BUILD_DIR := $(REVB_BUILD)

# PATCHED RTL COPY
REVB_SOURCES := $(shell find rtl tb tests/bench designs -maxdepth 1 -type f -not -path 'designs/revb*' 2>/dev/null)

$(REVB_DIR)/copy.stamp: $(REVB_SOURCES) $(REVB_PATCHES) eco/revb_designs.py
	$(MAKE) --no-print-directory revb_rtl
	touch $@

# SYNTHESIS
REVB_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/revb/$(LEVEL).json)

$(REVB_BUILD)/synth.v: $(REVB_DIR)/copy.stamp $(SYNTH_LIB_FILES) FORCE
	mkdir -p $(REVB_BUILD)
	$(STAGE) $(REVB_BUILD)/synth.key $@ "$(LEVEL) $(PARAMS) $(ABC_DELAY)" $(ABC_SCRIPT) $(REVB_RTL_FILES) flow/synth.tcl flow/abc.script designs/revb/$(LEVEL).json -- \
	  env LEVEL=$(LEVEL) OUT_DIR=$(REVB_BUILD) KIT_DIR=$(LIB_CACHE) PLATFORM_DIR=$(PLATFORM_DIR) \
	    THREADS=$(THREADS) PARAMS="$(PARAMS)" ABC_DELAY="$(ABC_DELAY)" ABC_SCRIPT="$(ABC_SCRIPT)" RTL_FILES="$(REVB_RTL_FILES)" \
	    yosys -q -l $(REVB_BUILD)/synth.log -c flow/synth.tcl

# FUNCTIONAL ECO
$(REVB_BUILD)/eco_placed.odb: $(REVB_BUILD)/synth.v $(SS_LIB_FILES) $(FF_LIB_FILES) FORCE
	test $(LEVEL) != bre_top || { echo "revb: the top takes no functional ECO, since its RTL is unchanged"; exit 1; }
	mkdir -p $(REVB_BUILD)/logs
	$(STAGE) $(REVB_BUILD)/eco_placed.key $@ "$(SETTINGS) $(ECO_CELL_LIMIT_$(LEVEL))" eco/functional_eco.tcl eco/cone_patch.py \
	  $(BASE_DATABASE) $< flow/corners.tcl $(SDC_INPUTS) -- \
	  sh -c 'cp eco/functional_eco.tcl $(REVB_BUILD)/logs/functional_eco.tcl && \
	    ECO_BASE_DB=$(BASE_DATABASE) ECO_REVISION_NETLIST=$< ECO_CELL_LIMIT=$(ECO_CELL_LIMIT_$(LEVEL)) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(REVB_BUILD)/logs/functional_eco.tcl \
	    > $(REVB_BUILD)/logs/functional_eco.log 2>&1 || { tail -n 20 $(REVB_BUILD)/logs/functional_eco.log; exit 1; }'

# A routing session that ends with code 3 has named a cell whose nets the
# next session routes afresh (eco/eco_route.tcl).
$(REVB_BUILD)/eco.odb: $(REVB_BUILD)/eco_placed.odb FORCE
	$(STAGE) $(REVB_BUILD)/eco.key $@ "$(SETTINGS)" eco/eco_route.tcl $< -- \
	  sh -c 'cp eco/eco_route.tcl $(REVB_BUILD)/logs/eco_route.tcl && rm -f $(REVB_BUILD)/eco_unrouted.txt && \
	    for attempt in 1 2 3; do \
	      $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(REVB_BUILD)/logs/eco_route.tcl \
	        > $(REVB_BUILD)/logs/eco_route_$$attempt.log 2>&1; status=$$?; \
	      test $$status -eq 3 || break; \
	    done; \
	    test $$status -eq 0 || { tail -n 20 $(REVB_BUILD)/logs/eco_route_$$attempt.log; exit 1; }'

# TOP
# The top is timed on the partitions' revision-B views and merged with their
# revision-B layouts. Its database keeps the base's abstracts, so these must
# equal the revision-B ones.
ifeq ($(LEVEL),bre_top)
REVB_TOP_VIEWS := $(foreach p,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),build/revb/$(p)/$(p)_$(corner).lib) build/revb/$(p)/$(p).top.lef)
$(REVB_BUILD)/%: SS_LIB_FILES := $(call corner_libs,SS) $(foreach p,$(PARTITIONS),build/revb/$(p)/$(p)_slow.lib)
$(REVB_BUILD)/%: TT_LIB_FILES := $(call corner_libs,TT) $(foreach p,$(PARTITIONS),build/revb/$(p)/$(p)_typical.lib)
$(REVB_BUILD)/%: FF_LIB_FILES := $(call corner_libs,FF) $(foreach p,$(PARTITIONS),build/revb/$(p)/$(p)_fast.lib)
$(REVB_BUILD)/%: LEF_FILES := $(filter-out build/%,$(LEF_FILES)) $(foreach p,$(PARTITIONS),build/revb/$(p)/$(p).top.lef)
$(REVB_BUILD)/%: PARTITION_GDS := $(foreach p,$(PARTITIONS),build/revb/$(p)/final.gds)

.PHONY: revb_top_views
revb_top_views:
	for level in $(PARTITIONS); do \
	  $(MAKE) --no-print-directory revb_final LEVEL=$$level THREADS=$(PARTITION_THREADS) || exit 1; \
	done


# START
# The clock tree is frozen, so the hold stage's clock step and the ECO stage
# are left out: the base's routed top, with its M5 obstructions laid again,
# is touched up on the revision-B views and then goes through the hold
# stage's other steps, as the base does after its touchup.
$(REVB_BUILD)/start.odb: revb_top_views FORCE
	mkdir -p $(REVB_BUILD)/logs
	for level in $(PARTITIONS); do \
	  cmp -s build/$$level/$$level.top.lef build/revb/$$level/$$level.top.lef || \
	    { echo "revb: build/revb/$$level/$$level.top.lef differs from the base's abstract, which the top's database holds"; exit 1; }; \
	done
	cp eco/revb_top.tcl $(REVB_BUILD)/logs/revb_top.tcl
	$(STAGE) $(REVB_BUILD)/start.key $@ "$(SETTINGS)" eco/revb_top.tcl $(BASE_DATABASE) -- \
	  sh -c 'REVB_TOP_STEP=start ECO_BASE_DB=$(BASE_DATABASE) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(REVB_BUILD)/logs/revb_top.tcl \
	    > $(REVB_BUILD)/logs/revb_start.log 2>&1 || { tail -n 20 $(REVB_BUILD)/logs/revb_start.log; exit 1; }'
REVB_TOUCHUP_INPUT := start.odb

# CELL COUNT
# Touchup and hold repair together must stay within the top's ECO limit,
# which finish waits for.
$(REVB_BUILD)/eco_cells.rpt: $(REVB_BUILD)/hold.odb FORCE
	cp eco/revb_top.tcl $(REVB_BUILD)/logs/revb_top.tcl
	$(STAGE) $(REVB_BUILD)/eco_cells.key $@ "$(SETTINGS) $(ECO_CELL_LIMIT_$(LEVEL))" eco/revb_top.tcl $< $(BASE_DATABASE) -- \
	  sh -c 'REVB_TOP_STEP=count ECO_BASE_DB=$(BASE_DATABASE) ECO_CELL_LIMIT=$(ECO_CELL_LIMIT_$(LEVEL)) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(REVB_BUILD)/logs/revb_top.tcl \
	    > $(REVB_BUILD)/logs/eco_cells.log 2>&1 || { tail -n 20 $(REVB_BUILD)/logs/eco_cells.log; exit 1; }'

$(REVB_BUILD)/final.odb: $(REVB_BUILD)/eco_cells.rpt

revb_final: revb_synth
endif

# FINISH, GDS AND VIEWS
# REVB_TOP_VIEWS and PARTITION_GDS are empty in a partition, which touches
# up its ECO stage's database.
# The touchup keeps the base's placement at every level: it sizes a cell only
# where the next size fits in place (TOUCHUP_FROZEN in flow/touchup.tcl).
REVB_TOUCHUP_INPUT ?= eco.odb
$(REVB_BUILD)/touchup.odb: export TOUCHUP_FROZEN := 1
$(REVB_BUILD)/touchup.odb: $(REVB_BUILD)/$(REVB_TOUCHUP_INPUT) FORCE
	$(call touchup_stage,$@,$< flow/corners.tcl flow/kept_routing.tcl flow/groups.tcl $(SDC_INPUTS) $(REVB_TOP_VIEWS))

# HOLD
# Every level of revision B goes through the hold stage's one-corner
# steps, as the base does (flow/pnr.mk). At the top, the revision-B views
# can differ from the base's at the ports (the search's
# margin register gains an enable, and each partition's ECO routing and
# touchup can move its port paths), so hold is read again in one-corner
# sessions per mode and repaired with delay cells as in the base. Every
# endpoint under the stage's 10 ps margin gets a cell, which counts against
# the limit.
$(REVB_BUILD)/hold.odb: $(REVB_BUILD)/touchup.odb $(call corner_libs,SS) $(call corner_libs,FF) $(HOLD_SEQ_LIBS) FORCE
	$(STAGE) $(REVB_BUILD)/hold.key $@ "$(SETTINGS)" $(HOLD_STAGE_INPUTS) $< $(REVB_TOP_VIEWS) -- \
	  sh -c 'rm -f $(REVB_BUILD)/hold_misses_*.txt && \
	    $(call hold_sessions,$(REVB_BUILD),touchup.odb,step func && step shift && step repair && route hold)'

$(REVB_BUILD)/final.odb: $(REVB_BUILD)/$(FINISH_INPUT) FORCE
	$(call run_stage,finish,$@,$< flow/corners.tcl $(SDC_INPUTS) $(REVB_TOP_VIEWS))

$(REVB_BUILD)/final.gds: $(REVB_BUILD)/final.odb FORCE
	$(STAGE) $(REVB_BUILD)/gds.key $@ "$(SETTINGS)" flow/gds.py $(REVB_BUILD)/final.def $(PARTITION_GDS) -- \
	  sh -c 'PARTITION_GDS="$(PARTITION_GDS)" klayout -zz -r flow/gds.py > $(REVB_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(REVB_BUILD)/logs/gds.log; exit 1; }'

$(foreach corner,$(VIEW_CORNERS),$(REVB_BUILD)/$(LEVEL)_$(corner).lib): $(REVB_BUILD)/$(LEVEL)_%.lib: $(REVB_BUILD)/final.odb $(call corner_libs,TT) FORCE
	$(STAGE) $(REVB_BUILD)/views_$*.key $@ "$(SETTINGS) $*" flow/views.tcl $< flow/corners.tcl $(SDC_INPUTS) $(REVB_TOP_VIEWS) -- \
	  sh -c 'cp flow/views.tcl $(REVB_BUILD)/logs/views_$*.tcl && \
	    VIEW_CORNER=$* $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(REVB_BUILD)/logs/views_$*.tcl \
	    > $(REVB_BUILD)/logs/views_$*.log 2>&1 || { tail -n 20 $(REVB_BUILD)/logs/views_$*.log; exit 1; }'

.PHONY: revb_synth revb_patch revb_eco revb_finish revb_gds revb_views revb_final
revb_synth: $(REVB_BUILD)/synth.v
revb_patch: $(REVB_BUILD)/eco_placed.odb
revb_eco: $(REVB_BUILD)/eco.odb
revb_finish: $(REVB_BUILD)/final.odb
revb_gds: $(REVB_BUILD)/final.gds
revb_views: $(foreach corner,$(VIEW_CORNERS),$(REVB_BUILD)/$(LEVEL)_$(corner).lib)
revb_final: revb_gds revb_views
