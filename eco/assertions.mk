ECO_BUILD ?= build/eco
PYTHON ?= python3

.PHONY: eco-assertions test-eco-assertions

# bench with assertions on
# The sign-off bench is built without --assert, so the assertions of the
# patched RTL run only here, from the same zero start state.
ASSERT_BUILD = $(ECO_BUILD)/assertions

eco-assertions:
	sh eco/apply.sh $(ECO_BUILD)
	$(PYTHON) eco/assertions.py $(ECO_BUILD)/src/rtl $(ASSERT_BUILD)

# The solver of a copy raises est_valid with the new estimate word of
# reader 1 as well as a cycle later. Reader 0's first estimate leaves as
# usual, so the copy must fail on the servo_out assertion when reader 1's
# word replaces reader 0's, ahead of the repeated estimate at the output.
ASSERT_EARLY = $(ECO_BUILD)/assertions_early
ASSERT_RUN = --run "+test=workload +seed=1"
EARLY_VALID = est_valid <= (final_write \&\& (final_reader == 2'd1)) || (hold_pending \&\& (hold_count == 2'd0));

test-eco-assertions:
	sh eco/apply.sh $(ECO_BUILD)
	rm -rf $(ASSERT_EARLY)
	mkdir -p $(ASSERT_EARLY)/rtl
	cp $(ECO_BUILD)/src/rtl/*.sv $(ASSERT_EARLY)/rtl/
	sed -i "s/est_valid <= hold_pending && (hold_count == 2'd0);/$(EARLY_VALID)/" $(ASSERT_EARLY)/rtl/solver.sv
	grep -q "final_write && (final_reader == 2'd1)" $(ASSERT_EARLY)/rtl/solver.sv
	@if $(PYTHON) eco/assertions.py $(ASSERT_RUN) $(ASSERT_EARLY)/rtl $(ASSERT_EARLY)/early \
	  > $(ASSERT_EARLY)/early.log 2>&1; then \
	  cat $(ASSERT_EARLY)/early.log; \
	  echo "FAIL test-eco-assertions: the bench passed a solver that raises est_valid with the new word"; exit 1; \
	fi
	@cat $(ASSERT_EARLY)/early.log
	grep -E "%Error: .*servo_out: the reader field changed as est_valid rose" $(ASSERT_EARLY)/early/workload_seed_1.log
	@echo "test-eco-assertions: the servo_out assertion failed the early est_valid"
