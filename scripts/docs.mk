# ---------------------------------------------------------------
# docs.mk
# Generated figures of the integration notes
# ---------------------------------------------------------------

# FIGURES_RUN names the run and commit that built BUILD_DIR, for
# example "run 6 (0123abc)", since the databases do not record it.
# FIGURES_SIGNOFF is that run's sign-off folder of the top, whose
# extraction the clock figures then use; without it they use the flow's.
FIGURES_RUN      ?=
FIGURES_SIGNOFF  ?=
FIGURES_DIR      ?= build/docs
FIGURES_THREADS  ?= 2
FIGURES_TIMEOUT  ?= timeout 3600
FIGURES_RST       = doc/integration_figures.rst
FIGURES_DB        = $(BUILD_DIR)/$(TOP)/9_final.odb

figures_settings = eval "$$(make --no-print-directory -f flow/stages.mk BUILD_DIR=$(BUILD_DIR) LEVEL=$(TOP) settings)"
figures_run = $(figures_settings) && FIGURES_DIR=$(FIGURES_DIR) FIGURES_SIGNOFF=$(FIGURES_SIGNOFF) $(1) \
	$(FIGURES_TIMEOUT) $(OPENROAD) -no_init -threads $(FIGURES_THREADS) -exit scripts/integration_figures.tcl

.PHONY: integration-figures integration-figures-slow integration-figures-fast

ifneq ($(filter integration-figures,$(MAKECMDGOALS)),)
ifeq ($(FIGURES_RUN),)
$(error FIGURES_RUN must name the run and commit of $(BUILD_DIR))
endif
endif

# One session for each corner, then the tables from both
integration-figures-slow integration-figures-fast: integration-figures-%: $(FIGURES_DB)
	@mkdir -p $(FIGURES_DIR)
	$(call figures_run,FIGURES_CORNER=$*) > $(FIGURES_DIR)/clocks_$*.log 2>&1 \
		|| { tail -20 $(FIGURES_DIR)/clocks_$*.log; exit 1; }

integration-figures: integration-figures-slow integration-figures-fast
	$(call figures_run,FIGURES_RUN="$(FIGURES_RUN)" FIGURES_RST=$(FIGURES_RST)) > $(FIGURES_DIR)/tables.log 2>&1 \
		|| { tail -20 $(FIGURES_DIR)/tables.log; exit 1; }

# ---------------------------------------------------------------
# Spare clusters
# ---------------------------------------------------------------
# Both levels' final databases in one session. SPARE_TABLE_STAGE names
# another stage, such as 5_place before the levels are routed.
SPARE_TABLE_STAGE ?= 9_final
SPARE_TABLE_RST    = doc/spare_clusters.rst
SPARE_TABLE_CASE   = $(FIGURES_DIR)/cases

# Settings, then the shell words of a case, then the generator
spare_table_run = $(figures_settings) && \
	export FIGURES_RUN="$(FIGURES_RUN)" SPARE_TABLE_LEVELS="$(PARTITION) $(TOP)" SPARE_TABLE_STAGE=$(SPARE_TABLE_STAGE) && \
	$(1) SPARE_TABLE_RST=$(2) $(FIGURES_TIMEOUT) $(OPENROAD) -no_init -threads $(FIGURES_THREADS) -exit scripts/spare_table.tcl

.PHONY: spare-table spare-table-case

ifneq ($(filter spare-table,$(MAKECMDGOALS)),)
ifeq ($(FIGURES_RUN),)
$(error FIGURES_RUN must name the run and commit of $(BUILD_DIR))
endif
endif

spare-table:
	@mkdir -p $(FIGURES_DIR)
	($(call spare_table_run,,$(SPARE_TABLE_RST))) > $(FIGURES_DIR)/spare_table.log 2>&1 \
		|| { tail -20 $(FIGURES_DIR)/spare_table.log; exit 1; }

# Databases from before the spares stage must fail, and write no table.
spare-table-case:
	@mkdir -p $(SPARE_TABLE_CASE)
	rm -f $(SPARE_TABLE_CASE)/spare_clusters.rst
	! ($(call spare_table_run,. tests/cases/spare_table_no_spares.env &&,$(SPARE_TABLE_CASE)/spare_clusters.rst)) \
		> $(SPARE_TABLE_CASE)/spare_table.log 2>&1
	grep "^FAIL $(PARTITION): .* holds no spare cell" $(SPARE_TABLE_CASE)/spare_table.log
	test ! -e $(SPARE_TABLE_CASE)/spare_clusters.rst
