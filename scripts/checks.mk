include tools/checks.mk

CHECKS := $(BUILD)/checks$(outline_suffix)
STA := sta -no_init -no_splash -threads 1 -exit

# pdr_sync2 names its first flop stage1, and SLVT cells end in _SL
SYNC_FIRST_STAGE := *.stage1*
SLVT_CELLS := *_ASAP7_75t_SL

KIT_MODELS := $(addprefix $(PLATFORM)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MEMORY_MODELS := rtl/models/fakeram_256x128.sv rtl/models/fakeram7_128x64.sv

# the newest of the given files that exist
newest = $(firstword $(shell ls -t $(1) 2>/dev/null))

# runs a check with its log under $(CHECKS), prints its verdict lines, and
# the end of the log when it stops without one
#   $(call run_check,LOG,COMMAND)
run_check = mkdir -p $(dir $(1)) && { $(2) > $(1) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|RECORD) ' $(1) || tail -n 20 $(1); exit $$status; }

.PHONY: check-layout check-layout-tile check-layout-top check-scan check-scan-tile check-scan-top \
  check-xprop check-xprop-tile check-xprop-tile-gates check-flat
# CI places only the tile, so the top's checks run with the sign-off
CI_TARGETS += check-layout-tile check-scan-tile check-xprop check-xprop-tile

# floorplan, pins, layers, keep-out, orientations, threshold voltages and
# chains of each placed level; the top's only once it has been placed
check-layout: check-layout-tile check-layout-top

# the tile's placement as the flow built it, or, where the tile is a base
# with a metal-only change, the base's (PDR_TILE_CHECK_BUILD and
# PDR_TILE_CHECK_NETLIST, which make signoff sets)
PDR_TILE_CHECK_BUILD ?= $(pdr_tile_build)
PDR_TILE_CHECK_NETLIST ?= $(PDR_TILE_NETLIST)
check-layout-tile: $(PDR_TILE_CHECK_BUILD)/3_place.odb
	@$(call run_check,$(CHECKS)/layout/pdr_tile.log, \
	  LAYOUT=$< SYNTH_NETLIST=$(PDR_TILE_CHECK_NETLIST) FLOORPLAN_FIGURES=$(PDR_TILE_CHECK_BUILD)/reports/1_floorplan.figures \
	  UTILIZATION_RANGE='$(PDR_TILE_UTILIZATION_RANGE)' \
	  SCAN_CHAINS=$(PDR_TILE_CHECK_BUILD)/scan_chains.txt MIN_ROUTING_LAYER=$(pdr_tile_env.MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(pdr_tile_env.MAX_ROUTING_LAYER) SLVT_CELLS='$(SLVT_CELLS)' \
	  SYNC_FIRST_STAGE='$(SYNC_FIRST_STAGE)' $(CHECK_ROUTER) scripts/tile_layout.tcl)

# the top's layout settings are exported only to targets under its build
# folder, so its check runs under a name there; it writes nothing there
pdr_top_layout_check := $(pdr_top_build)/reports/check-layout
.PHONY: $(pdr_top_layout_check)
check-layout-top: $(pdr_top_layout_check)
$(pdr_top_layout_check):
	@if [ ! -f $(pdr_top_build)/3_place.odb ]; then echo "FAIL check-layout: the top has no placed database"; exit 1; else \
	  $(call run_check,$(CHECKS)/layout/pdr_top.log, \
	  LAYOUT=$(pdr_top_build)/3_place.odb SCAN_CHAINS=$(pdr_top_build)/scan_chains.txt \
	  TILE_SCAN_CHAINS=$(PDR_TILE_CHECK_BUILD)/scan_chains.txt TILE_LEF=$(PDR_TILE_LEF) SLVT_CELLS='$(SLVT_CELLS)' \
	  SYNC_FIRST_STAGE='$(SYNC_FIRST_STAGE)' $(CHECK_ROUTER) scripts/top_layout.tcl); fi

# a pattern shifted through every chain of the newest stitched netlist of
# each level; the top's netlist is written from its newest database
pdr_tile_scan_netlist = $(if $(filter-out $(pdr_tile_build),$(PDR_TILE_CHECK_BUILD)),$(pdr_tile_build)/$(PDR_TILE_FINAL_STAGE).v, \
  $(call newest,$(pdr_tile_build)/$(PDR_TILE_FINAL_STAGE).v $(pdr_tile_build)/3_place.v))
pdr_top_scan_layout = $(call newest,$(addprefix $(pdr_top_build)/,6_eco.odb 5_route.odb 4_cts.odb 3_place.odb))
scan_shift = python3 scripts/scan_shift.py --router '$(CHECK_ROUTER)' --models $(KIT_MODELS) $(MEMORY_MODELS)

check-scan: check-scan-tile check-scan-top

check-scan-tile: $(pdr_tile_build)/3_place.v
	@$(call run_check,$(CHECKS)/scan/pdr_tile.log, \
	  TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEFS)' $(scan_shift) --design pdr_tile --layout $(pdr_tile_scan_netlist) \
	  --record $(PDR_TILE_CHECK_BUILD)/scan_chains.txt --chains 2 --clocks clk --out $(CHECKS)/scan/pdr_tile \
	  --sim '$(call netlist_sim,$(CHECKS)/scan/pdr_tile/files.f,scan_bench)')

check-scan-top: $(pdr_tile_build)/3_place.v
	@if [ -z "$(pdr_top_scan_layout)" ]; then echo "FAIL check-scan: the top has no stitched database"; exit 1; else \
	  $(call run_check,$(CHECKS)/scan/pdr_top.log, \
	  TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEFS)' $(scan_shift) --design pdr_top --layout $(pdr_top_scan_layout) \
	  --record $(pdr_top_build)/scan_chains.txt --chains 9 --clocks clk ahb_hclk \
	  --block pdr_tile $(pdr_tile_scan_netlist) $(PDR_TILE_CHECK_BUILD)/scan_chains.txt 2 --out $(CHECKS)/scan/pdr_top \
	  --sim '$(call netlist_sim,$(CHECKS)/scan/pdr_top/files.f,scan_bench)'); fi

# the RTL top under the bench's reset sequence, in four states
check-xprop:
	@$(call run_check,$(CHECKS)/xprop.log, \
	  python3 scripts/xprop.py --design design.json --models rtl/models/ICGx1_ASAP7_75t_R.sv $(MEMORY_MODELS) \
	  --out $(CHECKS)/xprop --sim '$(call rtl_sim,$(CHECKS)/xprop/files.f,pdr_tb pdr_xprop_monitor)')

# the tile alone from an unknown start through its own reset, in four states,
# on its RTL and on a netlist; XPROP_TILE_NETLIST takes another netlist, which
# make does not build
XPROP_TILE_NETLIST ?= $(pdr_tile_build)/$(PDR_TILE_FINAL_STAGE).v
tile_xprop = python3 scripts/xprop.py --level tile

check-xprop-tile:
	@$(call run_check,$(CHECKS)/xprop_tile/rtl.log, \
	  $(tile_xprop) --design designs/pdr_tile.json --models rtl/models/ICGx1_ASAP7_75t_R.sv \
	  --out $(CHECKS)/xprop_tile/rtl --sim '$(call rtl_sim,$(CHECKS)/xprop_tile/rtl/files.f,pdr_tile_xprop_bench)')

check-xprop-tile-gates:
	@$(call run_check,$(CHECKS)/xprop_tile/gates.log, \
	  $(tile_xprop) --netlist $(XPROP_TILE_NETLIST) --models $(KIT_MODELS) \
	  --out $(CHECKS)/xprop_tile/gates --sim '$(call netlist_sim,$(CHECKS)/xprop_tile/gates/files.f,pdr_tile_xprop_bench)')

# every register of each level takes a clock edge in the shift mode, and a
# register behind a clock gate has its shift hold and setup paths, on the
# sign-off's netlist of the level; SHIFT_CLOCKS_FROM=synth takes the
# synthesized netlists, which CI has. The fault target adds the case
# analysis of scan_en at 1 to the top's shift constraints and must fail
SHIFT_CLOCKS_FROM ?= signoff
shift_clocks_netlist.signoff = $(SIGNOFF_OUT)/$(1)/layout/final.v
shift_clocks_netlist.synth = $(if $(filter pdr_tile%,$(1)),$(PDR_TILE_NETLIST),$(PDR_TOP_NETLIST))
shift_clocks = $(call run_check,$(CHECKS)/shift_clocks/$(1).log, \
  CLOCK_LIBS='$(LIB_SS) $(MEMORY_LIBS) $(if $(filter pdr_top,$(2)),$(PDR_TOP_TILE_LIB_SS))' \
  CLOCK_NETLIST=$(call shift_clocks_netlist.$(SHIFT_CLOCKS_FROM),$(if $(filter pdr_top,$(2)),$(PDR_TOP_LEVEL),$(PDR_TILE_LEVEL))) \
  CLOCK_TOP=$(2) CLOCK_SDC=$(3) CLOCK_MODE=shift CLOCK_REPORT=$(CHECKS)/shift_clocks/$(1).paths \
  $(STA) scripts/shift_clocks.tcl)
.PHONY: check-shift-clocks check-shift-clocks-tile check-shift-clocks-top check-shift-clocks-fault
check-shift-clocks: check-shift-clocks-tile check-shift-clocks-top
check-shift-clocks-tile:
	@$(call shift_clocks,$(PDR_TILE_LEVEL)_$(SHIFT_CLOCKS_FROM),pdr_tile,$(PDR_TILE_SHIFT_SDC))
check-shift-clocks-top:
	@$(call shift_clocks,$(PDR_TOP_LEVEL)_$(SHIFT_CLOCKS_FROM),pdr_top,$(PDR_TOP_SHIFT_SDC))
check-shift-clocks-fault:
	@mkdir -p $(CHECKS)/shift_clocks
	@printf 'source %s\nset_case_analysis 1 [get_ports scan_en]\n' $(abspath $(PDR_TOP_SHIFT_SDC)) > $(CHECKS)/shift_clocks/held.sdc
	@if ( $(call shift_clocks,$(PDR_TOP_LEVEL)_$(SHIFT_CLOCKS_FROM)_held,pdr_top,$(CHECKS)/shift_clocks/held.sdc) ); then \
	  echo "FAIL check-shift-clocks-fault: the check passed with scan_en held at 1"; exit 1; else \
	  echo "PASS check-shift-clocks-fault: the check fails with scan_en held at 1"; fi

# flat timing of the top with every tile, from the sign-off's netlists and
# parasitics of both levels, one mode and corner a session (make -k -j3)
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
flat_libs.SS := $(LIB_SS) $(MEMORY_LIBS)
flat_libs.FF := $(LIB_FF) $(MEMORY_LIBS)
flat_sdc.func := $(PDR_TOP_SDC)
flat_sdc.shift := $(PDR_TOP_SHIFT_SDC)
flat_spefs = $(SIGNOFF_OUT)/$(PDR_TOP_LEVEL)/parasitics/$(1).spef \
  $(foreach tile,0 1 2 3 4 5 6 7,$(SIGNOFF_OUT)/$(PDR_TILE_LEVEL)/parasitics/$(1).spef=u_tile$(tile))
# the sign-off writes under the project's build folder, whichever grade
SIGNOFF_OUT := build/signoff
flat_targets := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),check-flat-$(mode)-$(corner)))
.PHONY: $(flat_targets)
check-flat: $(flat_targets)

