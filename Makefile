include tools/tools.mk
include model/model.mk

SHELL := /bin/bash
BUILD ?= build
SIGNOFF_JOBS ?= 4
# make signoff judges with the release bars (nothing may stand open); empty it to let listed rows stay open
SIGNOFF_BAR ?= --release

# Each stage is keyed by the content of its inputs and by the key of the stage before it, so make
# restarts from the first stage whose inputs changed, whatever the files' dates.
key = $(shell { echo $(1) $(2); cat $(2) /dev/null; } | sha256sum | cut -c1-16)

# a stage with an output missing is built again
redo = $(if $(filter-out $(wildcard $(1)),$(1)),FORCE)

.PHONY: all FORCE signoff flat-timing-listed ci bench top-bench mutants top-mutants
.PHONY: synth floorplan place cts global-route route eco finish gds abstract check check-cases early clean-dir_slice
.PHONY: routed-check top-routed-check top-bumps
.PHONY: top-synth top-floorplan top-place top-cts top-global-route top-route top-eco top-finish top-gds top-check top-check-cases top-early clean-siargaon_dir

all: abstract top-gds

# dir_slice

S := $(BUILD)/dir_slice
S_LOGS := $(S)/logs
S_REPORTS := $(S)/reports
S_STAMPS := $(S)/stamps
S_ABSTRACT := $(S)/abstract
S_SDC := constraints/dir_slice/func.sdc
S_FLOW := flow/asap7.tcl flow/repair_hold.tcl flow/port_budgets.tcl flow/dir_slice/settings.tcl flow/dir_slice/open.tcl $(S_SDC) \
  $(LAYOUT_HOOK_FILES)
S_RTL := $(shell python3 scripts/rtl_files.py dir_slice rtl)

S_SYNTH_KEY := $(call key,synth,$(S_RTL) $(TOOL_FILES) flow/asap7.tcl $(S_SDC))
S_FLOORPLAN_KEY := $(call key,$(S_SYNTH_KEY),$(S_FLOW) flow/dir_slice/floorplan.tcl flow/scan_swap.tcl)
S_PDN_KEY := $(call key,$(S_FLOORPLAN_KEY),$(S_FLOW) flow/dir_slice/pdn.tcl)
S_GPL_KEY := $(call key,$(S_PDN_KEY),$(S_FLOW) flow/dir_slice/global_place.tcl)
S_SCAN_KEY := $(call key,$(S_GPL_KEY),$(S_FLOW) flow/dir_slice/scan.tcl flow/scan_stitch.tcl)
S_PLACE_KEY := $(call key,$(S_SCAN_KEY),$(S_FLOW) flow/dir_slice/detail_place.tcl flow/port_buffers.tcl)
S_CTS_KEY := $(call key,$(S_PLACE_KEY),$(S_FLOW) flow/dir_slice/cts.tcl flow/dir_slice/port_hold.tcl flow/clock_gates.tcl flow/scan_restitch.tcl flow/clock_taps.tcl)
S_GRT_KEY := $(call key,$(S_CTS_KEY),$(S_FLOW) flow/dir_slice/global_route.tcl flow/dir_slice/port_hold.tcl)
S_ROUTE_KEY := $(call key,$(S_GRT_KEY),$(S_FLOW) flow/dir_slice/detail_route.tcl flow/extract.tcl)
S_ECO_KEY := $(call key,$(S_ROUTE_KEY),$(S_FLOW) flow/dir_slice/eco.tcl flow/eco_repair.tcl flow/dir_slice/port_hold.tcl)
S_FINISH_KEY := $(call key,$(S_ECO_KEY),$(S_FLOW) flow/dir_slice/finish.tcl flow/extract.tcl flow/final_report.tcl)
S_GDS_KEY := $(call key,$(S_FINISH_KEY),scripts/def_to_gds.py)
S_ABSTRACT_KEY := $(call key,$(S_FINISH_KEY),$(S_FLOW) flow/dir_slice/abstract.tcl flow/dir_slice/timing_view.tcl)

synth: $(S_STAMPS)/1_synth.$(S_SYNTH_KEY)
floorplan: $(S_STAMPS)/2_floorplan.$(S_FLOORPLAN_KEY)
place: $(S_STAMPS)/6_place.$(S_PLACE_KEY)
cts: $(S_STAMPS)/7_cts.$(S_CTS_KEY)
global-route: $(S_STAMPS)/8_global_route.$(S_GRT_KEY)
route: $(S_STAMPS)/9_route.$(S_ROUTE_KEY)
eco: $(S_STAMPS)/10_eco.$(S_ECO_KEY)
finish: $(S_STAMPS)/11_finish.$(S_FINISH_KEY)
gds: $(S_STAMPS)/gds.$(S_GDS_KEY)
abstract: $(S_STAMPS)/abstract.$(S_ABSTRACT_KEY)

$(S_STAMPS)/1_synth.$(S_SYNTH_KEY): $(call redo,$(S)/1_synth.v)
	@mkdir -p $(S_STAMPS) $(S_LOGS) $(S_REPORTS)
	rm -f $(S_STAMPS)/1_synth.*
	test -n "$(strip $(S_RTL))"
	printf '%s\n' $(S_RTL) > $(S)/1_synth.files
	$(call synthesize,dir_slice,$(S)/1_synth.files,$(S_SDC),$(S)/1_synth.v,$(S_LOGS)/1_synth.log)
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(S_LOGS)/1_synth.log | tee $(S_REPORTS)/synth_summary.txt
	touch $@

