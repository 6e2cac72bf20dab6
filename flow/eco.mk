# ---------------------------------------------------------------
# eco.mk
# Output format ECO on the released layout
# ---------------------------------------------------------------

# The release stays in BUILD_DIR, and the ECO is built beside it.
ECO_DIR        ?= build/eco
ECO_BUILD_DIR  ?= build/flow-eco
ECO_VIEWS_DIR  ?= build/views-eco

ECO_SRC        = $(ECO_DIR)/src
ECO_PARTITION  = $(ECO_BUILD_DIR)/$(PARTITION)
ECO_TOP        = $(ECO_BUILD_DIR)/$(TOP)

.PHONY: eco-src eco-synth eco-route eco-final eco-gds eco-abstract eco-final-image
.PHONY: eco-top-final eco-top-gds check-eco-master check-eco-master-case
.PHONY: views-eco check-views-eco check-views-case-eco clock-report-eco
.PHONY: signoff-antenna-eco signoff-top-eco signoff-release-antenna-eco signoff-release-top-eco FORCE

# Content stamp of a step, as in flow/stages.mk. The output of the
# shell commands given is kept with the sums of the inputs.
define eco_stamp
	@mkdir -p $(@D)
	@{ $(1) sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: $@ changed"; fi
endef

# A level's flow settings as shell exports
eco_settings = make --no-print-directory -f flow/stages.mk BUILD_DIR=$(ECO_BUILD_DIR) LEVEL=$(1) settings

# ---------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------
ECO_SOURCES := $(sort $(shell find rtl model tb tests/cases -type f ! -name '*.pyc'))
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(ECO_DIR)/stamps/src: FORCE $(ECO_SOURCES) $(ECO_PATCHES)
	$(call eco_stamp)

# The copy is made afresh each time, so a patch that no longer applies
# fails here.
$(ECO_DIR)/patch.log: $(ECO_DIR)/stamps/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_SOURCES) $(ECO_SRC)
	@echo "eco: $(words $(ECO_SOURCES)) files copied"
	@(for patch in $(ECO_PATCHES); do \
		echo "== $$patch"; \
		(cd $(ECO_SRC) && patch -p1 -f --no-backup-if-mismatch -i $(CURDIR)/$$patch < /dev/null) || exit 1; \
	done) > $@.new 2>&1 || { cat $@.new; rm -rf $(ECO_SRC); exit 1; }
	@mv $@.new $@
	@grep -c "^patching file" $@ | xargs echo "eco: files patched:"

eco-src: $(ECO_DIR)/patch.log

# ---------------------------------------------------------------
# Partition
# ---------------------------------------------------------------
ECO_STAGE = $(MAKE) --no-print-directory -f flow/stages.mk \
	YOSYS=$(YOSYS) OPENROAD=$(OPENROAD) KLAYOUT=$(KLAYOUT) THREADS=$(THREADS) \
	BUILD_DIR=$(ECO_BUILD_DIR) HB1_TAPS=$(HB1_TAPS)

# The stage lists the patched RTL itself, since this make may have read
# the folder before the copy was made.
eco-synth: eco-src
	$(ECO_STAGE) LEVEL=$(PARTITION) RTL_FILES='$$(sort $$(wildcard $(ECO_SRC)/rtl/*.sv))' synth

# ECO of the routed partition
ECO_ROUTE_SCRIPTS ?= flow/eco.tcl flow/eco_patch.py
ECO_ROUTE_COMMAND ?= ECO_BASE_DIR=$(BUILD_DIR) BUILD_DIR=$(ECO_BUILD_DIR) \
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/eco.tcl

$(ECO_PARTITION)/stamps/eco: FORCE $(BUILD_DIR)/$(PARTITION)/9_final.odb $(BUILD_DIR)/$(PARTITION)/1_synth.v \
		$(ECO_PARTITION)/1_synth.v $(ECO_ROUTE_SCRIPTS)
	$(call eco_stamp,$(call eco_settings,$(PARTITION));)

# A failed step removes its database, because the stamp would not
# change again and a partial file would stand.
$(ECO_PARTITION)/8_route.odb: $(ECO_PARTITION)/stamps/eco
	@mkdir -p $(@D)/logs
	(eval "$$($(call eco_settings,$(PARTITION)))" && $(ECO_ROUTE_COMMAND)) > $(@D)/logs/eco.log 2>&1 \
		|| { rm -f $@; tail -20 $(@D)/logs/eco.log; exit 1; }

