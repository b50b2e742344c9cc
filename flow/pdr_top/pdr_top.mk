pdr_top_build := build/pdr_top
pdr_top_flow := flow/pdr_top
pdr_top_scripts := $(pdr_top_flow)/setup.tcl $(pdr_top_flow)/rc.tcl $(wildcard flow/lib/*.tcl)
pdr_top_platform := $(FLOW_HOME)/platforms/asap7

PDR_TOP_NETLIST ?= $(pdr_top_build)/synth/pdr_top.v
PDR_TOP_SDC ?= constraints/pdr_top_func.sdc
PDR_TILE_LEF ?= build/pdr_tile/views/pdr_tile.lef
PDR_TILE_LIB_SS ?= build/pdr_tile/views/pdr_tile_slow.lib
PDR_TILE_LIB_FF ?= build/pdr_tile/views/pdr_tile_fast.lib
PDR_TILE_GDS ?= build/pdr_tile/final/pdr_tile.gds

# Liberty of every threshold voltage at one corner (SS or FF)
pdr_top_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(pdr_top_platform)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
pdr_top_memory_libs := $(pdr_top_platform)/lib/NLDM/fakeram_256x128.lib $(pdr_top_platform)/lib/NLDM/fakeram7_128x64.lib
pdr_top_memory_lefs := $(pdr_top_platform)/lef/fakeram_256x128.lef $(pdr_top_platform)/lef/fakeram7_128x64.lef

pdr_top_targets := $(pdr_top_build)/%.odb $(pdr_top_build)/%.png $(pdr_top_build)/reports/%
$(pdr_top_targets): export DESIGN_NAME = pdr_top
$(pdr_top_targets): export SYNTH_NETLIST_FILES = $(PDR_TOP_NETLIST)
$(pdr_top_targets): export SDC_FILE = $(PDR_TOP_SDC)
$(pdr_top_targets): export RESULTS_DIR = $(pdr_top_build)
$(pdr_top_targets): export REPORTS_DIR = $(pdr_top_build)/reports
$(pdr_top_targets): export PLATFORM_DIR = $(pdr_top_platform)
$(pdr_top_targets): export TECH_LEF = $(pdr_top_platform)/lef/asap7_tech_1x_201209.lef
$(pdr_top_targets): export SC_LEF = $(foreach vt,R L SL,$(pdr_top_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(pdr_top_memory_lefs) $(PDR_TILE_LEF)
$(pdr_top_targets): export SLOW_LIB_FILES = $(call pdr_top_libs,SS) $(pdr_top_memory_libs) $(PDR_TILE_LIB_SS)
$(pdr_top_targets): export FAST_LIB_FILES = $(call pdr_top_libs,FF) $(pdr_top_memory_libs) $(PDR_TILE_LIB_FF)
$(pdr_top_targets): export SET_RC_TCL = $(pdr_top_flow)/rc.tcl
$(pdr_top_targets): export MAKE_TRACKS = $(pdr_top_platform)/openRoad/make_tracks.tcl
$(pdr_top_targets): export RCX_RULES = $(pdr_top_platform)/rcx_patterns.rules
$(pdr_top_targets): export PLACE_SITE = asap7sc7p5t
$(pdr_top_targets): export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
$(pdr_top_targets): export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*
$(pdr_top_targets): export SLVT_CELL_PATTERN = *_ASAP7_75t_SL
$(pdr_top_targets): export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
$(pdr_top_targets): export MIN_ROUTING_LAYER = M2
$(pdr_top_targets): export MIN_CLK_ROUTING_LAYER = M4
$(pdr_top_targets): export MAX_ROUTING_LAYER = M7
$(pdr_top_targets): export PLACE_DENSITY = 0.55

define pdr_top_stage
	@mkdir -p $(pdr_top_build)/logs
	$(ROUTER) $(pdr_top_flow)/$(1).tcl > $(pdr_top_build)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(pdr_top_build)/logs/$(2).log; exit 1; }
endef

$(pdr_top_build)/1_floorplan.odb: $(PDR_TOP_NETLIST) $(PDR_TOP_SDC) $(PDR_TILE_LEF) $(PDR_TILE_LIB_SS) \
  $(PDR_TILE_LIB_FF) $(pdr_top_flow)/floorplan.tcl $(pdr_top_scripts)
	$(call pdr_top_stage,floorplan,1_floorplan)

$(pdr_top_build)/2_power.odb: $(pdr_top_build)/1_floorplan.odb $(pdr_top_flow)/power.tcl
	$(call pdr_top_stage,power,2_power)

$(pdr_top_build)/3_place.odb: $(pdr_top_build)/2_power.odb $(pdr_top_flow)/place.tcl $(pdr_top_flow)/chains.tcl
	$(call pdr_top_stage,place,3_place)

$(pdr_top_build)/4_cts.odb: $(pdr_top_build)/3_place.odb $(pdr_top_flow)/cts.tcl
	$(call pdr_top_stage,cts,4_cts)

$(pdr_top_build)/5_route.odb: $(pdr_top_build)/4_cts.odb $(pdr_top_flow)/route.tcl
	$(call pdr_top_stage,route,5_route)

$(pdr_top_build)/6_eco.odb: $(pdr_top_build)/5_route.odb $(pdr_top_flow)/eco.tcl
	$(call pdr_top_stage,eco,6_eco)

$(pdr_top_build)/3_place.def: $(pdr_top_build)/3_place.odb

# the band's congestion at global route, and the first static drop, both on the placed top
$(pdr_top_build)/reports/congestion.txt: $(pdr_top_build)/3_place.odb $(pdr_top_flow)/congestion.tcl
	$(call pdr_top_stage,congestion,congestion)

$(pdr_top_build)/reports/ir.txt: $(pdr_top_build)/3_place.odb $(pdr_top_flow)/ir.tcl
	$(call pdr_top_stage,ir,ir)

# the routed top for sign-off, with the kit's cell layouts and the tile's merged in
$(pdr_top_build)/final/pdr_top.def: $(pdr_top_build)/6_eco.odb
	@mkdir -p $(@D)
	cp $(pdr_top_build)/6_eco.def $@

$(pdr_top_build)/final/pdr_top.gds: $(pdr_top_build)/final/pdr_top.def $(PDR_TILE_GDS) flow/lib/def_to_gds.py
	klayout -zz -r flow/lib/def_to_gds.py -rd def_file=$< -rd gds_file=$@ \
	  -rd tech=$(pdr_top_platform)/KLayout/asap7.lyt \
	  -rd lefs='$(pdr_top_platform)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(pdr_top_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(pdr_top_memory_lefs) $(PDR_TILE_LEF)' \
	  -rd cells='$(foreach vt,R L SL,$(pdr_top_platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PDR_TILE_GDS)' \
	  > $(pdr_top_build)/logs/gds.log 2>&1 || { tail -n 20 $(pdr_top_build)/logs/gds.log; exit 1; }

SIGNOFF_TARGETS += pdr_top-final

# pictures from the DEF of a stage
$(pdr_top_build)/%.png: $(pdr_top_build)/%.odb $(pdr_top_flow)/image.tcl
	IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) \
	  -exit $(pdr_top_flow)/image.tcl > $(pdr_top_build)/logs/$*_image.log 2>&1

.PHONY: pdr_top-floorplan pdr_top-place pdr_top-congestion pdr_top-ir pdr_top-images pdr_top-cts pdr_top-route \
  pdr_top-final
pdr_top-floorplan: $(pdr_top_build)/2_power.odb
pdr_top-place: $(pdr_top_build)/3_place.odb
pdr_top-congestion: $(pdr_top_build)/reports/congestion.txt
pdr_top-ir: $(pdr_top_build)/reports/ir.txt
pdr_top-images: $(pdr_top_build)/1_floorplan.png $(pdr_top_build)/3_place.png
pdr_top-cts: $(pdr_top_build)/4_cts.odb
pdr_top-route: $(pdr_top_build)/6_eco.odb
pdr_top-final: $(pdr_top_build)/final/pdr_top.def $(pdr_top_build)/final/pdr_top.gds
