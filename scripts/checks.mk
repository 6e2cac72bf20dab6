# ---------------------------------------------------------------
# checks.mk
# Project checks on the final layouts of both levels
# ---------------------------------------------------------------

# Tools and resources
VERILATOR      ?= verilator
IVERILOG       ?= iverilog
VVP            ?= vvp
STA            ?= sta
PYTHON_EXE     ?= python3
CHECK_THREADS  ?= 3
CHECK_TIMEOUT  ?= timeout 3600

# Layouts under check: the final databases, or CHECK_STAGE=5_place while
# the levels are not routed yet
FINAL_STAGE    := 9_final
CHECK_STAGE    ?= $(FINAL_STAGE)
CHECK_DIR      ?= build/checks/$(CHECK_STAGE)
TOP_GDS        ?= $(BUILD_DIR)/$(TOP)/$(FINAL_STAGE).gds

ANTENNA_DB      = $(BUILD_DIR)/$(PARTITION)/$(CHECK_STAGE).odb
TOP_DB          = $(BUILD_DIR)/$(TOP)/$(CHECK_STAGE).odb
ANTENNA_CHECKS  = $(CHECK_DIR)/$(PARTITION)
TOP_CHECKS      = $(CHECK_DIR)/$(TOP)

KIT_LIB         = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_NAMES      = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# A level's flow settings as shell exports. make is named plainly, since
# a recipe line that expands $(MAKE) runs even under make -n.
level_settings = eval "$$(make --no-print-directory -f flow/stages.mk BUILD_DIR=$(BUILD_DIR) LEVEL=$(1) settings)"

.PHONY: own-checks own-check-cases level-views check-scan check-scan-case
.PHONY: check-four-state check-four-state-case check-tm2 check-tm2-case
.PHONY: check-flat-timing check-flat-timing-case check-word-spread check-word-spread-case
.PHONY: check-reset-window check-reset-window-case
.PHONY: check-gates check-gates-case

own-checks: check-scan check-four-state check-tm2 check-flat-timing check-word-spread check-reset-window check-gates

own-check-cases: check-scan-case check-four-state-case check-tm2-case check-flat-timing-case check-word-spread-case \
                 check-reset-window-case check-gates-case

# The flow's outputs are only read here, so a missing one fails.
$(ANTENNA_DB) $(TOP_DB) $(TOP_GDS):
	@echo "FAIL missing $@: the flow has not built it"; exit 1

# ---------------------------------------------------------------
# Views of each level
# ---------------------------------------------------------------
# Netlist, parasitics and DEF, written from the database in a session
# of its own, so the flow's outputs are only read.
define level_views
$(CHECK_DIR)/$(1)/$(1).v: $(2) scripts/level_views.tcl
	@mkdir -p $$(@D)
	$$(call level_settings,$(1)) && VIEWS_DB=$(2) VIEWS_OUT=$$(@D) \
		$(CHECK_TIMEOUT) $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/level_views.tcl \
		> $$(@D)/views.log 2>&1 || { tail -20 $$(@D)/views.log; exit 1; }
$(CHECK_DIR)/$(1)/$(1).spef $(CHECK_DIR)/$(1)/$(1).def: $(CHECK_DIR)/$(1)/$(1).v
endef
$(eval $(call level_views,$(PARTITION),$(ANTENNA_DB)))
$(eval $(call level_views,$(TOP),$(TOP_DB)))

level-views: $(ANTENNA_CHECKS)/$(PARTITION).spef $(TOP_CHECKS)/$(TOP).spef

# ---------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------
# Cell models from the Liberty functions; the clock gate, which that
# leaves out, comes from clock_gate_cell.v and the SRAMs stay as port
# lists, since no chain passes through them.
SCAN_CELLS = build/checks/cells/liberty_cells.v build/checks/cells/sram_ports.v scripts/clock_gate_cell.v
VERILATOR_FLAGS = --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	--top-module scan_shift_tb -o sim

build/checks/cells/liberty_cells.v build/checks/cells/sram_ports.v &:
	@mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib; \
		write_verilog -noattr $(@D)/liberty_cells.v"
	$(YOSYS) -q -p "read_liberty -lib $(foreach name,$(SRAM_NAMES),$(SRAM_LIB)/$(name)_typ_1p20V_25C.lib); \
		write_verilog -noattr -blackboxes $(@D)/sram_ports.v"

