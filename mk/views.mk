.PHONY: views views-cases pictures

comma := ,
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
VIEWS := $(BUILD)/views
VIEWS_CHECKS := $(BUILD)/views_checks
VIEWS_CASES := $(BUILD)/views_cases
VIEWS_FROM := $(S_STAMPS)/abstract.$(S_ABSTRACT_KEY) $(S_STAMPS)/gds.$(S_GDS_KEY) $(T_STAMPS)/gds.$(T_GDS_KEY)

# hand-off constraints
# The project's constraints count port budgets from the built tree through the sign-off's SDC helper,
# which an integrator does not have. Each mode and corner gets a plain SDC with those arrivals added
# in, resolved in a session with that corner alone, as sign-off times it.
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_JOBS ?= 4
SDC_HELPER := /opt/signoff/sdc.tcl
HANDOFF_SCRIPTS := scripts/read_routed.tcl flow/asap7.tcl tools/flat.mk
S_HANDOFF := $(S)/handoff
T_HANDOFF := $(T)/handoff
S_HANDOFF_KEY := $(call key,$(S_FINISH_KEY),scripts/handoff_sdc.tcl $(HANDOFF_SCRIPTS) \
	$(foreach mode,$(HANDOFF_MODES),constraints/dir_slice/$(mode).sdc) $(SDC_HELPER))
T_HANDOFF_KEY := $(call key,$(T_FINISH_KEY),scripts/handoff_sdc.tcl $(HANDOFF_SCRIPTS) \
	$(foreach mode,$(HANDOFF_MODES),constraints/siargaon_dir/$(mode).sdc) $(SDC_HELPER))
S_HANDOFF_CHECK_KEY := $(call key,$(S_HANDOFF_KEY),scripts/handoff_slack.tcl scripts/handoff_compare.py)
T_HANDOFF_CHECK_KEY := $(call key,$(T_HANDOFF_KEY),scripts/handoff_slack.tcl scripts/handoff_compare.py)
HANDOFF_STAMPS := $(S_STAMPS)/handoff_check.$(S_HANDOFF_CHECK_KEY) $(T_STAMPS)/handoff_check.$(T_HANDOFF_CHECK_KEY)

# the routed level with its parasitics, and for the top the slice's view of the session's corner
S_HANDOFF_INPUTS := DESIGN=dir_slice NETLIST=$(S)/final.v SPEF=$(S)/final.spef
T_HANDOFF_INPUTS = DESIGN=siargaon_dir NETLIST=$(T)/final.v SPEF=$(T)/final.spef BLOCK_LIBS=$(S_ABSTRACT)/dir_slice_$$lower.lib

# $(call handoff_files,level,folder): the hand-off SDC of each mode and corner
handoff_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(mode)_$(call lower,$(corner)).sdc))

# $(call handoff_sessions,sessions,script,environment,log): one timer session for each MODE:CORNER:KIND:SDC,
# HANDOFF_JOBS at a time, with $$mode, $$corner, $$lower, $$kind and $$sdc set for the environment and log
handoff_sessions = status=0; running=0; \
	for session in $(1); do \
	  IFS=: read -r mode corner kind sdc <<< "$$session"; lower=$${corner,,}; \
	  ( $(3) $(call open_timer,$(2),$(4)) ) & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(HANDOFF_JOBS) ]; then wait -n || status=1; running=$$((running - 1)); fi; \
	done; \
	while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; \
	test $$status -eq 0

# $(call handoff_checks,level,folder): the sessions that time the level with its own constraints and with each hand-off SDC
handoff_checks = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(mode):$(corner):project:constraints/$(1)/$(mode).sdc \
	$(mode):$(corner):handoff:$(2)/$(1)_$(mode)_$(call lower,$(corner)).sdc))

# $(call handoff_compare,level,folder,table): port by port, the slack of each pair of sessions
handoff_compare = python3 scripts/handoff_compare.py --level $(1) --out $(3) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(mode):$(corner):$(2)/slack/project_$(mode)_$(call lower,$(corner)).csv:$(2)/slack/handoff_$(mode)_$(call lower,$(corner)).csv))

