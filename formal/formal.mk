# ---------------------------------------------------------------
# formal.mk
# Proof of the output format hold
# ---------------------------------------------------------------

# Tools and folders
SBY             ?= sby
FORMAL_TIMEOUT  ?= timeout 1800
FORMAL_RTL      ?= rtl
FORMAL_DIR      ?= build/formal

FORMAL_SBY       = formal/duc_format_hold.sby
FORMAL_INPUTS    = $(FORMAL_RTL)/duc_format_hold.sv $(FORMAL_RTL)/duc_sync_bit.sv \
                   $(FORMAL_SBY) formal/duc_format_hold_check.sv
FORMAL_CASE      = $(FORMAL_DIR)/case

.PHONY: check-format-proof check-format-proof-case

# ---------------------------------------------------------------
# Proof and covers
# ---------------------------------------------------------------
# The tasks run one after the other, which keeps the load at the two
# solvers of the induction. sby returns zero only if every task passes.
check-format-proof: $(FORMAL_INPUTS)
	@mkdir -p $(FORMAL_DIR)
	FORMAL_RTL=$(abspath $(FORMAL_RTL)) $(FORMAL_TIMEOUT) \
		$(SBY) -f --sequential --prefix $(FORMAL_DIR)/proof $(FORMAL_SBY) prove cover
	grep -q "^PASS" $(FORMAL_DIR)/proof_prove/status
	grep -q "successful proof by k-induction" $(FORMAL_DIR)/proof_prove/logfile.txt
	grep -q "^PASS" $(FORMAL_DIR)/proof_cover/status

# ---------------------------------------------------------------
# Failing case
# ---------------------------------------------------------------
# A copy whose load condition drops the settled term must fail with a
# half pair. Any other outcome (pass, unknown, error, time-out) fails here.
check-format-proof-case: $(FORMAL_INPUTS)
	@mkdir -p $(FORMAL_CASE)/rtl
	cp $(FORMAL_RTL)/duc_sync_bit.sv $(FORMAL_CASE)/rtl/
	sed -E '/assign +format_load/s/ *&& *\(?format_sync *== *format_settled\)?//' \
		$(FORMAL_RTL)/duc_format_hold.sv > $(FORMAL_CASE)/rtl/duc_format_hold.sv
	! cmp -s $(FORMAL_RTL)/duc_format_hold.sv $(FORMAL_CASE)/rtl/duc_format_hold.sv
	! grep -E "assign +format_load.*format_settled" $(FORMAL_CASE)/rtl/duc_format_hold.sv
	FORMAL_RTL=$(abspath $(FORMAL_CASE)/rtl) $(FORMAL_TIMEOUT) \
		$(SBY) -f --prefix $(FORMAL_CASE)/proof $(FORMAL_SBY) prove; test $$? -eq 2
	grep -q "^FAIL" $(FORMAL_CASE)/proof_prove/status
	grep "failed assertion duc_format_hold_check.held_whole" $(FORMAL_CASE)/proof_prove/logfile.txt