# Chain lengths traced in the database
$(ANTENNA_CHECKS)/chains.txt: $(ANTENNA_DB) scripts/scan_shift.tcl
	@mkdir -p $(@D)
	$(call level_settings,$(PARTITION)) && SCAN_DB=$< SCAN_OUT=$(@D) \
		$(CHECK_TIMEOUT) $(OPENROAD) -no_init -threads 1 -exit scripts/scan_shift.tcl > $(@D)/chains.log 2>&1 \
		|| { cat $(@D)/chains.log; exit 1; }

$(TOP_CHECKS)/chains.txt: $(TOP_DB) $(ANTENNA_CHECKS)/chains.txt scripts/scan_shift.tcl
	@mkdir -p $(@D)
	$(call level_settings,$(TOP)) && SCAN_DB=$< SCAN_OUT=$(@D) SCAN_PARTITION_CHAINS=$(ANTENNA_CHECKS)/chains.txt \
		$(CHECK_TIMEOUT) $(OPENROAD) -no_init -threads 1 -exit scripts/scan_shift.tcl > $(@D)/chains.log 2>&1 \
		|| { cat $(@D)/chains.log; exit 1; }

# Shift simulation of a level, which must end with the given verdict;
# the top runs with the partition's netlist.
define scan_shift
	@mkdir -p $(1)/scan
	$(CHECK_TIMEOUT) $(VERILATOR) $(VERILATOR_FLAGS) $(2) -Mdir $(1)/scan/obj $(SCAN_CELLS) $(3) \
		scripts/scan_shift_tb.sv > $(1)/scan/build.log 2>&1 || { tail -20 $(1)/scan/build.log; exit 1; }
	$(CHECK_TIMEOUT) $(1)/scan/obj/sim +chains=$(4) > $(1)/scan/shift.log 2>&1; tail -n 30 $(1)/scan/shift.log
	@grep -q "^SCAN SHIFT $(5)" $(1)/scan/shift.log
endef

check-scan: $(SCAN_CELLS) $(ANTENNA_CHECKS)/$(PARTITION).v $(TOP_CHECKS)/$(TOP).v $(TOP_CHECKS)/chains.txt
	$(call scan_shift,$(ANTENNA_CHECKS),,$(ANTENNA_CHECKS)/$(PARTITION).v,$(ANTENNA_CHECKS)/chains.txt,PASSED)
	$(call scan_shift,$(TOP_CHECKS),-DSCAN_TOP,$(ANTENNA_CHECKS)/$(PARTITION).v $(TOP_CHECKS)/$(TOP).v,$(TOP_CHECKS)/chains.txt,PASSED)

# A partition netlist with a flop cut out of one chain must fail there.
SCAN_CASE = $(CHECK_DIR)/cases/scan

check-scan-case: $(SCAN_CELLS) $(ANTENNA_DB)
	@mkdir -p $(SCAN_CASE)
	$(call level_settings,$(PARTITION)) && . tests/cases/scan_shift_skip.env && SCAN_DB=$(ANTENNA_DB) \
		SCAN_OUT=$(SCAN_CASE) $(CHECK_TIMEOUT) $(OPENROAD) -no_init -threads 1 -exit scripts/scan_shift.tcl \
		> $(SCAN_CASE)/chains.log 2>&1 || { cat $(SCAN_CASE)/chains.log; exit 1; }
	$(call scan_shift,$(SCAN_CASE),,$(SCAN_CASE)/$(PARTITION).v,$(SCAN_CASE)/chains.txt,FAILED: 1 chains)
	grep -q "^FAIL chain 2 " $(SCAN_CASE)/scan/shift.log

# ---------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------
# The top with every partition copy as its netlist and parasitics, one
# session for each mode and corner. Placed levels have no clock tree, so
# their clocks stay ideal. A warning, such as a SPEF name that matches
# nothing, fails the run.
# One warning stands with its reason: clk_ring's 50 ns period has no
# common multiple with clk_dsp's or clk_fh's, and OpenSTA says so before it
# applies the SDC's set_max_delay on those crossings, which then bounds them.
FLAT_ALLOWED_WARNINGS = ^Warning 1010: No common period was found between clocks clk_(dsp|fh) and clk_ring\.$$
FLAT_CLOCKS ?= $(if $(filter $(FINAL_STAGE),$(CHECK_STAGE)),propagated,ideal)
FLAT_DIR     = $(TOP_CHECKS)/flat

