# guards of a metal-only ECO: the instances of the database and the layers
# below V1 of the GDS must come out as they went in
KIT_LAYERS := $(PLATFORM)/KLayout/asap7.lyp
KIT_TECH := $(PLATFORM)/KLayout/asap7.lyt
KIT_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ECO_XOR_THREADS := 4
LAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

# $(call write_instances,DATABASE,LIST), $(call compare_instances,BASE_LIST,ECO_LIST)
# and $(call compare_frozen_layers,BASE_GDS,ECO_GDS,TOP)
write_instances = INSTANCE_LAYOUT=$(1) INSTANCE_LIST=$(2) $(CHECK_ROUTER) scripts/instance_list.tcl
compare_instances = python3 scripts/eco_instances.py $(1) $(2)
compare_frozen_layers = $(LAYOUT_PYTHON) scripts/gds_frozen_xor.py --base $(1) --eco $(2) --top $(3) \
  --layers-from $(KIT_LAYERS) --tech $(KIT_TECH) --cells $(KIT_CELL_GDS) --threads $(ECO_XOR_THREADS)

# each guard refuses layouts made bad from a routed database and its GDS, and
# accepts the unchanged and the M2-only ones; a refusal counts only with the
# verdict line of its own fault
ECO_BASE_ODB ?= $(BUILD)/pdr_tile/$(PDR_TILE_FINAL_STAGE).odb
ECO_BASE_GDS ?= $(BUILD)/pdr_tile/final/pdr_tile.gds
ECO_TOP ?= pdr_tile
ECO_FAULTS := $(CHECKS)/eco_faults

# $(call eco_case,NAME,accept|refuse,VERDICT_PATTERN,COMMAND)
eco_case = $(4) > $(ECO_FAULTS)/$(1).log 2>&1; status=$$?; \
  case $(2)/$$status in accept/0|refuse/1) expected=yes;; *) expected=no;; esac; \
  if [ $$expected = yes ] && grep -q -E '$(3)' $(ECO_FAULTS)/$(1).log; then \
    echo "PASS eco-check-faults $(1) $(if $(filter accept,$(2)),accepted,refused): $$(grep -m 1 -E '$(3)' $(ECO_FAULTS)/$(1).log)"; \
  else \
    echo "FAIL eco-check-faults $(1) not $(if $(filter accept,$(2)),accepted,refused) as expected (exit $$status), see $(ECO_FAULTS)/$(1).log"; \
    failed=1; \
  fi