$(flat_targets): check-flat-%:
	@$(call run_check,$(CHECKS)/flat/$*.log, \
	  FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_LIBS='$(flat_libs.$(word 2,$(subst -, ,$*)))' \
	  FLAT_NETLISTS='$(SIGNOFF_OUT)/$(PDR_TILE_LEVEL)/layout/final.v $(SIGNOFF_OUT)/$(PDR_TOP_LEVEL)/layout/final.v' \
	  FLAT_SPEFS='$(call flat_spefs,$(word 2,$(subst -, ,$*)))' \
	  FLAT_SDC=$(flat_sdc.$(word 1,$(subst -, ,$*))) FLAT_REPORTS=$(CHECKS)/flat/$* \
	  $(STA) scripts/flat_timing.tcl)

# clock arrivals by clock gate branch on one stage of the top, one corner a
# session, named under the top's build folder for its settings;
# PARASITICS=signoff reads the sign-off's SPEF of the routed top in place of
# the router's extraction
STAGE ?= 6_eco
PARASITICS ?=
clock_branch_name = $(STAGE)$(if $(PARASITICS),_$(PARASITICS))_$(1)
clock_branch_targets := $(addprefix $(pdr_top_build)/reports/clock-branches-,SS FF)
.PHONY: pdr_top-clock-branches $(clock_branch_targets)
pdr_top-clock-branches: $(clock_branch_targets)