flat_env = FLAT_TOP=$(TOP) FLAT_PARTITION=$(PARTITION) FLAT_COPIES="u_antenna0 u_antenna1 u_antenna2 u_antenna3" \
	FLAT_SRAMS="$(SRAM_NAMES)" FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_SDC=constraints/$(TOP).sdc \
	FLAT_TOP_NETLIST=$(TOP_CHECKS)/$(TOP).v FLAT_TOP_SPEF=$(TOP_CHECKS)/$(TOP).spef \
	FLAT_PARTITION_NETLIST=$(ANTENNA_CHECKS)/$(PARTITION).v FLAT_PARTITION_SPEF=$(ANTENNA_CHECKS)/$(PARTITION).spef

# Sessions of one flat script, one for each mode and corner: the script,
# the modes, the logs' prefix, its verdict and the lines to print. Each must
# pass, with no warning but those allowed.
define flat_sessions
	@mkdir -p $(FLAT_DIR)
	@status=0; for mode in $(2); do for corner in slow fast; do \
		log=$(FLAT_DIR)/$(3)$${mode}_$$corner.log; \
		$(flat_env) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
			$(CHECK_TIMEOUT) $(STA) -no_init -exit scripts/$(1) > $$log 2>&1; \
		grep -q "^$(4) PASSED" $$log || status=1; \
		grep -E "^($(5)|FAIL|$(4)|Error)" $$log; \
		grep "^Warning" $$log | sort -u; \
		! grep "^Warning" $$log | grep -qvE "$(FLAT_ALLOWED_WARNINGS)" || status=1; \
	done; done; exit $$status
endef

# One session of a flat script at slow in function mode with the SDC of a
# case read after the level's: the script, the case and the log
define flat_case
	@mkdir -p $(CHECK_DIR)/cases
	$(flat_env) FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC_EXTRA=$(2) \
		$(CHECK_TIMEOUT) $(STA) -no_init -exit scripts/$(1) > $(3) 2>&1; true
endef

check-flat-timing: level-views
	$(call flat_sessions,flat_timing.tcl,func shift,,FLAT TIMING,clock |clk_|all )

# Five nanoseconds of clk_dsp setup uncertainty must show as a setup miss.
check-flat-timing-case: level-views
	$(call flat_case,flat_timing.tcl,tests/cases/flat_timing_uncertainty.sdc,$(CHECK_DIR)/cases/flat_timing.log)
	grep -E "^(clk_dsp +func +slow +setup|FAIL clk_dsp setup|FLAT)" $(CHECK_DIR)/cases/flat_timing.log
	grep -qE "^clk_dsp +func +slow +setup +-[4-9]\.[0-9]+" $(CHECK_DIR)/cases/flat_timing.log
	grep -q "^FLAT TIMING FAILED" $(CHECK_DIR)/cases/flat_timing.log

# The bits of each ring word that crosses to clk_dsp whole must be taken
# by their first synchroniser stages at most one clk_dsp edge apart, as
# the proof of duc_word_sync assumes; function mode, one corner a session.
check-word-spread: level-views
	$(call flat_sessions,word_spread.tcl,func,word_spread_,WORD SPREAD,word |u_)

# Eight more nanoseconds on the wire into bit 4 of RELEASE_OFFSET's first
# stage must fail that word, and only it.
check-word-spread-case: level-views
	$(call flat_case,word_spread.tcl,tests/cases/word_spread_detour.sdc,$(CHECK_DIR)/cases/word_spread.log)
	grep -E "^(u_|FAIL|WORD)" $(CHECK_DIR)/cases/word_spread.log
	grep -qE "^u_scheduler.u_offset_sync +slow +9 .* 2 or more$$" $(CHECK_DIR)/cases/word_spread.log
	grep -qE "^u_scheduler.u_enable_sync +slow +8 .* <= 1$$" $(CHECK_DIR)/cases/word_spread.log
	test "$$(grep -c '^FAIL' $(CHECK_DIR)/cases/word_spread.log)" = 1
	grep -q "^WORD SPREAD FAILED: 1$$" $(CHECK_DIR)/cases/word_spread.log

# A fall of rst_dsp_n 8 ns before a clk_fh edge must act at the receiver
# by that edge, and one 2 ns after it must not, as the Interface gives for
# a frame completing as the pin falls; timed through the clear arcs.
check-reset-window: level-views
	$(call flat_sessions,reset_window.tcl,func,reset_window_,RESET WINDOW,corner |slow |fast )

