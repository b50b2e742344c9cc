# the project's own checks: the router reads the layouts at one thread, and
# the simulator runs netlists from X with the kit's cell models and no timing,
# and the RTL in four states
CHECK_ROUTER := laypnr -no_init -no_splash -threads 1 -exit

# $(call netlist_sim,FILE_LIST,TOPS) and $(call rtl_sim,FILE_LIST,TOPS)
netlist_sim = $(SIM) -nospecify --threads 2 -f $(1) $(addprefix --top ,$(2))
rtl_sim = $(SIM) --threads 2 -f $(1) $(addprefix --top ,$(2))

# registers start at 0, as in the sign-off's two-state runs of the benches
rtl_sim_zero = $(SIM) --threads 2 --x-initial 0 -f $(1) $(addprefix --top ,$(2))
