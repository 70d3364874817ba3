BACKEND ?= build/barwing_xtp12/backend
BE := $(BACKEND)
BE_RUN = FLOW_BUILD=$(BE) $(RUN_OPENROAD)

# threads and memory
# Detailed routing held 38 GB at eight threads and 88,566 cells, and most of
# that stays with fewer threads, so the derivative routes at ROUTE_THREADS,
# set from the short routes of make route-trial at two and four threads.
# Every back-end stage runs under scripts/memory_cap.py, which stops its
# process tree above MEMORY_CAP_GB, removes the stage's outputs and fails
# the rule, so that a run over the machine's memory ends cleanly. It writes
# each stage's peak memory and wall time to reports/stage_cost.txt.
FLOW_THREADS ?= 8
ROUTE_THREADS ?= 4
MEMORY_CAP_GB ?= 44
export FLOW_THREADS ROUTE_THREADS
STAGE_COST = $(BE)/reports/stage_cost.txt
capped = FLOW_BUILD=$(BE) $(PYTHON) scripts/memory_cap.py --cap-gb $(MEMORY_CAP_GB) --report $(STAGE_COST) \
  --stage $(1) --log $(BE)/logs/$(1).log --threads $(2) $(addprefix --output ,$(3)) --
BE_LIB := flow/lib/corners.tcl $(LIB)
KLAYOUT ?= klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: cts repair global-route detail-route eco antenna route fill final gds views lane-report backend-checks test-backend-checks routed-image adopt-backend \
  route-trial test-memory-cap test-ndr-spacing

cts: $(BE)/5_1_cts.odb
repair: $(BE)/5_2_repair.odb
global-route: $(BE)/6_1_global_route.odb
detail-route: $(BE)/6_2_detail_route.odb
eco: $(BE)/6_3_eco.odb
antenna: $(BE)/6_4_antenna.odb
fill: $(BE)/6_5_fill.odb
route: $(BE)/6_4_antenna.odb
final: $(BE)/6_final.odb
gds: $(BE)/6_final.gds

# content stamps
# As in the front stages, a stamp takes a new date only when the hash of what
# its stage reads changes. Each stage lists its inputs in NAME_inputs and its
# outputs in NAME_output, which adopt-backend reads too.
$(BE)/stamps/%.sha: FORCE
	@$(STAMP) $@ "libraries placement" $($*_inputs)

# The back end continues from a copy of the placed database.
placed_output := $(BE)/4_4_detail_place.odb
placed_inputs := $(B)/4_4_detail_place.odb
$(BE)/stamps/placed.sha: $(B)/4_4_detail_place.odb
$(BE)/4_4_detail_place.odb: $(BE)/stamps/placed.sha | $(BE)/logs
	cp $(B)/4_4_detail_place.odb $@

cts_output := $(BE)/5_1_cts.odb
cts_inputs := $(BE)/4_4_detail_place.odb flow/lib/cts.tcl flow/barwing_xtp12/clock.tcl flow/barwing_xtp12/spares.tcl \
  flow/lib/scan.tcl flow/lib/scan_order.tcl $(SDC) $(BE_LIB)
$(BE)/stamps/cts.sha: $(BE)/4_4_detail_place.odb
$(BE)/5_1_cts.odb: $(BE)/stamps/cts.sha | $(BE)/logs
	$(call capped,5_1_cts,$(FLOW_THREADS),$@) $(RUN_OPENROAD) flow/lib/cts.tcl

repair_output := $(BE)/5_2_repair.odb
repair_inputs := $(BE)/5_1_cts.odb flow/lib/repair.tcl $(SDC) $(BE_LIB)
$(BE)/stamps/repair.sha: $(BE)/5_1_cts.odb
$(BE)/5_2_repair.odb: $(BE)/stamps/repair.sha | $(BE)/logs
	$(call capped,5_2_repair,$(FLOW_THREADS),$@) $(RUN_OPENROAD) flow/lib/repair.tcl

global_route_output := $(BE)/6_1_global_route.odb
global_route_inputs := $(BE)/5_2_repair.odb flow/lib/global_route.tcl $(SDC) $(BE_LIB)
$(BE)/stamps/global_route.sha: $(BE)/5_2_repair.odb
$(BE)/6_1_global_route.odb: $(BE)/stamps/global_route.sha | $(BE)/logs
	$(call capped,6_1_global_route,$(FLOW_THREADS),$@) $(RUN_OPENROAD) flow/lib/global_route.tcl