# Three more nanoseconds on the wire into the synchroniser's clear must
# fail the 8 ns at the slow corner.
check-reset-window-case: level-views
	$(call flat_case,reset_window.tcl,tests/cases/reset_window_detour.sdc,$(CHECK_DIR)/cases/reset_window.log)
	grep -E "^(slow|FAIL|RESET)" $(CHECK_DIR)/cases/reset_window.log
	grep -q "^FAIL the fall must come [89]\.[0-9]* ns before a clk_fh edge" $(CHECK_DIR)/cases/reset_window.log
	test "$$(grep -c '^FAIL' $(CHECK_DIR)/cases/reset_window.log)" = 1
	grep -q "^RESET WINDOW FAILED: 1$$" $(CHECK_DIR)/cases/reset_window.log

# ---------------------------------------------------------------
# Top metal spacing
# ---------------------------------------------------------------
# The top's final GDS, or the DEF of a placed top with its LEFs
PLATFORM_LEF  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
TM2_LAYOUT   ?= $(if $(filter $(FINAL_STAGE),$(CHECK_STAGE)),$(TOP_GDS),$(TOP_CHECKS)/$(TOP).def)
TM2_LEFS      = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	$(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(name).lef) \
	$(BUILD_DIR)/$(PARTITION)/abstract/$(PARTITION).lef

check-tm2: $(TM2_LAYOUT)
	@mkdir -p $(TOP_CHECKS)
	$(CHECK_TIMEOUT) $(PYTHON_EXE) scripts/tm2_spacing.py $< $(TM2_LEFS) > $(TOP_CHECKS)/tm2_spacing.log 2>&1; \
		grep -v "^Warning" $(TOP_CHECKS)/tm2_spacing.log
	@grep -q "^TOP METAL SPACING PASSED" $(TOP_CHECKS)/tm2_spacing.log

# Straps 4.5 um apart beside a 6 um strap over 100 um must fail, and
# only there.
check-tm2-case:
	@mkdir -p $(CHECK_DIR)/cases
	$(CHECK_TIMEOUT) $(PYTHON_EXE) scripts/tm2_spacing.py tests/cases/tm2_close_straps.def \
		$(PLATFORM_LEF)/sg13g2_tech.lef > $(CHECK_DIR)/cases/tm2_spacing.log 2>&1; cat $(CHECK_DIR)/cases/tm2_spacing.log
	grep -q "^TM2.bR: .* 1 errors" $(CHECK_DIR)/cases/tm2_spacing.log
	grep -q "^TOP METAL SPACING FAILED" $(CHECK_DIR)/cases/tm2_spacing.log

# ---------------------------------------------------------------
# Four-state simulation
# ---------------------------------------------------------------
# Icarus 13 on the RTL, each level elaborated by yosys-slang, and on the
# netlists, with the kit's own cell and memory models.
RTL_CHECKS   = build/checks/rtl
SRAM_MODELS  = $(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(name).v) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
KIT_MODELS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SRAM_MODELS)
ICARUS_FLAGS = -g2012 -DFUNCTIONAL -s four_state_tb

$(RTL_CHECKS)/%_rtl.v: scripts/four_state.tcl $(RTL_FILES) flow/%.mk
	@mkdir -p $(@D)
	$(call level_settings,$*) && RTL_FILES="$(RTL_FILES)" FOUR_STATE_RTL=$@ \
		$(CHECK_TIMEOUT) $(YOSYS) -q -c scripts/four_state.tcl > $(RTL_CHECKS)/$*_rtl.log 2>&1 \
		|| { tail -20 $(RTL_CHECKS)/$*_rtl.log; exit 1; }

# Compile and run in a directory, with the arguments of an optional case
# file, to the given verdict
define four_state
	@mkdir -p $(1)
	@$(IVERILOG) -V 2>/dev/null | grep -q "^Icarus Verilog version 13\." \
		|| { echo "FAIL $(IVERILOG) on PATH is not Icarus 13"; exit 1; }
	$(CHECK_TIMEOUT) $(IVERILOG) $(ICARUS_FLAGS) -o $(1)/four_state.vvp $(KIT_MODELS) $(2) \
		scripts/four_state_tb.sv > $(1)/four_state_build.log 2>&1 || { tail -20 $(1)/four_state_build.log; exit 1; }
	$(if $(3),. $(3) &&) $(CHECK_TIMEOUT) $(VVP) -n $(1)/four_state.vvp $$FOUR_STATE_ARGS \
		> $(1)/four_state.log 2>&1; tail -n 22 $(1)/four_state.log
	@grep -q "^FOUR-STATE CHECK $(4)" $(1)/four_state.log
endef