$(clock_branch_targets): $(pdr_top_build)/reports/clock-branches-%:
	@$(if $(filter-out signoff,$(PARASITICS)),$(error PARASITICS takes signoff or nothing))
	@$(call run_check,$(CHECKS)/clock_branches/$(call clock_branch_name,$*).log, \
	  BRANCH_STAGE=$(STAGE) BRANCH_CORNER=$* \
	  BRANCH_SPEF=$(if $(PARASITICS),$(SIGNOFF_OUT)/$(PDR_TOP_LEVEL)/parasitics/$*.spef) \
	  BRANCH_REPORT=$(CHECKS)/clock_branches/$(call clock_branch_name,$*).txt \
	  $(ROUTER) scripts/clock_branches.tcl)

# worst setup and hold slack by path class on one stage of a level, one
# corner a session, with the classes of scripts/LEVEL.path_classes or of
# CLASS_FILE; CLASS_GRADE times the stage against either grade's constraints
CLASS_GRADE ?= $(GRADE)
CLASS_CORNER ?= SS
CLASS_FILE ?=
class_sdc = constraints/$(1)$(if $(filter 1200,$(CLASS_GRADE)),_1200)_func.sdc
class_name = $(1)_$(STAGE)_$(CLASS_GRADE)_$(CLASS_CORNER)
class_check = $(if $(filter-out 1067 1200,$(CLASS_GRADE)),$(error CLASS_GRADE is 1067 or 1200, not '$(CLASS_GRADE)')) \
  $(if $(filter-out SS FF,$(CLASS_CORNER)),$(error CLASS_CORNER is SS or FF, not '$(CLASS_CORNER)')) \
  $(call run_check,$(CHECKS)/path_classes/$(call class_name,$(1)).log, \
  CLASS_LEVEL=$(1) CLASS_STAGE=$(STAGE) CLASS_CORNER=$(CLASS_CORNER) CLASS_LAYOUT=$(2)/$(STAGE).odb \
  CLASS_FILE=$(or $(CLASS_FILE),scripts/$(1).path_classes) SDC_FILE=$(call class_sdc,$(1)) \
  CLASS_REPORT=$(CHECKS)/path_classes/$(call class_name,$(1)).txt $(ROUTER) scripts/path_classes.tcl)