$(S_STAMPS)/2_floorplan.$(S_FLOORPLAN_KEY): $(S_STAMPS)/1_synth.$(S_SYNTH_KEY) $(call redo,$(S)/2_floorplan.odb)
	rm -f $(S_STAMPS)/2_floorplan.*
	NETLIST=$(S)/1_synth.v SDC=$(S_SDC) OUTPUT=$(S)/2_floorplan.odb \
	  $(call layout,flow/dir_slice/floorplan.tcl,$(S_LOGS)/2_floorplan.log)
	touch $@

$(S_STAMPS)/3_pdn.$(S_PDN_KEY): $(S_STAMPS)/2_floorplan.$(S_FLOORPLAN_KEY) $(call redo,$(S)/3_pdn.odb)
	rm -f $(S_STAMPS)/3_pdn.*
	INPUT=$(S)/2_floorplan.odb SDC=$(S_SDC) OUTPUT=$(S)/3_pdn.odb \
	  $(call layout,flow/dir_slice/pdn.tcl,$(S_LOGS)/3_pdn.log)
	touch $@

$(S_STAMPS)/4_global_place.$(S_GPL_KEY): $(S_STAMPS)/3_pdn.$(S_PDN_KEY) $(call redo,$(S)/4_global_place.odb)
	rm -f $(S_STAMPS)/4_global_place.*
	INPUT=$(S)/3_pdn.odb SDC=$(S_SDC) OUTPUT=$(S)/4_global_place.odb \
	  $(call layout,flow/dir_slice/global_place.tcl,$(S_LOGS)/4_global_place.log)
	touch $@

$(S_STAMPS)/5_scan.$(S_SCAN_KEY): $(S_STAMPS)/4_global_place.$(S_GPL_KEY) $(call redo,$(S)/5_scan.odb)
	rm -f $(S_STAMPS)/5_scan.*
	INPUT=$(S)/4_global_place.odb SDC=$(S_SDC) OUTPUT=$(S)/5_scan.odb \
	  $(call layout,flow/dir_slice/scan.tcl,$(S_LOGS)/5_scan.log)
	touch $@

$(S_STAMPS)/6_place.$(S_PLACE_KEY): $(S_STAMPS)/5_scan.$(S_SCAN_KEY) $(call redo,$(S)/6_place.odb $(S)/6_place.def)
	rm -f $(S_STAMPS)/6_place.*
	INPUT=$(S)/5_scan.odb SDC=$(S_SDC) REPORTS=$(S_REPORTS) \
	  OUTPUT=$(S)/6_place.odb OUTPUT_DEF=$(S)/6_place.def \
	  $(call layout,flow/dir_slice/detail_place.tcl,$(S_LOGS)/6_place.log)
	touch $@

# Hold is repaired at SS and FF together, with the clock tree built.
$(S_STAMPS)/7_cts.$(S_CTS_KEY): $(S_STAMPS)/6_place.$(S_PLACE_KEY) $(call redo,$(S)/7_cts.odb)
	rm -f $(S_STAMPS)/7_cts.*
	CORNERS="SS FF" INPUT=$(S)/6_place.odb SDC=$(S_SDC) REPORTS=$(S_REPORTS) OUTPUT=$(S)/7_cts.odb \
	  $(call layout,flow/dir_slice/cts.tcl,$(S_LOGS)/7_cts.log)
	touch $@

$(S_STAMPS)/8_global_route.$(S_GRT_KEY): $(S_STAMPS)/7_cts.$(S_CTS_KEY) $(call redo,$(S)/8_global_route.odb)
	rm -f $(S_STAMPS)/8_global_route.*
	CORNERS="SS FF" INPUT=$(S)/7_cts.odb SDC=$(S_SDC) REPORTS=$(S_REPORTS) OUTPUT=$(S)/8_global_route.odb \
	  $(call layout,flow/dir_slice/global_route.tcl,$(S_LOGS)/8_global_route.log)
	touch $@

# the routed wires are extracted by sign-off's rules for the repair on the routed database
$(S_STAMPS)/9_route.$(S_ROUTE_KEY): $(S_STAMPS)/8_global_route.$(S_GRT_KEY) $(call redo,$(S)/9_route.odb $(S)/9_route.spef)
	rm -f $(S_STAMPS)/9_route.*
	INPUT=$(S)/8_global_route.odb SDC=$(S_SDC) REPORTS=$(S_REPORTS) OUTPUT=$(S)/9_route.odb \
	  OUTPUT_DEF=$(S)/9_route.def $(call layout,flow/dir_slice/detail_route.tcl,$(S_LOGS)/9_route.log)
	EXTRA_LEFS= INPUT_DEF=$(S)/9_route.def OUTPUT_SPEF=$(S)/9_route.spef \
	  $(call extract,flow/extract.tcl,$(S_LOGS)/9_extract.log)
	touch $@

# the last misses are repaired on the routed database, at SS and FF
$(S_STAMPS)/10_eco.$(S_ECO_KEY): $(S_STAMPS)/9_route.$(S_ROUTE_KEY) $(call redo,$(S)/10_eco.odb)
	rm -f $(S_STAMPS)/10_eco.*
	CORNERS="SS FF" INPUT=$(S)/9_route.odb INPUT_SPEF=$(S)/9_route.spef SDC=$(S_SDC) REPORTS=$(S_REPORTS) \
	  OUTPUT=$(S)/10_eco.odb \
	  $(call layout,flow/dir_slice/eco.tcl,$(S_LOGS)/10_eco.log)
	touch $@