check-four-state: $(RTL_CHECKS)/$(PARTITION)_rtl.v $(RTL_CHECKS)/$(TOP)_rtl.v \
		$(ANTENNA_CHECKS)/$(PARTITION).v $(TOP_CHECKS)/$(TOP).v
	$(call four_state,$(RTL_CHECKS),$(RTL_CHECKS)/$(PARTITION)_rtl.v $(RTL_CHECKS)/$(TOP)_rtl.v,,PASSED)
	$(call four_state,$(TOP_CHECKS),$(ANTENNA_CHECKS)/$(PARTITION).v $(TOP_CHECKS)/$(TOP).v,,PASSED)

# The RTL with rst_dsp_n never asserted must show unknown DAC outputs.
check-four-state-case: $(RTL_CHECKS)/$(PARTITION)_rtl.v $(RTL_CHECKS)/$(TOP)_rtl.v
	$(call four_state,$(RTL_CHECKS)/case,$(RTL_CHECKS)/$(PARTITION)_rtl.v $(RTL_CHECKS)/$(TOP)_rtl.v,tests/cases/four_state_no_dsp_reset.env,FAILED)
	grep -q "dac[0-3]_valid is x" $(RTL_CHECKS)/case/four_state.log

# ---------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------
# Every bench run with a monitor of the four antenna gates and the eight
# carrier gates, on the RTL and on both netlists of each level, the other
# level staying RTL. Netlist cells come from their Liberty functions, the
# clock gate from clock_gate_cell.v and the SRAMs from the kit's models.
GATE_DIR       = $(CHECK_DIR)/gates
GATE_CELLS     = $(GATE_DIR)/cells/liberty_cells.v
GATE_RUNS      = $(shell $(PYTHON_EXE) scripts/gate_check.py runs)
GATE_SETS      = rtl antenna_synth antenna_final top_synth top_final
ANTENNA_SYNTH  = $(BUILD_DIR)/$(PARTITION)/1_synth.v
TOP_SYNTH      = $(BUILD_DIR)/$(TOP)/1_synth.v
GATE_FLAGS     = --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -DFUNCTIONAL -O1 --top-module gate_check_tb -o sim

gate_sources = $(shell $(PYTHON_EXE) scripts/gate_check.py files $(if $(1),--without $(1)))

$(ANTENNA_SYNTH) $(TOP_SYNTH):
	@echo "FAIL missing $@: the flow has not built it"; exit 1

$(GATE_CELLS):
	@mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib; \
		write_verilog -noattr $@"

# Paths, build and the runs of one set, in its own folder: the folder,
# the design files, the netlists and the path options
define gate_set
	@mkdir -p $(1)
	$(PYTHON_EXE) scripts/gate_check.py paths $(4) --output $(1)/gate_paths.svh > $(1)/paths.log 2>&1 \
		|| { cat $(1)/paths.log; exit 1; }
	$(CHECK_TIMEOUT) $(VERILATOR) $(GATE_FLAGS) -Mdir $(1)/obj -I$(1) scripts/clock_gate_cell.v $(SRAM_MODELS) \
		$(2) $(3) tb/caracara_duc_tb.sv scripts/gate_check_tb.sv > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; exit 1; }
	echo $(GATE_RUNS) | tr ' ' '\n' | xargs -P $(CHECK_THREADS) -I RUN sh -c \
		'$(CHECK_TIMEOUT) $(1)/obj/sim +test=RUN +period_ns=8.138 > $(1)/RUN.log 2>&1; true'
endef

check-gates: $(GATE_CELLS) $(ANTENNA_SYNTH) $(TOP_SYNTH) $(ANTENNA_CHECKS)/$(PARTITION).v $(TOP_CHECKS)/$(TOP).v
	@rm -rf $(addprefix $(GATE_DIR)/,$(GATE_SETS)); echo "gate check started $$(date -u +%H:%M:%S)"
	$(call gate_set,$(GATE_DIR)/rtl,$(call gate_sources),,)
	$(call gate_set,$(GATE_DIR)/antenna_synth,$(call gate_sources,rtl/$(PARTITION).sv),$(GATE_CELLS) $(ANTENNA_SYNTH),--partition-netlist $(ANTENNA_SYNTH))
	$(call gate_set,$(GATE_DIR)/antenna_final,$(call gate_sources,rtl/$(PARTITION).sv),$(GATE_CELLS) $(ANTENNA_CHECKS)/$(PARTITION).v,--partition-netlist $(ANTENNA_CHECKS)/$(PARTITION).v)
	$(call gate_set,$(GATE_DIR)/top_synth,$(call gate_sources,rtl/$(TOP).sv),$(GATE_CELLS) $(TOP_SYNTH),--top-netlist $(TOP_SYNTH))
	$(call gate_set,$(GATE_DIR)/top_final,$(call gate_sources,rtl/$(TOP).sv),$(GATE_CELLS) $(TOP_CHECKS)/$(TOP).v,--top-netlist $(TOP_CHECKS)/$(TOP).v)
	$(PYTHON_EXE) scripts/gate_check.py verdict --dir $(GATE_DIR) --configurations "$(GATE_SETS)" \
		--runs "$(GATE_RUNS)" > $(GATE_DIR)/verdict.log 2>&1; cat $(GATE_DIR)/verdict.log
	@echo "gate check ended $$(date -u +%H:%M:%S)"
	@grep -q "^GATE CHECK PASSED" $(GATE_DIR)/verdict.log