.PHONY: eco-check-faults
eco-check-faults:
	@for input in $(ECO_BASE_ODB) $(ECO_BASE_GDS); do \
	  test -f $$input || { echo "FAIL eco-check-faults no routed layout $$input"; exit 1; }; done
	@rm -rf $(ECO_FAULTS) && mkdir -p $(ECO_FAULTS)
	@FAULT_LAYOUT=$(ECO_BASE_ODB) FAULT_DIR=$(ECO_FAULTS) $(CHECK_ROUTER) scripts/eco_faults.tcl \
	  > $(ECO_FAULTS)/faults.log 2>&1 || { tail -n 20 $(ECO_FAULTS)/faults.log; exit 1; }
	@grep -E '^(moved|resized) ' $(ECO_FAULTS)/faults.log
	@for name in base moved resized; do \
	  database=$(ECO_FAULTS)/$$name.odb; [ $$name = base ] && database=$(ECO_BASE_ODB); \
	  $(call write_instances,$$database,$(ECO_FAULTS)/$$name.list) > $(ECO_FAULTS)/$$name.list.log 2>&1 \
	    || { tail -n 20 $(ECO_FAULTS)/$$name.list.log; exit 1; }; done
	@: > $(ECO_FAULTS)/empty.list
	@$(LAYOUT_PYTHON) scripts/eco_gds_faults.py --base $(ECO_BASE_GDS) --top $(ECO_TOP) --def $(ECO_FAULTS)/routed.def \
	  --tech $(KIT_TECH) --lefs $(TECH_LEF) $(SC_LEFS) --out $(ECO_FAULTS) > $(ECO_FAULTS)/gds_faults.log 2>&1 \
	  || { tail -n 20 $(ECO_FAULTS)/gds_faults.log; exit 1; }
	@head -c 1000000 $(ECO_BASE_GDS) > $(ECO_FAULTS)/truncated.gds
	@failed=0; \
	$(call eco_case,instances_same,accept,^PASS eco_instances , \
	  $(call compare_instances,$(ECO_FAULTS)/base.list,$(ECO_FAULTS)/base.list)); \
	$(call eco_case,instances_resized,refuse,^FAIL eco_instances resized or swapped: , \
	  $(call compare_instances,$(ECO_FAULTS)/base.list,$(ECO_FAULTS)/resized.list)); \
	$(call eco_case,instances_moved,refuse,^FAIL eco_instances moved: , \
	  $(call compare_instances,$(ECO_FAULTS)/base.list,$(ECO_FAULTS)/moved.list)); \
	$(call eco_case,instances_empty,refuse,^FAIL eco_instances .* lists no instances, \
	  $(call compare_instances,$(ECO_FAULTS)/base.list,$(ECO_FAULTS)/empty.list)); \
	$(call eco_case,layers_same,accept,^PASS gds_frozen_xor $(ECO_TOP) [0-9]+ frozen layers, \
	  $(call compare_frozen_layers,$(ECO_BASE_GDS),$(ECO_BASE_GDS),$(ECO_TOP))); \
	$(call eco_case,layers_m1_added,refuse,^FAIL gds_frozen_xor $(ECO_TOP) frozen 19/0 M1 drawing: , \
	  $(call compare_frozen_layers,$(ECO_BASE_GDS),$(ECO_FAULTS)/m1_added.gds,$(ECO_TOP))); \
	$(call eco_case,layers_m2_added,accept,^PASS gds_frozen_xor $(ECO_TOP) [0-9]+ frozen layers, \
	  $(call compare_frozen_layers,$(ECO_BASE_GDS),$(ECO_FAULTS)/m2_added.gds,$(ECO_TOP))); \
	$(call eco_case,layers_unmerged,refuse,^FAIL gds_frozen_xor $(ECO_TOP) frozen .* empty in eco: , \
	  $(call compare_frozen_layers,$(ECO_BASE_GDS),$(ECO_FAULTS)/unmerged.gds,$(ECO_TOP))); \
	$(call eco_case,layers_unmerged_both,refuse,^FAIL gds_frozen_xor $(ECO_TOP) frozen .* empty in both: , \
	  $(call compare_frozen_layers,$(ECO_FAULTS)/unmerged.gds,$(ECO_FAULTS)/unmerged.gds,$(ECO_TOP))); \
	$(call eco_case,layers_no_top,refuse,^FAIL gds_frozen_xor .* has no cell no_such_cell, \
	  $(call compare_frozen_layers,$(ECO_BASE_GDS),$(ECO_BASE_GDS),no_such_cell)); \
	$(call eco_case,layers_truncated,refuse,^FAIL gds_frozen_xor .*truncated.gds cannot be read, \
	  $(call compare_frozen_layers,$(ECO_BASE_GDS),$(ECO_FAULTS)/truncated.gds,$(ECO_TOP))); \
	exit $$failed

# $(call eco_stage,LEVEL,DIR,CHANGE[,SETTINGS]) runs the metal-only ECO stage
# of pdr_tile or pdr_top on its base with CHANGE into DIR, with SETTINGS
# (NAME=VALUE) over the level's own, and exits 1 on any failure
pdr_tile_eco_inputs = ECO_BASE_DB=$(PDR_TILE_ECO_BASE) ECO_REACH_UM=$(PDR_TILE_ECO_REACH_UM)
pdr_top_eco_inputs = ECO_BASE_DB=$(PDR_TOP_ECO_BASE) ECO_REACH_UM=$(PDR_TOP_ECO_REACH_UM)
eco_stage = { mkdir -p $(2)/reports && $(foreach name,$($(1)_env_names),$(name)='$($(1)_env.$(name))') \
  RESULTS_DIR=$(2) REPORTS_DIR=$(2)/reports $($(1)_eco_inputs) ECO_CHANGE=$(3) $(4) \
  $(ROUTER) flow/$(1)/metal_eco.tcl || false; }

