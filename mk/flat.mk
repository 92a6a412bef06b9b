include tools/flat.mk

.PHONY: flat-timing flat-timing-cases

S_NETLIST ?= $(S)/final.v
T_NETLIST ?= $(T)/final.v
S_SPEF ?= $(S)/final.spef
T_SPEF ?= $(T)/final.spef
FLAT_OUT ?= $(BUILD)/flat
# none is for development on netlists without parasitics, and never passes
FLAT_PARASITICS ?= extracted
# 1 runs the sessions in the open timer, which counts port references as sign-off does (about 75 min a session)
FLAT_OPEN ?= 0
flat_session = $(if $(filter 1,$(FLAT_OPEN)),$(flat_timer_open),$(flat_timer))

# $(call flat_inputs,mode,corner,sdc,reports[,slice spef]): the environment of one session
flat_inputs = MODE=$(1) CORNER=$(2) SDC=$(3) REPORTS=$(4) PARASITICS=$(FLAT_PARASITICS) \
	SLICE_NETLIST=$(S_NETLIST) TOP_NETLIST=$(T_NETLIST) \
	SLICE_SPEF=$(or $(5),$(S_SPEF)) TOP_SPEF=$(T_SPEF)

# both modes at SS and FF, two sessions side by side, then the port tables
flat-timing:
	@mkdir -p $(FLAT_OUT)
	rm -rf $(foreach session,func_ss func_ff shift_ss shift_ff,$(FLAT_OUT)/$(session) $(FLAT_OUT)/$(session).log)
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    session=$${mode}_$${corner,,}; \
	    ( $(call flat_inputs,$$mode,$$corner,constraints/siargaon_dir/$$mode.sdc,$(FLAT_OUT)/$$session) \
	      $(call flat_session,$(FLAT_OUT)/$$session.log,$$mode $$corner) ) & \
	  done; \
	  wait -n || status=1; wait -n || status=1; \
	done; \
	python3 scripts/port_slack.py $(FLAT_OUT) || status=1; \
	if [ $$status -eq 0 ]; then echo "flat timing: pass"; else echo "FAIL: flat timing, see $(FLAT_OUT)"; fi; \
	exit $$status

# each bad input must be rejected by its own FAIL line
FLAT_CASES := $(FLAT_OUT)/cases
FLAT_FUNC_SDC := constraints/siargaon_dir/func.sdc

# $(call flat_case,name,expected FAIL line,session inputs): runs one case and checks its verdict
flat_case = ( $(3) $(call flat_timer,$(FLAT_CASES)/$(1).log,case $(1)) ) > $(FLAT_CASES)/$(1).out; \
	if [ $$? -eq 0 ]; then echo "case $(1): passed the bad input"; exit 1; fi; \
	if ! grep -q '^FAIL: $(2)' $(FLAT_CASES)/$(1).log; then echo "case $(1): no FAIL line '$(2)'"; exit 1; fi; \
	echo "case $(1): rejected"

flat-timing-cases:
	rm -rf $(FLAT_CASES)
	@mkdir -p $(FLAT_CASES)
	@status=0; \
	( $(call flat_case,no_parasitics,parasitics read: none,\
	    $(call flat_inputs,func,SS,$(FLAT_FUNC_SDC),$(FLAT_CASES)/no_parasitics) PARASITICS=none) ) & \
	( $(call flat_case,missing_spef,no parasitics file tests/cases/flat_missing.spef,\
	    $(call flat_inputs,func,SS,$(FLAT_FUNC_SDC),$(FLAT_CASES)/missing_spef,tests/cases/flat_missing.spef) PARASITICS=extracted) ) & \
	wait -n || status=1; wait -n || status=1; \
	( $(call flat_case,partial_spef,drivers with loads but without parasitics,\
	    $(call flat_inputs,func,SS,$(FLAT_FUNC_SDC),$(FLAT_CASES)/partial_spef,tests/cases/flat_slice_partial.spef) PARASITICS=extracted) ) & \
	( $(call flat_case,short_clock,setup worst slack -,\
	    $(call flat_inputs,func,SS,tests/cases/flat_short_clock.sdc,$(FLAT_CASES)/short_clock)) ) & \
	wait -n || status=1; wait -n || status=1; \
	( $(call flat_case,unconstrained,unconstrained endpoints,\
	    $(call flat_inputs,func,SS,tests/cases/flat_unconstrained.sdc,$(FLAT_CASES)/unconstrained)) ) || status=1; \
	grep -q 'mesh_s1_inv_flit_b2\[' $(FLAT_CASES)/unconstrained/unconstrained.rpt \
	  || { echo "case unconstrained: the outputs left open are not reported"; status=1; }; \
	awk '$$1 == "setup_wns" && $$2 + 0 <= -149 { found = 1 } END { exit !found }' $(FLAT_CASES)/short_clock/summary.txt \
	  || { echo "case short_clock: setup slack not below -149 ps"; status=1; }; \
	exit $$status