$(S_STAMPS)/handoff_sdc.$(S_HANDOFF_KEY): $(S_STAMPS)/11_finish.$(S_FINISH_KEY) $(call redo,$(call handoff_files,dir_slice,$(S_HANDOFF)))
	rm -f $(S_STAMPS)/handoff_sdc.*
	rm -rf $(S_HANDOFF) && mkdir -p $(S_HANDOFF)/logs
	@$(call handoff_sessions,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode):$(corner):sdc:constraints/dir_slice/$(mode).sdc)),\
	  scripts/handoff_sdc.tcl,$(S_HANDOFF_INPUTS) MODE=$$mode CORNER=$$corner SDC=$$sdc OUTPUT=$(S_HANDOFF)/dir_slice_$${mode}_$$lower.sdc,\
	  $(S_HANDOFF)/logs/dir_slice_$${mode}_$$lower.log)
	touch $@

$(T_STAMPS)/handoff_sdc.$(T_HANDOFF_KEY): $(T_STAMPS)/11_finish.$(T_FINISH_KEY) $(S_STAMPS)/abstract.$(S_ABSTRACT_KEY) \
	  $(call redo,$(call handoff_files,siargaon_dir,$(T_HANDOFF)))
	rm -f $(T_STAMPS)/handoff_sdc.*
	rm -rf $(T_HANDOFF) && mkdir -p $(T_HANDOFF)/logs
	@$(call handoff_sessions,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode):$(corner):sdc:constraints/siargaon_dir/$(mode).sdc)),\
	  scripts/handoff_sdc.tcl,$(T_HANDOFF_INPUTS) MODE=$$mode CORNER=$$corner SDC=$$sdc OUTPUT=$(T_HANDOFF)/siargaon_dir_$${mode}_$$lower.sdc,\
	  $(T_HANDOFF)/logs/siargaon_dir_$${mode}_$$lower.log)
	touch $@

# The check times each level with the project's constraints and with the hand-off SDC, mode by mode
# and corner by corner, and every port must have the same setup and hold slack in both.
$(S_STAMPS)/handoff_check.$(S_HANDOFF_CHECK_KEY): $(S_STAMPS)/handoff_sdc.$(S_HANDOFF_KEY) $(call redo,$(S_HANDOFF)/compare.rst)
	rm -f $(S_STAMPS)/handoff_check.* $(S_HANDOFF)/compare.rst
	rm -rf $(S_HANDOFF)/slack && mkdir -p $(S_HANDOFF)/slack
	@$(call handoff_sessions,$(call handoff_checks,dir_slice,$(S_HANDOFF)),scripts/handoff_slack.tcl,\
	  $(S_HANDOFF_INPUTS) CORNER=$$corner SDC=$$sdc OUTPUT=$(S_HANDOFF)/slack/$${kind}_$${mode}_$$lower.csv,\
	  $(S_HANDOFF)/slack/$${kind}_$${mode}_$$lower.log)
	$(call handoff_compare,dir_slice,$(S_HANDOFF),$(S_HANDOFF)/compare.rst)
	touch $@

$(T_STAMPS)/handoff_check.$(T_HANDOFF_CHECK_KEY): $(T_STAMPS)/handoff_sdc.$(T_HANDOFF_KEY) $(call redo,$(T_HANDOFF)/compare.rst)
	rm -f $(T_STAMPS)/handoff_check.* $(T_HANDOFF)/compare.rst
	rm -rf $(T_HANDOFF)/slack && mkdir -p $(T_HANDOFF)/slack
	@$(call handoff_sessions,$(call handoff_checks,siargaon_dir,$(T_HANDOFF)),scripts/handoff_slack.tcl,\
	  $(T_HANDOFF_INPUTS) CORNER=$$corner SDC=$$sdc OUTPUT=$(T_HANDOFF)/slack/$${kind}_$${mode}_$$lower.csv,\
	  $(T_HANDOFF)/slack/$${kind}_$${mode}_$$lower.log)
	$(call handoff_compare,siargaon_dir,$(T_HANDOFF),$(T_HANDOFF)/compare.rst)
	touch $@

