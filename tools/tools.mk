# gatesyn synthesizes, laypnr places and routes, poppy simulates and eqcheck
# proves netlists equal to the RTL

SYNTH := gatesyn
ROUTER := laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM := poppy sim
VERILATE := poppy verilate
EQUIV := eqcheck

# a stage is redone when the version of its tool changes
SYNTH_VERSION := $(shell gatesyn --version)
ROUTER_VERSION := $(shell laypnr --version)
SIM_VERSION := $(shell poppy --version)
EQUIV_VERSION := $(shell eqcheck --version)

# synthesis gives the same netlist at any thread count
SYNTH_THREADS := 8
SYNTH_SCRIPT := tools/synth.tcl
EQUIV_SCRIPT := tools/equiv.tcl
EQUIV_JOB := tools/equiv.yaml.in

# the router's own options and messages, which the layout scripts source
export ROUTER_HOOKS := tools/router.tcl

# $(call synthesize,TOP,SDC,RTL,NETLIST,DIR[,BLACKBOXES[,MACRO_LIBS[,MACRO_LEFS]]])
# writes NETLIST, and the stages, reports and log into DIR; DIR/summary.txt
# gathers cells by threshold voltage and by unit, slack and the estimate of
# the layout
synthesize = rm -rf $(5)/stages && mkdir -p $(5) && \
	export SYNTH_TOP='$(1)' SYNTH_SDC='$(2)' SYNTH_RTL='$(3)' SYNTH_NETLIST='$(4)' SYNTH_DIR='$(5)' \
	SYNTH_BLACKBOXES='$(6)' SYNTH_MACRO_LIBS='$(7)' \
	SYNTH_LIBS='$(LIB_SS)' SYNTH_LEFS='$(TECH_LEF) $(SC_LEFS) $(8)' SYNTH_RC='$(SET_RC)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS='$(SYNTH_THREADS)' && \
	{ $(SYNTH) $(SYNTH_SCRIPT) > $(5)/synth.log 2>&1 || { tail -n 40 $(5)/synth.log; exit 1; }; } && \
	{ SYNTH_UNITS=1 $(SYNTH) $(SYNTH_SCRIPT) > $(5)/units.log 2>&1 || { tail -n 40 $(5)/units.log; exit 1; }; } && \
	{ grep -h 'FLOW-04[0-2]' $(5)/synth.log || true; } | sed 's/^Note: /estimate /' >> $(5)/summary.txt && \
	cat $(5)/units.txt >> $(5)/summary.txt

# $(call prove_equal,TOP,RTL,NETLIST,DIR,CLOCKS[,BLACKBOXES[,MACRO_LIBS[,STAGES]]])
# exits 0 only on a proof; the verdict stands in DIR/verdict.txt
prove_equal = tclsh $(EQUIV_SCRIPT) -top '$(1)' -rtl '$(2)' -netlist '$(3)' -dir '$(4)' \
	-clocks '$(5)' -blackboxes '$(6)' -macro_libs '$(7)' -stages '$(8)' \
	-libs '$(LIB_SS)' -job $(EQUIV_JOB) -threads $(THREADS)
