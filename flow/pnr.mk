LEVEL ?= bre_slice
THREADS ?= 4
# The partitions that a top build brings up to date keep their own thread
# count, since it is part of every stage's key.
PARTITION_THREADS ?= $(THREADS)
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
# OpenROAD runs with address randomization off: the tree builder orders
# its sink clusters by address, and two runs of one slice's tree stage from
# the same placement differed (release_r3) until it ran on one thread in a
# process without randomization (flow/cts.tcl).
OPENROAD ?= setarch $(shell uname -m) -R openroad
STAGE ?= bash flow/stage.sh

BUILD_DIR := build/$(LEVEL)
LIB_CACHE := build/lib
PARTITIONS := bre_slice bre_search

# PLATFORM VIEWS
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/fakeram_256x128.lef
ifeq ($(LEVEL),bre_top)
LEF_FILES += $(foreach p,$(PARTITIONS),build/$(p)/$(p).top.lef)
endif

LIB_GROUPS := AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120

# One list per corner: slow (SS), typical (TT) and fast (FF). The SRAM has a
# typical view only, which every corner reads with a wider derate.
corner_libs = $(foreach vt,RVT LVT SLVT,\
                $(foreach g,$(LIB_GROUPS),$(LIB_CACHE)/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(g)).lib) \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
              $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
SS_LIB_FILES := $(call corner_libs,SS)
FF_LIB_FILES := $(call corner_libs,FF)
TT_LIB_FILES := $(call corner_libs,TT)

# The top reads the routed partitions' views of each corner.
ifeq ($(LEVEL),bre_top)
SS_LIB_FILES += $(foreach p,$(PARTITIONS),build/$(p)/$(p)_slow.lib)
FF_LIB_FILES += $(foreach p,$(PARTITIONS),build/$(p)/$(p)_fast.lib)
TT_LIB_FILES += $(foreach p,$(PARTITIONS),build/$(p)/$(p)_typical.lib)
endif

# FLOORPLAN SETTINGS
# Every partition has the same die height, derived from both partitions'
# areas after scan so that the strip comes out 6:1 (flow/strip.py).
UTILIZATION_bre_slice := 0.48
UTILIZATION_bre_search := 0.44
UTILIZATION_bre_top := 0
STRIP_FILE := build/strip.tcl
export UTILIZATION_bre_slice UTILIZATION_bre_search STRIP_FILE

# Partitions route on M1 to M5 and present their supply on M5, the top
# routes to M7 and carries the mesh up to M9.
MAX_LAYER_bre_slice := M5
MAX_LAYER_bre_search := M5
MAX_LAYER_bre_top := M7

# STAGE ENVIRONMENT
export LEVEL THREADS PLATFORM_DIR BUILD_DIR
export LEF_FILES SS_LIB_FILES FF_LIB_FILES TT_LIB_FILES
export UTILIZATION := $(UTILIZATION_$(LEVEL))
export MAX_LAYER := $(MAX_LAYER_$(LEVEL))
export SDC_FUNC := constraints/$(LEVEL)_func.sdc
export SDC_SHIFT := constraints/$(LEVEL)_shift.sdc
export CHECKS_TCL := flow/checks.tcl
export QT_QPA_PLATFORM := offscreen

# A partition's SDC reads its port budgets from the sign-off configuration.
SDC_INPUTS := $(SDC_FUNC) $(SDC_SHIFT) $(wildcard constraints/bre_partition.sdc constraints/queries.tcl) $(CHECKS_TCL) \
  $(if $(filter bre_top,$(LEVEL)),,signoff/$(LEVEL).toml)
SETTINGS := $(LEVEL) $(UTILIZATION) $(MAX_LAYER) $(THREADS)

# A stage reruns when its script, its inputs or the settings change.
# usage: $(call run_stage,SCRIPT,OUTPUT,INPUTS)
# OpenROAD reads its script as it runs, so it runs a copy: the script in
# flow/ can then be edited while a stage is under way.
run_stage = mkdir -p $(BUILD_DIR)/logs && \
  $(STAGE) $(BUILD_DIR)/$(1).key $(2) "$(SETTINGS)" flow/$(1).tcl $(3) -- \
    sh -c 'cp flow/$(1).tcl $(BUILD_DIR)/logs/$(1).tcl && \
      $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(BUILD_DIR)/logs/$(1).tcl \
      > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/$(1).log; exit 1; }'

