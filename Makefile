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

.PHONY: all help ci ci-place early-inputs check-floorplan check-floorplan-case check-floorplan-top-case
.PHONY: check-floorplan-final check-floorplan-spare-case
.PHONY: signoff signoff-antenna signoff-top

ANTENNA_STAGES := synth floorplan pdn global-place spares place image cts global-route ties route final gds \
                  final-image abstract abstract-placed
TOP_STAGES     := synth floorplan pdn global-place spares place image cts global-route ties route final gds \
                  final-image

.PHONY: $(addprefix antenna-,$(ANTENNA_STAGES)) $(addprefix top-,$(TOP_STAGES))

all: antenna-gds antenna-abstract top-gds top-final-image antenna-final-image

help:
	@echo "antenna-STAGE, top-STAGE   stages: synth floorplan pdn global-place spares place image"
	@echo "                           cts global-route ties route final gds final-image"
	@echo "antenna-abstract           LEF and Liberty of the routed partition"
	@echo "antenna-abstract-placed    the same of the placed partition"
	@echo "ci-place                   partition through placement, with its checks"
	@echo "early-inputs               what signoff --early reads at each level"
	@echo "check-floorplan            placed levels against the floorplan and scan targets"
	@echo "check-floorplan-final      the same of both final layouts, with their spare cells"
	@echo "clock-report               clock trees of both routed levels against their targets"
	@echo "views                      hand-off views of both levels in build/views"
	@echo "signoff                    every level to GDS, sign-off and the project's checks"
	@echo "check-format-proof         proof of the output format hold, and its failing case"
	@echo "check-word-proof           proof of the ring word crossing, and its failing case"
	@echo "check-word-reset-proof     proof that its compare register's reset changes no output, and its case"
	@echo "check-index-crossing       unit bench of the index crossing to clk_fh, and its failing case"
	@echo "check-index-crossing-meta  the same with metastable samples, and its failing cases"

# ---------------------------------------------------------------
# Antenna partition
# ---------------------------------------------------------------
$(addprefix antenna-,$(ANTENNA_STAGES)): antenna-%:
	$(STAGE) LEVEL=$(PARTITION) $(subst -,_,$*)

# ---------------------------------------------------------------
# Top level
# ---------------------------------------------------------------
# The top is built on the routed partition's abstract and streams its GDS.
top-synth:
	$(STAGE) LEVEL=$(TOP) synth

$(addprefix top-,$(filter-out synth gds,$(TOP_STAGES))): top-%: antenna-abstract
	$(STAGE) LEVEL=$(TOP) $(subst -,_,$*)

top-gds: antenna-abstract antenna-gds
	$(STAGE) LEVEL=$(TOP) gds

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

# ... and on a top whose DAC port buffer left the band.
check-floorplan-top-case: top-place
	(eval "$$($(STAGE) LEVEL=$(TOP) settings)" && \
	 CASE_SOURCE_DB=$(BUILD_DIR)/$(TOP)/5_place.odb CHECK_DB=$(BUILD_DIR)/$(TOP)/5_place_case.odb \
	 $(OPENROAD) -no_init -exit tests/cases/floorplan_buffer_outside_band.tcl > /dev/null)
	! $(call check_floorplan,$(TOP),5_place_case)

# The final layouts keep every spare cell as the flow made it.
check-floorplan-final: antenna-final top-final
	$(call check_floorplan,$(PARTITION),9_final)
	$(call check_floorplan,$(TOP),9_final)

# A final partition with one spare fault in a copy must fail with the
# judgements that the fault breaks, at least the given number of them.
SPARE_CASE_STAGE ?= 9_final
SPARE_CASE_LOG    = $(BUILD_DIR)/$(PARTITION)/reports/floorplan_spare_$(1).txt

define spare_case
	@mkdir -p $(BUILD_DIR)/$(PARTITION)/reports
	(eval "$$($(STAGE) LEVEL=$(PARTITION) settings)" && CASE_FAULT=$(1) \
	 CASE_SOURCE_DB=$(BUILD_DIR)/$(PARTITION)/$(SPARE_CASE_STAGE).odb \
	 CHECK_DB=$(BUILD_DIR)/$(PARTITION)/$(SPARE_CASE_STAGE)_spare_case.odb \
	 $(OPENROAD) -no_init -threads $(THREADS) -exit tests/cases/floorplan_spare_fault.tcl) \
		> $(call SPARE_CASE_LOG,$(1)) 2>&1 || { tail -5 $(call SPARE_CASE_LOG,$(1)); exit 1; }
	! $(call check_floorplan,$(PARTITION),$(SPARE_CASE_STAGE)_spare_case) >> $(call SPARE_CASE_LOG,$(1)) 2>&1
	grep "^FAIL" $(call SPARE_CASE_LOG,$(1))
	test "$$(grep -cE '^FAIL ($(2))' $(call SPARE_CASE_LOG,$(1)))" -ge $(3)
endef

check-floorplan-spare-case: antenna-final
	$(call spare_case,missing,spare cluster c00 .*missing 1 sg13g2_nand2_1,1)
	$(call spare_case,used,spare outputs open|[0-9]+ spare inputs on ties|every scan flop on a chain,3)
	$(call spare_case,loose,spare gates. diodes and ties dont_touch,1)
	$(call spare_case,moved,registers within [0-9]+ um of spare gates,1)

# ---------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------
# Every level from its sources to GDS, the sign-off of both, and the
# project's own checks; scripts/checks.mk adds those of the scripts.
-include scripts/checks.mk
-include scripts/views.mk
-include scripts/docs.mk
include formal/formal.mk
include tests/unit/unit.mk