detail_route_output := $(BE)/6_2_detail_route.odb
detail_route_inputs := $(BE)/6_1_global_route.odb flow/lib/detail_route.tcl $(BE_LIB)
$(BE)/stamps/detail_route.sha: $(BE)/6_1_global_route.odb
$(BE)/6_2_detail_route.odb: $(BE)/stamps/detail_route.sha | $(BE)/logs
	$(call capped,6_2_detail_route,$(ROUTE_THREADS),$@) $(RUN_OPENROAD) flow/lib/detail_route.tcl

# ECO on the routed block
# Setup, hold and slew are repaired on extracted wires: a func round, a
# shift round on its result, then the closing func rounds on the shift
# round's result, so that the last repair and route are timed in func, the
# mode of the setup goal. Func rounds swap data cells to slower flavours
# where their slack allows, and repair hold with scan_en free, so that the
# shift paths are repaired with them. Each round starts its own eco.txt. Each phase is a session of its own (flow/barwing_xtp12/eco.tcl,
# which sources leakage.tcl for the swaps). A round with nothing to repair
# or swap copies its input, which keeps the input's date, so the output is
# touched.
eco_phase = ECO_MODE=$(1) ECO_PHASE=$(2) ECO_INPUT=$(3) ECO_OUTPUT=$(4) \
	$(call capped,$(4)_$(2),$(FLOW_THREADS),$(5)) $(RUN_OPENROAD) flow/barwing_xtp12/eco.tcl

# ECO route
# The nets of changed cells are routed alone, with every other net held as
# fixed wiring and released only in a window around each changed cell
# (flow/lib/eco_route.tcl). The routed nets' spacing from the clock nets
# with a non-default rule is then measured. When either fails, the phase
# "route" of eco.tcl clears every wire and routes the block again from its
# guides. eco.txt records the route used, and its time, peak memory and
# nets routed.
eco_window = ECO_MODE=$(1) ECO_INPUT=$(BE)/$(2).odb ECO_EDITED=$(BE)/$(3)_repaired.odb ECO_ROUTED=$(BE)/$(3).odb \
	ECO_NETS=$(BE)/reports/$(3)_nets.txt $(call capped,$(3)_route_window,$(ROUTE_THREADS),$(BE)/$(3).odb) \
	$(RUN_OPENROAD) flow/lib/eco_route.tcl
eco_ndr = ( $(call capped,$(1)_ndr,1,) $(OPENROAD) -python -no_init -exit scripts/ndr_spacing.py \
	  $(BE)/$(1).odb $(BE)/reports/$(1)_nets.txt; status=$$?; \
	grep -E "^(closest|PASS|FAIL|ndr-spacing)" $(BE)/logs/$(1)_ndr.log | sed "s/^/$(2) ndr /" >> $(BE)/reports/eco.txt; \
	exit $$status )
eco_cost = awk -v stage="$(2)" '$$1 == stage { line = $$0 } END { print "$(1) route cost " line }' $(STAGE_COST) >> $(BE)/reports/eco.txt
eco_round = rm -f $(BE)/$(3)_repaired.odb $(BE)/reports/$(3)_nets.txt $(BE)/reports/eco.txt; \
	$(call eco_phase,$(1),extract,$(2),$(3),$(BE)/$(3)_parasitics.spef) || exit 1; \
	$(call eco_phase,$(1),repair,$(2),$(3),$(BE)/$(3)_repaired.odb $(BE)/$(3).odb) || exit 1; \
	if [ -f $(BE)/$(3)_repaired.odb ]; then \
	  if $(call eco_window,$(1),$(2),$(3)) && $(call eco_ndr,$(3),$(1)); then \
	    echo "$(1) route used window" >> $(BE)/reports/eco.txt; \
	    $(call eco_cost,$(1),$(3)_route_window); \
	  else \
	    rm -f $(BE)/$(3).odb; \
	    echo "$(1) route used guides, after the window route failed (logs/$(3)_route_window.log, logs/$(3)_ndr.log)" >> $(BE)/reports/eco.txt; \
	    $(call eco_phase,$(1),route,$(2),$(3),$(BE)/$(3).odb) || exit 1; \
	    $(call eco_cost,$(1),$(3)_route); \
	    $(call eco_ndr,$(3),$(1)) || exit 1; \
	  fi; \
	  $(call eco_phase,$(1),after,$(2),$(3),) || exit 1; \
	fi; \
	touch $(BE)/$(3).odb

