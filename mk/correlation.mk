.PHONY: correlation correlation-cross correlation-cases

# The layout flow's parasitics and timing against sign-off's, on the routed databases of one build and
# the sign-off results of the same release. correlation-cross reads sign-off's own SPEF into the
# layout session, which leaves only what the two timing sessions do differently.
CORRELATION_FLOW ?= $(BUILD)
CORRELATION_SIGNOFF ?= $(BUILD)/signoff
CORRELATION := $(BUILD)/correlation
CORRELATION_LEVELS := dir_slice siargaon_dir

# $(call correlation_inputs,level)
correlation_inputs = $(addprefix $(CORRELATION_FLOW)/$(1)/,final.odb final.spef) \
	$(addprefix $(CORRELATION_SIGNOFF)/$(1)/,parasitics/SS.spef timing/func/SS/sta.tsv timing/func/FF/sta.tsv)
CORRELATION_INPUTS := $(foreach level,$(CORRELATION_LEVELS),$(call correlation_inputs,$(level))) \
	$(foreach corner,ss ff,$(CORRELATION_FLOW)/dir_slice/abstract/dir_slice_$(corner).lib)

# $(call correlate,level,session spef,output folder)
define correlate
	$(call check,scripts/correlation_slack.tcl,$(3)/$(1)_session.log,$(1) $(CORRELATION_FLOW)/$(1)/final.odb \
	  $(2) $(CORRELATION_FLOW)/dir_slice/abstract $(3)/$(1)_endpoints.tsv $(3)/$(1)_lengths.tsv)
	python3 scripts/correlation.py $(1) --flow-spef $(2) \
	  --signoff-spef $(CORRELATION_SIGNOFF)/$(1)/parasitics/SS.spef \
	  --lengths $(3)/$(1)_lengths.tsv --flow-slack $(3)/$(1)_endpoints.tsv \
	  --signoff-setup $(CORRELATION_SIGNOFF)/$(1)/timing/func/SS/sta.tsv \
	  --signoff-hold $(CORRELATION_SIGNOFF)/$(1)/timing/func/FF/sta.tsv \
	  --rst $(3)/$(1).rst --net-csv $(3)/$(1)_nets.csv --slack-csv $(3)/$(1)_slack.csv > $(3)/$(1).log; \
	  status=$$?; grep '^FAIL' $(3)/$(1).log; exit $$status
endef

correlation:
	@missing=0; for file in $(CORRELATION_INPUTS); do \
	  test -s $$file || { echo "FAIL correlation: no file $$file"; missing=1; }; done; exit $$missing
	mkdir -p $(CORRELATION) && rm -f $(CORRELATION)/*.rst $(CORRELATION)/*.csv $(CORRELATION)/*.tsv $(CORRELATION)/*.log
	$(call correlate,dir_slice,$(CORRELATION_FLOW)/dir_slice/final.spef,$(CORRELATION))
	$(call correlate,siargaon_dir,$(CORRELATION_FLOW)/siargaon_dir/final.spef,$(CORRELATION))
	cat $(CORRELATION)/dir_slice.rst $(CORRELATION)/siargaon_dir.rst

correlation-cross:
	@missing=0; for file in $(CORRELATION_INPUTS); do \
	  test -s $$file || { echo "FAIL correlation: no file $$file"; missing=1; }; done; exit $$missing
	rm -rf $(CORRELATION)/cross && mkdir -p $(CORRELATION)/cross
	$(call correlate,dir_slice,$(CORRELATION_SIGNOFF)/dir_slice/parasitics/SS.spef,$(CORRELATION)/cross)
	$(call correlate,siargaon_dir,$(CORRELATION_SIGNOFF)/siargaon_dir/parasitics/SS.spef,$(CORRELATION)/cross)
	cat $(CORRELATION)/cross/dir_slice.rst $(CORRELATION)/cross/siargaon_dir.rst

# The comparison must pass the small case and refuse it with a SPEF cut short inside a net, a
# sign-off table with a bad row, and a missing SPEF, each with its own FAIL line.
CORRELATION_CASE = python3 scripts/correlation.py dir_slice --lengths tests/cases/correlation_lengths.tsv \
	--flow-slack tests/cases/correlation_endpoints.tsv --signoff-setup tests/cases/correlation_setup.tsv \
	--rst $(CORRELATION)/cases/case.rst --net-csv $(CORRELATION)/cases/nets.csv \
	--slack-csv $(CORRELATION)/cases/slack.csv --worst 2

correlation-cases:
	rm -rf $(CORRELATION)/cases && mkdir -p $(CORRELATION)/cases
	$(CORRELATION_CASE) --flow-spef tests/cases/correlation_flow.spef --signoff-spef tests/cases/correlation_signoff.spef \
	  --signoff-hold tests/cases/correlation_hold.tsv > $(CORRELATION)/cases/good.log
	grep -q '^clock  *1  *0.90  *-0.35  *-0.35 ' $(CORRELATION)/cases/case.rst
	grep -q '^n1,signal,5.0000,1,0.2250,0.2250,' $(CORRELATION)/cases/nets.csv
	! $(CORRELATION_CASE) --flow-spef tests/cases/correlation_truncated.spef \
	  --signoff-spef tests/cases/correlation_signoff.spef \
	  --signoff-hold tests/cases/correlation_hold.tsv > $(CORRELATION)/cases/truncated.log
	grep -q '^FAIL dir_slice: .*correlation_truncated.spef:[0-9]*: the file ends inside net' $(CORRELATION)/cases/truncated.log
	! $(CORRELATION_CASE) --flow-spef tests/cases/correlation_flow.spef --signoff-spef tests/cases/correlation_signoff.spef \
	  --signoff-hold tests/cases/correlation_bad_row.tsv > $(CORRELATION)/cases/bad_row.log
	grep -q '^FAIL dir_slice: .*correlation_bad_row.tsv:[0-9]*: unread slack row' $(CORRELATION)/cases/bad_row.log
	$(call check_fails,scripts/correlation_slack.tcl,$(CORRELATION)/cases/session_missing.log,dir_slice \
	  $(CORRELATION_FLOW)/dir_slice/final.odb tests/cases/correlation_missing.spef none \
	  $(CORRELATION)/cases/endpoints.tsv $(CORRELATION)/cases/lengths.tsv)
	grep -q '^FAIL: no file tests/cases/correlation_missing.spef$$' $(CORRELATION)/cases/session_missing.log
	@echo "the correlation rejects its bad inputs"