S_FINAL := $(S)/final.odb $(S)/final.def $(S)/final.v $(S)/final.spef

$(S_STAMPS)/11_finish.$(S_FINISH_KEY): $(S_STAMPS)/10_eco.$(S_ECO_KEY) $(call redo,$(S_FINAL))
	rm -f $(S_STAMPS)/11_finish.*
	INPUT=$(S)/10_eco.odb SDC=$(S_SDC) REPORTS=$(S_REPORTS) OUTPUT=$(S)/final.odb \
	  OUTPUT_DEF=$(S)/final.def OUTPUT_NETLIST=$(S)/final.v \
	  $(call layout,flow/dir_slice/finish.tcl,$(S_LOGS)/11_finish.log)
	EXTRA_LEFS= INPUT_DEF=$(S)/final.def OUTPUT_SPEF=$(S)/final.spef \
	  $(call extract,flow/extract.tcl,$(S_LOGS)/11_extract.log)
	LEVEL=dir_slice CORNERS="SS FF" INPUT=$(S)/final.odb INPUT_SPEF=$(S)/final.spef SDC=$(S_SDC) REPORTS=$(S_REPORTS) \
	  $(call layout,flow/final_report.tcl,$(S_LOGS)/11_report.log)
	touch $@

# the GDS is merged from the DEF and the cells' own layouts; the SRAM has none and stays empty
$(S_STAMPS)/gds.$(S_GDS_KEY): $(S_STAMPS)/11_finish.$(S_FINISH_KEY) $(call redo,$(S)/final.gds)
	rm -f $(S_STAMPS)/gds.*
	python3 scripts/def_to_gds.py --def $(S)/final.def --out $(S)/final.gds --top dir_slice \
	  --empty 'fakeram_*' > $(S_LOGS)/gds.log 2>&1 || { tail -n 20 $(S_LOGS)/gds.log; false; }
	touch $@

# hand-off views of the slice
# The timing views are written from a copy of the constraints without the driving cell, which would
# otherwise count into every arc, and each corner in a session of its own, so that no view takes
# another corner's clock to output. The three sessions run side by side.
S_VIEWS := $(S_ABSTRACT)/dir_slice.lef $(foreach corner,ss tt ff,$(S_ABSTRACT)/dir_slice_$(corner).lib)

$(S_STAMPS)/abstract.$(S_ABSTRACT_KEY): $(S_STAMPS)/11_finish.$(S_FINISH_KEY) $(call redo,$(S_VIEWS))
	rm -f $(S_STAMPS)/abstract.* $(S_VIEWS)
	mkdir -p $(S_ABSTRACT)
	sed '/^[[:space:]]*set_driving_cell/d' $(S_SDC) > $(S_ABSTRACT)/views.sdc
	! grep -q set_driving_cell $(S_ABSTRACT)/views.sdc
	INPUT=$(S)/final.odb SDC=$(S_ABSTRACT)/views.sdc OUTPUT_LEF=$(S_ABSTRACT)/dir_slice.lef \
	  $(call layout,flow/dir_slice/abstract.tcl,$(S_LOGS)/abstract_lef.log)
	for corner in SS TT FF; do \
	  lower=$$(tr A-Z a-z <<< $$corner); \
	  ( INPUT_DEF=$(S)/final.def INPUT_SPEF=$(S)/final.spef SDC=$(S_ABSTRACT)/views.sdc CORNER=$$corner \
	    OUTPUT_LIB=$(S_ABSTRACT)/dir_slice_$$lower.lib \
	    $(call timing_view,flow/dir_slice/timing_view.tcl,$(S_LOGS)/abstract_$$lower.log) ) & \
	done; \
	status=0; for job in 1 2 3; do wait -n || status=1; done; exit $$status
	test -s $(S_ABSTRACT)/dir_slice_ss.lib -a -s $(S_ABSTRACT)/dir_slice_tt.lib -a -s $(S_ABSTRACT)/dir_slice_ff.lib
	touch $@

# the placed slice against the floorplan, scan and Vt targets
check: $(S_STAMPS)/6_place.$(S_PLACE_KEY)
	$(call check,scripts/utilization.tcl,$(S_LOGS)/check_start_utilization.log,$(S)/2_floorplan.odb 62 64.5)
	$(call check,scripts/utilization.tcl,$(S_LOGS)/check_utilization.log,$(S)/6_place.odb 60 75)
	$(call check,scripts/slvt_share.tcl,$(S_LOGS)/check_slvt_share.log,$(S)/6_place.odb 28)
	$(call check,scripts/check_floorplan.tcl,$(S_LOGS)/check_floorplan.log,$(S)/6_place.odb flow/dir_slice/settings.tcl)
	$(call check,scripts/check_scan.tcl,$(S_LOGS)/check_scan.log,$(S)/6_place.odb flow/dir_slice/settings.tcl)

# the routed slice in both modes: constraints, placement, supplies, wiring, router rules, slack and Vt
S_ROUTED_ARGS = dir_slice $(S)/final.odb $(S)/final.spef constraints/dir_slice/$(1).sdc $(1) signoff/pending \
	{$(S_REPORTS)/route_drc.rpt $(S_REPORTS)/eco_drc.rpt} {}