eco_func_output := $(BE)/6_3_eco_func.odb
eco_func_inputs := $(BE)/6_2_detail_route.odb flow/barwing_xtp12/eco.tcl flow/barwing_xtp12/leakage.tcl $(SDC) $(BE_LIB)
$(BE)/stamps/eco_func.sha: $(BE)/6_2_detail_route.odb
$(BE)/6_3_eco_func.odb: $(BE)/stamps/eco_func.sha | $(BE)/logs
	$(call eco_round,func,6_2_detail_route,6_3_eco_func)
	cp $(BE)/reports/eco.txt $(BE)/reports/eco_func.txt

eco_shift_output := $(BE)/6_3_eco_shift.odb
eco_shift_inputs := $(BE)/6_3_eco_func.odb flow/barwing_xtp12/eco.tcl flow/barwing_xtp12/leakage.tcl $(SDC) $(BE_LIB)
$(BE)/stamps/eco_shift.sha: $(BE)/6_3_eco_func.odb
$(BE)/6_3_eco_shift.odb: $(BE)/stamps/eco_shift.sha | $(BE)/logs
	$(call eco_round,shift,6_3_eco_func,6_3_eco_shift)
	cat $(BE)/reports/eco_func.txt $(BE)/reports/eco.txt > $(BE)/reports/eco_shift.txt

# shift paths kept through the closing rounds
# The closing rounds' swaps and repair see func slack only, so they could
# slow again the paths that only shift times, such as those from the lane
# reset pins through the scan_mode bypass, which the shift round repaired.
# The shift round's result is extracted and timed in shift, and every
# combinational cell on the worst path to each endpoint under the swap
# threshold (25 ps) is marked do-not-touch (flow/barwing_xtp12/eco_keep.tcl).
# The marks are cleared after the closing rounds; the spare cells keep
# theirs. eco.txt records the count as "shift kept" and "kept released".
eco_kept_output := $(BE)/6_3_eco_kept.odb
eco_kept_inputs := $(BE)/6_3_eco_shift.odb flow/barwing_xtp12/eco_keep.tcl flow/barwing_xtp12/eco.tcl $(SDC) $(BE_LIB)
$(BE)/stamps/eco_kept.sha: $(BE)/6_3_eco_shift.odb
$(BE)/6_3_eco_kept.odb: $(BE)/stamps/eco_kept.sha | $(BE)/logs
	rm -f $(BE)/reports/eco.txt $(BE)/reports/eco_kept.txt
	$(call eco_phase,shift,extract,6_3_eco_shift,6_3_eco_kept,$(BE)/6_3_eco_kept_parasitics.spef)
	ECO_PHASE=keep ECO_INPUT=6_3_eco_shift ECO_OUTPUT=6_3_eco_kept \
	  $(call capped,6_3_eco_kept_keep,$(FLOW_THREADS),$@ $(BE)/reports/eco_kept.txt) \
	  $(RUN_OPENROAD) flow/barwing_xtp12/eco_keep.tcl
	cat $(BE)/reports/eco_shift.txt $(BE)/reports/eco.txt > $(BE)/reports/eco_keep.txt

# closing rounds
# A round's new routes can take back what its repair gained: in run 24 the
# repair reached +25.1 ps at SS on the extracted routes, and the block,
# routed again from its guides after DRT-1231, read -1.7 ps. The shift
# round's route moves func wires too. So func rounds follow on the kept
# shift result, each extracting it again and repairing, routing and timing
# it when anything is under the floors, until one has nothing under them or
# two have run. The func, shift and kept figures stay in eco.txt, and each
# closing round's follow as "close1" and "close2". eco_short reads a round's
# figures after routing against the floors of eco.tcl (setup 15 ps, hold 6
# ps, no slew or load violation); a round without such figures repaired
# nothing. The kept marks are then cleared, and the result is extracted and
# timed in shift once more, with those figures following as "check". They
# are recorded, not repaired: sign-off judges them.
eco_short = awk '$$1 == "func" && $$2 == "after" && $$4 == "setup_wns_ps" && ($$5 < 15 || $$7 < 6) { short = 1 } \
	$$1 == "func" && $$2 == "after" && $$3 == "slew_violations" && $$4 + $$6 > 0 { short = 1 } \
	END { exit !short }' $(BE)/reports/eco.txt