# view|file it is copied from|stage stamp|database the stage wrote it from
VIEW_FILES := \
	dir_slice/dir_slice.lef|$(S_ABSTRACT)/dir_slice.lef|$(S_STAMPS)/abstract.$(S_ABSTRACT_KEY)|$(S)/final.odb \
	$(foreach corner,ss tt ff,dir_slice/dir_slice_$(corner).lib|$(S_ABSTRACT)/dir_slice_$(corner).lib|$(S_STAMPS)/abstract.$(S_ABSTRACT_KEY)|$(S)/final.def$(comma)$(S)/final.spef) \
	dir_slice/dir_slice.gds|$(S)/final.gds|$(S_STAMPS)/gds.$(S_GDS_KEY)|$(S)/final.def \
	dir_slice/dir_slice.v|$(S)/final.v|$(S_STAMPS)/11_finish.$(S_FINISH_KEY)|$(S)/final.odb \
	dir_slice/dir_slice.spef|$(S)/final.spef|$(S_STAMPS)/11_finish.$(S_FINISH_KEY)|$(S)/final.odb \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss tt ff,dir_slice/dir_slice_$(mode)_$(corner).sdc|$(S_HANDOFF)/dir_slice_$(mode)_$(corner).sdc|$(S_STAMPS)/handoff_sdc.$(S_HANDOFF_KEY)|$(S)/final.v$(comma)$(S)/final.spef$(comma)constraints/dir_slice/$(mode).sdc)) \
	siargaon_dir/siargaon_dir.gds|$(T)/final.gds|$(T_STAMPS)/gds.$(T_GDS_KEY)|$(T)/final.def$(comma)$(S)/final.gds \
	siargaon_dir/siargaon_dir.v|$(T)/final.v|$(T_STAMPS)/11_finish.$(T_FINISH_KEY)|$(T)/final.odb \
	siargaon_dir/siargaon_dir.spef|$(T)/final.spef|$(T_STAMPS)/11_finish.$(T_FINISH_KEY)|$(T)/final.odb \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss tt ff,siargaon_dir/siargaon_dir_$(mode)_$(corner).sdc|$(T_HANDOFF)/siargaon_dir_$(mode)_$(corner).sdc|$(T_STAMPS)/handoff_sdc.$(T_HANDOFF_KEY)|$(T)/final.v$(comma)$(T)/final.spef$(comma)$(S_ABSTRACT)/dir_slice_$(corner).lib$(comma)constraints/siargaon_dir/$(mode).sdc)) \
	timing/handoff_sdc_dir_slice.rst|$(S_HANDOFF)/compare.rst|$(S_STAMPS)/handoff_check.$(S_HANDOFF_CHECK_KEY)|$(S)/final.v$(comma)$(S)/final.spef \
	timing/handoff_sdc_siargaon_dir.rst|$(T_HANDOFF)/compare.rst|$(T_STAMPS)/handoff_check.$(T_HANDOFF_CHECK_KEY)|$(T)/final.v$(comma)$(T)/final.spef

# flat timing of both levels, run on the views' own netlists and parasitics
VIEWS_FLAT := $(VIEWS_CHECKS)/flat
VIEWS_FLAT_INPUTS := S_NETLIST=$(VIEWS)/dir_slice/dir_slice.v T_NETLIST=$(VIEWS)/siargaon_dir/siargaon_dir.v \
	S_SPEF=$(VIEWS)/dir_slice/dir_slice.spef T_SPEF=$(VIEWS)/siargaon_dir/siargaon_dir.spef
VIEWS_FLAT_FROM = dir_slice.v$(comma)dir_slice.spef$(comma)siargaon_dir.v$(comma)siargaon_dir.spef$(comma)$(1)
TIMING_FILES := \
	$(foreach mode,func shift,timing/$(mode)_ss_setup.rpt|$(VIEWS_FLAT)/$(mode)_ss/setup_paths.rpt|flat-timing/$(mode)_ss|$(call VIEWS_FLAT_FROM,constraints/siargaon_dir/$(mode).sdc)) \
	$(foreach mode,func shift,timing/$(mode)_ff_hold.rpt|$(VIEWS_FLAT)/$(mode)_ff/hold_paths.rpt|flat-timing/$(mode)_ff|$(call VIEWS_FLAT_FROM,constraints/siargaon_dir/$(mode).sdc)) \
	$(foreach mode,func shift,$(foreach corner,ss ff,timing/$(mode)_$(corner)_summary.txt|$(VIEWS_FLAT)/$(mode)_$(corner)/summary.txt|flat-timing/$(mode)_$(corner)|$(call VIEWS_FLAT_FROM,constraints/siargaon_dir/$(mode).sdc))) \
	$(foreach table,port_slack.rst port_slack_func.csv port_slack_shift.csv,timing/$(table)|$(VIEWS_FLAT)/$(table)|flat-timing|$(call VIEWS_FLAT_FROM,constraints/siargaon_dir/func.sdc$(comma)constraints/siargaon_dir/shift.sdc))

