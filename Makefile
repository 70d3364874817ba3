FLOW_BUILD ?= build/barwing_xtp12/flow
OPENROAD ?= openroad
PYTHON ?= python3
export FLOW_BUILD

B := $(FLOW_BUILD)
S := $(B)/stamps
STAMP := flow/lib/stamp.sh
RUN_OPENROAD = $(OPENROAD) -no_init -exit
LIB := flow/lib/common.tcl flow/barwing_xtp12/setup.tcl
SDC := $(wildcard constraints/*.sdc)

DESIGN_JSON := designs/barwing_xtp12.json
RTL_FILES := $(shell $(PYTHON) -c 'import glob, json; print(" ".join(sorted(f for p in json.load(open("$(DESIGN_JSON)"))["files"] for f in glob.glob(p))))')
RTL_DEFINES := $(shell $(PYTHON) -c 'import json; print(" ".join(f"{k}={v}" for k, v in (json.load(open("$(DESIGN_JSON)")).get("defines") or {}).items()))')
export RTL_FILES RTL_DEFINES

.DELETE_ON_ERROR:

.PHONY: all synth scan floorplan macros pins pdn tapcell stitch place report check test-check early signoff record image congestion clean-flow test-constraints ci signoff-inputs test-signoff-inputs FORCE
all: report

# stage targets
synth: $(B)/1_synth.odb
scan: $(B)/2_scan.odb
floorplan: $(B)/3_1_floorplan.odb
macros: $(B)/3_2_macros.odb
pins: $(B)/3_3_pins.odb
pdn: $(B)/3_4_pdn.odb
tapcell: $(B)/3_5_tapcell.odb
place: $(B)/4_4_detail_place.odb
stitch: $(B)/4_2_scan_stitch.odb
report: $(B)/reports/place_timing.txt

# Each stage hashes what it reads into a stamp, and reruns only when that
# hash changes.
$(S)/%.sha: FORCE
	@$(STAMP) $@ "$(SECTIONS)" $(INPUTS)

$(S)/synth.sha: SECTIONS = libraries synthesis
$(S)/synth.sha: INPUTS = $(DESIGN_JSON) $(RTL_FILES) flow/lib/synth.tcl flow/lib/abc.script flow/lib/synth_odb.tcl $(LIB)
$(B)/1_synth.odb: $(S)/synth.sha | $(B)/logs
	yosys -q -l $(B)/logs/1_synth.log -c flow/lib/synth.tcl
	$(RUN_OPENROAD) flow/lib/synth_odb.tcl > $(B)/logs/1_synth_odb.log 2>&1

$(S)/scan.sha: $(B)/1_synth.odb
$(S)/scan.sha: SECTIONS = libraries scan
$(S)/scan.sha: INPUTS = $(B)/1_synth.odb flow/lib/scan_insert.tcl flow/lib/scan.tcl $(LIB)
$(B)/2_scan.odb: $(S)/scan.sha | $(B)/logs
	$(RUN_OPENROAD) flow/lib/scan_insert.tcl > $(B)/logs/2_scan.log 2>&1

$(S)/floorplan.sha: $(B)/2_scan.odb
$(S)/floorplan.sha: SECTIONS = libraries floorplan
$(S)/floorplan.sha: INPUTS = $(B)/2_scan.odb flow/lib/floorplan.tcl flow/barwing_xtp12/floorplan.tcl $(LIB)
$(B)/3_1_floorplan.odb: $(S)/floorplan.sha | $(B)/logs
	$(RUN_OPENROAD) flow/lib/floorplan.tcl > $(B)/logs/3_1_floorplan.log 2>&1

$(S)/macros.sha: $(B)/3_1_floorplan.odb
$(S)/macros.sha: SECTIONS = libraries floorplan
$(S)/macros.sha: INPUTS = $(B)/3_1_floorplan.odb flow/lib/macros.tcl flow/barwing_xtp12/macros.tcl $(LIB)
$(B)/3_2_macros.odb: $(S)/macros.sha | $(B)/logs
	$(RUN_OPENROAD) flow/lib/macros.tcl > $(B)/logs/3_2_macros.log 2>&1

$(S)/pins.sha: $(B)/3_2_macros.odb
$(S)/pins.sha: SECTIONS = libraries floorplan
$(S)/pins.sha: INPUTS = $(B)/3_2_macros.odb flow/lib/pins.tcl flow/barwing_xtp12/pins.tcl $(LIB)
$(B)/3_3_pins.odb: $(S)/pins.sha | $(B)/logs
	$(RUN_OPENROAD) flow/lib/pins.tcl > $(B)/logs/3_3_pins.log 2>&1

$(S)/pdn.sha: $(B)/3_3_pins.odb
$(S)/pdn.sha: SECTIONS = libraries floorplan
$(S)/pdn.sha: INPUTS = $(B)/3_3_pins.odb flow/lib/pdn.tcl flow/barwing_xtp12/pdn.tcl $(LIB)
$(B)/3_4_pdn.odb: $(S)/pdn.sha | $(B)/logs
	$(RUN_OPENROAD) flow/lib/pdn.tcl > $(B)/logs/3_4_pdn.log 2>&1

$(S)/tapcell.sha: $(B)/3_4_pdn.odb
$(S)/tapcell.sha: SECTIONS = libraries floorplan
$(S)/tapcell.sha: INPUTS = $(B)/3_4_pdn.odb flow/lib/tapcell.tcl $(LIB)
$(B)/3_5_tapcell.odb: $(S)/tapcell.sha | $(B)/logs
	$(RUN_OPENROAD) flow/lib/tapcell.tcl > $(B)/logs/3_5_tapcell.log 2>&1

$(S)/global_place.sha: $(B)/3_5_tapcell.odb
$(S)/global_place.sha: SECTIONS = libraries placement
$(S)/global_place.sha: INPUTS = $(B)/3_5_tapcell.odb flow/lib/global_place.tcl $(SDC) $(LIB)
$(B)/4_1_global_place.odb: $(S)/global_place.sha | $(B)/logs
	$(RUN_OPENROAD) flow/lib/global_place.tcl > $(B)/logs/4_1_global_place.log 2>&1

$(S)/scan_stitch.sha: $(B)/4_1_global_place.odb
$(S)/scan_stitch.sha: SECTIONS = libraries scan
$(S)/scan_stitch.sha: INPUTS = $(B)/4_1_global_place.odb flow/lib/scan_stitch.tcl flow/lib/scan.tcl $(LIB)
$(B)/4_2_scan_stitch.odb: $(S)/scan_stitch.sha | $(B)/logs
	$(RUN_OPENROAD) flow/lib/scan_stitch.tcl > $(B)/logs/4_2_scan_stitch.log 2>&1 || \
	  { grep -h "check_setup\|Error" $(B)/logs/4_2_scan_stitch.log | cut -c1-400; exit 1; }
	@if grep "WARNING STA" $(B)/logs/4_1_global_place.log $(B)/logs/4_2_scan_stitch.log; then \
	  echo "a constraint matches nothing"; exit 1; \
	fi

$(S)/resize.sha: $(B)/4_2_scan_stitch.odb
$(S)/resize.sha: SECTIONS = libraries placement
$(S)/resize.sha: INPUTS = $(B)/4_2_scan_stitch.odb flow/lib/resize.tcl $(SDC) $(LIB)
$(B)/4_3_resize.odb: $(S)/resize.sha | $(B)/logs
	$(RUN_OPENROAD) flow/lib/resize.tcl > $(B)/logs/4_3_resize.log 2>&1

$(S)/detail_place.sha: $(B)/4_3_resize.odb
$(S)/detail_place.sha: SECTIONS = libraries placement
$(S)/detail_place.sha: INPUTS = $(B)/4_3_resize.odb flow/lib/detail_place.tcl $(SDC) $(LIB)
$(B)/4_4_detail_place.odb: $(S)/detail_place.sha | $(B)/logs
	$(RUN_OPENROAD) flow/lib/detail_place.tcl > $(B)/logs/4_4_detail_place.log 2>&1

$(S)/report.sha: $(B)/4_4_detail_place.odb
$(S)/report.sha: SECTIONS = libraries floorplan placement
$(S)/report.sha: INPUTS = $(B)/4_4_detail_place.odb flow/lib/report_place.tcl $(SDC) $(LIB)
$(B)/reports/place_timing.txt: $(S)/report.sha | $(B)/logs
	$(RUN_OPENROAD) flow/lib/report_place.tcl > $(B)/logs/4_5_report.log 2>&1

$(B)/logs:
	mkdir -p $(B)/logs $(B)/reports $(B)/tests

# floorplan and scan check
check: $(B)/4_4_detail_place.odb
	CHECK_ODB=$(B)/4_4_detail_place.odb CHECK_SCAN_ODB=$(B)/2_scan.odb \
	  $(RUN_OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database with one macro of a history bank moved
# into the keep-out and turned, and on a netlist grown by two banks of two
# macros after the outline was sized, on those items rather than by an
# error.
test-check: $(B)/4_4_detail_place.odb
	$(RUN_OPENROAD) tests/cases/moved_macro.tcl > $(B)/logs/moved_macro.log 2>&1
	@if CHECK_ODB=$(B)/tests/moved_macro.odb CHECK_SCAN_ODB=$(B)/2_scan.odb \
	  $(RUN_OPENROAD) scripts/check_floorplan.tcl > $(B)/logs/check_moved_macro.log 2>&1; then \
	  echo "the check passed a moved macro"; exit 1; \
	fi
	grep "^FAIL keepout_cells" $(B)/logs/check_moved_macro.log
	grep "^FAIL macro_placement" $(B)/logs/check_moved_macro.log
	$(RUN_OPENROAD) tests/cases/grown_netlist.tcl > $(B)/logs/grown_netlist.log 2>&1
	@if CHECK_ODB=$(B)/4_4_detail_place.odb CHECK_SCAN_ODB=$(B)/tests/grown_netlist.odb \
	  $(RUN_OPENROAD) scripts/check_floorplan.tcl > $(B)/logs/check_grown_netlist.log 2>&1; then \
	  echo "the check passed a netlist grown after the outline was sized"; exit 1; \
	fi
	grep "^FAIL utilization" $(B)/logs/check_grown_netlist.log

# The stitch stage must stop on a constraint that names nothing and on an
# endpoint left unconstrained.
test-constraints: $(B)/4_2_scan_stitch.odb
	@if $(RUN_OPENROAD) tests/flow/bad_constraints.tcl > $(B)/logs/bad_constraints.log 2>&1; then \
	  echo "the constraint check passed a faulty constraint set"; exit 1; \
	fi
	grep "WARNING STA-0366" $(B)/logs/bad_constraints.log
	grep -o "check_setup: rd1_data\[0\]" $(B)/logs/bad_constraints.log

early: $(B)/4_4_detail_place.odb
	signoff run signoff/barwing_xtp12.toml --early $(B)/4_4_detail_place.odb --out $(B)/signoff/early -j 4

# sign-off of the routed block
# make signoff builds the derivative's back end and views and signs them off
# with its configuration. The 6-lag layout of releases 1.0 to 1.2 is built
# from the release commits, whose make files hold their own sign-off rules.
# Every item runs even when an earlier one has failed. The
# sign-off run (SIGNOFF_JOBS threads) runs beside the project checks, which
# read the same final database and netlist and write only under their own
# build folders. RECORD=1 also writes the run's figures to
# runs/signoff.csv, and RELEASE=1 holds the run to the release bars, with
# nothing open, and compares the figures with the record, so sign-off
# refuses RECORD=1 and RELEASE=1 in one run. The items call make through
# SIGNOFF_MAKE, because make -n runs each line that names $(MAKE) and would
# start the whole sign-off run.
SIGNOFF_JOBS ?= 4
SIGNOFF_CONFIG := signoff/barwing_xtp12.toml
SIGNOFF_BUILT := $(B)/1_synth.v final gds views
SIGNOFF_MAKE = $(MAKE) --no-print-directory
SIGNOFF_ITEMS = $(BE)/logs/signoff_items.txt
FINAL_NETLIST = NETLIST=$(BE)/6_final.v NETLIST_BUILD=$(BE)/netlist
signoff_item = && echo "PASS $(1)" >> $(SIGNOFF_ITEMS) || echo "FAIL $(1)" >> $(SIGNOFF_ITEMS)

# synthesis writes its netlist beside its database
$(B)/1_synth.v: $(B)/1_synth.odb ;

# The guard stops make before any stage is built.
$(if $(and $(RECORD),$(RELEASE),$(filter signoff,$(MAKECMDGOALS))),\
  $(error sign-off writes no record in a release run, which compares its figures with it: run make record on its own))

signoff: $(SIGNOFF_BUILT)
	@grep -q '^odb = "$(BE)/6_final.odb"' $(SIGNOFF_CONFIG) || \
	  { echo "$(SIGNOFF_CONFIG) does not read $(BE)/6_final.odb"; exit 1; }
	@rm -f $(SIGNOFF_ITEMS); mkdir -p $(BE)/logs
	@echo "sign-off runs beside the project checks; its output goes to $(BE)/logs/signoff.log"
	( signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) $(if $(RELEASE),--release) > $(BE)/logs/signoff.log 2>&1; \
	  tail -n 1 $(BE)/logs/signoff.log | grep -q "^SIGNOFF PASS" $(call signoff_item,signoff) ) & \
	$(SIGNOFF_MAKE) check $(call signoff_item,check); \
	$(SIGNOFF_MAKE) backend-checks $(call signoff_item,backend-checks); \
	$(SIGNOFF_MAKE) scan-shift $(FINAL_NETLIST) $(call signoff_item,scan-shift); \
	$(SIGNOFF_MAKE) reset-x $(FINAL_NETLIST) $(call signoff_item,reset-x); \
	$(SIGNOFF_MAKE) assertions $(call signoff_item,assertions); \
	wait
	@cat $(BE)/logs/signoff.log
	@cat $(SIGNOFF_ITEMS)
	@echo "$$(grep -c '^PASS' $(SIGNOFF_ITEMS)) passed, $$(grep -c '^FAIL' $(SIGNOFF_ITEMS)) failed"
	@! grep -q '^FAIL' $(SIGNOFF_ITEMS)

# Every build file that the configuration reads must be made by make
# signoff from an empty build folder. The check reads make's rule database
# and runs nothing; its test spoils a copy of this file whose sign-off rule
# leaves out the synthesized netlist.
signoff-inputs:
	python3 scripts/signoff_inputs.py $(SIGNOFF_CONFIG) signoff RELEASE=1

test-signoff-inputs:
	mkdir -p $(B)/tests
	sed 's|^SIGNOFF_BUILT := $$(B)/1_synth.v |SIGNOFF_BUILT := |' Makefile > $(B)/tests/Makefile.spoiled
	@if grep -q '^SIGNOFF_BUILT := $$(B)/1_synth.v' $(B)/tests/Makefile.spoiled; then echo "the spoiled copy still makes the netlist"; exit 1; fi
	@if python3 scripts/signoff_inputs.py $(SIGNOFF_CONFIG) signoff -f $(B)/tests/Makefile.spoiled RELEASE=1 \
	  > $(B)/tests/signoff_inputs_spoiled.txt 2>&1; then \
	  cat $(B)/tests/signoff_inputs_spoiled.txt; echo "the check passed a sign-off rule that makes no synthesized netlist"; exit 1; \
	fi
	grep "^FAIL $(B)/1_synth.v" $(B)/tests/signoff_inputs_spoiled.txt

# figures of a whole run into runs/signoff.csv
record: $(SIGNOFF_BUILT)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record

# pictures of the placed design
IMAGE ?= $(B)/reports/placed.png
CONGESTION_IMAGE ?= $(B)/reports/congestion.png
export IMAGE CONGESTION_IMAGE
image: $(IMAGE)
$(IMAGE): $(B)/4_4_detail_place.odb flow/lib/image.tcl flow/lib/image.py
	$(RUN_OPENROAD) flow/lib/image.tcl > $(B)/logs/image.log 2>&1

# global route of the placed design in a scratch session, for its wire
# length, overflow and congestion map
congestion: $(B)/reports/route_estimate.txt
$(B)/reports/route_estimate.txt: $(B)/4_4_detail_place.odb flow/lib/route_estimate.tcl flow/lib/congestion_image.py $(SDC) $(LIB)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init flow/lib/route_estimate.tcl > $(B)/logs/route_estimate.log 2>&1

clean-flow:
	rm -rf $(B)

# continuous integration: the README's test command
ci:
	scripts/ci.sh

# make adopt-backend stamps a back end built before its content stamps, running no stage
-include flow/backend.mk
-include flow/views.mk
-include tests/netlist/netlist.mk
-include flow/units.mk
-include tests/bench/bench.mk
-include flow/record.mk