eco_output := $(BE)/6_3_eco.odb
eco_inputs := $(BE)/6_3_eco_kept.odb $(BE)/reports/eco_kept.txt flow/barwing_xtp12/eco_keep.tcl flow/barwing_xtp12/eco.tcl \
  flow/barwing_xtp12/leakage.tcl $(SDC) $(BE_LIB)
$(BE)/stamps/eco.sha: $(BE)/6_3_eco_kept.odb
$(BE)/6_3_eco.odb: $(BE)/stamps/eco.sha | $(BE)/logs
	cp $(BE)/reports/eco_keep.txt $(BE)/reports/eco_rounds.txt
	input=6_3_eco_kept; \
	for round in 1 2; do \
	  ($(call eco_round,func,$$input,6_3_eco_close$${round})) || exit 1; \
	  sed "s/^func /close$$round /" $(BE)/reports/eco.txt >> $(BE)/reports/eco_rounds.txt; \
	  input=6_3_eco_close$${round}; \
	  $(eco_short) || break; \
	done; \
	rm -f $(BE)/reports/eco.txt; \
	ECO_PHASE=release ECO_INPUT=$$input ECO_OUTPUT=6_3_eco_check \
	  $(call capped,6_3_eco_release,$(FLOW_THREADS),$(BE)/6_3_eco_check.odb) \
	  $(RUN_OPENROAD) flow/barwing_xtp12/eco_keep.tcl || exit 1; \
	sed "s/^kept /check kept /" $(BE)/reports/eco.txt >> $(BE)/reports/eco_rounds.txt; \
	rm -f $(BE)/reports/eco.txt; \
	$(call eco_phase,shift,extract,6_3_eco_check,6_3_eco_check,$(BE)/6_3_eco_check_parasitics.spef) || exit 1; \
	$(call eco_phase,shift,after,6_3_eco_check,6_3_eco_check,) || exit 1; \
	sed "s/^shift /check /" $(BE)/reports/eco.txt >> $(BE)/reports/eco_rounds.txt; \
	cp $(BE)/reports/eco_rounds.txt $(BE)/reports/eco.txt; \
	mv $(BE)/6_3_eco_check.odb $@

antenna_output := $(BE)/6_4_antenna.odb
antenna_inputs := $(BE)/6_3_eco.odb flow/lib/antenna.tcl $(BE_LIB)
$(BE)/stamps/antenna.sha: $(BE)/6_3_eco.odb
$(BE)/6_4_antenna.odb: $(BE)/stamps/antenna.sha | $(BE)/logs
	$(call capped,6_4_antenna,$(FLOW_THREADS),$@) $(RUN_OPENROAD) flow/lib/antenna.tcl

fill_output := $(BE)/6_5_fill.odb
fill_inputs := $(BE)/6_4_antenna.odb flow/lib/fill.tcl $(BE_LIB)
$(BE)/stamps/fill.sha: $(BE)/6_4_antenna.odb
$(BE)/6_5_fill.odb: $(BE)/stamps/fill.sha | $(BE)/logs
	$(call capped,6_5_fill,$(FLOW_THREADS),$@) $(RUN_OPENROAD) flow/lib/fill.tcl

final_output := $(addprefix $(BE)/6_final.,odb def v spef sdc)
final_inputs := $(BE)/6_5_fill.odb flow/lib/final.tcl $(SDC) $(BE_LIB)
$(BE)/stamps/final.sha: $(BE)/6_5_fill.odb
$(final_output) &: $(BE)/stamps/final.sha | $(BE)/logs
	$(call capped,6_final,$(FLOW_THREADS),$(final_output)) $(RUN_OPENROAD) flow/lib/final.tcl