SIGNOFF_DIR  ?= build/signoff-runs
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_RUN   = signoff run -j $(SIGNOFF_JOBS) -D flow=$(BUILD_DIR)

signoff-antenna: antenna-gds antenna-abstract
	$(SIGNOFF_RUN) signoff/duc_antenna.toml --out $(SIGNOFF_DIR)/antenna $(SIGNOFF_FLAGS)

signoff-top: top-gds top-final
	$(SIGNOFF_RUN) signoff/caracara_duc.toml --out $(SIGNOFF_DIR)/top $(SIGNOFF_FLAGS)

# The release bars of both levels, each in a run of its own; nothing
# may be open there.
.PHONY: signoff-release signoff-release-antenna signoff-release-top
signoff-release: signoff-release-antenna signoff-release-top

signoff-release-antenna: antenna-gds antenna-abstract
	$(SIGNOFF_RUN) signoff/duc_antenna.toml --out $(SIGNOFF_DIR)/antenna-release --release

signoff-release-top: top-gds top-final
	$(SIGNOFF_RUN) signoff/caracara_duc.toml --out $(SIGNOFF_DIR)/top-release --release

# Every part runs to its end whatever failed before it, and the target
# fails at the end with the list of what failed.
SIGNOFF_FLAGS ?= --record
TOP_PARTS      = signoff-antenna signoff-top signoff-release-antenna signoff-release-top
CHECK_PARTS    = clock-report clock-report-case \
                 check-floorplan check-floorplan-case check-floorplan-top-case \
                 check-floorplan-final check-floorplan-spare-case \
                 views check-views check-views-case own-checks own-check-cases \
                 check-format-proof check-format-proof-case check-word-proof check-word-proof-case \
                 check-word-reset-proof check-word-reset-proof-case check-index-crossing check-index-crossing-case \
                 check-index-crossing-meta check-index-crossing-meta-case

# Both levels' layouts are built first. The sign-off runs, the top's
# after the partition's, whose report it reads, and the release runs
# after the recorded ones, go side by side with the project's checks,
# each lane on half of the machine.
LANE_JOBS ?= 7

define signoff_lane
	failed=""; \
	for part in $(2); do \
		echo "== $$part"; \
		$(MAKE) --no-print-directory -k $$part SIGNOFF_JOBS=$(LANE_JOBS) || failed="$$failed $$part"; \
	done; \
	echo "$$failed" > $(SIGNOFF_DIR)/$(1).failed
endef

signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/*.failed
	@echo "== layouts of both levels"
	@$(MAKE) --no-print-directory antenna-gds antenna-abstract antenna-final-image top-gds top-final top-final-image \
		|| { echo "signoff: failed: the layouts"; exit 1; }
	@echo "== sign-off and checks, side by side (logs in $(SIGNOFF_DIR)/*.lane.log)"
	@($(call signoff_lane,levels,$(TOP_PARTS))) > $(SIGNOFF_DIR)/levels.lane.log 2>&1 & \
	 ($(call signoff_lane,checks,$(CHECK_PARTS))) > $(SIGNOFF_DIR)/checks.lane.log 2>&1 & \
	 wait
	@$(MAKE) --no-print-directory signoff-summary

# The lanes' logs and lists of failed parts; a lane that left no list
# failed as a whole.
.PHONY: signoff-summary
signoff-summary:
	@grep -h "^== \|^SIGNOFF " $(SIGNOFF_DIR)/levels.lane.log $(SIGNOFF_DIR)/checks.lane.log || true
	@test -f $(SIGNOFF_DIR)/levels.failed && test -f $(SIGNOFF_DIR)/checks.failed \
		|| { echo "signoff: failed: a lane left no list of its parts"; exit 1; }
	@failed="$$(cat $(SIGNOFF_DIR)/levels.failed $(SIGNOFF_DIR)/checks.failed | tr -s ' \n' '  ' | sed 's/^ *//; s/ *$$//')"; \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: every part passed"

# ---------------------------------------------------------------
# CI
# ---------------------------------------------------------------
# The partition through placement, whose stages stop on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply, then held to its floorplan and scan targets.
ci-place: antenna-place
	$(call check_floorplan,$(PARTITION),5_place)

early-inputs: antenna-global-place top-synth

# The proofs and the index crossing bench, each with its failing case
ci-proof: check-format-proof check-format-proof-case check-word-proof check-word-proof-case \
          check-word-reset-proof check-word-reset-proof-case check-index-crossing check-index-crossing-case \
          check-index-crossing-meta check-index-crossing-meta-case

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
	 ( $(MAKE) --no-print-directory ci-proof > $(CI_DIR)/proof.log 2>&1; echo $$? > $(CI_DIR)/proof.rc ) & \
	 wait
	@tail -n 12 $(CI_DIR)/top-function.log
	@tail -n 12 $(CI_DIR)/ci-place.log
	@tail -n 6 $(CI_DIR)/proof.log
	@test "$$(cat $(CI_DIR)/top-function.rc)" = 0
	@test "$$(cat $(CI_DIR)/ci-place.rc)" = 0
	@test "$$(cat $(CI_DIR)/proof.rc)" = 0
	@echo "CI: partition function checks, placed abstract and top synthesis in parallel"
	@( signoff run signoff/duc_antenna.toml --only lock,design,bench,coverage,mutants \
	     --out $(CI_DIR)/antenna-function > $(CI_DIR)/antenna-function.log 2>&1; echo $$? > $(CI_DIR)/antenna-function.rc ) & \
	 ( $(MAKE) --no-print-directory antenna-abstract-placed top-synth THREADS=6 > $(CI_DIR)/top-synth.log 2>&1; echo $$? > $(CI_DIR)/top-synth.rc ) & \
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
	@echo "ci: 8 passed, 0 failed"
