BENCH_BUILD ?= build/bench
BENCH_DESIGNS ?= design.json designs/barwing_xtp12.json
export BENCH_BUILD

.PHONY: test-bench-rules assertions test-assertions test-case-addresses

# Each configuration's design description gives its files, defines and runs,
# and its items below build under a folder of its own name.
each_design = status=0; for design in $(BENCH_DESIGNS); do name=$$(basename $$design .json); $(1) done; exit $$status

# The bench takes the queued estimates of the backpressure run as offered
# earlier, first with the earliest at exactly the fixed latency and then one
# cycle under it. Only the second may fail, and on the queued-estimate rule.
test-bench-rules:
	@$(call each_design,$(PYTHON) tests/bench/queued_rule.py $$design $(BENCH_BUILD)/rules/$$name || status=1;)

# bench with assertions on
# Sign-off's bench is built without --assert, so the RTL's assertions run
# here, in every run from zeros and in the workload from random starts.
ASSERT_STARTS ?= 11

assertions:
	@$(call each_design,$(PYTHON) tests/bench/assertions.py --random-starts $(ASSERT_STARTS) \
	  $$design $(BENCH_BUILD)/assertions/$$name || status=1;)

# The solver of a copy raises est_valid with the new estimate word of
# reader 1 as well as a cycle later. Reader 0's first estimate leaves as
# usual, so the copy must fail on the servo_out assertion when reader 1's
# word replaces reader 0's, ahead of the repeated estimate at the output.
EARLY_BUILD = $(BENCH_BUILD)/assertions_early
EARLY_VALID = est_valid <= (final_write \&\& (final_reader == 2'd1)) || (hold_pending \&\& (hold_count == 2'd0));
EARLY_MESSAGE = %Error: .*servo_out: the reader field changed as est_valid rose

test-assertions:
	rm -rf $(EARLY_BUILD)
	mkdir -p $(EARLY_BUILD)/rtl
	cp rtl/*.sv $(EARLY_BUILD)/rtl/
	sed -i "s/est_valid <= hold_pending && (hold_count == 2'd0);/$(EARLY_VALID)/" $(EARLY_BUILD)/rtl/solver.sv
	grep -q "final_write && (final_reader == 2'd1)" $(EARLY_BUILD)/rtl/solver.sv
	@$(call each_design,log=$(EARLY_BUILD)/$$name.log; \
	  if $(PYTHON) tests/bench/assertions.py --workload --rtl $(EARLY_BUILD)/rtl $$design $(EARLY_BUILD)/$$name > $$log 2>&1; then \
	    cat $$log; echo "FAIL test-assertions: $$design: the bench passed a solver that raises est_valid with the new word"; status=1; \
	  elif grep -h "$(EARLY_MESSAGE)" $(EARLY_BUILD)/$$name/*.log; then \
	    echo "test-assertions: $$design: the servo_out assertion failed the early est_valid"; \
	  else \
	    cat $$log; echo "FAIL test-assertions: $$design: the copy failed on another cause than the servo_out assertion"; status=1; \
	  fi;)

# Only the mask run may access READER_MASK, and the expected reads must show
# the configuration's LAGS. The check must fail on copies of the resets case
# that write READER_MASK, expect the other configuration's ID, or expect
# TEMPLATE data one address past the range.
SPOILED_CASES = $(BENCH_BUILD)/spoiled

spoiled_case = $(PYTHON) tests/bench/case_addresses.py $$design $(SPOILED_CASES)/$$name/$(1)/resets \
	  > $(SPOILED_CASES)/$$name/$(1).log 2>&1 && { echo "FAIL test-case-addresses: $$design: $(1) passed"; missed=1; }; \
	  grep "$(2)" $(SPOILED_CASES)/$$name/$(1).log || \
	  { cat $(SPOILED_CASES)/$$name/$(1).log; echo "FAIL test-case-addresses: $$design: $(1) not failed by its rule"; missed=1; };

test-case-addresses:
	@$(call each_design,$(PYTHON) tests/bench/case_addresses.py $$design || status=1; missed=0; \
	  $(PYTHON) tests/bench/spoil_case.py $$design $(SPOILED_CASES)/$$name > /dev/null || { status=1; continue; }; \
	  $(call spoiled_case,mask_write,^FAIL READER_MASK (0x08) accessed by resets$$) \
	  $(call spoiled_case,other_id,^FAIL resets expects ID 0x7B) \
	  $(call spoiled_case,template_read,^FAIL resets expects TEMPLATE data .* outside) \
	  if [ $$missed = 0 ]; then echo "test-case-addresses: $$design: each spoiled copy failed on its own rule"; else status=1; fi;)