# GDS
# The LEF paths in the technology file are written relative to the DEF's
# folder, or the merged GDS silently loses its vias. The kit ships no layout
# for either SRAM, so both stay empty cells.
klayout_output := $(BE)/klayout.lyt
klayout_inputs := $(PLATFORM_DIR)/KLayout/asap7.lyt
$(BE)/klayout.lyt: $(BE)/stamps/klayout.sha | $(BE)/logs
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(klayout_inputs) --output $@ \
	  --reference-dir $(BE) --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach v,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

gds_output := $(BE)/6_final.gds
gds_inputs := $(BE)/6_final.def $(BE)/klayout.lyt
$(BE)/stamps/gds.sha: $(BE)/6_final.def $(BE)/klayout.lyt
$(BE)/6_final.gds: $(BE)/stamps/gds.sha | $(BE)/logs
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=barwing_xtp \
	  -rd in_def=$(BE)/6_final.def \
	  -rd in_files="$(foreach v,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(v)_220121a.gds)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(BE)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BE)/logs/6_gds.log 2>&1

$(BE)/logs:
	mkdir -p $(BE)/logs $(BE)/reports $(BE)/views

# short route
# The global-route database is routed for ROUTE_TRIAL_ITERATIONS passes at
# ROUTE_THREADS and nothing is saved. The trial's violations and wall time
# go to reports/route_trial.txt, its peak memory to reports/stage_cost.txt.
# It reads the database as it stands and builds nothing.
ROUTE_TRIAL_ITERATIONS ?= 2
route-trial: | $(BE)/logs
	@test -f $(BE)/6_1_global_route.odb || { echo "route-trial: $(BE)/6_1_global_route.odb is missing"; exit 1; }
	ROUTE_TRIAL_ITERATIONS=$(ROUTE_TRIAL_ITERATIONS) $(call capped,route_trial_$(ROUTE_THREADS),$(ROUTE_THREADS),) \
	  $(RUN_OPENROAD) flow/lib/detail_route.tcl
	@tail -n 1 $(BE)/reports/route_trial.txt
	@grep "^route_trial_$(ROUTE_THREADS) " $(STAGE_COST) | tail -n 1

# The cap must stop a small run that needs far more memory than it allows,
# name the cap and the peak, and remove the output, which stands there from
# the run before. The same run under the normal cap must pass first, so that
# the failure is the cap's.
TEST_CAP_GB := 0.05
test-memory-cap: | $(BE)/logs
	@mkdir -p $(BE)/tests
	@rm -f $(BE)/tests/memory_cap.odb $(BE)/tests/stage_cost.txt
	CASE_OUTPUT=$(BE)/tests/memory_cap.odb $(PYTHON) scripts/memory_cap.py --cap-gb $(MEMORY_CAP_GB) \
	  --report $(BE)/tests/stage_cost.txt --stage memory_cap_normal --log $(BE)/logs/memory_cap_normal.log \
	  --output $(BE)/tests/memory_cap.odb -- $(RUN_OPENROAD) tests/cases/memory_cap_load.tcl
	test -f $(BE)/tests/memory_cap.odb
	@if CASE_OUTPUT=$(BE)/tests/memory_cap.odb $(PYTHON) scripts/memory_cap.py --cap-gb $(TEST_CAP_GB) \
	  --report $(BE)/tests/stage_cost.txt --stage memory_cap_low --log $(BE)/logs/memory_cap_low.log \
	  --output $(BE)/tests/memory_cap.odb -- $(RUN_OPENROAD) tests/cases/memory_cap_load.tcl 2> $(BE)/tests/memory_cap.txt; then \
	  echo "FAIL test-memory-cap: a run over a cap of $(TEST_CAP_GB) GB passed"; exit 1; fi
	@cat $(BE)/tests/memory_cap.txt
	grep -q "over the cap of $(TEST_CAP_GB) GB" $(BE)/tests/memory_cap.txt
	grep -q "^memory_cap_low status over_cap " $(BE)/tests/stage_cost.txt
	@if [ -e $(BE)/tests/memory_cap.odb ]; then echo "FAIL test-memory-cap: the stopped run left an output"; exit 1; fi
	@cat $(BE)/tests/stage_cost.txt
	@echo "test-memory-cap: the cap stopped the run"