# the tile's metal-only ECO refuses a netlist without the change and a change
# that needs more AND2 spares than stand within reach
.PHONY: pdr_tile-metal-eco-faults
pdr_tile-metal-eco-faults: $(PDR_TILE_ECO_BASE) $(BUILD)/pdr_tile/equiv.hash
	@rm -rf $(ECO_FAULTS)/stage $(ECO_FAULTS)/equiv && mkdir -p $(ECO_FAULTS)
	@failed=0; \
	$(call eco_case,equiv_without_change,refuse,^equivalence of .*: not equivalent$$, \
	  { $(call prove_equal,pdr_tile,$(PDR_TILE_RTL),$(dir $(PDR_TILE_ECO_BASE))6_eco.v,$(ECO_FAULTS)/equiv,clk) || false; }); \
	$(call eco_case,and2_beyond_reach,refuse,no free and2 spare within 30.0 um, \
	  $(call eco_stage,pdr_tile,$(ECO_FAULTS)/stage,tests/eco/and2_beyond_reach.txt)); \
	exit $$failed

# the top's guards refuse the same bad layouts made from its routed base, in
# a folder of their own
.PHONY: pdr_top-eco-check-faults
pdr_top-eco-check-faults: $(PDR_TOP_ECO_BASE) $(PDR_TOP_ECO_BASE_GDS)
	@$(MAKE) --no-print-directory eco-check-faults ECO_BASE_ODB=$(PDR_TOP_ECO_BASE) ECO_BASE_GDS=$(PDR_TOP_ECO_BASE_GDS) \
	  ECO_TOP=pdr_top ECO_FAULTS=$(CHECKS)/pdr_top_eco_faults

# the top's stage refuses a change of function, a change with no spare
# within reach, a change that misses timing, the trial change routed on M2
# and M3 alone, which leaves the base's wires above M3 in violation, and
# queries that find no cell or more than one; each fails at its own check
.PHONY: pdr_top-metal-eco-faults
pdr_top-metal-eco-faults: ECO_FAULTS = $(CHECKS)/pdr_top_metal_eco_faults
pdr_top-metal-eco-faults: $(PDR_TOP_ECO_BASE) $(PDR_TOP_NETLIST)
	@rm -rf $(ECO_FAULTS) && mkdir -p $(ECO_FAULTS)
	@failed=0; \
	$(call eco_case,equiv_inverted_valid,refuse,^equivalence of .*: not equivalent$$, \
	  { $(call eco_stage,pdr_top,$(ECO_FAULTS)/inverted_valid,tests/eco/top_inverter_single.txt) && \
	  { $(call prove_top_equal,$(ECO_FAULTS)/inverted_valid/7_metal_eco.v,$(ECO_FAULTS)/equiv) || false; }; }); \
	$(call eco_case,inverters_beyond_reach,refuse,no free inv spare within 80.0 um, \
	  $(call eco_stage,pdr_top,$(ECO_FAULTS)/beyond_reach,tests/eco/top_inverter_beyond_reach.txt)); \
	$(call eco_case,routing_layers_cut,refuse,detailed routing left violations, \
	  $(call eco_stage,pdr_top,$(ECO_FAULTS)/routing_layers_cut,tests/eco/top_inverter_pair.txt, \
	  MIN_CLK_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M3)); \
	$(call eco_case,delay_on_tready,refuse,the change misses timing: setup -, \
	  $(call eco_stage,pdr_top,$(ECO_FAULTS)/delay_on_tready,tests/eco/top_delay_on_tready.txt)); \
	$(call eco_case,query_no_driver,refuse,cell ready_buffer. driver of port:res_tready .*matches no cell, \
	  $(call eco_stage,pdr_top,$(ECO_FAULTS)/query_no_driver,tests/eco/top_query_no_driver.txt)); \
	$(call eco_case,query_no_port,refuse,cell valid_buffer. driver of port:res_valid .*: no port res_valid, \
	  $(call eco_stage,pdr_top,$(ECO_FAULTS)/query_no_port,tests/eco/top_query_no_port.txt)); \
	$(call eco_case,query_two_loads,refuse,cell valid_load. load of .* matches [0-9]+ cells: , \
	  $(call eco_stage,pdr_top,$(ECO_FAULTS)/query_two_loads,tests/eco/top_query_two_loads.txt)); \
	exit $$failed
