# ---------------------------------------------------------------
# views.mk
# Hand-off views, their read-back and the clock report
# ---------------------------------------------------------------

# Tools and resources
OPENROAD        ?= openroad
STA             ?= sta
PYTHON_EXE      ?= python3
BUILD_DIR       ?= build/flow
PARTITION       ?= duc_antenna
TOP             ?= caracara_duc
VIEWS_DIR       ?= build/views
VIEWS_THREADS   ?= 3
VIEWS_TIMEOUT   ?= timeout 3600

# The read-back holds the top's view to its layout within the agreement
# that the flow keeps with sign-off's extraction.
VIEWS_TOLERANCE ?= 0.05

VIEWS_CORNERS   := slow typ fast
VIEWS_MODES     := func shift
PARTITION_FINAL  = $(BUILD_DIR)/$(PARTITION)/9_final
TOP_FINAL        = $(BUILD_DIR)/$(TOP)/9_final
PARTITION_VIEWS_DIR = $(BUILD_DIR)/$(PARTITION)/views
READBACK_DIR     = $(VIEWS_DIR)/readback

views_settings = eval "$$(make --no-print-directory -f flow/stages.mk BUILD_DIR=$(BUILD_DIR) LEVEL=$(1) settings)"
views_openroad = $(VIEWS_TIMEOUT) $(OPENROAD) -no_init -threads $(VIEWS_THREADS) -exit
views_commit   = $(shell git rev-parse --short HEAD)$(shell git status --porcelain --untracked-files=no | grep -q . && echo -dirty)

.PHONY: views check-views check-views-case clock-report clock-report-case

# One session of scripts/views.tcl: level, task, log, environment
define views_session
	@mkdir -p $(dir $(3))
	($(call views_settings,$(1)) && $(4) VIEWS_TASK=$(2) $(views_openroad) scripts/views.tcl > $(3) 2>&1) \
		|| { tail -20 $(3); exit 1; }
endef

# ---------------------------------------------------------------
# Partition views
# ---------------------------------------------------------------
# They are written beside the flow's abstract, so that the top's
# sessions read them with PARTITION_VIEWS=views. The partition SDC's
# abstract mode leaves the scan controls free, as the top needs.
PARTITION_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(PARTITION_VIEWS_DIR)/$(PARTITION)_$(corner).lib)

$(PARTITION_VIEWS_DIR)/$(PARTITION).lef: $(PARTITION_FINAL).odb scripts/views.tcl
	$(call views_session,$(PARTITION),layout,$(@D)/layout.log,VIEWS_OUT=$(@D))

$(PARTITION_VIEWS_DIR)/$(PARTITION).v: $(PARTITION_VIEWS_DIR)/$(PARTITION).lef

$(PARTITION_VIEWS_DIR)/$(PARTITION)_%.lib: $(PARTITION_FINAL).odb $(PARTITION_FINAL).spef \
		constraints/$(PARTITION).sdc scripts/views.tcl
	$(call views_session,$(PARTITION),liberty,$(@D)/liberty_$*.log,VIEWS_OUT=$(@D) VIEWS_CORNER=$* VIEWS_MODE=abstract)

# ---------------------------------------------------------------
# Top views
# ---------------------------------------------------------------
# The top's Liberty is its functional mode, with the partitions
# through their views.
TOP_VIEWS = $(VIEWS_DIR)/$(TOP)

$(TOP_VIEWS)/$(TOP).lef: $(TOP_FINAL).odb scripts/views.tcl
	$(call views_session,$(TOP),layout,$(VIEWS_DIR)/logs/$(TOP)_layout.log,VIEWS_OUT=$(@D))

$(TOP_VIEWS)/$(TOP).v: $(TOP_VIEWS)/$(TOP).lef

$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_FINAL).odb $(TOP_FINAL).spef constraints/$(TOP).sdc scripts/views.tcl \
		$(PARTITION_VIEWS_DIR)/$(PARTITION)_%.lib $(PARTITION_VIEWS_DIR)/$(PARTITION).lef
	$(call views_session,$(TOP),liberty,$(VIEWS_DIR)/logs/$(TOP)_liberty_$*.log,\
		VIEWS_OUT=$(@D) VIEWS_CORNER=$* VIEWS_MODE=func PARTITION_VIEWS=views)