# STAGES
$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/synth.v $(if $(filter bre_top,$(LEVEL)),top_views) FORCE
	$(call run_stage,scan,$@,$(BUILD_DIR)/synth.v $(filter build/%,$(LEF_FILES)))

# Both partitions' scan stages come first, since the strip's height follows
# from both areas.
$(STRIP_FILE): FORCE
	for level in $(PARTITIONS); do \
	  $(MAKE) --no-print-directory scan LEVEL=$$level BUILD_DIR=build/$$level THREADS=$(PARTITION_THREADS) || exit 1; \
	done
	$(STAGE) build/strip.key $@ "$(UTILIZATION_bre_slice) $(UTILIZATION_bre_search)" flow/strip.py \
	  $(foreach p,$(PARTITIONS),build/$(p)/area.txt) -- python3 flow/strip.py $@

.PHONY: strip
strip: $(STRIP_FILE)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/scan.odb $(STRIP_FILE) FORCE
	$(call run_stage,floorplan,$@,$< $(STRIP_FILE) $(if $(filter bre_top,$(LEVEL)),$(STRIP_FILE:.tcl=_top.tcl)))

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb FORCE
	$(call run_stage,pdn,$@,$<)

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/pdn.odb $(SS_LIB_FILES) FORCE
	$(call run_stage,place,$@,$< flow/groups.tcl $(SDC_INPUTS) $(filter build/%,$(SS_LIB_FILES)))

$(BUILD_DIR)/placed_timing.rpt: $(BUILD_DIR)/placed.odb FORCE
	$(call run_stage,report_placed,$@,$< $(SDC_INPUTS))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/placed.odb $(FF_LIB_FILES) FORCE
	$(call run_stage,cts,$@,$< flow/corners.tcl flow/groups.tcl $(SDC_INPUTS) $(filter build/%,$(SS_LIB_FILES) $(FF_LIB_FILES)))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/cts.odb FORCE
	$(call run_stage,route,$@,$< flow/corners.tcl $(SDC_INPUTS))

# The top's hold stage runs in one-corner sessions (flow/hold.tcl), and its
# The touchup routes its changed nets in its own session. A session that
# ends with code 3 has named a cell without a pin access point (DRT-1231),
# and eco/eco_route.tcl routes the touchup's placed database again in a new
# session, with that cell's nets unrouted.
# The touchup reads the recipe's first prerequisite (TOUCHUP_INPUT), which is
# set here and not exported, since a target-specific export reaches the
# partitions' sub-makes under the top's revision B.
# usage: $(call touchup_stage,OUTPUT,INPUTS) with the input database first
touchup_stage = mkdir -p $(BUILD_DIR)/logs && \
  $(STAGE) $(BUILD_DIR)/touchup.key $(1) "$(SETTINGS)" flow/touchup.tcl eco/eco_route.tcl $(2) -- \
    sh -c 'cp flow/touchup.tcl $(BUILD_DIR)/logs/touchup.tcl && cp eco/eco_route.tcl $(BUILD_DIR)/logs/touchup_route.tcl && \
      rm -f $(BUILD_DIR)/touchup_unrouted.txt && log=$(BUILD_DIR)/logs/touchup.log && \
      TOUCHUP_INPUT=$(notdir $<) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(BUILD_DIR)/logs/touchup.tcl > $$log 2>&1; status=$$?; \
      for attempt in 2 3; do \
        test $$status -eq 3 || break; \
        log=$(BUILD_DIR)/logs/touchup_route_$$attempt.log; \
        ROUTE_NAME=touchup $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(BUILD_DIR)/logs/touchup_route.tcl > $$log 2>&1; status=$$?; \
      done; \
      test $$status -eq 0 || { tail -n 20 $$log; exit 1; }'