# The release's databases are taken as files, so that the ECO can run
# beside the release's own sign-off without entering its stages.
eco-route: eco-synth $(BUILD_DIR)/$(PARTITION)/9_final.odb $(BUILD_DIR)/$(PARTITION)/1_synth.v
	$(MAKE) --no-print-directory $(ECO_PARTITION)/8_route.odb

# From the routed database on, the release's own stages. Make is told
# that the database is up to date, so it does not rebuild it from a
# floorplan.
eco-final eco-gds eco-abstract eco-final-image: eco-%: eco-route
	$(ECO_STAGE) LEVEL=$(PARTITION) -o $(ECO_PARTITION)/8_route.odb $(subst -,_,$*)

# ---------------------------------------------------------------
# Top level
# ---------------------------------------------------------------
# The top's netlist and layout are the release's. Its final stage
# times it with the ECO partition's abstract, and its GDS streams the
# ECO partition's.
$(ECO_TOP)/stamps/eco: FORCE $(BUILD_DIR)/$(TOP)/8_route.odb
	$(call eco_stamp)

$(ECO_TOP)/8_route.odb: $(ECO_TOP)/stamps/eco
	cp $(BUILD_DIR)/$(TOP)/8_route.odb $@.new && mv $@.new $@

eco-top-final eco-top-gds: eco-top-%: eco-abstract eco-gds $(BUILD_DIR)/$(TOP)/8_route.odb
	$(MAKE) --no-print-directory $(ECO_TOP)/8_route.odb
	$(ECO_STAGE) LEVEL=$(TOP) -o $(ECO_TOP)/8_route.odb $*

# The top's database keeps the master of the partition that it was
# routed with, so its pins and outline must be the ECO abstract's.
ECO_MASTER_DIR = $(ECO_TOP)/reports/master

define master_pins
	MASTER_NAME=$(PARTITION) MASTER_OUT=$(1).txt $(2) \
		$(OPENROAD) -no_init -exit scripts/master_pins.tcl > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
endef

check-eco-master: eco-top-final
	@mkdir -p $(ECO_MASTER_DIR)
	$(call master_pins,$(ECO_MASTER_DIR)/top,MASTER_DB=$(ECO_TOP)/9_final.odb)
	$(call master_pins,$(ECO_MASTER_DIR)/abstract,MASTER_LEF=$(ECO_PARTITION)/abstract/$(PARTITION).lef)
	diff $(ECO_MASTER_DIR)/top.txt $(ECO_MASTER_DIR)/abstract.txt
	@echo "eco: the top's $(PARTITION) has the ECO abstract's pins and outline"

# An abstract with one pin moved must differ on that pin alone.
check-eco-master-case: eco-top-final
	@mkdir -p $(ECO_MASTER_DIR)/case
	sed -f tests/cases/master_pin_moved.sed $(ECO_PARTITION)/abstract/$(PARTITION).lef > $(ECO_MASTER_DIR)/case/moved.lef
	! cmp -s $(ECO_PARTITION)/abstract/$(PARTITION).lef $(ECO_MASTER_DIR)/case/moved.lef
	$(call master_pins,$(ECO_MASTER_DIR)/case/top,MASTER_DB=$(ECO_TOP)/9_final.odb)
	$(call master_pins,$(ECO_MASTER_DIR)/case/moved,MASTER_LEF=$(ECO_MASTER_DIR)/case/moved.lef)
	! diff $(ECO_MASTER_DIR)/case/top.txt $(ECO_MASTER_DIR)/case/moved.txt > $(ECO_MASTER_DIR)/case/diff.txt
	test "$$(grep -c '^[<>] ' $(ECO_MASTER_DIR)/case/diff.txt)" = 2
	test "$$(grep -c '^[<>] pin dac_valid ' $(ECO_MASTER_DIR)/case/diff.txt)" = 2

# ---------------------------------------------------------------
# Views, read-back and clock report
# ---------------------------------------------------------------
# scripts/views.mk's own targets on the ECO build
views-eco check-views-eco check-views-case-eco clock-report-eco: %-eco: eco-top-gds
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) $*

# ---------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------
# The top's run takes the partition's ECO run of the same kind.
ECO_SIGNOFF_RUN = signoff run -j $(SIGNOFF_JOBS) -D flow=$(ECO_BUILD_DIR) -D release=$(BUILD_DIR)

signoff-antenna-eco: eco-gds eco-abstract
	$(ECO_SIGNOFF_RUN) signoff/duc_antenna_eco.toml --out $(SIGNOFF_DIR)/antenna-eco $(SIGNOFF_FLAGS)

signoff-top-eco: eco-top-gds eco-top-final
	$(ECO_SIGNOFF_RUN) -D partition=$(SIGNOFF_DIR)/antenna-eco signoff/caracara_duc_eco.toml \
		--out $(SIGNOFF_DIR)/top-eco $(SIGNOFF_FLAGS)