# ---------------------------------------------------------------
# Constraints of each mode
# ---------------------------------------------------------------
$(VIEWS_DIR)/$(PARTITION)/$(PARTITION)_%.sdc: $(PARTITION_FINAL).odb $(PARTITION_FINAL).spef \
		constraints/$(PARTITION).sdc scripts/views.tcl
	$(call views_session,$(PARTITION),sdc,$(VIEWS_DIR)/logs/$(PARTITION)_sdc_$*.log,VIEWS_OUT=$(@D) VIEWS_MODE=$*)

$(TOP_VIEWS)/$(TOP)_%.sdc: $(TOP_FINAL).odb $(TOP_FINAL).spef constraints/$(TOP).sdc scripts/views.tcl \
		$(PARTITION_LIBS) $(PARTITION_VIEWS_DIR)/$(PARTITION).lef
	$(call views_session,$(TOP),sdc,$(VIEWS_DIR)/logs/$(TOP)_sdc_$*.log,\
		VIEWS_OUT=$(@D) VIEWS_MODE=$* PARTITION_VIEWS=views)

# ---------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------
# GDS and parasitics are the flow's own. Where the flow wrote no
# extraction for the slow and fast RC corners, the nominal one is the
# only RC corner and is handed over once.
define copy_views
	@mkdir -p $(VIEWS_DIR)/$(1)
	cp $(BUILD_DIR)/$(1)/9_final.gds $(VIEWS_DIR)/$(1)/$(1).gds
	rm -f $(VIEWS_DIR)/$(1)/*.spef
	if [ -s $(BUILD_DIR)/$(1)/9_final_slow.spef ] && [ -s $(BUILD_DIR)/$(1)/9_final_fast.spef ]; then \
		for corner in slow fast; do cp $(BUILD_DIR)/$(1)/9_final_$$corner.spef $(VIEWS_DIR)/$(1)/$(1)_$$corner.spef; done; \
		cp $(BUILD_DIR)/$(1)/9_final.spef $(VIEWS_DIR)/$(1)/$(1)_typ.spef; \
	else \
		cp $(BUILD_DIR)/$(1)/9_final.spef $(VIEWS_DIR)/$(1)/$(1).spef; \
	fi
endef

views: $(foreach file,$(PARTITION).lef $(PARTITION).v $(PARTITION)_slow.lib $(PARTITION)_typ.lib $(PARTITION)_fast.lib,\
		$(PARTITION_VIEWS_DIR)/$(file)) \
		$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(PARTITION)/$(PARTITION)_$(mode).sdc $(TOP_VIEWS)/$(TOP)_$(mode).sdc) \
		$(foreach corner,$(VIEWS_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib) \
		$(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP).v $(PARTITION_FINAL).gds $(TOP_FINAL).gds
	$(call copy_views,$(PARTITION))
	$(call copy_views,$(TOP))
	cp $(PARTITION_VIEWS_DIR)/$(PARTITION).lef $(PARTITION_VIEWS_DIR)/$(PARTITION).v \
		$(PARTITION_VIEWS_DIR)/$(PARTITION)_*.lib $(VIEWS_DIR)/$(PARTITION)/
	@commit=$(views_commit); \
	{ echo "level,view,corner_or_mode,commit,bytes,file,note"; \
	  for file in $(VIEWS_DIR)/$(PARTITION)/* $(VIEWS_DIR)/$(TOP)/*; do \
		level=$$(basename $$(dirname $$file)); name=$$(basename $$file); stem=$${name%.*}; \
		setting=$${stem##*_}; note=""; \
		case $$name in \
		*.gds)  view=gds; setting=-; note="$$( [ $$level = $(TOP) ] && echo "partitions streamed in")" ;; \
		*.lef)  view=lef; setting=-; note="abstract with pins and obstructions; supply pins on their straps" ;; \
		*.v)    view=netlist; setting=-; note="without fillers and decaps" ;; \
		*.lib)  view=liberty; note="$$( [ $$level = $(TOP) ] && echo "functional mode" || echo "scan controls free")" ;; \
		*.sdc)  view=sdc; note="written by the timer from constraints/$$level.sdc" ;; \
		*.spef) view=spef; \
			if [ $$stem = $$level ]; then setting="slow fast typ"; \
				note="nominal extraction: the only RC corner of this build"; \
			elif [ $$setting = typ ]; then note="nominal extraction"; \
			else note="the flow's $$setting RC corner"; fi ;; \
		*) echo "FAIL $$file is no known view" >&2; exit 1 ;; \
		esac; \
		echo "$$level,$$view,$$setting,$$commit,$$(stat -c %s $$file),$$level/$$name,$$note"; \
	  done; } > $(VIEWS_DIR)/manifest.csv
	@cat $(VIEWS_DIR)/manifest.csv

# ---------------------------------------------------------------
# Read-back of the top's view
# ---------------------------------------------------------------
# Port times of the routed top and of its Liberty view alone, at one
# corner: corner, directory, shell words run first (a test case's).
define readback
	@mkdir -p $(2)
	rm -f $(2)/layout_$(1).txt $(2)/view_$(1).txt
	-($(call views_settings,$(TOP)) && $(3) export PARTITION_VIEWS=views READBACK_CORNER=$(1) && \
	  READBACK_SIDE=layout READBACK_TABLE=$(2)/layout_$(1).txt \
		$(views_openroad) scripts/views_readback.tcl > $(2)/layout_$(1).log 2>&1; \
	  READBACK_SIDE=view READBACK_TABLE=$(2)/view_$(1).txt \
	  READBACK_LIBERTY=$(TOP_VIEWS)/$(TOP)_$${READBACK_VIEW_CORNER:-$(1)}.lib \
		$(VIEWS_TIMEOUT) $(STA) -no_init -exit scripts/views_readback.tcl > $(2)/view_$(1).log 2>&1)
endef

READBACK_INPUTS = $(TOP_FINAL).odb $(TOP_FINAL).spef $(PARTITION_LIBS) $(PARTITION_VIEWS_DIR)/$(PARTITION).lef \
	$(TOP_VIEWS)/$(TOP)_slow.lib $(TOP_VIEWS)/$(TOP)_fast.lib scripts/views_readback.tcl scripts/views_compare.py

check-views: $(READBACK_INPUTS)
	$(call readback,slow,$(READBACK_DIR))
	$(call readback,fast,$(READBACK_DIR))
	$(PYTHON_EXE) scripts/views_compare.py --budgets signoff/$(TOP).toml --tolerance $(VIEWS_TOLERANCE) \
		--report $(READBACK_DIR)/readback.txt \
		slow:$(READBACK_DIR)/layout_slow.txt:$(READBACK_DIR)/view_slow.txt \
		fast:$(READBACK_DIR)/layout_fast.txt:$(READBACK_DIR)/view_fast.txt

# The slow view read back at the fast corner, as a view written with
# several corners loaded would be, must fail on the clocked outputs.
check-views-case: $(READBACK_INPUTS)
	$(call readback,fast,$(READBACK_DIR)/case,. tests/cases/views_slow_at_fast.env &&)
	! $(PYTHON_EXE) scripts/views_compare.py --budgets signoff/$(TOP).toml --tolerance $(VIEWS_TOLERANCE) \
		--report $(READBACK_DIR)/case/readback.txt \
		fast:$(READBACK_DIR)/case/layout_fast.txt:$(READBACK_DIR)/case/view_fast.txt > /dev/null
	grep -E "^  MISSED fast +dac\* outputs +(setup|hold)" $(READBACK_DIR)/case/readback.txt
	grep -qE "^  MISSED fast +dac\* outputs +setup .* \+[1-9]\.[0-9]{3} pessimistic" $(READBACK_DIR)/case/readback.txt

# ---------------------------------------------------------------
# Clock-tree report
# ---------------------------------------------------------------
# Each routed level at each corner, one session a mode, into the level's
# reports; every session runs and the target fails at the end if any
# missed. A partition's figures count from an ideal clock pin, in a
# session of their own, since the top drives that pin. The partitions
# are read through their views.
CLOCK_LOG_FILTER = grep -vE '^(\[INFO|OpenROAD|Features|This program|Components|    pin )|STA-1010'

define clock_sessions
	report=$(BUILD_DIR)/$(1)/reports/clock_tree_$(2).txt; mkdir -p $$(dirname $$report); : > $$report; \
	for session in $(3); do \
		( $(call views_settings,$(1)) && export CORNER=$(2) PARTITION_VIEWS=views $(4) && \
		  eval "export $$(echo $$session | tr '/' ' ')" && \
		  $(views_openroad) scripts/clock_tree_report.tcl ) >> $$report 2>&1 || status=1; \
	done
endef

PARTITION_CLOCK_SESSIONS = CLOCK_MODE=func/CLOCK_SECTIONS=figures/CLOCK_PIN_DRIVE=ideal \
	CLOCK_MODE=func/CLOCK_SECTIONS=slew CLOCK_MODE=shift/CLOCK_SECTIONS=slew
TOP_CLOCK_SESSIONS = CLOCK_MODE=func CLOCK_MODE=shift/CLOCK_SECTIONS=slew

clock-report: $(PARTITION_FINAL).odb $(PARTITION_FINAL).spef $(TOP_FINAL).odb $(TOP_FINAL).spef \
		$(PARTITION_LIBS) $(PARTITION_VIEWS_DIR)/$(PARTITION).lef scripts/clock_tree_report.tcl
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
		sessions="$(PARTITION_CLOCK_SESSIONS)"; \
		[ $$corner = typ ] && sessions="$(filter-out %=ideal,$(PARTITION_CLOCK_SESSIONS))"; \
		$(call clock_sessions,$(PARTITION),$$corner,$$sessions); \
	done; \
	for corner in $(VIEWS_CORNERS); do \
		$(call clock_sessions,$(TOP),$$corner,$(TOP_CLOCK_SESSIONS)); \
	done; \
	{ echo ".. clock_tree_report.txt"; \
	  echo ".. Excerpt of scripts/clock_tree_report.tcl, written by make clock-report from the"; \
	  echo ".. final databases in $(BUILD_DIR) at commit $(views_commit); the full reports list every pin"; \
	  for level in $(PARTITION) $(TOP); do for corner in $(VIEWS_CORNERS); do \
		echo; $(CLOCK_LOG_FILTER) $(BUILD_DIR)/$$level/reports/clock_tree_$$corner.txt; \
	  done; done; } > $(BUILD_DIR)/clock_tree_report.txt; \
	grep -E "^clock tree of|^clk_dsp tree of" $(BUILD_DIR)/clock_tree_report.txt; \
	exit $$status

# Partition reports with a tree 2.6 ns longer must fail the top on
# insertion and skew.
clock-report-case: $(TOP_FINAL).odb $(TOP_FINAL).spef $(PARTITION_LIBS) $(PARTITION_VIEWS_DIR)/$(PARTITION).lef
	@mkdir -p $(BUILD_DIR)/$(TOP)/reports
	! ($(call views_settings,$(TOP)) && export CORNER=slow PARTITION_VIEWS=views \
		PARTITION_REPORT_DIR=tests/cases/clock_tree_long && \
		$(views_openroad) scripts/clock_tree_report.tcl) > $(BUILD_DIR)/$(TOP)/reports/clock_tree_slow_case.txt 2>&1
	grep -E "^  MISSED (insertion|skew)" $(BUILD_DIR)/$(TOP)/reports/clock_tree_slow_case.txt
	grep -q "^  MISSED insertion" $(BUILD_DIR)/$(TOP)/reports/clock_tree_slow_case.txt
	grep -q "^  MISSED skew" $(BUILD_DIR)/$(TOP)/reports/clock_tree_slow_case.txt