# NDR spacing
# The clock nets' rules of a spoiled copy ask for 1 um of spacing, more than
# any routed net keeps from them, so the check must fail on it.
NDR_TEST_ODB ?= $(BE)/6_3_eco_func.odb
NDR_TEST_NETS ?= $(BE)/reports/6_3_eco_func_nets.txt
test-ndr-spacing: | $(BE)/logs
	@mkdir -p $(BE)/tests
	$(OPENROAD) -python -no_init -exit scripts/ndr_spoil.py $(NDR_TEST_ODB) $(BE)/tests/ndr_spoiled.odb 1.0 \
	  > $(BE)/logs/ndr_spoil.log 2>&1
	$(OPENROAD) -python -no_init -exit scripts/ndr_spacing.py $(NDR_TEST_ODB) $(NDR_TEST_NETS) > $(BE)/logs/ndr_unspoiled.log 2>&1 || \
	  { cat $(BE)/logs/ndr_unspoiled.log; echo "FAIL test-ndr-spacing: the check fails the unspoiled database"; exit 1; }
	@grep "^PASS ndr-spacing" $(BE)/logs/ndr_unspoiled.log
	@if $(OPENROAD) -python -no_init -exit scripts/ndr_spacing.py $(BE)/tests/ndr_spoiled.odb $(NDR_TEST_NETS) \
	  > $(BE)/logs/ndr_spoiled.log 2>&1; then \
	  cat $(BE)/logs/ndr_spoiled.log; echo "FAIL test-ndr-spacing: the check passed rules of 1 um"; exit 1; fi
	@grep -q "^FAIL ndr-spacing: [0-9]* routed shapes lie under" $(BE)/logs/ndr_spoiled.log || \
	  { cat $(BE)/logs/ndr_spoiled.log; echo "FAIL test-ndr-spacing: the check failed for another cause"; exit 1; }
	@grep "^FAIL ndr-spacing" $(BE)/logs/ndr_spoiled.log
	@rm -f $(BE)/tests/ndr_spoiled.odb
	@echo "test-ndr-spacing: the check failed the spoiled rules"

# the project's own checks on the routed, extracted block
CHECK_FINAL = CHECK_ODB=$(BE)/6_final.odb CHECK_SPEF=$(BE)/6_final.spef

lane_report = rm -f $(BE)/reports/lane_report.txt; \
	for corner in SS FF; do \
	  $(CHECK_FINAL) CHECK_CORNER=$$corner $(RUN_OPENROAD) scripts/lane_report.tcl > $(BE)/logs/lane_report_$$corner.log 2>&1 || status=1; \
	  grep -E "^(lane|rd[0-9]|FAIL|PASS)" $(BE)/logs/lane_report_$$corner.log | tee -a $(BE)/reports/lane_report.txt; \
	done

lane-report: $(BE)/6_final.odb
	status=0; $(lane_report); exit $$status

# The lane report runs in this recipe rather than as a prerequisite, so that
# the tree and SLVT checks still run when a lane fails.
backend-checks: $(BE)/6_final.odb
	status=0; $(lane_report); \
	for corner in SS FF; do \
	  $(CHECK_FINAL) CHECK_CORNER=$$corner $(RUN_OPENROAD) scripts/check_clock_tree.tcl > $(BE)/logs/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -E "^(core_clk|skew|insertion|FAIL|PASS)" $(BE)/logs/clock_tree_$$corner.log; \
	done; \
	CHECK_ODB=$(BE)/6_final.odb $(RUN_OPENROAD) scripts/check_vt.tcl > $(BE)/logs/check_vt.log 2>&1 || status=1; \
	grep -E "^(slvt|FAIL|PASS)" $(BE)/logs/check_vt.log; \
	rm -f $(BE)/reports/capture_slew.txt; \
	for corner in SS TT FF; do \
	  $(CHECK_FINAL) CHECK_CORNER=$$corner $(RUN_OPENROAD) scripts/capture_slew.tcl > $(BE)/logs/capture_slew_$$corner.log 2>&1 || status=1; \
	  grep -E "^(lane|FAIL|PASS)" $(BE)/logs/capture_slew_$$corner.log | tee -a $(BE)/reports/capture_slew.txt; \
	done; \
	CHECK_ODB=$(BE)/6_final.odb $(RUN_OPENROAD) scripts/hold_buffers.tcl > $(BE)/logs/hold_buffers.log 2>&1 || status=1; \
	grep -E "^(hold_buffers|FAIL)" $(BE)/logs/hold_buffers.log | tee $(BE)/reports/hold_buffers.txt; \
	CHECK_ODB=$(BE)/6_final.odb $(OPENROAD) -python -no_init -exit scripts/clock_wire.py > $(BE)/logs/clock_wire.log 2>&1 || status=1; \
	grep -E "^(clock_wire|clock_leaf|FAIL)" $(BE)/logs/clock_wire.log | tee $(BE)/reports/clock_wire.txt; exit $$status