routed-check: $(S_STAMPS)/11_finish.$(S_FINISH_KEY)
	$(call check,scripts/check_routed.tcl,$(S_LOGS)/check_routed_func.log,$(call S_ROUTED_ARGS,func))
	$(call check,scripts/check_routed.tcl,$(S_LOGS)/check_routed_shift.log,$(call S_ROUTED_ARGS,shift))
	$(call unmatched,$(S_LOGS)/check_routed_func.log $(S_LOGS)/check_routed_shift.log)
	$(call check,scripts/check_scan.tcl,$(S_LOGS)/check_scan_routed.log,$(S)/final.odb flow/dir_slice/settings.tcl)
	$(call check,scripts/slvt_share.tcl,$(S_LOGS)/check_slvt_share_routed.log,$(S)/final.odb 28)

# each check rejects its bad input
check-cases:
	@mkdir -p $(S_LOGS)
	$(call check_fails,scripts/utilization.tcl,$(S_LOGS)/case_utilization.log,tests/cases/dir_slice_bad_floorplan.def 60 75)
	$(call check_fails,scripts/slvt_share.tcl,$(S_LOGS)/case_slvt_share.log,tests/cases/dir_slice_bad_floorplan.def 28)
	$(call check_fails,scripts/slvt_share.tcl,$(S_LOGS)/case_slvt_share_routed.log,$(S)/final.odb 5)
	$(call check_fails,scripts/check_floorplan.tcl,$(S_LOGS)/case_floorplan.log,tests/cases/dir_slice_bad_floorplan.def tests/cases/dir_slice_bad_settings.tcl)
	$(call check_fails,scripts/check_scan.tcl,$(S_LOGS)/case_scan.log,tests/cases/dir_slice_bad_floorplan.def tests/cases/dir_slice_bad_settings.tcl)
	$(call check_fails,scripts/check_routed.tcl,$(S_LOGS)/case_routed_period.log,dir_slice $(S)/final.odb $(S)/final.spef tests/cases/dir_slice_short_period.sdc func tests/cases/empty_pending $(S_REPORTS)/eco_drc.rpt {})
	$(call check_fails,scripts/check_routed.tcl,$(S_LOGS)/case_routed_unrouted.log,dir_slice $(S)/8_global_route.odb $(S)/final.spef constraints/dir_slice/func.sdc func signoff/pending $(S_REPORTS)/eco_drc.rpt {})
	! { $(call unmatched,$(S_LOGS)/case_routed_period.log); }

early: $(S_STAMPS)/6_place.$(S_PLACE_KEY)
	signoff run signoff/dir_slice.toml -j $(THREADS) --out $(BUILD)/signoff/dir_slice.early --early $(S)/6_place.def

