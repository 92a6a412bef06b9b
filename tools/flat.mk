# $(call flat_timer,log,label): one session of scripts/flat_timing.tcl, its inputs passed by environment
# A session that stops on an error without a FAIL line of its own gets one here.
flat_timer = laypnr -threads 1 -no_splash -exit scripts/flat_timing.tcl > $(1) 2>&1; \
	status=$$?; sed -n "s/^\(CHECK pass\|FAIL\): /\1: $(2): /p" $(1); \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(1); then \
	  echo "FAIL: $(2): the session stopped on an error, see $(1)"; grep -m 5 -i 'error' $(1); fi; \
	exit $$status

# $(call flat_timer_open,log,label): the same session in OpenROAD's own timer
# The two take a port delay's reference pin at opposite sides. laypnr counts the reference
# register's early clock arrival into a setup check and its late arrival into a hold check, with
# reconvergence credit; OpenROAD counts the late arrival for setup and the early one for hold, without
# it. On the routed design the top's port paths came out about 43 ps lower in laypnr at SS, setup and
# hold alike, while register to register paths agreed within 4 ps. Sign-off times with OpenROAD.
flat_timer_open = sta -threads 1 -no_splash -exit scripts/flat_timing.tcl > $(1) 2>&1; \
	status=$$?; sed -n "s/^\(CHECK pass\|FAIL\): /\1: $(2): /p" $(1); \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(1); then \
	  echo "FAIL: $(2): the session stopped on an error, see $(1)"; grep -m 5 -i 'error' $(1); fi; \
	exit $$status
