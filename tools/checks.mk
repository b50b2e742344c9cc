# the project's own checks: the router reads the layouts at one thread, and
# the simulator runs netlists from X with the kit's cell models and no timing,
# and the RTL in four states
CHECK_ROUTER := laypnr -no_init -no_splash -threads 1 -exit

# $(call netlist_sim,FILE_LIST,TOPS) and $(call rtl_sim,FILE_LIST,TOPS)
netlist_sim = $(SIM) -nospecify --threads 2 -f $(1) $(addprefix --top ,$(2))
rtl_sim = $(SIM) --threads 2 -f $(1) $(addprefix --top ,$(2))

# registers start at 0, as in the sign-off's two-state runs of the benches
rtl_sim_zero = $(SIM) --threads 2 --x-initial 0 -f $(1) $(addprefix --top ,$(2))

# comparison of the tile's RTL with a release: sources, job template, and the
# seconds of each job, the search for a relation between registers that do
# not pair one to one included
RELEASE_EQUIV_SCRIPT := tools/release_equiv.tcl
RELEASE_GATES_SCRIPT := tools/release_gates.tcl
RELEASE_EQUIV_JOB := tools/release_equiv.yaml.in
RELEASE_EQUIV_BUDGET := 1200

# $(call prove_release,TOP,RTL,REFERENCE_DIR,REFERENCE_DESIGN,NAME,DIR,CLOCKS,RESET)
# compares the RTL with the release unpacked in REFERENCE_DIR, whose design
# file REFERENCE_DESIGN lists its sources; exits 0 only when every register is
# proved one to one or every output is proved from RESET (port and level), and
# the verdict stands in DIR/verdict.txt
prove_release = tclsh $(RELEASE_EQUIV_SCRIPT) -top '$(1)' -rtl '$(2)' -reference '$(3)' -reference_design '$(4)' \
	-release '$(5)' -dir '$(6)' -clocks '$(7)' -reset '$(8)' -libs '$(LIB_SS)' \
	-gates_script $(RELEASE_GATES_SCRIPT) -job $(RELEASE_EQUIV_JOB) -threads $(THREADS) -budget $(RELEASE_EQUIV_BUDGET)