# Each check must fail on a database spoiled for it, and by its own item.
test-backend-checks: $(BE)/6_final.odb
	for case in weak_clock_root weak_capture_buffer all_slvt; do \
	  CASE_ODB=$(BE)/6_final.odb FLOW_BUILD=$(BE) $(RUN_OPENROAD) tests/cases/$$case.tcl > $(BE)/logs/case_$$case.log 2>&1 || exit 1; \
	done
	@if CHECK_ODB=$(BE)/tests/weak_clock_root.odb CHECK_SPEF=$(BE)/6_final.spef CHECK_CORNER=SS \
	  $(RUN_OPENROAD) scripts/check_clock_tree.tcl > $(BE)/logs/check_weak_clock_root.log 2>&1; then \
	  echo "the clock tree check passed a late tree"; exit 1; \
	fi
	grep "^FAIL core_clk insertion delay at SS" $(BE)/logs/check_weak_clock_root.log
	@if CHECK_ODB=$(BE)/tests/weak_capture_buffer.odb CHECK_SPEF=$(BE)/6_final.spef CHECK_CORNER=FF \
	  $(RUN_OPENROAD) scripts/lane_report.tcl > $(BE)/logs/check_weak_capture_buffer.log 2>&1; then \
	  echo "the lane report passed a late capture clock"; exit 1; \
	fi
	grep "^FAIL lane 1 clock-to-data skew at FF" $(BE)/logs/check_weak_capture_buffer.log
	@if CHECK_ODB=$(BE)/tests/all_slvt.odb \
	  $(RUN_OPENROAD) scripts/check_vt.tcl > $(BE)/logs/check_all_slvt.log 2>&1; then \
	  echo "the SLVT check passed an all-SLVT block"; exit 1; \
	fi
	grep "^FAIL SLVT share" $(BE)/logs/check_all_slvt.log
	@if CHECK_ODB=$(BE)/6_1_global_route.odb $(OPENROAD) -python -no_init -exit scripts/clock_wire.py > $(BE)/logs/check_unrouted_clock.log 2>&1; then \
	  echo "the clock wire report passed a database without routes"; exit 1; \
	fi
	grep "^FAIL .* clock nets have no routed wire" $(BE)/logs/check_unrouted_clock.log

routed-image: runs/routed.png
routed_image_output := runs/routed.png
routed_image_inputs := $(BE)/6_final.gds flow/lib/routed_image.py
$(BE)/stamps/routed_image.sha: $(BE)/6_final.gds
runs/routed.png: $(BE)/stamps/routed_image.sha
	$(PYTHON) flow/lib/routed_image.py $(BE)/6_final.gds $@

# stamps for outputs built before them
# A stage is adopted when its outputs and inputs all exist, in stage order, so
# that each output ends up newer than its stamp. The copy of the placed
# database is adopted only while it still equals the front end's.
BE_STAGES := cts repair global_route detail_route eco_func eco_shift eco_kept eco antenna fill final klayout gds views routed_image
adopt = if ls $($(1)_output) $($(1)_inputs) > /dev/null 2>&1; then \
	  $(STAMP) $(BE)/stamps/$(1).sha "libraries placement" $($(1)_inputs); \
	  touch $($(1)_output); echo "adopted $(1)"; \
	else echo "not adopted $(1): an output or input is missing"; fi;

adopt-backend:
	@set -e; \
	if cmp -s $(placed_inputs) $(placed_output); then $(call adopt,placed) \
	else echo "not adopted placed: $(placed_output) differs from $(placed_inputs) or is missing"; fi; \
	$(foreach stage,$(BE_STAGES),$(call adopt,$(stage)))
