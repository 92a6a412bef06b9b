# $(call flat_timer,log,label): one session of scripts/flat_timing.tcl, its inputs passed by environment
# A session that stops on an error without a FAIL line of its own gets one here.
flat_timer = laypnr -threads 1 -no_splash -exit scripts/flat_timing.tcl > $(1) 2>&1; \
	status=$$?; sed -n "s/^\(CHECK pass\|FAIL\): /\1: $(2): /p" $(1); \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(1); then \
	  echo "FAIL: $(2): the session stopped on an error, see $(1)"; grep -m 5 -i 'error' $(1); fi; \
	exit $$status

# $(call flat_timer_open,log,label): the same session in OpenROAD's own timer
# On the routed top of run 06 the top's port paths came out about 43 ps lower in laypnr than in
# OpenROAD's timer at SS, while register to register paths agreed within 4 ps. On the top of run 07,
# before its clock tree limit was raised, the two agreed within 1.4 ps on the worst flat setup at SS
# (-21.8 ps in laypnr, -20.4 ps in OpenROAD's timer, 12 failing endpoints in each). Sign-off times with
# OpenROAD.
flat_timer_open = sta -threads 1 -no_splash -exit scripts/flat_timing.tcl > $(1) 2>&1; \
	status=$$?; sed -n "s/^\(CHECK pass\|FAIL\): /\1: $(2): /p" $(1); \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(1); then \
	  echo "FAIL: $(2): the session stopped on an error, see $(1)"; grep -m 5 -i 'error' $(1); fi; \
	exit $$status

# $(call open_timer,script,log): a session of OpenROAD's own timer, its inputs passed by environment
# The hand-off constraints are resolved and compared in this timer, because the layout tool's timer
# picks another register as a budget's reference pin and takes clock reconvergence credit against
# it, so its port slack is not the slack that sign-off measures.
open_timer = sta -threads 1 -no_splash -exit $(1) > $(2) 2>&1; \
	status=$$?; grep -E '^(CHECK|FAIL)' $(2); \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(2); then \
	  echo "FAIL: $(1) stopped on an error, see $(2)"; grep -m 5 -i 'error' $(2); fi; \
	exit $$status
