# ---------------------------------------------------------------
# stages.mk
# Flow stages of one level with content stamps
# ---------------------------------------------------------------

include flow/$(LEVEL).mk

OUT      := $(BUILD_DIR)/$(DESIGN)
LOGS     := $(OUT)/logs
STAMPS   := $(OUT)/stamps
OPENROAD_RUN = $(OPENROAD) -no_init -threads $(THREADS) -exit

COMMON_VARS  := DESIGN SDC MACROS MIN_LAYER MAX_LAYER
COMMON_TCL   := flow/platform.tcl flow/checks.tcl

# The flow times functional clocks with the scan controls left free.
FLOW_SDC_MODE := flow
export LEVEL BUILD_DIR RTL_FILES FLOW_SDC_MODE
export $(COMMON_VARS) $(filter SYNTH_% FLOORPLAN_% PDN_% PLACE_%,$(.VARIABLES))

# Stamps change only when the content of a stage's inputs or the values of
# its settings change, so a stage reruns for content, never for dates.
define stamp
	@mkdir -p $(STAMPS)
	@{ $(foreach name,$(COMMON_VARS) $(sort $(filter $(1)_%,$(.VARIABLES))),echo '$(name)=$($(name))';) \
	   sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(DESIGN): $(notdir $@) changed"; fi
endef

.PHONY: synth floorplan pdn global_place place image abstract settings FORCE
synth:        $(OUT)/1_synth.v
floorplan:    $(OUT)/2_floorplan.odb
pdn:          $(OUT)/3_pdn.odb
global_place: $(OUT)/4_global_place.odb
place:        $(OUT)/5_place.odb
image:        $(OUT)/reports/place.png
abstract:     $(OUT)/abstract/$(DESIGN).lef

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
$(STAMPS)/synth: FORCE flow/synth.tcl flow/platform.tcl $(RTL_FILES)
	$(call stamp,SYNTH)

$(OUT)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }

# ---------------------------------------------------------------
# Floorplan, grid and placement
# ---------------------------------------------------------------
$(STAMPS)/floorplan: FORCE flow/floorplan.tcl flow/floorplan_$(DESIGN).tcl flow/outline.tcl \
		$(COMMON_TCL) $(SDC) $(OUT)/1_synth.v $(BLOCK_VIEWS)
	$(call stamp,FLOORPLAN)

$(STAMPS)/pdn: FORCE flow/pdn.tcl $(COMMON_TCL) $(SDC) $(OUT)/2_floorplan.odb
	$(call stamp,PDN)

$(STAMPS)/global_place: FORCE flow/global_place.tcl flow/scan.tcl $(COMMON_TCL) $(SDC) $(OUT)/3_pdn.odb
	$(call stamp,PLACE)

$(STAMPS)/place: FORCE flow/place.tcl flow/reports.tcl $(COMMON_TCL) $(SDC) $(OUT)/4_global_place.odb
	$(call stamp,PLACE)

$(OUT)/2_floorplan.odb:    $(STAMPS)/floorplan
$(OUT)/3_pdn.odb:          $(STAMPS)/pdn
$(OUT)/4_global_place.odb: $(STAMPS)/global_place
$(OUT)/5_place.odb:        $(STAMPS)/place

$(OUT)/2_floorplan.odb $(OUT)/3_pdn.odb $(OUT)/4_global_place.odb $(OUT)/5_place.odb:
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) flow/$(notdir $<).tcl > $(LOGS)/$(notdir $<).log 2>&1 \
		|| { tail -20 $(LOGS)/$(notdir $<).log; exit 1; }

# ---------------------------------------------------------------
# Pictures and abstract
# ---------------------------------------------------------------
$(STAMPS)/image: FORCE flow/image.tcl flow/image.py $(OUT)/5_place.odb
	$(call stamp,IMAGE)

$(OUT)/reports/place.png: $(STAMPS)/image
	$(OPENROAD_RUN) flow/image.tcl > $(LOGS)/image.log 2>&1
	$(KLAYOUT) -zz -r flow/image.py > $(LOGS)/image_klayout.log 2>&1

$(STAMPS)/abstract: FORCE flow/abstract.tcl $(COMMON_TCL) $(SDC) $(OUT)/5_place.odb
	$(call stamp,ABSTRACT)

$(OUT)/abstract/$(DESIGN).lef: $(STAMPS)/abstract
	@mkdir -p $(OUT)/abstract
	for corner in fast typ slow; do \
		CORNER=$$corner $(OPENROAD_RUN) flow/abstract.tcl > $(LOGS)/abstract_$$corner.log 2>&1 || exit 1; \
	done

# Settings as shell exports, to rerun a stage script by hand
settings:
	@$(foreach name,LEVEL BUILD_DIR FLOW_SDC_MODE $(COMMON_VARS) \
		$(sort $(filter SYNTH_% FLOORPLAN_% PDN_% PLACE_%,$(.VARIABLES))),echo "export $(name)='$($(name))'";)

.DELETE_ON_ERROR:
FORCE:
