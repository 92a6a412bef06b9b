include tools/netsim.mk

.PHONY: scan-sim top-scan-sim reset-sim top-reset-sim scan-sim-cases reset-sim-cases netsim-cases

S_NETLIST ?= $(S)/final.v
T_NETLIST ?= $(T)/final.v
NETSIM := $(BUILD)/netsim
NETSIM_CASES := $(NETSIM)/cases

FLOW_HOME ?= /opt/orfs/flow
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
SRAM_MODEL := tb/dir_sram_fault.sv model/fakeram_256x128.v

# $(call sim_copy,netlist,copy,module[,block netlist][,fault])
sim_copy = python3 scripts/sim_netlist.py $(1) $(2) --top $(3) --models $(CELL_MODELS) $(SRAM_MODEL) \
	$(if $(4),--block $(4) dir_slice) $(if $(5),--fault $(5))

# $(call slice_scan,folder,netlist[,fault])
slice_scan = mkdir -p $(1) && rm -f $(1)/*.v $(1)/scan_chains.svh && \
	$(call sim_copy,$(2),$(1)/dir_slice.v,dir_slice,,$(3)) && \
	python3 scripts/scan_chains.py $(1)/dir_slice.v dir_slice \
	  --header $(1)/scan_chains.svh --report $(1)/chains.txt && \
	printf '%s\n' $(SRAM_MODEL) $(CELL_MODELS) $(1)/dir_slice.v tb/scan_shift_tb.sv > $(1)/files.f && \
	$(call simulate,scan_shift_tb,$(1),$(1)/files.f,$(1)/scan_shift.log)

# $(call top_scan,folder,top netlist,slice netlist[,fault])
top_scan = mkdir -p $(1) && rm -f $(1)/*.v $(1)/scan_chains.svh && \
	$(call sim_copy,$(3),$(1)/dir_slice.v,dir_slice) && \
	$(call sim_copy,$(2),$(1)/siargaon_dir.v,siargaon_dir,$(1)/dir_slice.v,$(4)) && \
	python3 scripts/scan_chains.py $(1)/siargaon_dir.v siargaon_dir --block $(1)/dir_slice.v dir_slice \
	  --header $(1)/scan_chains.svh --report $(1)/chains.txt && \
	printf '%s\n' $(SRAM_MODEL) $(CELL_MODELS) $(1)/dir_slice.v $(1)/siargaon_dir.v tb/scan_shift_tb.sv > $(1)/files.f && \
	$(call simulate,scan_shift_tb,$(1),$(1)/files.f,$(1)/scan_shift.log,SIARGAON_DIR)

# $(call slice_reset,folder,netlist[,fault])
slice_reset = mkdir -p $(1) && rm -f $(1)/*.v && \
	$(call sim_copy,$(2),$(1)/dir_slice.v,dir_slice,,$(3)) && \
	printf '%s\n' $(SRAM_MODEL) $(CELL_MODELS) $(1)/dir_slice.v tb/slice_reset_tb.sv > $(1)/files.f && \
	$(call simulate,slice_reset_tb,$(1),$(1)/files.f,$(1)/reset.log)

# $(call top_reset,folder,top netlist,slice netlist[,fault])
top_reset = mkdir -p $(1) && rm -f $(1)/*.v && \
	$(call sim_copy,$(3),$(1)/dir_slice.v,dir_slice) && \
	$(call sim_copy,$(2),$(1)/siargaon_dir.v,siargaon_dir,$(1)/dir_slice.v,$(4)) && \
	printf '%s\n' $(SRAM_MODEL) $(CELL_MODELS) $(1)/dir_slice.v $(1)/siargaon_dir.v tb/top_reset_tb.sv > $(1)/files.f && \
	$(call simulate,top_reset_tb,$(1),$(1)/files.f,$(1)/reset.log)

scan-sim:
	@echo "scan shift of $(S_NETLIST)"
	@$(call slice_scan,$(NETSIM)/scan_slice,$(S_NETLIST))

top-scan-sim:
	@echo "scan shift of $(T_NETLIST) with $(S_NETLIST)"
	@$(call top_scan,$(NETSIM)/scan_top,$(T_NETLIST),$(S_NETLIST))

reset-sim:
	@echo "reset of $(S_NETLIST)"
	@$(call slice_reset,$(NETSIM)/reset_slice,$(S_NETLIST))

top-reset-sim:
	@echo "reset of $(T_NETLIST) with $(S_NETLIST)"
	@$(call top_reset,$(NETSIM)/reset_top,$(T_NETLIST),$(S_NETLIST))

# $(call rejects,case,start of the expected FAIL line,commands)
# A case passes only when its commands fail with that line, so a fault that could not be put in
# does not count as caught.
rejects = mkdir -p $(NETSIM_CASES); \
	( $(3) ) > $(NETSIM_CASES)/$(1).log 2>&1; status=$$?; \
	line=$$(grep -m1 -E '^FAIL $(2)' $(NETSIM_CASES)/$(1).log); \
	if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "case $(1) rejected: $$line"; \
	else echo "FAIL case $(1) not rejected, log $(NETSIM_CASES)/$(1).log"; false; fi

# Faults are put into copies of the current netlists, chain 3 of the slice and chains 9 and 12 of
# the top, so the cases follow the netlists as they change.
scan-sim-cases:
	@$(call rejects,scan_chains_bad,chain 0 forks,\
	  python3 scripts/scan_chains.py tests/cases/scan_chains_bad.v scan_chains_bad)
	@$(call rejects,slice_missing,cannot read,\
	  $(call slice_scan,$(NETSIM_CASES)/slice_missing,$(NETSIM_CASES)/no_such_netlist.v))
	@$(call rejects,slice_cut,chain 3 stops,$(call slice_scan,$(NETSIM_CASES)/slice_cut,$(S_NETLIST),cut 3))
	@$(call rejects,slice_loop,chain 3 ,$(call slice_scan,$(NETSIM_CASES)/slice_loop,$(S_NETLIST),loop 3))
	@$(call rejects,slice_plain,.* is a plain flop,\
	  $(call slice_scan,$(NETSIM_CASES)/slice_plain,$(S_NETLIST),plain 3))
	@$(call rejects,slice_enable,scan shift,$(call slice_scan,$(NETSIM_CASES)/slice_enable,$(S_NETLIST),enable 3))
	@$(call rejects,slice_gate,scan shift,$(call slice_scan,$(NETSIM_CASES)/slice_gate,$(S_NETLIST),gate 3))
	@$(call rejects,top_cut,chain 12 stops,\
	  $(call top_scan,$(NETSIM_CASES)/top_cut,$(T_NETLIST),$(S_NETLIST),cut 12))
	@$(call rejects,top_enable,scan shift,\
	  $(call top_scan,$(NETSIM_CASES)/top_enable,$(T_NETLIST),$(S_NETLIST),enable 9))

reset-sim-cases:
	@$(call rejects,slice_noreset,slice reset,\
	  $(call slice_reset,$(NETSIM_CASES)/slice_noreset,$(S_NETLIST),noreset cpl_valid))
	@$(call rejects,top_noreset_main,top reset,\
	  $(call top_reset,$(NETSIM_CASES)/top_noreset_main,$(T_NETLIST),$(S_NETLIST),noreset d2d_cpl0_valid))
	@$(call rejects,top_noreset_apb,top reset,\
	  $(call top_reset,$(NETSIM_CASES)/top_noreset_apb,$(T_NETLIST),$(S_NETLIST),noreset apb_pready))

netsim-cases: scan-sim-cases reset-sim-cases
