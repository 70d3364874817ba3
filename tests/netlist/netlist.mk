FLOW_BUILD ?= build/barwing_xtp12/flow
NETLIST_BUILD ?= build/netlist
PYTHON ?= python3
export NETLIST_BUILD

NETLIST_TESTS := tests/netlist
NETLIST_BAD := $(NETLIST_BUILD)/bad

.PHONY: netlist-checks scan-shift reset-x check-netlist-fails check-scan-fails check-reset-fails

netlist-checks: scan-shift reset-x

# NETLIST=FILE simulates that netlist in place of the flow's own
NETLIST ?=

scan-shift:
	$(PYTHON) $(NETLIST_TESTS)/scan_shift.py $(if $(NETLIST),--netlist $(NETLIST))

reset-x:
	$(PYTHON) $(NETLIST_TESTS)/reset_x.py $(if $(NETLIST),--netlist $(basename $(notdir $(NETLIST)))=$(NETLIST))

check-netlist-fails: check-scan-fails check-reset-fails

# Chain 3 is cut and chains 1 and 2 crossed in a copy of the newest stitched
# netlist. The check must fail those three chains by their own lines.
check-scan-fails:
	@mkdir -p $(NETLIST_BAD)
	$(PYTHON) $(NETLIST_TESTS)/netlist_sim.py > $(NETLIST_BAD)/layout_netlist.txt
	$(PYTHON) $(NETLIST_TESTS)/bad_netlists.py broken_chains $$(cat $(NETLIST_BAD)/layout_netlist.txt) \
	  $(NETLIST_BAD)/broken_chains.v
	@if $(PYTHON) $(NETLIST_TESTS)/scan_shift.py --netlist $(NETLIST_BAD)/broken_chains.v \
	  --name scan_shift_bad > $(NETLIST_BAD)/scan_shift.log 2>&1; then \
	  cat $(NETLIST_BAD)/scan_shift.log; \
	  echo "FAIL check-scan-fails: scan_shift passed broken chains"; exit 1; \
	fi
	@cat $(NETLIST_BAD)/scan_shift.log
	@for chain in 1 2 3; do \
	  grep -q "^FAIL chain $$chain " $(NETLIST_BAD)/scan_shift.log || \
	  { echo "FAIL check-scan-fails: chain $$chain was not failed"; exit 1; }; \
	done
	@echo "check-scan-fails: scan_shift failed the broken chains"

# The afe_run flop of a copy of the synthesized netlist sees the core reset
# as released. The check must find afe_run unknown after reset.
check-reset-fails:
	@mkdir -p $(NETLIST_BAD)
	$(PYTHON) $(NETLIST_TESTS)/bad_netlists.py reset_removed $(FLOW_BUILD)/1_synth.v \
	  $(NETLIST_BAD)/synth_reset_removed.v
	@if $(PYTHON) $(NETLIST_TESTS)/reset_x.py --netlist synth_reset_removed=$(NETLIST_BAD)/synth_reset_removed.v \
	  > $(NETLIST_BAD)/reset_x.log 2>&1; then \
	  cat $(NETLIST_BAD)/reset_x.log; \
	  echo "FAIL check-reset-fails: reset_x passed a flop without reset"; exit 1; \
	fi
	@cat $(NETLIST_BAD)/reset_x.log
	@grep -q "^FAIL synth_reset_removed: afe_run" $(NETLIST_BAD)/reset_x.log || \
	  { echo "FAIL check-reset-fails: afe_run was not found unknown"; exit 1; }
	@echo "check-reset-fails: reset_x failed the flop without reset"
