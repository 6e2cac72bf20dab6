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
COMMON_TCL   := flow/platform.tcl flow/checks.tcl $(BLOCK_VIEWS)

# The flow times functional clocks with the scan controls left free.
FLOW_SDC_MODE := flow
export LEVEL BUILD_DIR RTL_FILES FLOW_SDC_MODE PARTITION_VIEWS
export $(COMMON_VARS) $(filter SYNTH_% FLOORPLAN_% PDN_% PLACE_% SPARE_% CTS_% ROUTE_%,$(.VARIABLES))

# Stamps change only when the content of a stage's inputs or the values of
# its settings change, so a stage reruns for content, never for dates.
define stamp
	@mkdir -p $(STAMPS)
	@{ $(foreach name,$(COMMON_VARS) $(sort $(filter $(1)_%,$(.VARIABLES))),echo '$(name)=$($(name))';) \
	   sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(DESIGN): $(notdir $@) changed"; fi
endef

.PHONY: synth floorplan pdn global_place spares place image cts global_route ties route final gds
.PHONY: final_image abstract abstract_placed settings FORCE
synth:           $(OUT)/1_synth.v
floorplan:       $(OUT)/2_floorplan.odb
pdn:             $(OUT)/3_pdn.odb
global_place:    $(OUT)/4_global_place.odb
spares:          $(OUT)/4_spares.odb
place:           $(OUT)/5_place.odb
image:           $(OUT)/reports/place.png
cts:             $(OUT)/6_cts.odb
global_route:    $(OUT)/7_global_route.odb
ties:            $(OUT)/7_ties.odb
route:           $(OUT)/8_route.odb
final:           $(OUT)/9_final.odb
gds:             $(OUT)/9_final.gds
final_image:     $(OUT)/reports/final.png
abstract:        $(OUT)/abstract/$(DESIGN).lef
abstract_placed: $(OUT)/abstract_placed/$(DESIGN).lef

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
		$(COMMON_TCL) $(SDC) $(OUT)/1_synth.v
	$(call stamp,FLOORPLAN)

$(STAMPS)/pdn: FORCE flow/pdn.tcl $(wildcard flow/pdn_$(DESIGN).tcl) $(COMMON_TCL) $(SDC) $(OUT)/2_floorplan.odb
	$(call stamp,PDN)

$(STAMPS)/global_place: FORCE flow/global_place.tcl flow/scan.tcl $(COMMON_TCL) $(SDC) $(OUT)/3_pdn.odb
	$(call stamp,PLACE)

$(STAMPS)/spares: FORCE flow/spares.tcl flow/scan.tcl $(COMMON_TCL) $(SDC) $(OUT)/4_global_place.odb
	$(call stamp,SPARE)

$(STAMPS)/place: FORCE flow/place.tcl flow/reports.tcl $(COMMON_TCL) $(SDC) $(OUT)/4_spares.odb
	$(call stamp,PLACE)

$(OUT)/2_floorplan.odb:    $(STAMPS)/floorplan
$(OUT)/3_pdn.odb:          $(STAMPS)/pdn
$(OUT)/4_global_place.odb: $(STAMPS)/global_place
$(OUT)/4_spares.odb:       $(STAMPS)/spares
$(OUT)/5_place.odb:        $(STAMPS)/place

$(OUT)/2_floorplan.odb $(OUT)/3_pdn.odb $(OUT)/4_global_place.odb $(OUT)/4_spares.odb $(OUT)/5_place.odb:
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) flow/$(notdir $<).tcl > $(LOGS)/$(notdir $<).log 2>&1 \
		|| { tail -20 $(LOGS)/$(notdir $<).log; exit 1; }

# ---------------------------------------------------------------
# Clock tree, routing and final views
# ---------------------------------------------------------------
$(STAMPS)/cts: FORCE flow/cts.tcl $(wildcard flow/cts_$(DESIGN).tcl) flow/cts_sizing.tcl flow/outline.tcl \
		$(COMMON_TCL) $(SDC) $(OUT)/5_place.odb $(CTS_INPUTS)
	$(call stamp,CTS)

$(STAMPS)/cts_repair: FORCE flow/cts_repair.tcl flow/reports.tcl $(COMMON_TCL) $(SDC) $(OUT)/6_cts_tree.odb
	$(call stamp,CTS)

$(STAMPS)/global_route: FORCE flow/global_route.tcl $(wildcard flow/global_route_$(DESIGN).tcl) \
		flow/reports.tcl $(COMMON_TCL) $(SDC) $(OUT)/6_cts.odb
	$(call stamp,ROUTE)

# The spare tie nets are routed alone, then held while the rest is routed.
$(STAMPS)/ties: FORCE flow/ties.tcl flow/tie_routes.tcl flow/platform.tcl $(OUT)/7_global_route.odb
	$(call stamp,ROUTE)

$(STAMPS)/route: FORCE flow/route.tcl flow/tie_routes.tcl flow/platform.tcl $(OUT)/7_ties.odb
	$(call stamp,ROUTE)