# the 1.067 GHz tile's stages before its metal-only change are the base's
class_tile_build = $(if $(and $(pdr_tile_base_build),$(filter-out 7_metal_eco,$(STAGE))),$(pdr_tile_base_build),$(pdr_tile_build))
pdr_top_class_check := $(pdr_top_build)/reports/path-classes
.PHONY: pdr_tile-path-classes pdr_top-path-classes $(pdr_top_class_check)
$(foreach name,$(pdr_tile_env_names),$(eval pdr_tile-path-classes: export $(name) := $$(pdr_tile_env.$(name))))
pdr_tile-path-classes:
	@$(call class_check,pdr_tile,$(class_tile_build))

pdr_top-path-classes: $(pdr_top_class_check)
$(pdr_top_class_check):
	@$(call class_check,pdr_top,$(pdr_top_build))

# the tile's check refuses a pattern that matches nothing, a path in two
# classes, a malformed class line and a missing database
class_faults := $(CHECKS)/path_classes/faults
class_fault = $(MAKE) --no-print-directory pdr_tile-path-classes CHECKS=$(class_faults) STAGE=$(STAGE) $(2) \
  > $(class_faults)/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q -E '^FAIL .*$(3)' $(class_faults)/$(1).log; then \
    echo "PASS path-classes-faults $(1) refused: $$(grep -m 1 -o -E '$(3).*' $(class_faults)/$(1).log)"; \
  else echo "FAIL path-classes-faults $(1) not refused (exit $$status), see $(class_faults)/$(1).log"; failed=1; fi
.PHONY: path-classes-faults
path-classes-faults:
	@rm -rf $(class_faults) && mkdir -p $(class_faults)
	@failed=0; \
	$(call class_fault,unmatched,CLASS_FILE=tests/path_classes/unmatched.path_classes,class patterns match no path: ); \
	$(call class_fault,overlap,CLASS_FILE=tests/path_classes/overlap.path_classes,falls in classes ); \
	$(call class_fault,malformed,CLASS_FILE=tests/path_classes/malformed.path_classes,is not a name); \
	$(call class_fault,no_layout,STAGE=0_missing,input is missing: ); \
	exit $$failed

