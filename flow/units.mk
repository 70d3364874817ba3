.PHONY: unit-cells

# cells by unit
# Each unit is mapped alone with the settings of the flat synthesis, and the
# sum is set against the flat count in synth_stat.txt.
unit-cells: $(B)/reports/unit_cells.txt

$(S)/unit_cells.sha: SECTIONS = libraries synthesis
$(S)/unit_cells.sha: INPUTS = $(DESIGN_JSON) $(RTL_FILES) scripts/unit_cells.tcl scripts/unit_cells.py flow/lib/abc.script flow/barwing_xtp12/setup.tcl
$(B)/reports/unit_cells.txt: $(S)/unit_cells.sha $(B)/1_synth.odb | $(B)/logs
	yosys -q -l $(B)/logs/unit_cells.log -c scripts/unit_cells.tcl
	$(PYTHON) scripts/unit_cells.py $(B)/reports/unit_cells.json $(B)/reports/synth_stat.txt $@