# routing sessions keep every unchanged net's wire; a session that ends with
# code 3 has named a cell whose nets the next one routes afresh
# (eco/eco_route.tcl).
# usage: $(call hold_sessions,BUILD,INPUT,COMMANDS) in a recipe's sh -c '...'
# Its sessions read the kit's sequential libraries as sign-off does, with
# the clock gates' falling output arc unconditioned (flow/hold_lib.py).
export HOLD_LIB_DIR := $(LIB_CACHE)/hold
HOLD_SEQ_LIBS := $(foreach corner,SS FF,$(foreach vt,RVT LVT SLVT,$(HOLD_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(HOLD_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/hold_lib.py
	@mkdir -p $(HOLD_LIB_DIR)
	python3 flow/hold_lib.py $< $@
HOLD_STAGE_INPUTS := flow/hold.tcl flow/hold_lib.py eco/eco_route.tcl flow/corners.tcl flow/kept_routing.tcl flow/groups.tcl $(SDC_INPUTS) $(HOLD_SEQ_LIBS)
hold_sessions = mkdir -p $(1)/logs && cp flow/hold.tcl $(1)/logs/hold.tcl && cp eco/eco_route.tcl $(1)/logs/hold_route.tcl && \
  route() { \
    rm -f $(1)/$${1}_unrouted.txt; \
    for attempt in 1 2 3; do \
      ROUTE_NAME=$$1 $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(1)/logs/hold_route.tcl \
        > $(1)/logs/$${1}_route_$$attempt.log 2>&1; status=$$?; \
      test $$status -eq 3 || break; \
    done; \
    test $$status -eq 0 || { tail -n 20 $(1)/logs/$${1}_route_$$attempt.log; exit 1; }; \
  }; \
  step() { \
    log=$(1)/logs/hold_$$1$${HOLD_CLOCK_PASS:+_$$HOLD_CLOCK_PASS}.log; \
    HOLD_STEP=$$1 HOLD_INPUT=$${2:-$(2)} $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(1)/logs/hold.tcl \
      > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
  }; \
  $(3)

# The ECO stage repairs on the extracted wires of the routed database and
# routes it again.
# At the top, the hold stage's clock step first sets the port registers'
# clocks on the routed extraction, and the ECO stage keeps the unchanged
# nets' wires and leaves the rest to a routing session of its own.
ECO_INPUTS := flow/corners.tcl flow/groups.tcl flow/kept_routing.tcl $(SDC_INPUTS)
ifeq ($(LEVEL),bre_top)
$(BUILD_DIR)/hold_clock.odb: $(BUILD_DIR)/route.odb $(HOLD_SEQ_LIBS) FORCE
	$(STAGE) $(BUILD_DIR)/hold_clock.key $@ "$(SETTINGS)" $(HOLD_STAGE_INPUTS) $< -- \
	  sh -c '$(call hold_sessions,$(BUILD_DIR),route.odb,step clock && route hold_clock)'

export ECO_INPUT := hold_clock.odb
$(BUILD_DIR)/eco_placed.odb: $(BUILD_DIR)/hold_clock.odb FORCE
	$(call run_stage,eco,$@,$< $(ECO_INPUTS))

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco_placed.odb FORCE
	$(STAGE) $(BUILD_DIR)/eco_route.key $@ "$(SETTINGS)" eco/eco_route.tcl $< -- \
	  sh -c 'cp eco/eco_route.tcl $(BUILD_DIR)/logs/eco_route.tcl && rm -f $(BUILD_DIR)/eco_unrouted.txt && \
	    for attempt in 1 2 3; do \
	      $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(BUILD_DIR)/logs/eco_route.tcl \
	        > $(BUILD_DIR)/logs/eco_route_$$attempt.log 2>&1; status=$$?; \
	      test $$status -eq 3 || break; \
	    done; \
	    test $$status -eq 0 || { tail -n 20 $(BUILD_DIR)/logs/eco_route_$$attempt.log; exit 1; }'
else
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb FORCE
	$(call run_stage,eco,$@,$< $(ECO_INPUTS))
endif

# The ECO stage routes the whole block again after its repair, which moved
# slack by up to 22 ps and left a few pins over the slew limit in route_r5.
# The touchup stage sizes drivers on those last misses and routes only the
# nets that it changed.
$(BUILD_DIR)/touchup.odb: $(BUILD_DIR)/eco.odb FORCE
	$(call touchup_stage,$@,$< flow/corners.tcl flow/kept_routing.tcl flow/groups.tcl $(SDC_INPUTS))

# The two-corner sessions give the top's divided clock the slow corner's
# latency up to its divider at the fast corner too, and they read the
# function mode only. The hold stage then reads one corner at a time in each
# mode, as sign-off does: its clock step adds step buffers ahead of port
# register groups that the ECO stage and touchup left early, and its repair
# puts delay cells on what the touchup left.
# The partitions take the same stage. Their sessions with both corners
# loaded count the port budgets from the register nearest the mean at both
# corners at once, where sign-off takes the one nearest the fast corner's
# mean alone: in release_r4 the search's flow read +14.4 ps of hold and
# sign-off -16.5 ps at FF (scan_in[4] to part_error's SI, 71 endpoints).
# Its port registers also spread 48.6 ps at sign-off (input_re[48] early),
# after the tree stage had balanced them on global-route estimates.
$(BUILD_DIR)/hold.odb: $(BUILD_DIR)/touchup.odb $(HOLD_SEQ_LIBS) FORCE
	$(STAGE) $(BUILD_DIR)/hold.key $@ "$(SETTINGS)" $(HOLD_STAGE_INPUTS) $< -- \
	  sh -c 'rm -f $(BUILD_DIR)/hold_misses_*.txt && \
	    $(call hold_sessions,$(BUILD_DIR),hold_final_clock.odb,HOLD_CLOCK_PASS=final step clock touchup.odb && route hold_final_clock && step func && step shift && step repair && route hold)'
export FINISH_INPUT := hold.odb

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/$(FINISH_INPUT) FORCE
	$(call run_stage,finish,$@,$< flow/corners.tcl $(SDC_INPUTS))

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb FORCE
	$(STAGE) $(BUILD_DIR)/gds.key $@ "$(SETTINGS)" flow/gds.py $(BUILD_DIR)/final.def $(PARTITION_GDS) -- \
	  sh -c 'PARTITION_GDS="$(PARTITION_GDS)" klayout -zz -r flow/gds.py > $(BUILD_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/gds.log; exit 1; }'

# Each corner's view is written in a session of its own.
VIEW_CORNERS := slow typical fast
$(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(LEVEL)_$(corner).lib): $(BUILD_DIR)/$(LEVEL)_%.lib: $(BUILD_DIR)/final.odb $(TT_LIB_FILES) FORCE
	mkdir -p $(BUILD_DIR)/logs
	$(STAGE) $(BUILD_DIR)/views_$*.key $@ "$(SETTINGS) $*" flow/views.tcl $< flow/corners.tcl $(SDC_INPUTS) -- \
	  sh -c 'cp flow/views.tcl $(BUILD_DIR)/logs/views_$*.tcl && \
	    VIEW_CORNER=$* $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(BUILD_DIR)/logs/views_$*.tcl \
	    > $(BUILD_DIR)/logs/views_$*.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/views_$*.log; exit 1; }'

# The top reads the routed partitions' views, layouts and abstracts.
PARTITION_GDS := $(if $(filter bre_top,$(LEVEL)),$(foreach p,$(PARTITIONS),build/$(p)/final.gds))

.PHONY: top_views
top_views:
	for level in $(PARTITIONS); do \
	  $(MAKE) --no-print-directory final LEVEL=$$level BUILD_DIR=build/$$level THREADS=$(PARTITION_THREADS) || exit 1; \
	done

.PHONY: scan floorplan pdn place report_placed cts route hold_clock eco touchup hold finish gds views final check_floorplan FORCE
scan: $(BUILD_DIR)/scan.odb
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/placed.odb
report_placed: $(BUILD_DIR)/placed_timing.rpt
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
hold_clock: $(BUILD_DIR)/hold_clock.odb
eco: $(BUILD_DIR)/eco.odb
touchup: $(BUILD_DIR)/touchup.odb
hold: $(BUILD_DIR)/hold.odb
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(LEVEL)_$(corner).lib)
final: gds views

# A script of one's own (a trial or a report) with the stages' environment:
# make tcl LEVEL=... SCRIPT=path
.PHONY: tcl
tcl:
	test -n "$(SCRIPT)"
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(SCRIPT)

check_floorplan: $(BUILD_DIR)/placed.odb
	$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

FORCE:

# RUN PICTURES
# A 32-colour palette keeps each picture small enough to commit.
.PHONY: pictures
pictures: $(BUILD_DIR)/placed_timing.rpt
	test -n "$(RUN)"
	mkdir -p runs/$(RUN)
	convert $(BUILD_DIR)/place_$(LEVEL).png -resize '1600x>' -colors 32 runs/$(RUN)/place_$(LEVEL).png
	convert $(BUILD_DIR)/congestion_$(LEVEL).png -resize '1600x>' -colors 32 runs/$(RUN)/congestion_$(LEVEL).png