# hold slack at every register input on the routed top, the router's
# extraction against the sign-off's parasitics, one corner a session: the
# difference that the flow's hold margin has to cover
hold_correlation_targets := $(addprefix $(pdr_top_build)/reports/hold-correlation-,SS FF)
.PHONY: pdr_top-hold-correlation $(hold_correlation_targets)
pdr_top-hold-correlation: $(hold_correlation_targets)

$(hold_correlation_targets): $(pdr_top_build)/reports/hold-correlation-%:
	@$(call run_check,$(CHECKS)/hold_correlation/$*.log, \
	  CORRELATION_CORNER=$* CORRELATION_SPEF=$(SIGNOFF_OUT)/$(PDR_TOP_LEVEL)/parasitics/$*.spef \
	  $(ROUTER) scripts/hold_correlation.tcl)

# cells that the layout added to the routed top, by step, place and path, and
# the power of the top's own cells, read from another build and written
# elsewhere by CELLS_BUILD, CELLS_POWER and CELLS_REPORT to compare a change
# of the flow
CELLS_BUILD ?= $(pdr_top_build)
CELLS_POWER ?= $(SIGNOFF_OUT)/$(PDR_TOP_LEVEL)/power/instances.tsv
CELLS_REPORT ?= $(CHECKS)/cells/pdr_top_cells.txt
.PHONY: pdr_top-cells
pdr_top-cells:
	@$(call run_check,$(basename $(CELLS_REPORT)).log, \
	  python3 scripts/top_cells.py --layout $(CELLS_BUILD) --netlist $(CELLS_BUILD)/synth/pdr_top.v \
	  --power $(CELLS_POWER) --lefs $(SC_LEFS) $(MEMORY_LEFS) $(PDR_TILE_LEF) --report $(CELLS_REPORT))

# the 1.2 GHz levels' design files hold the 1.067 GHz ones' sources, bench and
# runs, so that both grades test the same design at their own clocks
.PHONY: check-design-grades
CI_TARGETS += check-design-grades
check-design-grades:
	@$(call run_check,$(CHECKS)/design_grades.log, \
	  python3 scripts/design_grades.py design.json designs/pdr_top_1200.json designs/pdr_tile.json designs/pdr_tile_1200.json)

# the routed top's clock tree by role, branch and aim, and its hold buffers
# by path, read from another build and written elsewhere by CLOCK_BUILD,
# CLOCK_POWER and CLOCK_REPORT
CLOCK_BUILD ?= $(pdr_top_build)
CLOCK_POWER ?= $(SIGNOFF_OUT)/$(PDR_TOP_LEVEL)/power/instances.tsv
CLOCK_REPORT ?= $(CHECKS)/clock/$(PDR_TOP_LEVEL)_clock.txt
.PHONY: pdr_top-clock-table
pdr_top-clock-table:
	@$(call run_check,$(basename $(CLOCK_REPORT)).log, \
	  python3 scripts/clock_table.py --layout $(CLOCK_BUILD) --power $(CLOCK_POWER) \
	  --label '$(PDR_TOP_LEVEL) in $(CLOCK_BUILD)' --report $(CLOCK_REPORT))

# power of the tile by unit, kind and register group, the memories' enables
# against the schedule and the top's own cells by kind, from the sign-off's
# per-instance power and the workload's activity; POWER_SIGNOFF, POWER_BUILD
# and POWER_REPORT read another run and write elsewhere
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_BUILD ?= $(BUILD)
POWER_REPORT ?= $(CHECKS)/power/power_groups.txt
.PHONY: power-groups
power-groups:
	@$(call run_check,$(basename $(POWER_REPORT)).log, \
	  python3 scripts/power_groups.py --signoff $(POWER_SIGNOFF) --tile-layout $(POWER_BUILD)/pdr_tile/final/pdr_tile.def \
	  --top-netlist $(POWER_BUILD)/pdr_top/synth/pdr_top.v --lefs $(SC_LEFS) --models $(MEMORY_MODELS) \
	  --limits signoff/$(PDR_TOP_LEVEL).limits.toml --levels $(PDR_TILE_LEVEL) $(PDR_TOP_LEVEL) --report $(POWER_REPORT))

