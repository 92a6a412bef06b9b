.PHONY: measure measure-cases

# Hold cells by class and the clock network of each routed level, read after make signoff, whose
# activity and power tables they split. The top's taps are the tree builder's levels above its
# leaves, timed at SS and FF with the slice clock pins.
MEASURE := $(BUILD)/measure
MEASURE_LEFS := $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
S_SIGNOFF := $(BUILD)/signoff/dir_slice
T_SIGNOFF := $(BUILD)/signoff/siargaon_dir

measure: $(S_STAMPS)/11_finish.$(S_FINISH_KEY) $(T_STAMPS)/11_finish.$(T_FINISH_KEY)
	rm -rf $(MEASURE) && mkdir -p $(MEASURE)
	python3 scripts/hold_cells.py $(S)/final.v --def $(S)/final.def --csv $(MEASURE)/dir_slice_hold.csv \
	  > $(MEASURE)/dir_slice_hold.rst
	python3 scripts/hold_cells.py $(T)/final.v --def $(T)/final.def --csv $(MEASURE)/siargaon_dir_hold.csv \
	  > $(MEASURE)/siargaon_dir_hold.rst
	python3 scripts/clock_network.py $(S)/final.v --def $(S)/final.def $(MEASURE_LEFS) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  --activity $(S_SIGNOFF)/activity/activity.tcl --power $(S_SIGNOFF)/power/instances.tsv \
	  --report $(S_SIGNOFF)/report.json --spef $(S_SIGNOFF)/parasitics/SS.spef --sdc $(S_SDC) \
	  --workdir $(MEASURE)/dir_slice_timer --csv $(MEASURE)/dir_slice_clock.csv > $(MEASURE)/dir_slice_clock.rst
	python3 scripts/clock_network.py $(T)/final.v --def $(T)/final.def --clock clk --clock pclk $(MEASURE_LEFS) \
	  --lef $(S_ABSTRACT)/dir_slice.lef --liberty $(S_ABSTRACT)/dir_slice_ss.lib \
	  --activity $(T_SIGNOFF)/activity/activity.tcl --power $(T_SIGNOFF)/power/instances.tsv \
	  --report $(T_SIGNOFF)/report.json --spef $(T_SIGNOFF)/parasitics/SS.spef --sdc $(T_SDC) \
	  --workdir $(MEASURE)/siargaon_dir_timer --csv $(MEASURE)/siargaon_dir_clock.csv \
	  --tap 'clkbuf_[0-9]*_clk' --tap 'clkbuf_[0-9]*_pclk' \
	  $(foreach corner,SS FF,--corner $(corner)=$(T_SIGNOFF)/parasitics/$(corner).spef) > $(MEASURE)/siargaon_dir_clock.rst
	cat $(MEASURE)/*.rst

# each measurement rejects a netlist or layout that it cannot read in full
measure-cases:
	@mkdir -p $(MEASURE)
	! python3 scripts/hold_cells.py tests/cases/hold_cells_none.v > $(MEASURE)/case_none.log 2>&1
	grep -q '^FAIL hold_cells_none holds no hold cell' $(MEASURE)/case_none.log
	! python3 scripts/hold_cells.py tests/cases/hold_cells_truncated.v > $(MEASURE)/case_truncated.log 2>&1
	grep -q '^FAIL .*hold_cells_truncated.v: unexpected end of file' $(MEASURE)/case_truncated.log
	! python3 scripts/clock_network.py tests/cases/hold_cells_none.v --def tests/cases/clock_network_unrouted.def \
	  > $(MEASURE)/case_unrouted.log 2>&1
	grep -q '^FAIL .*clock nets have no routed wire' $(MEASURE)/case_unrouted.log
	@echo "measurements reject their bad inputs"
