# how each step is run; the Makefile names no tool

THREADS ?= 8

TOOL_FILES := tools/tools.mk tools/synth.tcl
LAYOUT_HOOK_FILES := tools/layout_hooks.tcl

# $(call synthesize,top,file list,sdc,netlist,log[,block view pairs])
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) $(6) > $(5) 2>&1 \
	|| { tail -n 20 $(5); false; }

# $(call layout,script,log): a layout script, its inputs and outputs passed by environment
layout = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -n 20 $(2); false; }

# $(call timing_view,script,log): a timing view of a placed block, written from its DEF
# The views come from OpenROAD, because the layout tool's write_timing_model gives delay tables
# whose values do not follow their load index (a delay falls as the load rises).
timing_view = openroad -threads 1 -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -n 20 $(2); false; }

# $(call extract,script,log): parasitics of a routed layout, extracted from its DEF
# The routed layouts are extracted by OpenROAD, as sign-off extracts them. The layout tool's own
# extraction of release 1.1 read the hold slack at FF of the top's 200 worst ends up to 15.8 ps better
# than sign-off's.
extract = openroad -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -n 20 $(2); false; }

# $(call check,script,log,words): one of the project's own checks on a database or a DEF
check = CHECK_ARGS="$(3)" laypnr -threads 1 -no_splash -exit $(1) > $(2) 2>&1; \
	status=$$?; grep -E '^(CHECK|FAIL)' $(2); exit $$status

# $(call check_fails,script,log,words): the check must reject a bad input with its own FAIL line
check_fails = CHECK_ARGS="$(3)" laypnr -threads 1 -no_splash -exit $(1) > $(2) 2>&1 \
	&& { echo "$(1) passed the bad input $(3)"; false; } \
	|| { grep -q '^FAIL' $(2) && echo "$(1) rejects $(firstword $(3))"; }

# $(call unmatched,logs): a constraint that names nothing, or an exception left empty, in a check's log
unmatched = ! grep -H -E 'STA-[0-9]+\].*( not found\.|does nothing)' $(1)