# stuck-at-0 and stuck-at-1 of each clock-gate enable of the tile, each on its
# own copy of the RTL, against the top's bench in four states and the tile's
# own bench; ENABLE_GATES takes some gates by instance path
ENABLE_MUTANT_JOBS ?= 4
ENABLE_GATES ?=
.PHONY: pdr_tile-enable-mutants
pdr_tile-enable-mutants:
	@$(call run_check,$(CHECKS)/enable_mutants/check.log, \
	  python3 scripts/enable_mutants.py --design design.json --tile designs/pdr_tile.json \
	  --extra-bench signoff/pdr_tile.toml --spec doc/specification.rst \
	  --models rtl/models/ICGx1_ASAP7_75t_R.sv $(MEMORY_MODELS) \
	  --sim '$(call rtl_sim,{files},{top})' --extra-sim '$(call rtl_sim_zero,{files},{top})' \
	  -j $(ENABLE_MUTANT_JOBS) $(if $(ENABLE_GATES),--gates $(ENABLE_GATES)) --out $(CHECKS)/enable_mutants)

.PHONY: pdr_tile-equiv-release
# equivalence of the tile's RTL with a release, whose sources are taken from
# git into the build folder
REFERENCE ?= 7223930
PDR_TILE_RELEASE := $(BUILD)/pdr_tile/release
reference_commit = $(shell git rev-parse --verify -q '$(REFERENCE)^{commit}')
release_name = $(REFERENCE) ($(reference_commit))

pdr_tile-equiv-release: $(PDR_TILE_RELEASE)/proved

$(eval $(call stamp_rule,$(PDR_TILE_RELEASE).hash, \
	$(PDR_TILE_RTL) designs/pdr_tile.json $(RELEASE_EQUIV_SCRIPT) $(RELEASE_GATES_SCRIPT) $(RELEASE_EQUIV_JOB) tools/checks.mk, \
	'$(reference_commit)' '$(EQUIV_VERSION)' '$(SYNTH_VERSION)' '$(LIB_SS)'))

$(PDR_TILE_RELEASE)/proved: $(PDR_TILE_RELEASE).hash
	@test -n "$(reference_commit)" || { echo "no commit $(REFERENCE) in this repository"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)/reference
	git archive $(reference_commit) rtl designs | tar -x -C $(@D)/reference
	$(call prove_release,pdr_tile,$(PDR_TILE_RTL),$(@D)/reference,designs/pdr_tile.json,$(release_name),$(@D)/equiv,clk,rst_n 0)
	@touch $@

# setup margin at SS of every register input and clock-gate enable of the
# routed tile with an AND2 from its nearest free spare, against the cost that
# the review of the spare cells timed; SPARE_REACH_LAYOUT reads another
# database. The check reads the database as it stands and never lays out
# the tile
SPARE_REACH_LAYOUT ?= $(pdr_tile_build)/6_eco.odb
.PHONY: pdr_tile-spare-reach
$(foreach name,$(pdr_tile_env_names),$(eval pdr_tile-spare-reach: export $(name) := $$(pdr_tile_env.$(name))))
pdr_tile-spare-reach:
	@$(call run_check,$(CHECKS)/spare_reach/$(PDR_TILE_LEVEL).log, \
	  REACH_LEVEL=$(PDR_TILE_LEVEL) REACH_LAYOUT=$(SPARE_REACH_LAYOUT) \
	  REACH_REPORT=$(CHECKS)/spare_reach/$(PDR_TILE_LEVEL).txt $(CHECK_ROUTER) scripts/spare_reach.tcl)

# every piece of cell rail of the routed top with the vias that feed it from
# the M5 straps and the cells on it; the pitch and width are those of the
# straps in flow/pdr_top/power.tcl. RAIL_LAYOUT reads another database (or a
# DEF, with the kit's and the macros' LEFs) under the name RAIL_NAME
RAIL_LAYOUT ?= $(pdr_top_build)/6_eco.odb
RAIL_NAME ?= $(PDR_TOP_LEVEL)_$(basename $(notdir $(RAIL_LAYOUT)))
.PHONY: check-rail-vias
check-rail-vias:
	@$(call run_check,$(CHECKS)/rails/$(RAIL_NAME).log, \
	  RAIL_LAYOUT=$(RAIL_LAYOUT) RAIL_REPORT=$(CHECKS)/rails/$(RAIL_NAME).txt \
	  RAIL_LAYERS='M1 M2' RAIL_STRAP_LAYER=M5 RAIL_STRAP_PITCH=5.4 RAIL_STRAP_WIDTH=0.12 \
	  TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEFS)' MACRO_LEFS='$(MEMORY_LEFS) $(PDR_TILE_LEF)' \
	  $(CHECK_ROUTER) scripts/rail_vias.tcl)
