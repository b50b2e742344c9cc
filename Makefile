THREADS ?= 8
BUILD := build
SIGNOFF := signoff

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all FORCE synth pdr_tile-synth pdr_top-synth equiv pdr_tile-equiv pdr_tile-equiv-placed \
	early pdr_tile-early pdr_top-early checks ci signoff handoff
FORCE:

include tools/tools.mk

# a stage depends on a stamp that $(STAMP) rewrites only when the content of
# one of its files or texts changes, because the build folder outlives the
# checkout and the dates of its files say nothing
#   $(eval $(call stamp_rule,STAMP,FILES,TEXTS))
STAMP := scripts/stamp.sh
define stamp_rule
$(1): FORCE
	@$$(STAMP) $$@ $(2) -- $(3)
endef

# kit
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
VT_LIST := RVT LVT SLVT
asap7_libs = $(strip $(foreach vt,$(VT_LIST), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
LIB_SS := $(call asap7_libs,SS)
LIB_TT := $(call asap7_libs,TT)
LIB_FF := $(call asap7_libs,FF)
MEMORY_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_128x64.lib
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MEMORY_LEFS := $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_128x64.lef
SET_RC := $(PLATFORM)/setRC.tcl

# weak cells as the platform bars them, and flip-flops without a scan twin
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7*

# scan flip-flops come in only by the layout's swap
SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF*_ASAP7*

# sources as the design files list them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PDR_TILE_RTL := $(call design_files,designs/pdr_tile.json)
PDR_TOP_RTL := $(call design_files,design.json)

# speed grade: 1067 builds the levels pdr_tile and pdr_top, 1200 the levels
# pdr_tile_1200 and pdr_top_1200; a grade other than the first is built with
# BUILD set to a folder of its own (make signoff does both)
GRADE ?= 1067
ifeq ($(filter 1067 1200,$(GRADE)),)
$(error GRADE is 1067 or 1200, not '$(GRADE)')
endif
grade_suffix := $(if $(filter 1200,$(GRADE)),_1200)
PDR_TILE_LEVEL := pdr_tile$(grade_suffix)
GRADE_1200_BUILD := $(BUILD)/grade_1200

# outline of the top: standard is the 5:2 top of either grade, compact the
# level pdr_top_compact, the 1.067 GHz top at about 2:1, which shares the
# grade's synthesis and tile and keeps its layout, checks and views in
# folders of its own under BUILD
OUTLINE ?= standard
ifeq ($(filter standard compact,$(OUTLINE)),)
$(error OUTLINE is standard or compact, not '$(OUTLINE)')
endif
ifeq ($(OUTLINE)-$(GRADE),compact-1200)
$(error the compact outline is a level of the 1067 grade only)
endif
outline_suffix := $(if $(filter compact,$(OUTLINE)),_compact)
PDR_TOP_LEVEL := pdr_top$(grade_suffix)$(outline_suffix)

# constraints: each grade's functional mode sets its period and stream
# budgets and reads the rules that both grades share; scan shift is the
# same in both
PDR_TILE_SDC := constraints/$(PDR_TILE_LEVEL)_func.sdc
PDR_TILE_SHIFT_SDC := constraints/pdr_tile_shift.sdc
PDR_TOP_SDC := constraints/pdr_top$(grade_suffix)_func.sdc
PDR_TOP_SHIFT_SDC := constraints/pdr_top_shift.sdc
PDR_TILE_SDC_SOURCES := $(PDR_TILE_SDC) constraints/pdr_tile_func_rules.sdc
PDR_TOP_SDC_SOURCES := $(PDR_TOP_SDC) constraints/pdr_top_func_rules.sdc
SDC_COMMON := constraints/pdr_common.sdc

# synthesized netlists
PDR_TILE_SYNTH := $(BUILD)/pdr_tile/synth
PDR_TOP_SYNTH := $(BUILD)/pdr_top/synth
PDR_TILE_NETLIST := $(PDR_TILE_SYNTH)/pdr_tile.v
PDR_TOP_NETLIST := $(PDR_TOP_SYNTH)/pdr_top.v

# the layout fragments set PDR_TOP_TILE_LIB_SS and PDR_TOP_TILE_LEF (the
# tile's slow timing view and abstract, which the top's synthesis and layout
# wait for and read),
# PDR_TILE_PLACED_NETLIST and PDR_*_EARLY_INPUT (the last netlist and the
# database of the flow that CI runs), and add to the lists below, and the top
# is synthesized against the tile's RTL ports alone by
#   make pdr_top-synth PDR_TOP_TILE_LIB_SS= PDR_TOP_TILE_LEF=
CI_TARGETS ?=
SIGNOFF_TARGETS ?=
HANDOFF_FILES ?=

# the metal-only ECO's own procedures, which only its stage reads
METAL_ECO_SCRIPTS := flow/lib/metal_eco.tcl flow/lib/instance_list.tcl

-include flow/pdr_tile/pdr_tile.mk
-include flow/pdr_top/pdr_top.mk
-include flow/pdr_top/handoff.mk
include scripts/checks.mk
include scripts/eco_checks.mk

all: synth

# synthesis
synth: pdr_tile-synth pdr_top-synth
pdr_tile-synth: $(PDR_TILE_NETLIST)
pdr_top-synth: $(PDR_TOP_NETLIST)

$(eval $(call stamp_rule,$(PDR_TILE_SYNTH).hash, \
	$(PDR_TILE_RTL) $(PDR_TILE_SDC_SOURCES) $(SDC_COMMON) $(SYNTH_SCRIPT) tools/tools.mk, \
	'$(SYNTH_VERSION)' '$(LIB_SS)' '$(TECH_LEF) $(SC_LEFS) $(SET_RC)' '$(SYNTH_DONT_USE)'))

$(PDR_TILE_NETLIST): $(PDR_TILE_SYNTH).hash
	$(call synthesize,pdr_tile,$(PDR_TILE_SDC),$(PDR_TILE_RTL),$@,$(PDR_TILE_SYNTH))
	@cat $(PDR_TILE_SYNTH)/summary.txt

pdr_top_tile_views := $(strip $(PDR_TOP_TILE_LIB_SS) $(PDR_TOP_TILE_LEF))
$(PDR_TOP_SYNTH).hash: $(pdr_top_tile_views)

$(eval $(call stamp_rule,$(PDR_TOP_SYNTH).hash, \
	$(PDR_TOP_RTL) $(PDR_TOP_SDC_SOURCES) $(SDC_COMMON) $(SYNTH_SCRIPT) tools/tools.mk $(pdr_top_tile_views), \
	'$(SYNTH_VERSION)' '$(LIB_SS) $(MEMORY_LIBS)' '$(TECH_LEF) $(SC_LEFS) $(MEMORY_LEFS) $(SET_RC)' \
	'$(SYNTH_DONT_USE)'))

$(PDR_TOP_NETLIST): $(PDR_TOP_SYNTH).hash
	$(call synthesize,pdr_top,$(PDR_TOP_SDC),$(PDR_TOP_RTL),$@,$(PDR_TOP_SYNTH),pdr_tile, \
		$(MEMORY_LIBS) $(filter %.lib,$(pdr_top_tile_views)),$(MEMORY_LEFS) $(filter %.lef,$(pdr_top_tile_views)))
	@cat $(PDR_TOP_SYNTH)/summary.txt

# equivalence of the tile's netlists with its RTL
equiv: pdr_tile-equiv
pdr_tile-equiv: $(BUILD)/pdr_tile/equiv/synth/proved
pdr_tile-equiv-placed: $(BUILD)/pdr_tile/equiv/placed/proved

$(eval $(call stamp_rule,$(BUILD)/pdr_tile/equiv.hash, \
	$(PDR_TILE_RTL) $(EQUIV_SCRIPT) $(EQUIV_JOB) tools/tools.mk, '$(EQUIV_VERSION)' '$(LIB_SS)'))

$(BUILD)/pdr_tile/equiv/synth/proved: $(BUILD)/pdr_tile/equiv.hash $(PDR_TILE_NETLIST)
	$(call prove_equal,pdr_tile,$(PDR_TILE_RTL),$(PDR_TILE_NETLIST),$(@D),clk,,,$(PDR_TILE_SYNTH)/stages)
	@touch $@

$(BUILD)/pdr_tile/equiv/placed/proved: $(BUILD)/pdr_tile/equiv.hash $(PDR_TILE_NETLIST) $(PDR_TILE_PLACED_NETLIST)
	@test -n "$(PDR_TILE_PLACED_NETLIST)" || { echo "the tile's layout sets no PDR_TILE_PLACED_NETLIST"; exit 1; }
	$(call prove_equal,pdr_tile,$(PDR_TILE_RTL),$(PDR_TILE_PLACED_NETLIST),$(@D),clk,,,$(PDR_TILE_SYNTH)/stages)
	@touch $@

# constraints and taps of each level before routing, on the placed database
# where the layout names one, else on the synthesized netlist
early: pdr_tile-early pdr_top-early

pdr_tile-early: $(or $(PDR_TILE_EARLY_INPUT),$(PDR_TILE_NETLIST))
	$(SIGNOFF) run signoff/$(PDR_TILE_LEVEL).toml --early $<

# the top's run reads the tile's timing views at every corner
pdr_top-early: $(or $(PDR_TOP_EARLY_INPUT),$(PDR_TOP_NETLIST)) pdr_tile-views
	$(SIGNOFF) run signoff/$(PDR_TOP_LEVEL).toml --early $<

# continuous integration
# the top's mutants are drawn over every module, the tile's included; the
# tile's own draw runs with its whole sign-off. Coverage runs from the RTL
# freeze on
checks:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py
	$(SIGNOFF) run signoff/pdr_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_pdr_top
	$(SIGNOFF) run signoff/pdr_tile.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/ci_pdr_tile

ci: checks $(CI_TARGETS) $(if $(PDR_TILE_PLACED_NETLIST),pdr_tile-equiv-placed,pdr_tile-equiv) early
	$(MAKE) SHIFT_CLOCKS_FROM=synth check-shift-clocks check-shift-clocks-fault
	$(MAKE) OUTLINE=compact pdr_top-early
	$(MAKE) GRADE=1200 BUILD=$(GRADE_1200_BUILD) ci-grade

# the other grade shares the RTL and its bench, so it repeats only what
# its period changes: synthesis, the tile's placement and its proof, the
# placed tile's layout check, the early runs and the bench at its clock
.PHONY: ci-grade
ci-grade: check-layout-tile $(if $(PDR_TILE_PLACED_NETLIST),pdr_tile-equiv-placed,pdr_tile-equiv) early
	$(SIGNOFF) run signoff/$(PDR_TILE_LEVEL).toml --only lock,design,bench --out $(BUILD)/signoff/ci_$(PDR_TILE_LEVEL)
	$(SIGNOFF) run signoff/$(PDR_TOP_LEVEL).toml --only lock,design,bench --out $(BUILD)/signoff/ci_$(PDR_TOP_LEVEL)

# every level of both grades and the compact top from a clean checkout to
# its GDS, then the sign-off and the project's own checks; each runs even
# when one before it has failed
.PHONY: signoff-grade signoff-outline
signoff:
	status=0; \
	$(MAKE) signoff-grade || status=1; \
	$(MAKE) OUTLINE=compact signoff-outline || status=1; \
	$(MAKE) GRADE=1200 BUILD=$(GRADE_1200_BUILD) signoff-grade || status=1; \
	exit $$status

signoff-grade: $(SIGNOFF_TARGETS)
	status=0; \
	$(SIGNOFF) run signoff/$(PDR_TILE_LEVEL).toml || status=1; \
	$(SIGNOFF) run signoff/$(PDR_TOP_LEVEL).toml || status=1; \
	$(MAKE) -k check-layout check-scan check-xprop check-flat check-rail-vias check-shift-clocks $(PDR_TILE_SIGNOFF_CHECKS) $(PDR_TOP_SIGNOFF_CHECKS) || status=1; \
	exit $$status

# the compact top beside its grade's tile, which signoff-grade has signed off
signoff-outline: $(SIGNOFF_TARGETS)
	status=0; \
	$(SIGNOFF) run signoff/$(PDR_TOP_LEVEL).toml || status=1; \
	$(MAKE) OUTLINE=$(OUTLINE) -k check-layout-top check-scan-top check-flat check-rail-vias check-shift-clocks-top $(PDR_TOP_SIGNOFF_CHECKS) || status=1; \
	exit $$status

handoff: $(HANDOFF_FILES)

# small pictures of the placed levels for the README and the run records,
# committed under runs/images and made anew by this target
PICTURE_WIDTH ?= 800
draw_picture = mkdir -p runs/images && QT_QPA_PLATFORM=offscreen TECH_LEF='$(TECH_LEF)' PICTURE_LEFS='$(2)' \
	PICTURE_DEF='$(1)' PICTURE_FILE='$(3)' PICTURE_WIDTH='$(PICTURE_WIDTH)' \
	openroad -no_init -no_splash -exit scripts/picture.tcl > $(BUILD)/picture.log 2>&1

.PHONY: pictures
pictures:
	$(call draw_picture,$(BUILD)/pdr_tile/3_place.def,$(SC_LEFS),runs/images/$(PDR_TILE_LEVEL)_place.png)
	$(call draw_picture,$(pdr_top_build)/3_place.def,$(SC_LEFS) $(MEMORY_LEFS) $(PDR_TILE_LEF),runs/images/$(PDR_TOP_LEVEL)_place.png)
	$(call draw_picture,$(pdr_top_build)/6_eco.def,$(SC_LEFS) $(MEMORY_LEFS) $(PDR_TILE_LEF),runs/images/$(PDR_TOP_LEVEL)_route.png)