signoff-release-antenna-eco: eco-gds eco-abstract
	$(ECO_SIGNOFF_RUN) signoff/duc_antenna_eco.toml --out $(SIGNOFF_DIR)/antenna-eco-release --release

signoff-release-top-eco: eco-top-gds eco-top-final
	$(ECO_SIGNOFF_RUN) -D partition=$(SIGNOFF_DIR)/antenna-eco-release signoff/caracara_duc_eco.toml \
		--out $(SIGNOFF_DIR)/top-eco-release --release

FORCE:

# The patched sources come from the copy
$(ECO_SRC)/rtl/%.sv: $(ECO_DIR)/patch.log ;

# ---------------------------------------------------------------
# ECO netlist check, failing case
# ---------------------------------------------------------------
# The stage's own comparison of the edited netlist with the patched
# synthesis must fail on a copy with one gate of another function.
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib:$(strip \
	)$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: check-eco-verify-case
check-eco-verify-case: $(ECO_PARTITION)/8_route.odb
	@mkdir -p $(ECO_PARTITION)/case
	sed -f tests/cases/eco_verify_swapped_cell.sed $(ECO_PARTITION)/eco_edit.v > $(ECO_PARTITION)/case/eco_edit.v
	! cmp -s $(ECO_PARTITION)/eco_edit.v $(ECO_PARTITION)/case/eco_edit.v
	! python3 flow/eco_patch.py verify $(ECO_LIBERTY) $(ECO_PARTITION)/case/eco_edit.v \
		$(ECO_PARTITION)/1_synth.v $(ECO_PARTITION)/case/eco_verify.txt
	grep -q "D differs\|output .* differs" $(ECO_PARTITION)/case/eco_verify.txt

# Picture of the partition with the added cells marked
.PHONY: eco-image
eco-image: eco-final-image
	(eval "$$($(call eco_settings,$(PARTITION)))" && BUILD_DIR=$(ECO_BUILD_DIR) \
		$(KLAYOUT) -zz -r flow/eco_image.py) > $(ECO_PARTITION)/logs/eco_image.log 2>&1 \
		|| { tail -5 $(ECO_PARTITION)/logs/eco_image.log; exit 1; }

# Flat timing and the scan flush on the ECO's layouts, by the release's
# own checks. The ECO's new registers are on no chain.
.PHONY: own-checks-eco
own-checks-eco: eco-top-gds
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD_DIR) CHECK_DIR=build/checks-eco/9_final \
		check-flat-timing check-scan

# ---------------------------------------------------------------
# Top unchanged
# ---------------------------------------------------------------
# The top's ECO database must be the release's byte for byte, and its
# GDS must hold the release's own shapes and instances with the ECO
# partition below them. sign-off's frozen check refuses a start that
# equals the final layout, so this check stands in for it at the top.
ECO_TOP_COMPARE = $(KLAYOUT) -b -r scripts/eco_top_compare.py -rd top=$(TOP) -rd partition=$(PARTITION) \
	-rd release=$(BUILD_DIR)/$(TOP)/9_final.gds

.PHONY: check-eco-top check-eco-top-case
check-eco-top: eco-top-gds
	cmp $(BUILD_DIR)/$(TOP)/9_final.odb $(ECO_TOP)/9_final.odb
	$(ECO_TOP_COMPARE) -rd eco=$(ECO_TOP)/9_final.gds > $(ECO_TOP)/reports/top_compare.txt 2>&1 \
		|| { cat $(ECO_TOP)/reports/top_compare.txt; exit 1; }
	grep -q "^ECO TOP UNCHANGED" $(ECO_TOP)/reports/top_compare.txt
	cat $(ECO_TOP)/reports/top_compare.txt

# A copy of the ECO GDS with one top shape moved must fail.
check-eco-top-case: eco-top-gds
	@mkdir -p $(ECO_TOP)/case
	$(KLAYOUT) -b -r tests/cases/eco_top_moved_shape.py -rd source=$(ECO_TOP)/9_final.gds \
		-rd target=$(ECO_TOP)/case/moved.gds -rd top=$(TOP)
	! $(ECO_TOP_COMPARE) -rd eco=$(ECO_TOP)/case/moved.gds > $(ECO_TOP)/case/top_compare.txt 2>&1
	grep -q "^FAIL layer .* shapes differ" $(ECO_TOP)/case/top_compare.txt
	grep -q "^ECO TOP CHANGED" $(ECO_TOP)/case/top_compare.txt
