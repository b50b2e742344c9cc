pdr_tile_build := $(BUILD)/pdr_tile
pdr_tile_flow := flow/pdr_tile
pdr_tile_scripts := $(pdr_tile_flow)/setup.tcl $(filter-out $(METAL_ECO_SCRIPTS),$(sort $(wildcard flow/lib/*.tcl))) $(ROUTER_HOOKS)
pdr_tile_stage_names := 1_floorplan 2_power 3_place 4_cts 5_route 6_eco

# the tile of the 1.067 GHz grade, from release 1.4.1 on, is release 1.4's
# routed tile with one metal-only change. The base is built from that
# release's own commit in a folder of its own, and the tile's DEF, GDS,
# netlist, parasitics and views come from the change; the top's layout keeps
# the base's views, and its sign-off reads the change's. The 1.2 GHz grade's
# tile is laid out by the flow from the RTL
ifeq ($(GRADE),1067)
PDR_TILE_BASE_COMMIT := 3f8f013f78bf6dd20c815ded868c2df133c92193
pdr_tile_base := $(BUILD)/base
pdr_tile_base_build := $(abspath $(pdr_tile_base)/build)/pdr_tile

$(eval $(call stamp_rule,$(pdr_tile_base)/source.hash,,'$(PDR_TILE_BASE_COMMIT)' '$(ROUTER_VERSION)' '$(SYNTH_VERSION)'))

$(pdr_tile_base)/built: $(pdr_tile_base)/source.hash
	rm -rf $(pdr_tile_base)/source && mkdir -p $(pdr_tile_base)/source
	git archive $(PDR_TILE_BASE_COMMIT) | tar -x -C $(pdr_tile_base)/source
	$(MAKE) -C $(pdr_tile_base)/source BUILD=$(abspath $(pdr_tile_base)/build) THREADS=$(THREADS) \
	  pdr_tile-final pdr_tile-views > $(pdr_tile_base)/make.log 2>&1 || { tail -n 30 $(pdr_tile_base)/make.log; exit 1; }
	@touch $@

$(addprefix $(pdr_tile_base_build)/,3_place.odb 6_eco.odb 6_eco.def 6_eco.v final/pdr_tile.gds views/pdr_tile.lef \
  views/pdr_tile_slow.lib views/pdr_tile_fast.lib views/pdr_tile_typical.lib scan_chains.txt synth/pdr_tile.v): \
  $(pdr_tile_base)/built

PDR_TILE_ECO_BASE := $(pdr_tile_base_build)/6_eco.odb
PDR_TILE_ECO_BASE_GDS := $(pdr_tile_base_build)/final/pdr_tile.gds
PDR_TILE_ECO_BASE_LEF := $(pdr_tile_base_build)/views/pdr_tile.lef
PDR_TILE_ECO_CHANGE := flow/pdr_tile/changes/ret_valid_reset.txt
PDR_TILE_FINAL_STAGE := 7_metal_eco
PDR_TILE_LEF_STAGE := 7_metal_eco
PDR_TILE_TIMING_STAGE := 7_metal_eco
PDR_TOP_TILE_LEF := $(pdr_tile_base_build)/views/pdr_tile.lef
PDR_TOP_TILE_LIB_SS := $(pdr_tile_base_build)/views/pdr_tile_slow.lib
PDR_TOP_TILE_LIB_FF := $(pdr_tile_base_build)/views/pdr_tile_fast.lib
PDR_TOP_TILE_LIB_TT := $(pdr_tile_base_build)/views/pdr_tile_typical.lib
PDR_TILE_SCAN_CHAINS := $(pdr_tile_base_build)/scan_chains.txt
PDR_TILE_SIGNOFF_CHECKS := PDR_TILE_CHECK_BUILD=$(pdr_tile_base_build) PDR_TILE_CHECK_NETLIST=$(pdr_tile_base_build)/synth/pdr_tile.v \
  pdr_tile-metal-eco pdr_tile-metal-eco-faults eco-check-faults check-xprop-tile check-xprop-tile-gates
else
PDR_TILE_SIGNOFF_CHECKS := check-xprop-tile check-xprop-tile-gates
endif

# the outline of 150 rows (85.32 x 42.66 um) that the top's tile rows are
# drawn for, in both grades. It was drawn for 58% of the 1.067 GHz grade's
# synthesized and spare cells; the 1.2 GHz grade's netlist, synthesized for
# the shorter period, fills more of it, and past 62% the grade would need an
# outline and a top floorplan of its own
pdr_tile_env.TILE_ROWS := 150
PDR_TILE_UTILIZATION_RANGE := $(if $(filter 1200,$(GRADE)),57 62,57 59)

# settings that every stage reads from its environment
pdr_tile_env.DESIGN_NAME := pdr_tile
pdr_tile_env.SYNTH_NETLIST_FILES := $(PDR_TILE_NETLIST)
pdr_tile_env.SDC_FILE := $(PDR_TILE_SDC)
pdr_tile_env.RESULTS_DIR := $(pdr_tile_build)
pdr_tile_env.REPORTS_DIR := $(pdr_tile_build)/reports
pdr_tile_env.PLATFORM_DIR := $(PLATFORM)
pdr_tile_env.TECH_LEF := $(TECH_LEF)
pdr_tile_env.SC_LEF := $(SC_LEFS)
pdr_tile_env.SLOW_LIB_FILES := $(LIB_SS)
pdr_tile_env.FAST_LIB_FILES := $(LIB_FF)
pdr_tile_env.TYPICAL_LIB_FILES := $(LIB_TT)
pdr_tile_env.SET_RC_TCL := $(SET_RC)
pdr_tile_env.MAKE_TRACKS := $(PLATFORM)/openRoad/make_tracks.tcl
pdr_tile_env.RCX_RULES := $(PLATFORM)/rcx_patterns.rules
pdr_tile_env.PLACE_SITE := asap7sc7p5t
pdr_tile_env.TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
pdr_tile_env.DONT_USE_CELLS := $(DONT_USE_CELLS)
pdr_tile_env.FILL_CELLS := $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt), \
  FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
pdr_tile_env.SLVT_CELL_PATTERN := *_ASAP7_75t_SL
pdr_tile_env.MIN_ROUTING_LAYER := M2
pdr_tile_env.MIN_CLK_ROUTING_LAYER := M4
pdr_tile_env.MAX_ROUTING_LAYER := M6

pdr_tile_env_names := $(sort $(patsubst pdr_tile_env.%,%,$(filter pdr_tile_env.%,$(.VARIABLES))))
pdr_tile_targets := $(pdr_tile_build)/%.odb $(pdr_tile_build)/views/%
$(foreach name,$(pdr_tile_env_names), \
  $(eval $(pdr_tile_targets): export $(name) := $$(pdr_tile_env.$(name))))

# a stage is redone when its script, the library, the router or a setting
# changes, or when the stage before it is redone
pdr_tile_settings := '$(ROUTER_VERSION)' $(foreach name,$(pdr_tile_env_names),'$(name)=$(pdr_tile_env.$(name))')
$(foreach stage,$(pdr_tile_stage_names), \
  $(eval $(call stamp_rule,$(pdr_tile_build)/$(stage).hash, \
    $(pdr_tile_flow)/$(word 2,$(subst _, ,$(stage))).tcl $(pdr_tile_scripts) \
    $(if $(filter 1_floorplan,$(stage)),,$(PDR_TILE_SDC_SOURCES) $(SDC_COMMON)), \
    $(pdr_tile_settings))))

define pdr_tile_stage
	@mkdir -p $(pdr_tile_build)/logs $(pdr_tile_build)/reports
	$(ROUTER) $(pdr_tile_flow)/$(1).tcl > $(pdr_tile_build)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(pdr_tile_build)/logs/$(2).log; exit 1; }
endef

$(pdr_tile_build)/1_floorplan.odb: $(pdr_tile_build)/1_floorplan.hash $(PDR_TILE_NETLIST)
	$(call pdr_tile_stage,floorplan,1_floorplan)

$(pdr_tile_build)/2_power.odb: $(pdr_tile_build)/2_power.hash $(pdr_tile_build)/1_floorplan.odb
	$(call pdr_tile_stage,power,2_power)

$(pdr_tile_build)/3_place.odb: $(pdr_tile_build)/3_place.hash $(pdr_tile_build)/2_power.odb
	$(call pdr_tile_stage,place,3_place)

$(pdr_tile_build)/4_cts.odb: $(pdr_tile_build)/4_cts.hash $(pdr_tile_build)/3_place.odb
	$(call pdr_tile_stage,cts,4_cts)

$(pdr_tile_build)/5_route.odb: $(pdr_tile_build)/5_route.hash $(pdr_tile_build)/4_cts.odb
	$(call pdr_tile_stage,route,5_route)

$(pdr_tile_build)/6_eco.odb: $(pdr_tile_build)/6_eco.hash $(pdr_tile_build)/5_route.odb
	$(call pdr_tile_stage,eco,6_eco)

$(pdr_tile_build)/3_place.def $(pdr_tile_build)/3_place.v: $(pdr_tile_build)/3_place.odb
$(pdr_tile_build)/6_eco.def $(pdr_tile_build)/6_eco.v: $(pdr_tile_build)/6_eco.odb

# views for the top: the abstract from the placement, and the timing of each
# corner from the routed tile
PDR_TILE_LEF_STAGE ?= 3_place
PDR_TILE_TIMING_STAGE ?= 6_eco
PDR_TILE_LEF := $(pdr_tile_build)/views/pdr_tile.lef
PDR_TILE_LIB_SS := $(pdr_tile_build)/views/pdr_tile_slow.lib
PDR_TILE_LIB_FF := $(pdr_tile_build)/views/pdr_tile_fast.lib
PDR_TILE_LIB_TT := $(pdr_tile_build)/views/pdr_tile_typical.lib
PDR_TOP_TILE_LEF ?= $(PDR_TILE_LEF)
PDR_TOP_TILE_LIB_SS ?= $(PDR_TILE_LIB_SS)
PDR_TOP_TILE_LIB_FF ?= $(PDR_TILE_LIB_FF)
PDR_TOP_TILE_LIB_TT ?= $(PDR_TILE_LIB_TT)
PDR_TILE_SCAN_CHAINS ?= $(pdr_tile_build)/scan_chains.txt

$(eval $(call stamp_rule,$(pdr_tile_build)/views.hash, \
  $(pdr_tile_flow)/abstract.tcl $(pdr_tile_flow)/timing_model.tcl $(pdr_tile_scripts) $(PDR_TILE_SDC_SOURCES) $(SDC_COMMON), \
  $(pdr_tile_settings) '$(PDR_TILE_LEF_STAGE) $(PDR_TILE_TIMING_STAGE)'))

$(PDR_TILE_LEF): $(pdr_tile_build)/views.hash $(pdr_tile_build)/$(PDR_TILE_LEF_STAGE).odb
	@mkdir -p $(@D)
	$(call pdr_tile_stage,abstract,abstract)

$(pdr_tile_build)/views/pdr_tile_%.lib: $(pdr_tile_build)/views.hash $(pdr_tile_build)/$(PDR_TILE_TIMING_STAGE).odb
	@mkdir -p $(@D)
	$(call pdr_tile_stage,timing_model,timing_model_$*)

$(PDR_TILE_LEF): export VIEW_STAGE := $(PDR_TILE_LEF_STAGE)
$(pdr_tile_build)/views/pdr_tile_%.lib: export VIEW_STAGE := $(PDR_TILE_TIMING_STAGE)
$(pdr_tile_build)/views/pdr_tile_%.lib: export VIEW_CORNER = $*

# a metal-only change leaves the tile's abstract as the base's; a grade
# without a base of its own compares with the abstract of its placement
PDR_TILE_ECO_BASE_LEF ?= $(pdr_tile_build)/views/pdr_tile.lef
$(pdr_tile_build)/metal_eco/lef.txt: $(PDR_TILE_LEF) $(PDR_TILE_ECO_BASE_LEF)
	cmp $(PDR_TILE_ECO_BASE_LEF) $(PDR_TILE_LEF) > $@.log 2>&1 || { cat $@.log; exit 1; }
	@echo "PASS the abstract equals the base's: $(PDR_TILE_LEF)" > $@ && rm -f $@.log && cat $@

# a picture of the placed tile, drawn by OpenROAD from the DEF
$(pdr_tile_build)/3_place.png: $(pdr_tile_build)/3_place.def $(pdr_tile_flow)/image.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF='$(TECH_LEF)' SC_LEF='$(SC_LEFS)' IMAGE_DEF=$< IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -exit $(pdr_tile_flow)/image.tcl > $(pdr_tile_build)/logs/image.log 2>&1

# metal-only ECO: a change (flow/pdr_tile/changes) applied to a base's routed
# tile by its spare cells and new wires alone, then its instances, the GDS's
# layers below V1 and the netlist against the RTL compared with the base
PDR_TILE_ECO_BASE ?= $(pdr_tile_build)/6_eco.odb
PDR_TILE_ECO_BASE_GDS ?= $(pdr_tile_build)/final/pdr_tile.gds
PDR_TILE_ECO_CHANGE ?=
PDR_TILE_ECO_REACH_UM := 30
pdr_tile_eco := $(pdr_tile_build)/metal_eco

$(eval $(call stamp_rule,$(pdr_tile_build)/7_metal_eco.hash, \
  $(pdr_tile_flow)/metal_eco.tcl $(pdr_tile_scripts) $(METAL_ECO_SCRIPTS) $(PDR_TILE_SDC_SOURCES) $(SDC_COMMON) $(PDR_TILE_ECO_CHANGE), \
  $(pdr_tile_settings) '$(PDR_TILE_ECO_BASE)' '$(PDR_TILE_ECO_REACH_UM)'))

$(pdr_tile_build)/7_metal_eco.odb: export ECO_BASE_DB := $(PDR_TILE_ECO_BASE)
$(pdr_tile_build)/7_metal_eco.odb: export ECO_CHANGE := $(PDR_TILE_ECO_CHANGE)
$(pdr_tile_build)/7_metal_eco.odb: export ECO_REACH_UM := $(PDR_TILE_ECO_REACH_UM)
$(pdr_tile_build)/7_metal_eco.odb: $(pdr_tile_build)/7_metal_eco.hash $(PDR_TILE_ECO_BASE)
	@test -n '$(PDR_TILE_ECO_CHANGE)' || { echo "PDR_TILE_ECO_CHANGE names no change"; exit 1; }
	$(call pdr_tile_stage,metal_eco,7_metal_eco)

$(pdr_tile_build)/7_metal_eco.def $(pdr_tile_build)/7_metal_eco.v $(pdr_tile_build)/7_metal_eco.spef: \
  $(pdr_tile_build)/7_metal_eco.odb

$(pdr_tile_eco)/pdr_tile.gds: $(pdr_tile_build)/7_metal_eco.odb flow/lib/def_to_gds.py
	@mkdir -p $(@D)
	$(call def_to_gds,$(pdr_tile_build)/7_metal_eco.def,$@,$(pdr_tile_build)/logs/metal_eco_gds.log)

$(pdr_tile_eco)/instances.txt: $(pdr_tile_build)/7_metal_eco.odb scripts/eco_instances.py
	$(call compare_instances,$(pdr_tile_eco)/instances_base.txt,$(pdr_tile_eco)/instances_eco.txt) > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	@mv $@.log $@

$(pdr_tile_eco)/frozen_layers.txt: $(pdr_tile_eco)/pdr_tile.gds $(PDR_TILE_ECO_BASE_GDS) scripts/gds_frozen_xor.py
	$(call compare_frozen_layers,$(PDR_TILE_ECO_BASE_GDS),$<,pdr_tile) > $@.log 2>&1 || { tail -n 30 $@.log; exit 1; }
	@mv $@.log $@

$(pdr_tile_eco)/equiv/proved: $(pdr_tile_build)/7_metal_eco.odb $(BUILD)/pdr_tile/equiv.hash
	$(call prove_equal,pdr_tile,$(PDR_TILE_RTL),$(pdr_tile_build)/7_metal_eco.v,$(@D),clk)
	@touch $@

.PHONY: pdr_tile-metal-eco
pdr_tile-metal-eco: $(pdr_tile_eco)/instances.txt $(pdr_tile_eco)/frozen_layers.txt $(pdr_tile_eco)/equiv/proved \
  $(pdr_tile_eco)/lef.txt
	@grep -h -E '^(cell|gate|load) ' $(pdr_tile_eco)/change.log
	@grep -h -E '^(PASS|FAIL)' $(pdr_tile_eco)/instances.txt $(pdr_tile_eco)/frozen_layers.txt $(pdr_tile_eco)/lef.txt

# the routed tile for sign-off, with the kit's cell layouts merged in; after
# a metal-only ECO, the ECO's layout
PDR_TILE_FINAL_STAGE ?= 6_eco
$(pdr_tile_build)/final/pdr_tile.def: $(pdr_tile_build)/$(PDR_TILE_FINAL_STAGE).odb
	@mkdir -p $(@D)
	cp $(pdr_tile_build)/$(PDR_TILE_FINAL_STAGE).def $@

# $(call def_to_gds,DEF,GDS,LOG)
def_to_gds = klayout -zz -r flow/lib/def_to_gds.py -rd def_file=$(1) -rd gds_file=$(2) -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs='$(TECH_LEF) $(SC_LEFS)' -rd cells='$(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)' \
	  > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

$(pdr_tile_build)/final/pdr_tile.gds: $(pdr_tile_build)/final/pdr_tile.def flow/lib/def_to_gds.py
	$(call def_to_gds,$<,$@,$(pdr_tile_build)/logs/gds.log)

PDR_TILE_PLACED_NETLIST := $(pdr_tile_build)/3_place.v
PDR_TILE_EARLY_INPUT := $(pdr_tile_build)/3_place.def
CI_TARGETS += pdr_tile-place
SIGNOFF_TARGETS += pdr_tile-final pdr_tile-views $(PDR_TILE_NETLIST)

.PHONY: pdr_tile-floorplan pdr_tile-place pdr_tile-cts pdr_tile-route pdr_tile-final pdr_tile-views pdr_tile-image
pdr_tile-floorplan: $(pdr_tile_build)/2_power.odb
pdr_tile-place: $(pdr_tile_build)/3_place.odb
pdr_tile-cts: $(pdr_tile_build)/4_cts.odb
pdr_tile-route: $(pdr_tile_build)/6_eco.odb
pdr_tile-final: $(pdr_tile_build)/final/pdr_tile.def $(pdr_tile_build)/final/pdr_tile.gds
pdr_tile-views: $(PDR_TILE_LEF) $(PDR_TILE_LIB_SS) $(PDR_TILE_LIB_FF) $(PDR_TILE_LIB_TT)
pdr_tile-image: $(pdr_tile_build)/3_place.png
