include tools/equiv.mk

.PHONY: equiv top-equiv equiv-cases

S_NETLIST ?= $(S)/final.v
T_NETLIST ?= $(T)/final.v
EQUIV := $(BUILD)/equiv

# wall-clock budgets in seconds
# A budget under about 500 s made the top's proof take four times as long (80 s against 22 s),
# so neither is set tighter.
EQUIV_SLICE_WALL ?= 900
EQUIV_TOP_WALL ?= 600

EQUIV_LIBS = $(shell echo 'source flow/asap7.tcl; puts [concat $$libs(SS) $$macro_libs]' | tclsh)

# $(call equiv_inputs,netlist,work): a fresh folder with the netlist copied in, scan outputs and physical cells left out
equiv_inputs = if [ ! -s $(1) ]; then echo "FAIL: equivalence: no netlist $(1)"; exit 1; fi; \
	rm -rf $(2) && mkdir -p $(2)/in && \
	python3 tools/equiv/strip_netlist.py $(1) $(2)/in/net.v --remove-port scan_out

# the slice, with the SRAMs compared at their pins
# The stages of a second synthesis guide the proof; they are not believed, so a synthesis that
# has drifted from the flow's costs time only.
equiv:
	@$(call equiv_inputs,$(S_NETLIST),$(EQUIV)/dir_slice)
	@printf '%s\n' $(S_RTL) > $(EQUIV)/dir_slice/in/synth.files
	@$(call equiv_stages,dir_slice,$(EQUIV)/dir_slice/in/synth.files,$(S_SDC),$(EQUIV)/dir_slice/in/synth.v,$(EQUIV)/dir_slice/in/stages,$(EQUIV)/dir_slice/stages.log)
	@cmp -s $(EQUIV)/dir_slice/in/synth.v $(S)/1_synth.v \
	  && echo "equivalence dir_slice: hints from a synthesis equal to the flow's" \
	  || echo "equivalence dir_slice: hints from a synthesis that differs from the flow's"
	@$(call equiv_reference,dir_slice,$(EQUIV)/dir_slice,$(S_RTL),$(EQUIV)/dir_slice/reference.log)
	@$(call equiv_job,$(EQUIV)/dir_slice,dir_slice,clk,$(EQUIV_SLICE_WALL),in/stages)
	@$(call equiv_run,$(EQUIV)/dir_slice,dir_slice $(S_NETLIST),$(EQUIV_SLICE_WALL))

# the top's own logic, with the slices compared at their pins
top-equiv:
	@$(call equiv_inputs,$(T_NETLIST),$(EQUIV)/siargaon_dir)
	@$(call equiv_reference,siargaon_dir,$(EQUIV)/siargaon_dir,$(T_RTL),$(EQUIV)/siargaon_dir/reference.log,dir_slice)
	@$(call equiv_job,$(EQUIV)/siargaon_dir,siargaon_dir,clk pclk,$(EQUIV_TOP_WALL))
	@$(call equiv_run,$(EQUIV)/siargaon_dir,siargaon_dir $(T_NETLIST),$(EQUIV_TOP_WALL))

# a copy of the top's netlist with one AND turned into an OR must be found unequal (exit 1)
equiv-cases:
	@$(call equiv_inputs,$(T_NETLIST),$(EQUIV)/case_gate)
	@python3 tools/equiv/mutate_netlist.py $(EQUIV)/case_gate/in/net.v $(EQUIV)/case_gate/in/bad.v
	@mv $(EQUIV)/case_gate/in/bad.v $(EQUIV)/case_gate/in/net.v
	@$(call equiv_reference,siargaon_dir,$(EQUIV)/case_gate,$(T_RTL),$(EQUIV)/case_gate/reference.log,dir_slice)
	@$(call equiv_job,$(EQUIV)/case_gate,siargaon_dir,clk pclk,$(EQUIV_TOP_WALL))
	@( $(call equiv_run,$(EQUIV)/case_gate,siargaon_dir with one gate changed,$(EQUIV_TOP_WALL)) ) \
	  > $(EQUIV)/case_gate/outcome.txt; \
	status=$$?; cat $(EQUIV)/case_gate/outcome.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL' $(EQUIV)/case_gate/outcome.txt; then \
	  echo "equivalence rejects the netlist with one gate changed"; \
	else echo "FAIL: equivalence case: exit $$status where 1 was expected"; false; fi