# $(call copy_views,rows): copies each row's file into the views
copy_views = for row in $(foreach row,$(1),'$(row)'); do IFS='|' read -r view source stage database <<< "$$row"; \
	cp -v "$$source" "$(VIEWS)/$$view" || exit 1; done

views: $(VIEWS_FROM) $(HANDOFF_STAMPS)
	rm -rf $(VIEWS) $(VIEWS_CHECKS)
	mkdir -p $(VIEWS)/dir_slice $(VIEWS)/siargaon_dir $(VIEWS)/timing $(VIEWS_CHECKS)
	@$(call copy_views,$(VIEW_FILES))

# the slice abstract and timing views, read as the top's flow reads them, with the top's netlist
	$(call check,scripts/read_views.tcl,$(VIEWS_CHECKS)/read_views.log,$(VIEWS)/dir_slice/dir_slice.lef \
	  $(VIEWS)/dir_slice/dir_slice_CORNER.lib $(VIEWS)/siargaon_dir/siargaon_dir.v $(VIEWS)/siargaon_dir/siargaon_dir_func_ss.sdc)
	$(call unmatched,$(VIEWS_CHECKS)/read_views.log)

# each level's port slack under its hand-off SDC against its own constraints, from the check's sessions
	$(call handoff_compare,dir_slice,$(S_HANDOFF),$(VIEWS_CHECKS)/handoff_sdc_dir_slice.rst)
	$(call handoff_compare,siargaon_dir,$(T_HANDOFF),$(VIEWS_CHECKS)/handoff_sdc_siargaon_dir.rst)

# the merged GDS, with the slice's own layout in each of the four instances
	python3 scripts/check_gds.py --gds $(VIEWS)/siargaon_dir/siargaon_dir.gds --top siargaon_dir \
	  --block dir_slice --block-gds $(VIEWS)/dir_slice/dir_slice.gds --def $(T)/final.def \
	  > $(VIEWS_CHECKS)/check_gds.log 2>&1; status=$$?; cat $(VIEWS_CHECKS)/check_gds.log; exit $$status

# The flat run reads both SPEF views. A timing failure passes only where signoff/pending lists it.
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(VIEWS_FLAT) $(VIEWS_FLAT_INPUTS) \
	  > $(VIEWS_CHECKS)/flat_timing.log 2>&1 \
	  || python3 scripts/flat_listed.py $(VIEWS_CHECKS)/flat_timing.log signoff/pending; \
	  status=$$?; grep -E '^(CHECK|FAIL)|^flat timing' $(VIEWS_CHECKS)/flat_timing.log; exit $$status
	@$(call copy_views,$(TIMING_FILES))

	@python3 scripts/views_manifest.py $(VIEWS) $(foreach row,$(VIEW_FILES) $(TIMING_FILES),'$(row)')
	cat $(VIEWS)/MANIFEST

# each read-back must reject an empty view
VIEWS_EMPTY := tests/cases/views_empty
# the slice's hand-off SDC of func at SS with the setup budget of its outer outputs left out
HANDOFF_CASE := tests/cases/handoff_missing_budget.sdc

