ECO_BUILD ?= build/eco
PYTHON ?= python3

.PHONY: eco-cases test-case-addresses

# the mask case comes from the patched generator and model, run on a copy
eco-cases:
	sh eco/apply.sh $(ECO_BUILD)
	$(PYTHON) $(ECO_BUILD)/src/tests/cases/generate.py mask
	mkdir -p tests/cases/mask
	cp $(ECO_BUILD)/src/tests/cases/mask/*.hex tests/cases/mask/

# The release 1.1 cases must not touch READER_MASK. The check must fail on a
# copy of the resets case that writes it before its first word.
SPOILED_CASE = $(ECO_BUILD)/spoiled/resets

test-case-addresses:
	$(PYTHON) eco/case_addresses.py
	rm -rf $(SPOILED_CASE)
	mkdir -p $(SPOILED_CASE)
	cp tests/cases/resets/*.hex $(SPOILED_CASE)/
	{ sed -n 1p tests/cases/resets/script.hex; \
	  printf '%016x\n' $$(( 0x$$(sed -n 2p tests/cases/resets/script.hex) + 2 )); \
	  printf '01ffffff00008008\n01ffffff00000002\n'; \
	  sed -n '3,$$p' tests/cases/resets/script.hex; } > $(SPOILED_CASE)/script.hex
	@if $(PYTHON) eco/case_addresses.py $(SPOILED_CASE) > $(ECO_BUILD)/spoiled/case_addresses.log 2>&1; then \
	  cat $(ECO_BUILD)/spoiled/case_addresses.log; \
	  echo "the address check passed a case that writes READER_MASK"; exit 1; \
	fi
	grep "^resets: writes .*0x08 (1)" $(ECO_BUILD)/spoiled/case_addresses.log
	grep "^FAIL READER_MASK (0x08) accessed by resets" $(ECO_BUILD)/spoiled/case_addresses.log