# The RTL with the gate of carrier 1 held open must fail for that gate
# in every antenna, and for no other gate.
GATE_CASE = $(CHECK_DIR)/cases/gates

check-gates-case:
	@rm -rf $(GATE_CASE) && mkdir -p $(GATE_CASE)/rtl
	sed -f tests/cases/gate_carrier1_open.sed rtl/$(PARTITION).sv > $(GATE_CASE)/rtl/$(PARTITION).sv
	! cmp -s rtl/$(PARTITION).sv $(GATE_CASE)/rtl/$(PARTITION).sv
	$(call gate_set,$(GATE_CASE)/rtl,$(call gate_sources,rtl/$(PARTITION).sv) $(GATE_CASE)/rtl/$(PARTITION).sv,,)
	$(PYTHON_EXE) scripts/gate_check.py verdict --dir $(GATE_CASE) --configurations rtl \
		--runs "$(GATE_RUNS)" > $(GATE_CASE)/verdict.log 2>&1; cat $(GATE_CASE)/verdict.log
	grep -q "^GATE CHECK FAILED" $(GATE_CASE)/verdict.log
	test "$$(grep -c '^FAIL antenna[0-3]\.carrier1 rtl: 0 edges missing, [1-9]' $(GATE_CASE)/verdict.log)" = 4
	test "$$(grep -c '^FAIL' $(GATE_CASE)/verdict.log)" = 4

# ---------------------------------------------------------------
# Stricter antenna deck
# ---------------------------------------------------------------
# The partition abstracts carry no antenna figures, and the kit's deck
# counts a driver that only a higher metal joins, so both levels' GDS are
# checked with a copy of the kit's deck in which only diffusion already
# joined at a layer protects it. The copy is made at run time.
# Markers are counted by the cell that holds the whole net: the level's
# own wires, a partition's, or inside a kit SRAM. A net from a level's
# wires to an SRAM's input belongs to that level.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR   = $(CHECK_DIR)/antenna_strict
ANTENNA_GDS  ?= $(BUILD_DIR)/$(PARTITION)/$(FINAL_STAGE).gds

$(ANTENNA_GDS):
	@echo "FAIL missing $@: the flow has not built it"; exit 1

.PHONY: antenna-strict
antenna-strict: $(TOP_GDS) $(ANTENNA_GDS) scripts/antenna_strict.py
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@status=0; \
	for level in $(PARTITION):$(abspath $(ANTENNA_GDS)) $(TOP):$(abspath $(TOP_GDS)); do \
		name=$${level%%:*}; gds=$${level#*:}; mkdir -p $(ANTENNA_DIR)/$$name; \
		$(CHECK_TIMEOUT) $(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$$gds -rd topcell=$$name \
			-rd threads=$(CHECK_THREADS) -rd report=$(abspath $(ANTENNA_DIR))/$$name/antenna.lyrdb \
			> $(ANTENNA_DIR)/$$name/antenna.log 2>&1 || { tail -20 $(ANTENNA_DIR)/$$name/antenna.log; status=1; continue; }; \
		$(PYTHON_EXE) scripts/antenna_strict.py $(ANTENNA_DIR)/$$name/antenna.lyrdb $$name || status=1; \
	done; exit $$status

# A report with one marker whose sum is 225.4 must fail.
.PHONY: antenna-strict-case
antenna-strict-case:
	! $(PYTHON_EXE) scripts/antenna_strict.py tests/cases/antenna_strict_over.lyrdb $(TOP)
	$(PYTHON_EXE) scripts/antenna_strict.py tests/cases/antenna_strict_over.lyrdb $(TOP) 2>&1 | grep -q "^FAIL .* over 220"