clean-dir_slice:
	rm -rf $(S_STAMPS) $(S_LOGS) $(S_REPORTS) $(S_ABSTRACT) $(S)/*.odb $(S)/*.def $(S)/1_synth.*

# siargaon_dir

T := $(BUILD)/siargaon_dir
T_LOGS := $(T)/logs
T_REPORTS := $(T)/reports
T_STAMPS := $(T)/stamps
T_SDC := constraints/siargaon_dir/func.sdc
T_FLOW := flow/asap7.tcl flow/repair_hold.tcl flow/port_budgets.tcl flow/siargaon_dir/settings.tcl flow/siargaon_dir/open.tcl $(T_SDC) \
  $(LAYOUT_HOOK_FILES)
T_RTL := $(shell python3 scripts/rtl_files.py siargaon_dir rtl --block dir_slice)
T_SLICE := SLICE_LEF=$(S_ABSTRACT)/dir_slice.lef SLICE_LIB=$(S_ABSTRACT)/dir_slice_ss.lib

T_SYNTH_KEY := $(call key,$(S_ABSTRACT_KEY),$(T_RTL) $(TOOL_FILES) flow/asap7.tcl $(T_SDC))
T_FLOORPLAN_KEY := $(call key,$(T_SYNTH_KEY),$(T_FLOW) flow/siargaon_dir/floorplan.tcl flow/scan_swap.tcl)
T_PDN_KEY := $(call key,$(T_FLOORPLAN_KEY),$(T_FLOW) flow/siargaon_dir/pdn.tcl)
T_GPL_KEY := $(call key,$(T_PDN_KEY),$(T_FLOW) flow/siargaon_dir/global_place.tcl)
T_SCAN_KEY := $(call key,$(T_GPL_KEY),$(T_FLOW) flow/siargaon_dir/scan.tcl flow/scan_stitch.tcl)
T_PLACE_KEY := $(call key,$(T_SCAN_KEY),$(T_FLOW) flow/siargaon_dir/detail_place.tcl flow/port_buffers.tcl)

T_CTS_KEY := $(call key,$(T_PLACE_KEY),$(T_FLOW) flow/siargaon_dir/cts.tcl flow/siargaon_dir/port_hold.tcl flow/scan_restitch.tcl)
T_GRT_KEY := $(call key,$(T_CTS_KEY),$(T_FLOW) flow/siargaon_dir/global_route.tcl flow/siargaon_dir/port_hold.tcl)
T_ROUTE_KEY := $(call key,$(T_GRT_KEY),$(T_FLOW) flow/siargaon_dir/detail_route.tcl flow/extract.tcl)
T_ECO_KEY := $(call key,$(T_ROUTE_KEY),$(T_FLOW) flow/siargaon_dir/eco.tcl flow/eco_repair.tcl flow/siargaon_dir/port_hold.tcl)
T_FINISH_KEY := $(call key,$(T_ECO_KEY),$(T_FLOW) flow/siargaon_dir/finish.tcl flow/extract.tcl flow/final_report.tcl)
T_GDS_KEY := $(call key,$(T_FINISH_KEY) $(S_GDS_KEY),scripts/def_to_gds.py)

top-synth: $(T_STAMPS)/1_synth.$(T_SYNTH_KEY)
top-floorplan: $(T_STAMPS)/2_floorplan.$(T_FLOORPLAN_KEY)
top-place: $(T_STAMPS)/6_place.$(T_PLACE_KEY)
top-cts: $(T_STAMPS)/7_cts.$(T_CTS_KEY)
top-global-route: $(T_STAMPS)/8_global_route.$(T_GRT_KEY)
top-route: $(T_STAMPS)/9_route.$(T_ROUTE_KEY)
top-eco: $(T_STAMPS)/10_eco.$(T_ECO_KEY)
top-finish: $(T_STAMPS)/11_finish.$(T_FINISH_KEY)
top-gds: $(T_STAMPS)/gds.$(T_GDS_KEY)

# the slice is a hardened block: its own file gives the ports and its abstract the timing
$(T_STAMPS)/1_synth.$(T_SYNTH_KEY): $(S_STAMPS)/abstract.$(S_ABSTRACT_KEY) $(call redo,$(T)/1_synth.v)
	@mkdir -p $(T_STAMPS) $(T_LOGS) $(T_REPORTS)
	rm -f $(T_STAMPS)/1_synth.*
	test -n "$(strip $(T_RTL))"
	printf '%s\n' $(T_RTL) > $(T)/1_synth.files
	$(call synthesize,siargaon_dir,$(T)/1_synth.files,$(T_SDC),$(T)/1_synth.v,$(T_LOGS)/1_synth.log,dir_slice $(S_ABSTRACT)/dir_slice_ss.lib)
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(T_LOGS)/1_synth.log | tee $(T_REPORTS)/synth_summary.txt
	touch $@

$(T_STAMPS)/2_floorplan.$(T_FLOORPLAN_KEY): $(T_STAMPS)/1_synth.$(T_SYNTH_KEY) $(call redo,$(T)/2_floorplan.odb)
	rm -f $(T_STAMPS)/2_floorplan.*
	$(T_SLICE) NETLIST=$(T)/1_synth.v SDC=$(T_SDC) OUTPUT=$(T)/2_floorplan.odb \
	  $(call layout,flow/siargaon_dir/floorplan.tcl,$(T_LOGS)/2_floorplan.log)
	touch $@

$(T_STAMPS)/3_pdn.$(T_PDN_KEY): $(T_STAMPS)/2_floorplan.$(T_FLOORPLAN_KEY) $(call redo,$(T)/3_pdn.odb)
	rm -f $(T_STAMPS)/3_pdn.*
	$(T_SLICE) INPUT=$(T)/2_floorplan.odb SDC=$(T_SDC) OUTPUT=$(T)/3_pdn.odb \
	  $(call layout,flow/siargaon_dir/pdn.tcl,$(T_LOGS)/3_pdn.log)
	touch $@

$(T_STAMPS)/4_global_place.$(T_GPL_KEY): $(T_STAMPS)/3_pdn.$(T_PDN_KEY) $(call redo,$(T)/4_global_place.odb)
	rm -f $(T_STAMPS)/4_global_place.*
	$(T_SLICE) INPUT=$(T)/3_pdn.odb SDC=$(T_SDC) OUTPUT=$(T)/4_global_place.odb \
	  $(call layout,flow/siargaon_dir/global_place.tcl,$(T_LOGS)/4_global_place.log)
	touch $@

$(T_STAMPS)/5_scan.$(T_SCAN_KEY): $(T_STAMPS)/4_global_place.$(T_GPL_KEY) $(call redo,$(T)/5_scan.odb)
	rm -f $(T_STAMPS)/5_scan.*
	$(T_SLICE) INPUT=$(T)/4_global_place.odb SDC=$(T_SDC) OUTPUT=$(T)/5_scan.odb \
	  $(call layout,flow/siargaon_dir/scan.tcl,$(T_LOGS)/5_scan.log)
	touch $@

$(T_STAMPS)/6_place.$(T_PLACE_KEY): $(T_STAMPS)/5_scan.$(T_SCAN_KEY) $(call redo,$(T)/6_place.odb $(T)/6_place.def)
	rm -f $(T_STAMPS)/6_place.*
	$(T_SLICE) INPUT=$(T)/5_scan.odb SDC=$(T_SDC) REPORTS=$(T_REPORTS) \
	  OUTPUT=$(T)/6_place.odb OUTPUT_DEF=$(T)/6_place.def \
	  $(call layout,flow/siargaon_dir/detail_place.tcl,$(T_LOGS)/6_place.log)
	touch $@

$(T_STAMPS)/7_cts.$(T_CTS_KEY): $(T_STAMPS)/6_place.$(T_PLACE_KEY) $(call redo,$(T)/7_cts.odb)
	rm -f $(T_STAMPS)/7_cts.*
	$(T_SLICE) CORNERS="SS FF" INPUT=$(T)/6_place.odb SDC=$(T_SDC) REPORTS=$(T_REPORTS) OUTPUT=$(T)/7_cts.odb \
	  $(call layout,flow/siargaon_dir/cts.tcl,$(T_LOGS)/7_cts.log)
	touch $@

$(T_STAMPS)/8_global_route.$(T_GRT_KEY): $(T_STAMPS)/7_cts.$(T_CTS_KEY) $(call redo,$(T)/8_global_route.odb)
	rm -f $(T_STAMPS)/8_global_route.*
	$(T_SLICE) CORNERS="SS FF" INPUT=$(T)/7_cts.odb SDC=$(T_SDC) REPORTS=$(T_REPORTS) OUTPUT=$(T)/8_global_route.odb \
	  $(call layout,flow/siargaon_dir/global_route.tcl,$(T_LOGS)/8_global_route.log)
	touch $@

$(T_STAMPS)/9_route.$(T_ROUTE_KEY): $(T_STAMPS)/8_global_route.$(T_GRT_KEY) $(call redo,$(T)/9_route.odb $(T)/9_route.spef)
	rm -f $(T_STAMPS)/9_route.*
	$(T_SLICE) INPUT=$(T)/8_global_route.odb SDC=$(T_SDC) REPORTS=$(T_REPORTS) OUTPUT=$(T)/9_route.odb \
	  OUTPUT_DEF=$(T)/9_route.def $(call layout,flow/siargaon_dir/detail_route.tcl,$(T_LOGS)/9_route.log)
	EXTRA_LEFS=$(S_ABSTRACT)/dir_slice.lef INPUT_DEF=$(T)/9_route.def OUTPUT_SPEF=$(T)/9_route.spef \
	  $(call extract,flow/extract.tcl,$(T_LOGS)/9_extract.log)
	touch $@

# the last misses are repaired on the routed database, at SS and FF
$(T_STAMPS)/10_eco.$(T_ECO_KEY): $(T_STAMPS)/9_route.$(T_ROUTE_KEY) $(call redo,$(T)/10_eco.odb)
	rm -f $(T_STAMPS)/10_eco.*
	$(T_SLICE) CORNERS="SS FF" INPUT=$(T)/9_route.odb INPUT_SPEF=$(T)/9_route.spef SDC=$(T_SDC) \
	  REPORTS=$(T_REPORTS) OUTPUT=$(T)/10_eco.odb \
	  $(call layout,flow/siargaon_dir/eco.tcl,$(T_LOGS)/10_eco.log)
	touch $@

T_FINAL := $(T)/final.odb $(T)/final.def $(T)/final.v $(T)/final.spef

$(T_STAMPS)/11_finish.$(T_FINISH_KEY): $(T_STAMPS)/10_eco.$(T_ECO_KEY) $(call redo,$(T_FINAL))
	rm -f $(T_STAMPS)/11_finish.*
	$(T_SLICE) INPUT=$(T)/10_eco.odb SDC=$(T_SDC) REPORTS=$(T_REPORTS) OUTPUT=$(T)/final.odb \
	  OUTPUT_DEF=$(T)/final.def OUTPUT_NETLIST=$(T)/final.v \
	  $(call layout,flow/siargaon_dir/finish.tcl,$(T_LOGS)/11_finish.log)
	EXTRA_LEFS=$(S_ABSTRACT)/dir_slice.lef INPUT_DEF=$(T)/final.def OUTPUT_SPEF=$(T)/final.spef \
	  $(call extract,flow/extract.tcl,$(T_LOGS)/11_extract.log)
	$(T_SLICE) LEVEL=siargaon_dir CORNERS="SS FF" INPUT=$(T)/final.odb INPUT_SPEF=$(T)/final.spef SDC=$(T_SDC) \
	  REPORTS=$(T_REPORTS) $(call layout,flow/final_report.tcl,$(T_LOGS)/11_report.log)
	touch $@

$(T_STAMPS)/gds.$(T_GDS_KEY): $(T_STAMPS)/11_finish.$(T_FINISH_KEY) $(S_STAMPS)/gds.$(S_GDS_KEY) $(call redo,$(T)/final.gds)
	rm -f $(T_STAMPS)/gds.*
	python3 scripts/def_to_gds.py --def $(T)/final.def --out $(T)/final.gds --top siargaon_dir \
	  --lef $(S_ABSTRACT)/dir_slice.lef --gds $(S)/final.gds \
	  > $(T_LOGS)/gds.log 2>&1 || { tail -n 20 $(T_LOGS)/gds.log; false; }
	touch $@

# the placed top against the floorplan, scan and Vt targets
top-check: $(T_STAMPS)/6_place.$(T_PLACE_KEY)
	python3 scripts/top_channels.py $(T)/6_place.def $(S_ABSTRACT)/dir_slice.lef $(T_REPORTS)/channels.txt
	$(call check,scripts/slvt_share.tcl,$(T_LOGS)/check_slvt_share.log,$(T)/6_place.odb 28)
	$(call check,scripts/check_scan.tcl,$(T_LOGS)/check_scan.log,$(T)/6_place.odb flow/siargaon_dir/settings.tcl)

# the routed top in both modes, with the slice views of each corner, and its Vt share
T_ROUTED_ARGS = siargaon_dir $(T)/final.odb $(T)/final.spef constraints/siargaon_dir/$(1).sdc $(1) signoff/pending \
	{$(T_REPORTS)/route_drc.rpt $(T_REPORTS)/eco_drc.rpt} $(S_ABSTRACT)/dir_slice_CORNER.lib

top-routed-check: $(T_STAMPS)/11_finish.$(T_FINISH_KEY)
	$(call check,scripts/check_routed.tcl,$(T_LOGS)/check_routed_func.log,$(call T_ROUTED_ARGS,func))
	$(call check,scripts/check_routed.tcl,$(T_LOGS)/check_routed_shift.log,$(call T_ROUTED_ARGS,shift))
	$(call unmatched,$(T_LOGS)/check_routed_func.log $(T_LOGS)/check_routed_shift.log)
	$(call check,scripts/check_scan.tcl,$(T_LOGS)/check_scan_routed.log,$(T)/final.odb flow/siargaon_dir/settings.tcl)
	$(call check,scripts/slvt_share.tcl,$(T_LOGS)/check_slvt_share_routed.log,$(T)/final.odb 28)

# the IR-drop feed points stand on the routed M9 straps at the bump pitch
top-bumps: $(T_STAMPS)/11_finish.$(T_FINISH_KEY)
	python3 scripts/bump_sources.py $(T)/final.def signoff/siargaon_dir.bumps.toml --check

# the channel measurement must refuse a floorplan with a wide channel, a turned slice and a stray mesh pin;
# the bump writer must refuse a layout without M9 straps, and bump columns off the bump pitch
top-check-cases:
	@mkdir -p $(T_REPORTS)
	! python3 scripts/bump_sources.py tests/cases/top_channels_bad.def $(T_REPORTS)/bumps_bad.toml 2> $(T_REPORTS)/bumps_bad.log
	grep -q 'no M9 stripe of VDD' $(T_REPORTS)/bumps_bad.log
	! python3 scripts/bump_sources.py tests/cases/top_bumps_bad.def $(T_REPORTS)/bumps_pitch.toml 2> $(T_REPORTS)/bumps_pitch.log
	grep -q 'VDD: M9 bundles at 40.000 and 90.000 um are not 40.0 um apart' $(T_REPORTS)/bumps_pitch.log
	! python3 scripts/top_channels.py tests/cases/top_channels_bad.def tests/cases/top_channels_slice.lef \
	  $(T_REPORTS)/channels_bad.txt
	grep -q '^channel 0-1 um .*FAIL$$' $(T_REPORTS)/channels_bad.txt
	grep -q '^u_slice3 orientation .*FAIL$$' $(T_REPORTS)/channels_bad.txt
	grep -q '^mesh_s2_ pins beside u_slice2 .*FAIL$$' $(T_REPORTS)/channels_bad.txt

top-early: $(T_STAMPS)/6_place.$(T_PLACE_KEY)
	signoff run signoff/siargaon_dir.toml -j $(THREADS) -D slice=$(S_ABSTRACT) \
	  --out $(BUILD)/signoff/siargaon_dir.early --early $(T)/6_place.def

clean-siargaon_dir:
	rm -rf $(T_STAMPS) $(T_LOGS) $(T_REPORTS) $(T)/*.odb $(T)/*.def $(T)/1_synth.*

# benches and design checks of sign-off, each level in a folder of its own
bench:
	signoff run signoff/dir_slice.toml -j $(THREADS) --only lock,design,bench \
	  --out $(BUILD)/signoff/dir_slice.bench

top-bench:
	signoff run signoff/siargaon_dir.toml -j $(THREADS) -D slice=$(S_ABSTRACT) --only lock,design,bench \
	  --out $(BUILD)/signoff/siargaon_dir.bench

# mutants of the RTL against the benches
mutants:
	signoff run signoff/dir_slice.toml -j $(THREADS) --only mutants \
	  --out $(BUILD)/signoff/dir_slice.mutants

top-mutants:
	signoff run signoff/siargaon_dir.toml -j $(THREADS) -D slice=$(S_ABSTRACT) --only mutants \
	  --out $(BUILD)/signoff/siargaon_dir.mutants

# both levels to GDS, the project's own checks, then a whole sign-off run of each level in turn
SIGNOFF_OWN := check routed-check top-check top-routed-check scan-sim top-scan-sim reset-sim top-reset-sim \
	equiv top-equiv flat-timing

signoff: abstract top-gds
	$(MAKE) --no-print-directory $(SIGNOFF_OWN)
	signoff run signoff/dir_slice.toml $(SIGNOFF_BAR) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/dir_slice
	signoff run signoff/siargaon_dir.toml $(SIGNOFF_BAR) -j $(SIGNOFF_JOBS) -D slice=$(S_ABSTRACT) --out $(BUILD)/signoff/siargaon_dir

# flat timing in CI: a failure passes only where signoff/pending lists it with its figure
flat-timing-listed:
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory flat-timing > $(BUILD)/flat_timing.log 2>&1 \
	  || python3 scripts/flat_listed.py $(BUILD)/flat_timing.log signoff/pending; \
	  status=$$?; grep -E '^(CHECK|FAIL)' $(BUILD)/flat_timing.log; exit $$status
	! python3 scripts/flat_listed.py tests/cases/flat_unlisted.log signoff/pending

# continuous integration
# Every step runs and is counted. The steps run in lanes side by side, each lane one step at a time at
# its own thread count, and the lanes' counts add up to the CI machine's 15 cores. A step starts once
# the steps after its colons have ended, and is counted as failed without running where one of them
# failed. Only the flow lane writes into a level's folder, so no two makes build the same stage at once.
CI := $(BUILD)/ci
CI_LANES := FLOW CHECKS SLICE TOP

# both levels to GDS, the checks that write into their folders, then the top's netlist simulations
CI_FLOW_THREADS ?= 4
CI_FLOW := place check:place finish:place abstract:finish top-place:abstract top-check:top-place \
	top-check-cases top-finish:top-place gds:finish top-gds:top-finish:gds routed-check:finish \
	check-cases:finish top-routed-check:top-finish top-bumps:top-finish \
	top-scan-sim:top-finish top-reset-sim:top-finish netsim-cases:top-finish

# early sign-off of the placed levels, then the checks of each routed netlist
CI_CHECKS_THREADS ?= 3
CI_CHECKS := early:place equiv:finish scan-sim:finish reset-sim:finish top-early:top-place \
	top-equiv:top-finish equiv-cases:top-finish flat-timing-listed:top-finish views-cases:top-gds measure-cases \
	correlation-cases:finish

# the benches, then mutants against them; the top's mutants are the longest step of all
CI_SLICE_THREADS ?= 3
CI_SLICE := bench mutants:bench coverage top-coverage
CI_TOP_THREADS ?= 5
CI_TOP := top-bench top-mutants:top-bench

CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_$(lane)))

ci_target = $(firstword $(subst :, ,$(1)))
ci_needs = $(wordlist 2,$(words $(subst :, ,$(1))),$(subst :, ,$(1)))
CI_TARGETS := $(foreach step,$(CI_STEPS),$(call ci_target,$(step)))

# $(call ci_rule,target,needs,threads,target before)
define ci_rule
ci-$(1): $(addprefix ci-,$(2)) $(if $(4),| ci-$(4))
ci-$(1): private CI_NEEDS := $(2)
ci-$(1): private CI_THREADS := $(3)
endef

# $(call ci_lane,threads,steps[,target before]): each step after the one before it in its lane
ci_lane = $(if $(2),$(eval $(call ci_rule,$(call ci_target,$(firstword $(2))),$(call ci_needs,$(firstword $(2))),$(1),$(3))) \
	$(call ci_lane,$(1),$(wordlist 2,$(words $(2)),$(2)),$(call ci_target,$(firstword $(2)))))

$(foreach lane,$(CI_LANES),$(call ci_lane,$(CI_$(lane)_THREADS),$(CI_$(lane))))

.PHONY: ci-steps $(addprefix ci-,$(CI_TARGETS))

# a step's own make runs one recipe at a time, so that it takes no more than its lane's threads
ifdef CI_STEP
.NOTPARALLEL:
endif

$(addprefix ci-,$(CI_TARGETS)): ci-%:
	@for need in $(CI_NEEDS); do \
	  if [ "$$(cut -d ' ' -f 4- $(CI)/$$need.result 2>/dev/null)" != passed ]; then \
	    echo "ci: $* not run, $$need failed"; echo "0 - - not run" > $(CI)/$*.result; exit 0; \
	  fi; \
	done; \
	start=$$(date +%s); echo "ci: $* started at $$(date +%T), $(CI_THREADS) threads"; \
	$(MAKE) --no-print-directory CI_STEP=$* THREADS=$(CI_THREADS) $* > $(CI)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); seconds=$$((end - start)); \
	if [ $$status -eq 0 ]; then result=passed; else result=FAILED; fi; \
	echo "$$seconds $$(date -d @$$start +%T) $$(date -d @$$end +%T) $$result" > $(CI)/$*.result; \
	if [ $$status -eq 0 ]; then echo "ci: $* passed at $$(date -d @$$end +%T) after $$seconds s"; \
	else printf 'ci: %s FAILED at %s after %s s, the end of %s:\n%s\n' $* $$(date -d @$$end +%T) $$seconds \
	  $(CI)/$*.log "$$(tail -n 20 $(CI)/$*.log)"; fi

ci-steps: $(addprefix ci-,$(CI_TARGETS))

ci:
	@rm -rf $(CI) && mkdir -p $(CI)
	@echo "ci: threads by lane: $(foreach lane,$(CI_LANES),$(lane) $(CI_$(lane)_THREADS))"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(words $(CI_LANES)) ci-steps; \
	passed=0; failed=0; \
	printf '\n%-8s %-20s %-8s %-8s %8s  %s\n' lane step started ended seconds result; \
	for row in $(foreach lane,$(CI_LANES),$(foreach step,$(CI_$(lane)),$(lane)/$(call ci_target,$(step)))); do \
	  lane=$${row%%/*}; target=$${row#*/}; \
	  read seconds begin end result 2>/dev/null < $(CI)/$$target.result || { seconds=0; begin=-; end=-; result="no result"; }; \
	  printf '%-8s %-20s %-8s %-8s %8s  %s\n' $${lane,,} $$target $$begin $$end $$seconds "$$result"; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s from start to end, logs in $(CI)"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

include mk/coverage.mk mk/netsim.mk mk/equiv.mk mk/flat.mk mk/views.mk mk/probe.mk mk/measure.mk mk/correlation.mk
