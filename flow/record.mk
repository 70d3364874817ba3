RECORD_RUN ?=
RECORD_SIGNOFF ?= build/signoff/barwing_xtp
RECORD_ODB ?= build/barwing_xtp12/backend/6_final.odb
RECORD_LIMITS ?= signoff/barwing_xtp.limits.toml
RECORD_BUILD ?= build/record
record_space := $(subst ,, )
RECORD_OUT ?= runs/power_record_$(subst $(record_space),,$(RECORD_RUN)).rst

.PHONY: power-record test-power-record

# instance table of the database
define record_table
@mkdir -p $(RECORD_BUILD)
RECORD_ODB=$(RECORD_ODB) RECORD_TABLE=$(RECORD_BUILD)/instances.tsv \
  $(RUN_OPENROAD) scripts/power_record.tcl > $(RECORD_BUILD)/power_record.log 2>&1 || \
  { grep -v "STA-1212" $(RECORD_BUILD)/power_record.log | tail -n 5; exit 1; }
endef

# power and size record of a signed-off run
power-record:
	@test -n '$(RECORD_RUN)' || { echo "name the run: make power-record RECORD_RUN=..."; exit 1; }
	$(record_table)
	$(PYTHON) scripts/power_record.py --run '$(RECORD_RUN)' --table $(RECORD_BUILD)/instances.tsv \
	  --signoff $(RECORD_SIGNOFF) --limits $(RECORD_LIMITS) --odb $(RECORD_ODB) --out $(RECORD_OUT)

# The record must stop on a power table that has lost one aligner macro's
# line, both for the missing instance and for the sums that no longer match.
bad_record = $(RECORD_BUILD)/bad_signoff
missing_macro = u_aligner.g_reader[0].g_macro[0].u_sram.u_macro
test-power-record:
	$(record_table)
	rm -rf $(bad_record) $(RECORD_BUILD)/bad_record.rst
	mkdir -p $(bad_record)/power $(bad_record)/activity
	cp $(RECORD_SIGNOFF)/report.json $(bad_record)/report.json
	ln -s $(abspath $(RECORD_SIGNOFF))/activity/activity.tcl $(bad_record)/activity/activity.tcl
	awk -F'\t' '$$1 != "$(missing_macro)"' $(RECORD_SIGNOFF)/power/instances.tsv > $(bad_record)/power/instances.tsv
	@if $(PYTHON) scripts/power_record.py --run 'bad input' --table $(RECORD_BUILD)/instances.tsv \
	  --signoff $(bad_record) --limits $(RECORD_LIMITS) --odb $(RECORD_ODB) \
	  --out $(RECORD_BUILD)/bad_record.rst > $(RECORD_BUILD)/bad_record.log 2>&1; then \
	  echo "the record passed a power table without $(missing_macro)"; exit 1; \
	fi
	cat $(RECORD_BUILD)/bad_record.log
	grep -F "$(missing_macro) of the database is missing from instances.tsv" $(RECORD_BUILD)/bad_record.log
	grep -F "record: macro_power_mw: the instances sum to" $(RECORD_BUILD)/bad_record.log
	grep -F "record: power_mw: the instances sum to" $(RECORD_BUILD)/bad_record.log
	@test ! -e $(RECORD_BUILD)/bad_record.rst || { echo "the record was written from a bad input"; exit 1; }