$(STAMPS)/final: FORCE flow/final.tcl flow/reports.tcl $(COMMON_TCL) $(SDC) $(OUT)/8_route.odb
	$(call stamp,FINAL)

$(OUT)/6_cts_tree.odb:     $(STAMPS)/cts
$(OUT)/6_cts.odb:          $(STAMPS)/cts_repair
$(OUT)/7_global_route.odb: $(STAMPS)/global_route
$(OUT)/7_ties.odb:         $(STAMPS)/ties
$(OUT)/8_route.odb:        $(STAMPS)/route
$(OUT)/9_final.odb:        $(STAMPS)/final

$(OUT)/6_cts_tree.odb $(OUT)/6_cts.odb $(OUT)/7_global_route.odb $(OUT)/7_ties.odb $(OUT)/8_route.odb $(OUT)/9_final.odb:
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) flow/$(notdir $<).tcl > $(LOGS)/$(notdir $<).log 2>&1 \
		|| { tail -20 $(LOGS)/$(notdir $<).log; exit 1; }

# The top streams its partitions' own GDS into its own.
$(STAMPS)/gds: FORCE flow/gds.py $(OUT)/9_final.odb $(BLOCK_LAYOUTS)
	$(call stamp,GDS)

$(OUT)/9_final.gds: $(STAMPS)/gds
	$(KLAYOUT) -zz -r flow/gds.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

# ---------------------------------------------------------------
# Pictures and abstracts
# ---------------------------------------------------------------
$(STAMPS)/image: FORCE flow/image.tcl flow/image.py $(OUT)/5_place.odb
	$(call stamp,IMAGE)

$(OUT)/reports/place.png: $(STAMPS)/image
	IMAGE_STAGE=5_place $(OPENROAD_RUN) flow/image.tcl > $(LOGS)/image.log 2>&1
	IMAGE_STAGE=5_place $(KLAYOUT) -zz -r flow/image.py > $(LOGS)/image_klayout.log 2>&1

$(STAMPS)/final_image: FORCE flow/image.tcl flow/image.py $(OUT)/9_final.odb
	$(call stamp,IMAGE)

$(OUT)/reports/final.png: $(STAMPS)/final_image
	IMAGE_STAGE=9_final $(OPENROAD_RUN) flow/image.tcl > $(LOGS)/final_image.log 2>&1
	IMAGE_STAGE=9_final $(KLAYOUT) -zz -r flow/image.py > $(LOGS)/final_image_klayout.log 2>&1

# Views for the level above, one corner a session: with several corners
# loaded every view would carry the slow corner's clock-to-output. The
# routed views' Liberty is that of the hand-off views, whose constraints
# carry the SDC's derates. The
# routed views are extracted; the placed ones let CI and early work on the
# top go ahead before the partition is routed.
$(STAMPS)/abstract: FORCE flow/abstract.tcl scripts/views.tcl $(COMMON_TCL) $(SDC) $(OUT)/9_final.odb
	$(call stamp,ABSTRACT)

$(STAMPS)/abstract_placed: FORCE flow/abstract.tcl $(COMMON_TCL) $(SDC) $(OUT)/5_place.odb
	$(call stamp,ABSTRACT)

$(OUT)/abstract/$(DESIGN).lef: $(STAMPS)/abstract
	@mkdir -p $(OUT)/abstract
	for corner in fast typ slow; do \
		CORNER=$$corner ABSTRACT_STAGE=9_final ABSTRACT_DIR=abstract \
		$(OPENROAD_RUN) flow/abstract.tcl > $(LOGS)/abstract_$$corner.log 2>&1 || exit 1; \
		VIEWS_TASK=liberty VIEWS_CORNER=$$corner VIEWS_MODE=abstract VIEWS_OUT=$(OUT)/abstract \
		$(OPENROAD_RUN) scripts/views.tcl > $(LOGS)/abstract_liberty_$$corner.log 2>&1 || exit 1; \
	done

$(OUT)/abstract_placed/$(DESIGN).lef: $(STAMPS)/abstract_placed
	@mkdir -p $(OUT)/abstract_placed
	for corner in fast typ slow; do \
		CORNER=$$corner ABSTRACT_STAGE=5_place ABSTRACT_DIR=abstract_placed \
		$(OPENROAD_RUN) flow/abstract.tcl > $(LOGS)/abstract_placed_$$corner.log 2>&1 || exit 1; \
	done

# Settings as shell exports, to rerun a stage script by hand
settings:
	@$(foreach name,LEVEL BUILD_DIR FLOW_SDC_MODE PARTITION_VIEWS $(COMMON_VARS) \
		$(sort $(filter SYNTH_% FLOORPLAN_% PDN_% PLACE_% SPARE_% CTS_% ROUTE_%,$(.VARIABLES))),echo "export $(name)='$($(name))'";)

.DELETE_ON_ERROR:
FORCE:
