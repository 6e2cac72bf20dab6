# ---------------------------------------------------------------
# unit.mk
# Unit benches of the clock crossings
# ---------------------------------------------------------------

# Tools and folders
VERILATOR     ?= verilator
UNIT_THREADS  ?= 4
UNIT_TIMEOUT  ?= timeout 600
UNIT_DIR      ?= build/unit

INDEX_BENCH    = tests/unit/duc_index_crossing_tb.sv
INDEX_RTL      = rtl/duc_sync_bit.sv rtl/duc_event_crossing.sv
INDEX_DIR      = $(UNIT_DIR)/index
INDEX_CASE     = $(UNIT_DIR)/index_case
INDEX_META_RTL = tests/unit/duc_sync_bit_meta.sv rtl/duc_event_crossing.sv
INDEX_META     = $(UNIT_DIR)/index_meta
INDEX_META_CASE = $(UNIT_DIR)/index_meta_case

# The bench starts clk_fh with a delay that can be zero.
INDEX_FLAGS    = --binary --timing --timescale 1ps/1ps --sched-zero-delay -j $(UNIT_THREADS) \
                 --top-module duc_index_crossing_tb -o sim

.PHONY: check-index-crossing check-index-crossing-case check-index-crossing-meta check-index-crossing-meta-case

# ---------------------------------------------------------------
# Period index crossing to clk_fh
# ---------------------------------------------------------------
check-index-crossing: $(INDEX_RTL) $(INDEX_BENCH)
	@mkdir -p $(INDEX_DIR)
	$(VERILATOR) $(INDEX_FLAGS) -Mdir $(INDEX_DIR)/obj $(INDEX_RTL) $(INDEX_BENCH) \
		> $(INDEX_DIR)/build.log 2>&1 || { tail -20 $(INDEX_DIR)/build.log; exit 1; }
	$(UNIT_TIMEOUT) $(INDEX_DIR)/obj/sim > $(INDEX_DIR)/run.log 2>&1 || { tail -30 $(INDEX_DIR)/run.log; exit 1; }
	grep -v "^- " $(INDEX_DIR)/run.log
	grep -q "^TEST PASS" $(INDEX_DIR)/run.log

# A copy whose crossing is the plain toggle must fail on the order of
# the copied statuses. Any other outcome (pass, build error, crash,
# time-out) fails here.
check-index-crossing-case: $(INDEX_RTL) $(INDEX_BENCH)
	@mkdir -p $(INDEX_CASE)
	sed -E "s/(\.ACKNOWLEDGE *)\(1'b1\)/\1(1'b0)/" $(INDEX_BENCH) > $(INDEX_CASE)/duc_index_crossing_tb.sv
	! cmp -s $(INDEX_BENCH) $(INDEX_CASE)/duc_index_crossing_tb.sv
	grep -qE "\.ACKNOWLEDGE *\(1'b0\)" $(INDEX_CASE)/duc_index_crossing_tb.sv
	$(VERILATOR) $(INDEX_FLAGS) -Mdir $(INDEX_CASE)/obj $(INDEX_RTL) $(INDEX_CASE)/duc_index_crossing_tb.sv \
		> $(INDEX_CASE)/build.log 2>&1 || { tail -20 $(INDEX_CASE)/build.log; exit 1; }
	$(UNIT_TIMEOUT) $(INDEX_CASE)/obj/sim > $(INDEX_CASE)/run.log 2>&1; test $$? -ne 0
	grep -q "^TEST FAIL" $(INDEX_CASE)/run.log
	grep -m 3 "^ERROR order" $(INDEX_CASE)/run.log

# ---------------------------------------------------------------
# The same with metastable samples
# ---------------------------------------------------------------
# The bench with duc_sync_bit replaced by a model whose first stage may
# take a change one edge late, at random, in both directions of the
# crossing; the bounds of the Specification then apply with the extra
# cycles. Each synchroniser must have taken some changes late.
check-index-crossing-meta: $(INDEX_META_RTL) $(INDEX_BENCH)
	@mkdir -p $(INDEX_META)
	$(VERILATOR) $(INDEX_FLAGS) -DINDEX_META -Mdir $(INDEX_META)/obj $(INDEX_META_RTL) $(INDEX_BENCH) \
		> $(INDEX_META)/build.log 2>&1 || { tail -20 $(INDEX_META)/build.log; exit 1; }
	$(UNIT_TIMEOUT) $(INDEX_META)/obj/sim > $(INDEX_META)/run.log 2>&1 || { tail -30 $(INDEX_META)/run.log; exit 1; }
	grep -v "^- " $(INDEX_META)/run.log
	grep -q "^TEST PASS" $(INDEX_META)/run.log
	test "$$(grep -cE '^META .*u_sync_(toggle|seen): [1-9][0-9]* late samples' $(INDEX_META)/run.log)" = 2

# The plain toggle under metastable samples must fail on the order too,
# and synchronisers of three stages must fail the Specification's bounds.
check-index-crossing-meta-case: $(INDEX_META_RTL) $(INDEX_BENCH)
	@mkdir -p $(INDEX_META_CASE)/three
	sed "s/^    assign sync_out = stage2;/    logic stage3;\n    always_ff @(posedge clk) stage3 <= stage2;\n    assign sync_out = stage3;/" \
		tests/unit/duc_sync_bit_meta.sv > $(INDEX_META_CASE)/three/duc_sync_bit_meta.sv
	grep -q "assign sync_out = stage3;" $(INDEX_META_CASE)/three/duc_sync_bit_meta.sv
	$(VERILATOR) $(INDEX_FLAGS) -DINDEX_META -Mdir $(INDEX_META_CASE)/three/obj \
		$(INDEX_META_CASE)/three/duc_sync_bit_meta.sv rtl/duc_event_crossing.sv $(INDEX_BENCH) \
		> $(INDEX_META_CASE)/three/build.log 2>&1 || { tail -20 $(INDEX_META_CASE)/three/build.log; exit 1; }
	$(UNIT_TIMEOUT) $(INDEX_META_CASE)/three/obj/sim > $(INDEX_META_CASE)/three/run.log 2>&1; test $$? -ne 0
	grep -q "^TEST FAIL" $(INDEX_META_CASE)/three/run.log
	grep "^failed bound" $(INDEX_META_CASE)/three/run.log
	sed -E "s/(\.ACKNOWLEDGE *)\(1'b1\)/\1(1'b0)/" $(INDEX_BENCH) > $(INDEX_META_CASE)/duc_index_crossing_tb.sv
	grep -qE "\.ACKNOWLEDGE *\(1'b0\)" $(INDEX_META_CASE)/duc_index_crossing_tb.sv
	$(VERILATOR) $(INDEX_FLAGS) -DINDEX_META -Mdir $(INDEX_META_CASE)/obj $(INDEX_META_RTL) \
		$(INDEX_META_CASE)/duc_index_crossing_tb.sv > $(INDEX_META_CASE)/build.log 2>&1 \
		|| { tail -20 $(INDEX_META_CASE)/build.log; exit 1; }
	$(UNIT_TIMEOUT) $(INDEX_META_CASE)/obj/sim > $(INDEX_META_CASE)/run.log 2>&1; test $$? -ne 0
	grep -q "^TEST FAIL" $(INDEX_META_CASE)/run.log
	grep -m 3 "^ERROR order" $(INDEX_META_CASE)/run.log
