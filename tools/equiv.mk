# how the equivalence check is run; mk/equiv.mk names no tool

EQUIV_THREADS ?= 2

# $(call equiv_reference,top,work,files,log[,blocks]): the RTL as a flat reference, scan outputs left out
equiv_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(5)) \
	--remove-port scan_out --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(3) > $(4) 2>&1 \
	|| { tail -n 20 $(4); echo "FAIL: equivalence $(1): the reference was not written, see $(4)"; false; }

# $(call equiv_stages,top,file list,sdc,netlist,stages,log): synthesis once more, with its stages as hints
equiv_stages = gatesyn tools/equiv/stages.tcl $(1) $(2) $(3) $(4) $(EQUIV_THREADS) $(5) > $(6) 2>&1 \
	|| { tail -n 20 $(6); echo "FAIL: equivalence $(1): the hint synthesis failed, see $(6)"; false; }

# $(call equiv_job,work,top,clocks,wall[,hints]): the job file, with scan held off
equiv_job = python3 tools/equiv/write_job.py $(1)/job.yaml --top $(2) --reference in/ref.v --netlist in/net.v \
	$(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(3)) --constant scan_en=0 --constant test_mode=0 \
	$(addprefix --hints ,$(5)) --wall $(4) --threads $(EQUIV_THREADS)

# $(call equiv_run,work,label,wall): the proof in the real folder, where only exit 0 passes
# The outer time-out only catches a checker that overruns its own budget.
equiv_run = cd $$(cd $(1) && pwd -P) && rm -rf eqcheck.work.* && \
	/usr/bin/time -f 'time %e s, peak memory %M kB' -o resources.txt \
	  timeout $$(( $(3) + 120 )) eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; verdict=$$(grep -m 1 -o 'Verdict: .*' run.log | cut -c1-300); \
	if [ $$status -eq 0 ]; then echo "CHECK pass: equivalence $(2): $$(cat resources.txt)"; \
	else echo "FAIL: equivalence $(2): exit $$status, $${verdict:-no verdict}, see $(1)/run.log"; fi; \
	exit $$status