views-cases: $(VIEWS_FROM)
	rm -rf $(VIEWS_CASES)
	mkdir -p $(VIEWS_CASES)/views/dir_slice $(VIEWS_CASES)/sdc_views/dir_slice
	@$(call handoff_sessions,func:SS:project:$(S_SDC) func:SS:case:$(HANDOFF_CASE),scripts/handoff_slack.tcl,\
	  $(S_HANDOFF_INPUTS) CORNER=$$corner SDC=$$sdc OUTPUT=$(VIEWS_CASES)/handoff_$$kind.csv,$(VIEWS_CASES)/handoff_$$kind.log)
	! python3 scripts/handoff_compare.py --level dir_slice --out $(VIEWS_CASES)/handoff_sdc.rst \
	  func:SS:$(VIEWS_CASES)/handoff_project.csv:$(VIEWS_CASES)/handoff_case.csv > $(VIEWS_CASES)/handoff_sdc.log
	cat $(VIEWS_CASES)/handoff_sdc.log
	grep -q '^FAIL: dir_slice func SS: inv_flit_b0\[0\] setup slack [0-9.]* ps with the project.s constraints, none with' \
	  $(VIEWS_CASES)/handoff_sdc.log
	$(call check_fails,scripts/read_views.tcl,$(VIEWS_CASES)/empty_lef.log,$(VIEWS_EMPTY) \
	  $(S_ABSTRACT)/dir_slice_CORNER.lib $(T)/final.v $(T_SDC))
	grep '^FAIL: $(VIEWS_EMPTY) holds no dir_slice macro' $(VIEWS_CASES)/empty_lef.log
	$(call check_fails,scripts/read_views.tcl,$(VIEWS_CASES)/empty_lib.log,$(S_ABSTRACT)/dir_slice.lef \
	  $(VIEWS_EMPTY) $(T)/final.v $(T_SDC))
	grep '^FAIL: $(VIEWS_EMPTY) cannot be read' $(VIEWS_CASES)/empty_lib.log
	! python3 scripts/check_gds.py --gds $(VIEWS_EMPTY) --top siargaon_dir --block dir_slice \
	  --block-gds $(S)/final.gds --def $(T)/final.def > $(VIEWS_CASES)/empty_gds.log 2>&1
	grep '^FAIL: $(VIEWS_EMPTY) cannot be read' $(VIEWS_CASES)/empty_gds.log
	( $(call flat_inputs,func,SS,$(T_SDC),$(VIEWS_CASES)/empty_spef,$(VIEWS_EMPTY)) \
	  $(call flat_timer,$(VIEWS_CASES)/empty_spef.log,empty slice SPEF) ); test $$? -ne 0
	grep -i 'error.*$(VIEWS_EMPTY)' $(VIEWS_CASES)/empty_spef.log
	cp $(VIEWS_EMPTY) $(VIEWS_CASES)/views/dir_slice/dir_slice.lef
	! python3 scripts/views_manifest.py $(VIEWS_CASES)/views 'dir_slice/dir_slice.lef|$(VIEWS_EMPTY)|case|$(VIEWS_EMPTY)' \
	  > $(VIEWS_CASES)/empty_manifest.log
	grep '^FAIL: empty view' $(VIEWS_CASES)/empty_manifest.log
	cp $(S_SDC) $(VIEWS_CASES)/sdc_views/dir_slice/dir_slice_func_ss.sdc
	! python3 scripts/views_manifest.py $(VIEWS_CASES)/sdc_views 'dir_slice/dir_slice_func_ss.sdc|$(S_SDC)|case|$(S_SDC)' \
	  > $(VIEWS_CASES)/sourcing_manifest.log
	grep '^FAIL: .*dir_slice_func_ss.sdc sources $(SDC_HELPER)' $(VIEWS_CASES)/sourcing_manifest.log

# the placed slice with its units told apart, the routed slice and the routed top
pictures: $(S_STAMPS)/11_finish.$(S_FINISH_KEY) $(S_STAMPS)/abstract.$(S_ABSTRACT_KEY) $(T_STAMPS)/11_finish.$(T_FINISH_KEY)
	@mkdir -p $(BUILD)/pictures
	DEF=$(S)/final.def OUT=doc/slice_placement.png RESOLUTION=0.2 \
	  scripts/draw_picture.sh scripts/slice_picture.tcl $(BUILD)/pictures/slice_placement.log highlight
	DEF=$(S)/final.def OUT=doc/slice_routed.png RESOLUTION=0.2 \
	  scripts/draw_picture.sh scripts/layout_picture.tcl $(BUILD)/pictures/slice_routed.log
	DEF=$(T)/final.def OUT=doc/layout.png RESOLUTION=0.47 EXTRA_LEFS=$(S_ABSTRACT)/dir_slice.lef \
	  scripts/draw_picture.sh scripts/layout_picture.tcl $(BUILD)/pictures/layout.log
