# ---------------------------------------------------------------
# Makefile
# Caracara-DUC implementation flow
# ---------------------------------------------------------------

# Tools and resources
# THREADS is the count for each OpenROAD run; keep the product with the
# number of parallel jobs within the machine's share.
YOSYS     ?= yosys
OPENROAD  ?= openroad
KLAYOUT   ?= klayout
THREADS   ?= 8

BUILD_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# The first halfband's length, for trial synthesis; empty keeps the RTL's
HB1_TAPS  ?=

PARTITION := duc_antenna
TOP       := caracara_duc

STAGE = $(MAKE) --no-print-directory -f flow/stages.mk \
	YOSYS=$(YOSYS) OPENROAD=$(OPENROAD) KLAYOUT=$(KLAYOUT) THREADS=$(THREADS) \
	BUILD_DIR=$(BUILD_DIR) RTL_FILES="$(RTL_FILES)" HB1_TAPS=$(HB1_TAPS)

.PHONY: all help ci ci-place early-inputs check-floorplan check-floorplan-case
.PHONY: antenna-synth antenna-floorplan antenna-pdn antenna-global-place antenna-place
.PHONY: antenna-image antenna-abstract
.PHONY: top-synth top-floorplan top-pdn top-global-place top-place top-image

all: antenna-image top-image

help:
	@echo "antenna-STAGE, top-STAGE   stages: synth floorplan pdn global-place place image"
	@echo "antenna-abstract           LEF and Liberty of the placed partition"
	@echo "ci-place                   partition through placement, with its checks"
	@echo "early-inputs               what signoff --early reads at each level"
	@echo "check-floorplan            placed levels against the floorplan and scan targets"

# ---------------------------------------------------------------
# Antenna partition
# ---------------------------------------------------------------
antenna-synth:
	$(STAGE) LEVEL=$(PARTITION) synth
antenna-floorplan:
	$(STAGE) LEVEL=$(PARTITION) floorplan
antenna-pdn:
	$(STAGE) LEVEL=$(PARTITION) pdn
antenna-global-place:
	$(STAGE) LEVEL=$(PARTITION) global_place
antenna-place:
	$(STAGE) LEVEL=$(PARTITION) place
antenna-image:
	$(STAGE) LEVEL=$(PARTITION) image
antenna-abstract:
	$(STAGE) LEVEL=$(PARTITION) abstract

# ---------------------------------------------------------------
# Top level
# ---------------------------------------------------------------
# The top places on the abstract of the placed partition.
top-synth:
	$(STAGE) LEVEL=$(TOP) synth
top-floorplan: antenna-abstract
	$(STAGE) LEVEL=$(TOP) floorplan
top-pdn: antenna-abstract
	$(STAGE) LEVEL=$(TOP) pdn
top-global-place: antenna-abstract
	$(STAGE) LEVEL=$(TOP) global_place
top-place: antenna-abstract
	$(STAGE) LEVEL=$(TOP) place
top-image: antenna-abstract
	$(STAGE) LEVEL=$(TOP) image

# ---------------------------------------------------------------
# Floorplan check
# ---------------------------------------------------------------
# The check reads a level's database with that level's flow settings.
CHECK = $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

define check_floorplan
(eval "$$($(STAGE) LEVEL=$(1) settings)" $(3) && CHECK_DB=$(BUILD_DIR)/$(1)/$(2).odb $(CHECK))
endef

check-floorplan: antenna-place top-place
	$(call check_floorplan,$(PARTITION),5_place)
	$(call check_floorplan,$(TOP),5_place)

# The check must fail on settings that break the targets.
check-floorplan-case: antenna-place
	! $(call check_floorplan,$(PARTITION),5_place,&& . tests/cases/floorplan_bad_partition.env)

# ---------------------------------------------------------------
# CI
# ---------------------------------------------------------------
# The partition through placement, whose stages stop on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply, then held to its floorplan and scan targets.
ci-place: antenna-place
	$(call check_floorplan,$(PARTITION),5_place)

early-inputs: antenna-global-place top-synth

# ---------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------
# Function checks of both levels run beside the partition's flow; the early
# sign-off runs then read the placed partition and the top's netlist.
CI_DIR ?= build/ci

ci:
	@mkdir -p $(CI_DIR)
	@echo "CI: function checks and partition placement in parallel"
	@( signoff run signoff/caracara_duc.toml --only lock,design,bench,coverage,mutants \
	     --out $(CI_DIR)/top-function > $(CI_DIR)/top-function.log 2>&1; echo $$? > $(CI_DIR)/top-function.rc ) & \
	 ( $(MAKE) --no-print-directory ci-place THREADS=6 > $(CI_DIR)/ci-place.log 2>&1; echo $$? > $(CI_DIR)/ci-place.rc ) & \
	 wait
	@tail -n 12 $(CI_DIR)/top-function.log
	@tail -n 12 $(CI_DIR)/ci-place.log
	@test "$$(cat $(CI_DIR)/top-function.rc)" = 0
	@test "$$(cat $(CI_DIR)/ci-place.rc)" = 0
	@echo "CI: partition function checks, abstract and top synthesis in parallel"
	@( signoff run signoff/duc_antenna.toml --only lock,design,bench,mutants \
	     --out $(CI_DIR)/antenna-function > $(CI_DIR)/antenna-function.log 2>&1; echo $$? > $(CI_DIR)/antenna-function.rc ) & \
	 ( $(MAKE) --no-print-directory antenna-abstract top-synth THREADS=6 > $(CI_DIR)/top-synth.log 2>&1; echo $$? > $(CI_DIR)/top-synth.rc ) & \
	 wait
	@tail -n 12 $(CI_DIR)/antenna-function.log
	@tail -n 6 $(CI_DIR)/top-synth.log
	@test "$$(cat $(CI_DIR)/antenna-function.rc)" = 0
	@test "$$(cat $(CI_DIR)/top-synth.rc)" = 0
	@echo "CI: early sign-off of both levels"
	signoff run signoff/duc_antenna.toml --early $(BUILD_DIR)/$(PARTITION)/5_place.odb --out $(CI_DIR)/antenna-early
	signoff run signoff/caracara_duc.toml --early $(BUILD_DIR)/$(TOP)/1_synth.v --out $(CI_DIR)/top-early
	@echo "CI: floorplan check on a bad case must fail"
	$(MAKE) --no-print-directory check-floorplan-case
	@echo "ci: 7 passed, 0 failed"
