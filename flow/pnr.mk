LEVEL ?= bre_slice
THREADS ?= 4
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
OPENROAD ?= openroad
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
LEF_FILES += $(foreach p,$(PARTITIONS),build/$(p)/$(p).lef)
endif

LIB_GROUPS := AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120
SS_LIB_FILES := $(foreach vt,RVT LVT SLVT,\
                  $(foreach g,$(LIB_GROUPS),$(LIB_CACHE)/asap7sc7p5t_$(subst %,$(vt)_SS_nldm,$(g)).lib) \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
ifeq ($(LEVEL),bre_top)
SS_LIB_FILES += $(foreach p,$(PARTITIONS),build/$(p)/$(p)_ss.lib)
endif

$(LIB_CACHE)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(LIB_CACHE)
	gunzip -c $< > $@.tmp && mv $@.tmp $@

# FLOORPLAN SETTINGS
# Every partition has the same die height, so the strip keeps one height.
STRIP_HEIGHT := 133.92
UTILIZATION_bre_slice := 0.48
UTILIZATION_bre_search := 0.44
UTILIZATION_bre_top := 0

# Partitions route on M1 to M5 and present their supply on M5, the top
# routes to M7 and carries the mesh up to M9.
MAX_LAYER_bre_slice := M5
MAX_LAYER_bre_search := M5
MAX_LAYER_bre_top := M7

# STAGE ENVIRONMENT
export LEVEL THREADS PLATFORM_DIR BUILD_DIR STRIP_HEIGHT
export LEF_FILES SS_LIB_FILES
export UTILIZATION := $(UTILIZATION_$(LEVEL))
export MAX_LAYER := $(MAX_LAYER_$(LEVEL))
export SDC_FUNC := constraints/$(LEVEL)_func.sdc
export CHECKS_TCL := flow/checks.tcl
export QT_QPA_PLATFORM := offscreen

SDC_INPUTS := $(SDC_FUNC) $(wildcard constraints/bre_partition.sdc constraints/queries.tcl) $(CHECKS_TCL)
SETTINGS := $(LEVEL) $(STRIP_HEIGHT) $(UTILIZATION) $(MAX_LAYER) $(THREADS)

# A stage reruns when its script, its inputs or the settings change.
# usage: $(call run_stage,SCRIPT,OUTPUT,INPUTS)
run_stage = mkdir -p $(BUILD_DIR)/logs && \
  $(STAGE) $(BUILD_DIR)/$(1).key $(2) "$(SETTINGS)" flow/$(1).tcl $(3) -- \
    sh -c '$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/$(1).tcl \
      > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/$(1).log; exit 1; }'

# STAGES
$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/synth.v $(if $(filter bre_top,$(LEVEL)),top_views) FORCE
	$(call run_stage,scan,$@,$(BUILD_DIR)/synth.v $(filter build/%,$(LEF_FILES)))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/scan.odb FORCE
	$(call run_stage,floorplan,$@,$<)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb FORCE
	$(call run_stage,pdn,$@,$<)

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/pdn.odb $(SS_LIB_FILES) FORCE
	$(call run_stage,place,$@,$< $(SDC_INPUTS) $(filter build/%,$(SS_LIB_FILES)))

$(BUILD_DIR)/placed_timing.rpt: $(BUILD_DIR)/placed.odb FORCE
	$(call run_stage,report_placed,$@,$< $(SDC_INPUTS))

$(BUILD_DIR)/$(LEVEL).lef: $(BUILD_DIR)/placed.odb FORCE
	$(call run_stage,abstract,$@,$< $(SDC_INPUTS))

# The top reads the placed partitions' abstracts and SS timing views.
.PHONY: top_views
top_views:
	for level in $(PARTITIONS); do \
	  $(MAKE) --no-print-directory abstract LEVEL=$$level || exit 1; \
	done

.PHONY: scan floorplan pdn place report_placed abstract check_floorplan FORCE
scan: $(BUILD_DIR)/scan.odb
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/placed.odb
report_placed: $(BUILD_DIR)/placed_timing.rpt
abstract: $(BUILD_DIR)/$(LEVEL).lef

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
