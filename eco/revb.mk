# REVISION B DATABASE
# Revision B of a partition is built under build/revb/LEVEL: synthesis of the
# patched RTL copy, the functional ECO on the base's routed database, then the
# base's finish, GDS and view scripts on the patched database.
#
#   make revb_final LEVEL=bre_slice
#
# The base's final.odb is an input of the ECO stage's key, never a make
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
# The top's revision B must read the partitions' revision-B views, which the
# top's stage settings do not give it yet.
$(REVB_BUILD)/eco_placed.odb: $(REVB_BUILD)/synth.v $(SS_LIB_FILES) $(FF_LIB_FILES) FORCE
	test $(LEVEL) != bre_top || { echo "revb: no revision-B build of bre_top"; exit 1; }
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

# FINISH, GDS AND VIEWS
$(REVB_BUILD)/touchup.odb: $(REVB_BUILD)/eco.odb FORCE
	$(call run_stage,touchup,$@,$< flow/corners.tcl flow/kept_routing.tcl flow/groups.tcl $(SDC_INPUTS))

$(REVB_BUILD)/final.odb: $(REVB_BUILD)/touchup.odb FORCE
	$(call run_stage,finish,$@,$< flow/corners.tcl $(SDC_INPUTS))

$(REVB_BUILD)/final.gds: $(REVB_BUILD)/final.odb FORCE
	$(STAGE) $(REVB_BUILD)/gds.key $@ "$(SETTINGS)" flow/gds.py $(REVB_BUILD)/final.def -- \
	  sh -c 'klayout -zz -r flow/gds.py > $(REVB_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(REVB_BUILD)/logs/gds.log; exit 1; }'

$(foreach corner,$(VIEW_CORNERS),$(REVB_BUILD)/$(LEVEL)_$(corner).lib): $(REVB_BUILD)/$(LEVEL)_%.lib: $(REVB_BUILD)/final.odb $(TT_LIB_FILES) FORCE
	$(STAGE) $(REVB_BUILD)/views_$*.key $@ "$(SETTINGS) $*" flow/views.tcl $< flow/corners.tcl $(SDC_INPUTS) -- \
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
