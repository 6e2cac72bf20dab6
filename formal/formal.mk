# ---------------------------------------------------------------
# formal.mk
# Proofs of the format hold and ring word crossing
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

.PHONY: check-format-proof check-format-proof-case check-word-proof check-word-proof-case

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

# ---------------------------------------------------------------
# Ring word crossing
# ---------------------------------------------------------------
WORD_SBY         = formal/duc_word_sync.sby
WORD_INPUTS      = $(FORMAL_RTL)/duc_word_sync.sv $(FORMAL_RTL)/duc_sync_bit.sv \
                   $(WORD_SBY) formal/duc_word_sync_check.sv
WORD_CASE        = $(FORMAL_DIR)/word_case

# RELEASE_OFFSET (9 bits) and CARRIER_ENABLE (8 bits), then the covers
check-word-proof: $(WORD_INPUTS)
	@mkdir -p $(FORMAL_DIR)
	FORMAL_RTL=$(abspath $(FORMAL_RTL)) $(FORMAL_TIMEOUT) \
		$(SBY) -f --sequential --prefix $(FORMAL_DIR)/word $(WORD_SBY) prove_offset prove_enable cover
	grep -q "^PASS" $(FORMAL_DIR)/word_prove_offset/status
	grep -q "successful proof by k-induction" $(FORMAL_DIR)/word_prove_offset/logfile.txt
	grep -q "^PASS" $(FORMAL_DIR)/word_prove_enable/status
	grep -q "successful proof by k-induction" $(FORMAL_DIR)/word_prove_enable/logfile.txt
	grep -q "^PASS" $(FORMAL_DIR)/word_cover/status

# A copy that passes the synchronised word straight on, without the
# compare, must fail with a mixed word.
check-word-proof-case: $(WORD_INPUTS)
	@mkdir -p $(WORD_CASE)/rtl
	cp $(FORMAL_RTL)/duc_sync_bit.sv $(WORD_CASE)/rtl/
	sed -E 's/^( *assign +word *=).*/\1 word_sync;/' \
		$(FORMAL_RTL)/duc_word_sync.sv > $(WORD_CASE)/rtl/duc_word_sync.sv
	! cmp -s $(FORMAL_RTL)/duc_word_sync.sv $(WORD_CASE)/rtl/duc_word_sync.sv
	grep -qE "^ *assign +word *= *word_sync;" $(WORD_CASE)/rtl/duc_word_sync.sv
	FORMAL_RTL=$(abspath $(WORD_CASE)/rtl) $(FORMAL_TIMEOUT) \
		$(SBY) -f --prefix $(WORD_CASE)/proof $(WORD_SBY) prove_offset; test $$? -eq 2
	grep -q "^FAIL" $(WORD_CASE)/proof_prove_offset/status
	grep "failed assertion duc_word_sync_check.word_whole" $(WORD_CASE)/proof_prove_offset/logfile.txt

# ---------------------------------------------------------------
# Reset of the ring word crossing's compare register
# ---------------------------------------------------------------
# word_last is rewritten in every clocked cycle, so its reset changes no
# output. The proof compares the RTL with a copy whose word_last keeps its
# value through a reset; the case drops word_taken's reset as well, which
# must show a different word after a reset with the clock stopped.
RESET_SBY        = formal/duc_word_sync_reset.sby
RESET_INPUTS     = $(FORMAL_RTL)/duc_word_sync.sv $(FORMAL_RTL)/duc_sync_bit.sv \
                   $(RESET_SBY) formal/duc_word_sync_reset_check.sv
RESET_FREE       = $(FORMAL_DIR)/reset_free
RESET_CASE       = $(FORMAL_DIR)/reset_case
RESET_RENAME     = s/^module duc_word_sync /module duc_word_sync_free /

.PHONY: check-word-reset-proof check-word-reset-proof-case

check-word-reset-proof: $(RESET_INPUTS)
	@mkdir -p $(RESET_FREE)
	sed -E -e '$(RESET_RENAME)' -e '/^ *word_last *<= *.0;/d' \
		$(FORMAL_RTL)/duc_word_sync.sv > $(RESET_FREE)/duc_word_sync_free.sv
	grep -q "^module duc_word_sync_free " $(RESET_FREE)/duc_word_sync_free.sv
	test "$$(diff $(FORMAL_RTL)/duc_word_sync.sv $(RESET_FREE)/duc_word_sync_free.sv | grep -c '^<')" -eq 2
	FORMAL_RTL=$(abspath $(FORMAL_RTL)) FORMAL_FREE=$(abspath $(RESET_FREE)) $(FORMAL_TIMEOUT) \
		$(SBY) -f --prefix $(FORMAL_DIR)/reset $(RESET_SBY) prove
	grep -q "^PASS" $(FORMAL_DIR)/reset_prove/status
	grep -q "successful proof by k-induction" $(FORMAL_DIR)/reset_prove/logfile.txt

check-word-reset-proof-case: $(RESET_INPUTS)
	@mkdir -p $(RESET_CASE)
	sed -E -e '$(RESET_RENAME)' -e '/^ *word_last *<= *.0;/d' -e '/^ *word_taken *<= *.0;/d' \
		$(FORMAL_RTL)/duc_word_sync.sv > $(RESET_CASE)/duc_word_sync_free.sv
	test "$$(diff $(FORMAL_RTL)/duc_word_sync.sv $(RESET_CASE)/duc_word_sync_free.sv | grep -c '^<')" -eq 3
	FORMAL_RTL=$(abspath $(FORMAL_RTL)) FORMAL_FREE=$(abspath $(RESET_CASE)) $(FORMAL_TIMEOUT) \
		$(SBY) -f --prefix $(RESET_CASE)/proof $(RESET_SBY) prove; test $$? -eq 2
	grep -q "^FAIL" $(RESET_CASE)/proof_prove/status
	grep "Assert failed in duc_word_sync_reset_check: same_word" $(RESET_CASE)/proof_prove/logfile.txt | grep -q basecase
