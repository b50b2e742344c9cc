pdr_tile_build := $(BUILD)/pdr_tile
pdr_tile_flow := flow/pdr_tile
pdr_tile_scripts := $(pdr_tile_flow)/setup.tcl $(sort $(wildcard flow/lib/*.tcl))
pdr_tile_stage_names := 1_floorplan 2_power 3_place 4_cts 5_route 6_eco

pdr_tile_targets := $(pdr_tile_build)/%.odb $(pdr_tile_build)/views/%
$(pdr_tile_targets): export DESIGN_NAME := pdr_tile
$(pdr_tile_targets): export SYNTH_NETLIST_FILES := $(PDR_TILE_NETLIST)
$(pdr_tile_targets): export SDC_FILE := $(PDR_TILE_SDC)
$(pdr_tile_targets): export RESULTS_DIR := $(pdr_tile_build)
$(pdr_tile_targets): export REPORTS_DIR := $(pdr_tile_build)/reports
$(pdr_tile_targets): export PLATFORM_DIR := $(PLATFORM)
$(pdr_tile_targets): export TECH_LEF := $(TECH_LEF)
$(pdr_tile_targets): export SC_LEF := $(SC_LEFS)
$(pdr_tile_targets): export SLOW_LIB_FILES := $(LIB_SS)
$(pdr_tile_targets): export FAST_LIB_FILES := $(LIB_FF)
$(pdr_tile_targets): export SET_RC_TCL := $(SET_RC)
$(pdr_tile_targets): export MAKE_TRACKS := $(PLATFORM)/openRoad/make_tracks.tcl
$(pdr_tile_targets): export RCX_RULES := $(PLATFORM)/rcx_patterns.rules
$(pdr_tile_targets): export PLACE_SITE := asap7sc7p5t
$(pdr_tile_targets): export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
$(pdr_tile_targets): export DONT_USE_CELLS := $(DONT_USE_CELLS)
$(pdr_tile_targets): export FILL_CELLS := FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
$(pdr_tile_targets): export SLVT_CELL_PATTERN := *_ASAP7_75t_SL
$(pdr_tile_targets): export MIN_ROUTING_LAYER := M2
$(pdr_tile_targets): export MIN_CLK_ROUTING_LAYER := M4
$(pdr_tile_targets): export MAX_ROUTING_LAYER := M6

# a stage is redone when its script, the library, the router or the settings
# above change, or when the stage before it is redone
pdr_tile_settings := '$(ROUTER_VERSION)' '$(PDR_TILE_NETLIST) $(PDR_TILE_SDC)' '$(LIB_SS)' '$(LIB_FF)' \
  '$(TECH_LEF) $(SC_LEFS) $(SET_RC)' '$(DONT_USE_CELLS)'
$(foreach stage,$(pdr_tile_stage_names), \
  $(eval $(call stamp_rule,$(pdr_tile_build)/$(stage).hash, \
    $(pdr_tile_flow)/$(word 2,$(subst _, ,$(stage))).tcl $(pdr_tile_scripts) $(pdr_tile_flow)/pdr_tile.mk \
    $(if $(filter 1_floorplan,$(stage)),,$(PDR_TILE_SDC) $(SDC_COMMON)), \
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

# views for the top: the abstract and the timing per corner, from the
# placement until the tile is routed
PDR_TILE_VIEW_STAGE ?= 3_place
pdr_tile_view_db := $(pdr_tile_build)/$(PDR_TILE_VIEW_STAGE).odb
PDR_TILE_LEF := $(pdr_tile_build)/views/pdr_tile.lef
PDR_TILE_LIB_SS := $(pdr_tile_build)/views/pdr_tile_slow.lib
PDR_TILE_LIB_FF := $(pdr_tile_build)/views/pdr_tile_fast.lib

$(eval $(call stamp_rule,$(pdr_tile_build)/views.hash, \
  $(pdr_tile_flow)/abstract.tcl $(pdr_tile_flow)/timing_model.tcl $(pdr_tile_scripts) $(PDR_TILE_SDC) $(SDC_COMMON), \
  $(pdr_tile_settings) '$(PDR_TILE_VIEW_STAGE)'))

$(PDR_TILE_LEF): $(pdr_tile_build)/views.hash $(pdr_tile_view_db)
	@mkdir -p $(@D)
	$(call pdr_tile_stage,abstract,abstract)

$(pdr_tile_build)/views/pdr_tile_%.lib: $(pdr_tile_build)/views.hash $(pdr_tile_view_db)
	@mkdir -p $(@D)
	$(call pdr_tile_stage,timing_model,timing_model_$*)

$(pdr_tile_build)/views/%: export VIEW_STAGE = $(PDR_TILE_VIEW_STAGE)
$(pdr_tile_build)/views/%: export VIEW_CLOCK_TREE_BUILT = $(if $(filter 1_% 2_% 3_%,$(PDR_TILE_VIEW_STAGE)),0,1)
$(pdr_tile_build)/views/pdr_tile_%.lib: export VIEW_CORNER = $*

# a picture of the placed tile, drawn by OpenROAD from the DEF
$(pdr_tile_build)/3_place.png: $(pdr_tile_build)/3_place.def $(pdr_tile_flow)/image.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF='$(TECH_LEF)' SC_LEF='$(SC_LEFS)' IMAGE_DEF=$< IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -exit $(pdr_tile_flow)/image.tcl > $(pdr_tile_build)/logs/image.log 2>&1

PDR_TILE_PLACED_NETLIST := $(pdr_tile_build)/3_place.v
PDR_TILE_EARLY_INPUT := $(pdr_tile_build)/3_place.def
CI_TARGETS += pdr_tile-place
SIGNOFF_TARGETS += pdr_tile-route

.PHONY: pdr_tile-floorplan pdr_tile-place pdr_tile-cts pdr_tile-route pdr_tile-views pdr_tile-image
pdr_tile-floorplan: $(pdr_tile_build)/2_power.odb
pdr_tile-place: $(pdr_tile_build)/3_place.odb
pdr_tile-cts: $(pdr_tile_build)/4_cts.odb
pdr_tile-route: $(pdr_tile_build)/6_eco.odb
pdr_tile-views: $(PDR_TILE_LEF) $(PDR_TILE_LIB_SS) $(PDR_TILE_LIB_FF)
pdr_tile-image: $(pdr_tile_build)/3_place.png
