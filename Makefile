# ============================================================================
# Makefile  --  implementation flow of salu_unit and salu
# ============================================================================

THREADS := 4

# The outline: spare (release 1.2, the default: the compact outline with
# spare cells), compact (release 1.1, OUTLINE=compact) or base (release 1.0,
# OUTLINE=base). OUTLINE=fast is the speed grade (release 1.3): the 1.2
# base's outline, pins, bump plan and spare cells, with revision SUB_FLOOR's
# sources, a period of 833 ps and the grade's macro power estimate. Each outline builds in a folder of its own,
# and the sign-off configurations take it as their variant, so that runs
# and records keep the two apart.
OUTLINES := base compact spare fast
OUTLINE  ?= spare
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE is one of: $(OUTLINES))
endif
# The 1.2 base (spare) is the compact outline with spare cells, placed by a
# stage of their own between the supply grid and placement.
GEOMETRY_base    := base
GEOMETRY_compact := compact
GEOMETRY_spare   := compact
GEOMETRY_fast    := compact
GEOMETRY := $(GEOMETRY_$(OUTLINE))
SPARES   := $(filter spare fast,$(OUTLINE))
GRADE    := $(filter fast,$(OUTLINE))
# The compact unit's other bank arrangement, built apart for comparison at
# global route: UNIT_BANKS=rotated.
UNIT_BANKS ?= row
BUILD   := build/$(OUTLINE)$(if $(filter-out row,$(UNIT_BANKS)),-$(UNIT_BANKS))
RUNS    := build/signoff
VARIANT := -D variant=$(OUTLINE)
PYTHON  ?= python3
KLAYOUT ?= klayout

include tools/tools.mk
include model/model.mk

export FLOW_THREADS := $(THREADS)
export FLOW_ROOT    := $(CURDIR)
export FLOW_OUTLINE := $(GEOMETRY)
export FLOW_UNIT_BANKS := $(UNIT_BANKS)

.DELETE_ON_ERROR:
.PHONY: all unit unit-clock unit-route top top-clock top-route bumps unit-early top-early ci-flow check-floorplan \
        unit-counts top-counts pictures clean-unit clean-top FORCE

all: unit top

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR  := $(PLATFORM)/lib/NLDM

# The speed grade synthesizes revision SUB_FLOOR's patched sources, a copy
# of rtl/ that its own source stage writes, and reads its constraints from
# constraints/fast, which source the shared ones.
ifeq ($(GRADE),)
RTL_FILES ?= $(wildcard rtl/*.v)
UNIT_SDC  ?= constraints/salu_unit_func.sdc
TOP_SDC   ?= constraints/salu_func.sdc
UNIT_SYNTH_SDC ?= $(UNIT_SDC)
GRADE_SDC :=
else
GRADE_SRC := $(BUILD)/src
RTL_FILES ?= $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(wildcard rtl/*.v))
UNIT_SDC  ?= constraints/fast/salu_unit_func.sdc
TOP_SDC   ?= constraints/fast/salu_func.sdc
UNIT_SYNTH_SDC ?= constraints/fast/salu_unit_synth.sdc
GRADE_SDC := $(wildcard constraints/fast/*.sdc)
endif

SDC_salu_unit = $(UNIT_SDC)
SDC_salu      = $(TOP_SDC)
SDC_INPUTS   := $(sort $(wildcard constraints/*.sdc) $(GRADE_SDC) $(UNIT_SDC) $(TOP_SDC))

SIGNOFF_UNIT ?= signoff/salu_unit.toml
SIGNOFF_TOP  ?= signoff/salu.toml

# LVT gives the flops and clock buffers, so its libraries come first.
define vt_libs
$(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
$(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
$(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
endef
corner_libs = $(call vt_libs,LVT,$(1)) $(call vt_libs,SLVT,$(1))
CELL_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)

MACRO_LIB_SOURCE := $(LIB_DIR)/fakeregfile_128x64.lib
MACRO_LIB        := $(BUILD)/macros/fakeregfile_128x64.lib
ZERO_POWER       := macros/zero_power_lib.py

# Flops without a scan twin, SLVT flops and the platform's barred cells stay out.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* \
            DFF*_ASAP7_75t_SL

export FLOW_UNIT_BUILD := $(CURDIR)/$(BUILD)/salu_unit
export FLOW_CELL_LIBS  := $(CELL_LIBS)
export FLOW_MACRO_LIB  := $(MACRO_LIB)
export FLOW_DONT_USE   := $(DONT_USE)

FLOW_COMMON := $(sort $(filter-out flow/common/spares.tcl,$(wildcard flow/common/*.tcl)))
PNR_VALUES  := $(PNR_VERSION) $(THREADS) $(OUTLINE) $(UNIT_BANKS) $(CELL_LIBS) $(DONT_USE)

# Every outline keeps its release's unit width (release 1.0's 142.128 um,
# release 1.1's and 1.2's 167.184 um), whatever its synthesized area, so
# that the top's outline, pins and bump plan stay as the release has them.
# The core reset mend adds about 1.2 um2 of cells a unit, which would
# otherwise take the width one step wider.
UNIT_WIDTH_base    := 142.128
UNIT_WIDTH_compact := 167.184
UNIT_WIDTH_spare   := 167.184
UNIT_WIDTH_fast    := 167.184
export FLOW_UNIT_WIDTH := $(UNIT_WIDTH_$(OUTLINE))
PNR_VALUES += $(FLOW_UNIT_WIDTH)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and settings. It is rewritten only
# when that hash changes, so a stage reruns on a change of content, not of date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# $(call pnr_stage,design,stage,input[,settings,log name])
define pnr_stage
	@mkdir -p $(@D)/logs; echo "== $(1) $(or $(5),$(2))"; start=$$(date +%s); \
	$(4) FLOW_DESIGN=$(1) FLOW_STAGE=$(2) FLOW_INPUT=$(3) FLOW_OUTPUT=$@ FLOW_BUILD=$(@D) FLOW_SDC=$(SDC_$(1)) \
	$(PNR) flow/$(1)/$(2).tcl > $(@D)/logs/$(or $(5),$(2)).log 2>&1 || { tail -30 $(@D)/logs/$(or $(5),$(2)).log; exit 1; }; \
	echo "$(or $(5),$(2)) $$(( $$(date +%s) - start )) s" >> $(@D)/logs/times.txt
endef

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

# The speed grade's macro power estimate is 1.358 mW; sign-off adds the
# locked 1.2 mW, so the grade's copy carries the 0.158 mW left as leakage.
MACRO_LEAKAGE := $(if $(GRADE),--leakage-uw 158)

$(BUILD)/macros/stamp: FORCE
	$(call stamp,$(MACRO_LIB_SOURCE) $(ZERO_POWER),$(MACRO_LEAKAGE))

$(MACRO_LIB): $(BUILD)/macros/stamp
	$(PYTHON) $(ZERO_POWER) $(@D) --source $(MACRO_LIB_SOURCE) $(MACRO_LEAKAGE)

# ----------------------------------------------------------------------------
# Unit partition
# ----------------------------------------------------------------------------

U := $(BUILD)/salu_unit

unit: $(U)/4_place.def unit-counts

unit-clock: $(U)/5_clock.def

unit-route: $(U)/final/salu_unit.def $(U)/final/salu_unit.gds $(U)/views/salu_unit.lef $(U)/final/salu_unit.png

$(U)/stamp/synth: $(MACRO_LIB) $(if $(GRADE),$(GRADE_SRC)/stamp) FORCE
	$(call stamp,$(RTL_FILES) $(SDC_INPUTS) $(MACRO_LIB) $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(THREADS) $(CELL_LIBS) $(DONT_USE))

$(U)/1_synth.v: $(U)/stamp/synth
	@mkdir -p $(U)/synth $(U)/logs
	@echo "== salu_unit synth"
	@start=$$(date +%s); \
	SYNTH_TOP=salu_unit SYNTH_OUT_DIR=$(U)/synth SYNTH_RTL="$(RTL_FILES)" SYNTH_BLACKBOX= \
	SYNTH_SDC=$(UNIT_SYNTH_SDC) SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIB)" SYNTH_DONT_USE="$(DONT_USE)" \
	$(SYNTH) > $(U)/logs/synth.log 2>&1 || { tail -30 $(U)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(U)/logs/times.txt
	cp $(U)/synth/salu_unit.v $@

$(U)/stamp/floorplan: $(U)/1_synth.v FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SDC_INPUTS) $(FLOW_COMMON) flow/salu_unit/setup.tcl flow/salu_unit/floorplan.tcl flow/scan/swap.tcl,$(PNR_VALUES))

$(U)/2_floorplan.odb: $(U)/stamp/floorplan
	$(call pnr_stage,salu_unit,floorplan,$(U)/1_synth.v)

$(U)/stamp/power: $(U)/2_floorplan.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SDC_INPUTS) $(FLOW_COMMON) flow/salu_unit/setup.tcl flow/salu_unit/power.tcl,$(PNR_VALUES))

$(U)/3_power.odb: $(U)/stamp/power
	$(call pnr_stage,salu_unit,power,$(U)/2_floorplan.odb)

# Spare cells, fixed before global placement (the 1.2 base only).
$(U)/stamp/spares: $(U)/3_power.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SDC_INPUTS) $(FLOW_COMMON) flow/salu_unit/setup.tcl flow/salu_unit/spares.tcl flow/common/spares.tcl,$(PNR_VALUES))

$(U)/3_1_spares.odb: $(U)/stamp/spares
	$(call pnr_stage,salu_unit,spares,$(U)/3_power.odb)

UNIT_PLACE_INPUT := $(if $(SPARES),$(U)/3_1_spares.odb,$(U)/3_power.odb)

$(U)/stamp/place: $(UNIT_PLACE_INPUT) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SDC_INPUTS) $(FLOW_COMMON) flow/salu_unit/setup.tcl flow/salu_unit/place.tcl flow/scan/stitch.tcl,$(PNR_VALUES))

$(U)/4_place.odb: $(U)/stamp/place
	$(call pnr_stage,salu_unit,place,$(UNIT_PLACE_INPUT))

$(U)/stamp/clock: $(U)/4_place.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SDC_INPUTS) $(FLOW_COMMON) flow/salu_unit/setup.tcl flow/salu_unit/clock.tcl,$(PNR_VALUES) $(FAST_LIBS))

# Setup is repaired at the slow corner and hold at the fast one, in one session.
$(U)/5_clock.odb: $(U)/stamp/clock
	$(call pnr_stage,salu_unit,clock,$(U)/4_place.odb,FLOW_FAST_LIBS="$(FAST_LIBS)")

$(U)/stamp/route: $(U)/5_clock.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SDC_INPUTS) $(FLOW_COMMON) flow/salu_unit/setup.tcl flow/salu_unit/route.tcl,$(PNR_VALUES) $(FAST_LIBS))

# Global and detailed route and fill, with a database after each step. The
# final layout is copied to final/, which sign-off and the top read.
$(U)/6_route.odb: $(U)/stamp/route
	$(call pnr_stage,salu_unit,route,$(U)/5_clock.odb,FLOW_FAST_LIBS="$(FAST_LIBS)")

$(U)/final/salu_unit.odb: $(U)/6_route.odb
	@mkdir -p $(@D)
	cp $(U)/6_route.odb $@
	cp $(U)/6_route.def $(@D)/salu_unit.def
	cp $(U)/6_route.v $(@D)/salu_unit.v

$(U)/final/salu_unit.def: $(U)/final/salu_unit.odb ;

# GDS: the platform's layer map and cell layouts, merged by KLayout. The
# register-file macro has no layout, so it stays an empty cell (black box).
UNIT_GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef                  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
UNIT_GDS_CELLS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(U)/final/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(UNIT_GDS_LEFS) --reference-dir $(@D)

$(U)/final/salu_unit.gds: $(U)/final/salu_unit.def $(U)/final/klayout.lyt
	@echo "== salu_unit gds"
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=salu_unit -rd in_def=$< \
	    -rd in_files="$(UNIT_GDS_CELLS)" -rd seal_file= -rd out_file=$(@D)/partial.gds \
	    -rd tech_file=$(U)/final/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(U)/logs/gds.log 2>&1 || { tail -30 $(U)/logs/gds.log; exit 1; }; \
	mv $(@D)/partial.gds $@; echo "gds $$(( $$(date +%s) - start )) s" >> $(U)/logs/times.txt

$(U)/final/salu_unit.png: $(U)/final/salu_unit.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_RESOLUTION=0.1 $(VIEWER) scripts/layout_image.tcl

# Release 1.0's unit views take the router's extraction, and its top's
# layout reads them as they are. The compact outline's take the extraction
# of the unit's own sign-off run, which therefore comes before the views and
# the top: make unit-final, the unit's sign-off run, then make unit-views.
UNIT_VIEW_SPEF_base    :=
UNIT_VIEW_SPEF_compact := $(RUNS)/salu_unit-$(OUTLINE)/parasitics/SS.spef
UNIT_VIEW_SPEF_spare   := $(UNIT_VIEW_SPEF_compact)
UNIT_VIEW_SPEF_fast    := $(UNIT_VIEW_SPEF_compact)
UNIT_VIEW_SPEF         := $(UNIT_VIEW_SPEF_$(OUTLINE))

.PHONY: unit-final unit-views
unit-final: $(U)/final/salu_unit.def $(U)/final/salu_unit.gds $(U)/final/salu_unit.png
unit-views: $(U)/views/salu_unit.lef $(U)/views/salu_unit.gds

# The speed grade's unit views time each input of a gate on its own, as the
# top's views and sign-off do; releases 1.0 to 1.2 keep the layout tool's
# default, so that their tops stay byte-equal.
UNIT_VIEW_STAGE := $(if $(GRADE),abstract_own_inputs,abstract)
UNIT_VIEW_FILES := flow/salu_unit/abstract.tcl $(if $(GRADE),flow/salu_unit/abstract_own_inputs.tcl $(VIEW_TIMING_TCL))

$(U)/stamp/views: $(U)/final/salu_unit.odb $(UNIT_VIEW_SPEF) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SDC_INPUTS) $(FLOW_COMMON) flow/salu_unit/setup.tcl $(UNIT_VIEW_FILES),$(PNR_VALUES))

# One session a corner, so that each view holds its own corner's delays.
$(U)/views/salu_unit.lef: $(U)/stamp/views
	$(call pnr_stage,salu_unit,$(UNIT_VIEW_STAGE),$(U)/final/salu_unit.odb,FLOW_VIEW_CORNER=slow FLOW_VIEW_SPEF=$(UNIT_VIEW_SPEF),abstract_slow)
	$(call pnr_stage,salu_unit,$(UNIT_VIEW_STAGE),$(U)/final/salu_unit.odb,FLOW_VIEW_CORNER=typical FLOW_VIEW_SPEF=$(UNIT_VIEW_SPEF) FLOW_CELL_LIBS="$(call corner_libs,TT)",abstract_typical)
	$(call pnr_stage,salu_unit,$(UNIT_VIEW_STAGE),$(U)/final/salu_unit.odb,FLOW_VIEW_CORNER=fast FLOW_VIEW_SPEF=$(UNIT_VIEW_SPEF) FLOW_CELL_LIBS="$(call corner_libs,FF)",abstract_fast)

# Every stage writes its DEF beside its database.
$(U)/%.def: $(U)/%.odb ;

unit-counts: $(U)/1_synth.v
	@$(PYTHON) scripts/count_cells.py $(U)/1_synth.v --json $(U)/reports/synth_cells.json

# The eastmost bank's read path and input hold at global route, for the
# comparison of bank arrangements (run for UNIT_BANKS=row and rotated).
.PHONY: unit-bank-paths
unit-bank-paths: $(U)/6_1_global_route.odb
	@mkdir -p $(U)/logs
	FLOW_DESIGN=salu_unit FLOW_INPUT=$(U)/6_1_global_route.odb FLOW_OUTPUT=$(U)/reports/bank_paths.txt \
	FLOW_BUILD=$(U) FLOW_SDC=$(SDC_salu_unit) FLOW_FAST_LIBS="$(FAST_LIBS)" \
	$(PNR) flow/salu_unit/bank_paths.tcl > $(U)/logs/bank_paths.log 2>&1 || { tail -30 $(U)/logs/bank_paths.log; exit 1; }
	@cat $(U)/reports/bank_paths.txt

$(U)/6_1_global_route.odb: ;

unit-early: $(U)/4_place.def
	signoff run $(SIGNOFF_UNIT) $(VARIANT) --early $(U)/4_place.def

# The 1.2 base's spares are held to their own rules (spares.json); a layout
# of another outline must hold none.
FLOORPLAN_SPARES = $(if $(SPARES),--spares $(U)/spares.json)

check-floorplan: $(U)/4_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(U)/4_place.def --settings $(U)/floorplan.json \
	    --chains $(U)/scan/chains.json $(FLOORPLAN_SPARES)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The unit through placement, its constraint and supply checks, the floorplan
# rules, and an equivalence proof of the placed netlist.
ci-flow: $(U)/checks.txt $(U)/4_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(U)/4_place.def --settings $(U)/floorplan.json \
	    --chains $(U)/scan/chains.json $(FLOORPLAN_SPARES)
	$(EQUIV) salu_unit $(U)/4_place.v "$(RTL_FILES)" $(U)/equiv

$(U)/checks.txt: $(U)/4_place.odb FORCE
	$(call pnr_stage,salu_unit,checks,$(U)/4_place.odb)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

T := $(BUILD)/salu
UNIT_VIEWS := $(U)/views/salu_unit.lef $(U)/views/salu_unit_slow.lib

top: $(T)/4_place.def $(T)/bumps.toml top-counts

# The committed copy of each outline's feed points is held to the built one
# by sign-off.
BUMPS := signoff/salu_bumps_$(OUTLINE).toml

bumps: $(T)/bumps.toml
	cp $(T)/bumps.toml $(BUMPS)

$(T)/stamp/synth: $(MACRO_LIB) $(if $(GRADE),$(GRADE_SRC)/stamp) FORCE
	$(call stamp,$(RTL_FILES) $(SDC_INPUTS) $(MACRO_LIB) $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(THREADS) $(CELL_LIBS) $(DONT_USE))

$(T)/1_synth.v: $(T)/stamp/synth
	@mkdir -p $(T)/synth $(T)/logs
	@echo "== salu synth"
	@start=$$(date +%s); \
	SYNTH_TOP=salu SYNTH_OUT_DIR=$(T)/synth SYNTH_RTL="$(RTL_FILES)" SYNTH_BLACKBOX=salu_unit \
	SYNTH_SDC=$(TOP_SDC) SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIB)" SYNTH_DONT_USE="$(DONT_USE)" \
	$(SYNTH) > $(T)/logs/synth.log 2>&1 || { tail -30 $(T)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(T)/logs/times.txt
	cp $(T)/synth/salu.v $@

$(T)/stamp/floorplan: $(T)/1_synth.v $(U)/views/salu_unit.lef FORCE
	$(call stamp,$(filter-out FORCE,$^) $(UNIT_VIEWS) $(U)/floorplan.json $(SDC_INPUTS) $(FLOW_COMMON) flow/salu/setup.tcl flow/salu/floorplan.tcl flow/salu/pin_order.txt flow/scan/swap.tcl,$(PNR_VALUES))

$(T)/2_floorplan.odb: $(T)/stamp/floorplan
	$(call pnr_stage,salu,floorplan,$(T)/1_synth.v)

$(T)/stamp/power: $(T)/2_floorplan.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(UNIT_VIEWS) $(U)/power.json $(SDC_INPUTS) $(FLOW_COMMON) flow/salu/setup.tcl flow/salu/power.tcl,$(PNR_VALUES))

$(T)/3_power.odb: $(T)/stamp/power
	$(call pnr_stage,salu,power,$(T)/2_floorplan.odb)

$(T)/stamp/spares: $(T)/3_power.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(UNIT_VIEWS) $(SDC_INPUTS) $(FLOW_COMMON) flow/salu/setup.tcl flow/salu/spares.tcl flow/common/spares.tcl,$(PNR_VALUES))

$(T)/3_1_spares.odb: $(T)/stamp/spares
	$(call pnr_stage,salu,spares,$(T)/3_power.odb)

TOP_PLACE_INPUT := $(if $(SPARES),$(T)/3_1_spares.odb,$(T)/3_power.odb)

$(T)/stamp/place: $(TOP_PLACE_INPUT) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(UNIT_VIEWS) $(SDC_INPUTS) $(FLOW_COMMON) flow/salu/setup.tcl flow/salu/place.tcl flow/scan/stitch.tcl,$(PNR_VALUES))

$(T)/4_place.odb: $(T)/stamp/place
	$(call pnr_stage,salu,place,$(TOP_PLACE_INPUT))

$(T)/%.def: $(T)/%.odb ;

top-clock: $(T)/5_clock.def

top-route: $(T)/final/salu.def $(T)/final/salu.gds $(T)/final/salu.png $(U)/views/salu_unit.gds

TOP_CORNER_VIEWS := $(UNIT_VIEWS) $(U)/views/salu_unit_fast.lib

$(T)/stamp/clock: $(T)/4_place.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(TOP_CORNER_VIEWS) $(SDC_INPUTS) $(FLOW_COMMON) flow/salu/setup.tcl flow/salu/clock.tcl,$(PNR_VALUES) $(FAST_LIBS))

# Setup at the slow corner and hold at the fast one, each with the unit's
# view of that corner.
$(T)/5_clock.odb: $(T)/stamp/clock
	$(call pnr_stage,salu,clock,$(T)/4_place.odb,FLOW_FAST_LIBS="$(FAST_LIBS)")

$(T)/stamp/route: $(T)/5_clock.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(TOP_CORNER_VIEWS) $(SDC_INPUTS) $(FLOW_COMMON) flow/salu/setup.tcl flow/salu/route.tcl,$(PNR_VALUES) $(FAST_LIBS))

$(T)/6_route.odb: $(T)/stamp/route
	$(call pnr_stage,salu,route,$(T)/5_clock.odb,FLOW_FAST_LIBS="$(FAST_LIBS)")

$(T)/final/salu.odb: $(T)/6_route.odb
	@mkdir -p $(@D)
	cp $(T)/6_route.odb $@
	cp $(T)/6_route.def $(@D)/salu.def
	cp $(T)/6_route.v $(@D)/salu.v

$(T)/final/salu.def $(T)/final/salu.v: $(T)/final/salu.odb ;

# The unit's abstract is replaced by its own GDS, whose register files stay
# empty cells.
TOP_GDS_LEFS := $(UNIT_GDS_LEFS) $(U)/views/salu_unit.lef

$(T)/final/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt $(U)/views/salu_unit.lef
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(TOP_GDS_LEFS) --reference-dir $(@D)

$(T)/final/salu.gds: $(T)/final/salu.def $(T)/final/klayout.lyt $(U)/final/salu_unit.gds
	@echo "== salu gds"
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=salu -rd in_def=$< \
	    -rd in_files="$(UNIT_GDS_CELLS) $(U)/final/salu_unit.gds" -rd seal_file= -rd out_file=$(@D)/partial.gds \
	    -rd tech_file=$(T)/final/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(T)/logs/gds.log 2>&1 || { tail -30 $(T)/logs/gds.log; exit 1; }; \
	mv $(@D)/partial.gds $@; echo "gds $$(( $$(date +%s) - start )) s" >> $(T)/logs/times.txt

$(T)/final/salu.png: $(T)/final/salu.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_LEFS=$(U)/views/salu_unit.lef \
	    LAYOUT_RESOLUTION=0.25 $(VIEWER) scripts/layout_image.tcl

# The top's views for chip integration, one corner a session.
TV := $(T)/views

# The views read the extraction of the top's own sign-off run, so they
# follow that run.
TOP_VIEW_SPEF := $(RUNS)/salu-$(OUTLINE)/parasitics/SS.spef

$(T)/stamp/views: $(T)/final/salu.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(TOP_VIEW_SPEF) $(U)/views/salu_unit_typical.lib $(U)/views/salu_unit_fast.lib $(UNIT_VIEWS) $(SDC_INPUTS) $(FLOW_COMMON) flow/salu/abstract.tcl $(VIEW_TIMING_TCL),$(PNR_VALUES))

$(TV)/salu.lef: $(T)/stamp/views
	$(call pnr_stage,salu,abstract,$(T)/final/salu.odb,FLOW_VIEW_CORNER=slow FLOW_VIEW_SPEF=$(TOP_VIEW_SPEF),abstract_slow)
	$(call pnr_stage,salu,abstract,$(T)/final/salu.odb,FLOW_VIEW_CORNER=typical FLOW_VIEW_SPEF=$(TOP_VIEW_SPEF) FLOW_CELL_LIBS="$(call corner_libs,TT)",abstract_typical)
	$(call pnr_stage,salu,abstract,$(T)/final/salu.odb,FLOW_VIEW_CORNER=fast FLOW_VIEW_SPEF=$(TOP_VIEW_SPEF) FLOW_CELL_LIBS="$(call corner_libs,FF)",abstract_fast)

# Sign-off of the top reads the unit's GDS beside its views.
$(U)/views/salu_unit.gds: $(U)/final/salu_unit.gds
	cp $< $@

$(T)/stamp/bumps: $(T)/3_power.def FORCE
	$(call stamp,$(filter-out FORCE,$^) $(T)/power.json scripts/bump_sources.py,)

$(T)/bumps.toml: $(T)/stamp/bumps
	$(PYTHON) scripts/bump_sources.py $(T)/3_power.def $(T)/power.json $@

top-counts: $(T)/1_synth.v
	@$(PYTHON) scripts/count_cells.py $(T)/1_synth.v --json $(T)/reports/synth_cells.json

top-early: $(T)/4_place.def
	signoff run $(SIGNOFF_TOP) $(VARIANT) --early $(T)/4_place.def -D unit_views=$(U)/views

pictures: $(U)/4_place.def $(T)/4_place.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(U)/4_place.def LAYOUT_PNG=$(U)/4_place.png \
	    $(VIEWER) scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(T)/4_place.def LAYOUT_PNG=$(T)/4_place.png \
	    LAYOUT_LEFS=$(U)/views/salu_unit.lef LAYOUT_RESOLUTION=0.25 $(VIEWER) scripts/layout_image.tcl

# The documents' pictures of the top after its ECO and of the unit,
# committed with this target as their generator.
readme-picture: $(BUILD)/salu_eco/final/salu.def $(U)/final/salu_unit.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/salu_eco/final/salu.def LAYOUT_PNG=doc/images/salu_layout_$(OUTLINE).png \
	    LAYOUT_LEFS=$(U)/views/salu_unit.lef LAYOUT_RESOLUTION=0.7 $(VIEWER) scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(U)/final/salu_unit.def LAYOUT_PNG=doc/images/salu_unit_layout_$(OUTLINE).png \
	    LAYOUT_RESOLUTION=0.1 $(VIEWER) scripts/layout_image.tcl

clean-unit:
	rm -rf $(U)

clean-top:
	rm -rf $(T)

FORCE:

# ----------------------------------------------------------------------------
# IR ECO
# ----------------------------------------------------------------------------

# Supply straps and vias on the routed top, which stays as the flow built it.
# The result has its own folder, views and sign-off configuration. The views
# follow the ECO's sign-off run, whose extraction they read.
# Each outline has its own ECO script: release 1.0's stays as it was signed
# off, and the compact outline's finds its places by query.
EC := $(BUILD)/salu_eco

# Revision SUB_FLOOR on the 1.2 base: the unit after its functional ECO and
# the top with it, and the patched copy of the sources.
FE       := $(BUILD)/salu_unit_func
FT       := $(BUILD)/salu_func
FUNC_SRC := build/func/src
ECO_SCRIPT_base    := eco/ir_eco.tcl
ECO_SCRIPT_compact := eco/ir_eco_compact.tcl
ECO_SCRIPT_spare   := eco/ir_eco_compact.tcl
ECO_SCRIPT_fast    := eco/ir_eco_compact.tcl
ECO_SCRIPT  := $(ECO_SCRIPT_$(OUTLINE))
ECO_LIBRARY_base    := eco/straps.tcl
ECO_LIBRARY_compact := eco/compact_straps.tcl eco/eco_checks.tcl
ECO_LIBRARY_spare   := $(ECO_LIBRARY_compact)
ECO_LIBRARY_fast    := $(ECO_LIBRARY_compact)
ECO_SCRIPTS := $(ECO_SCRIPT) $(ECO_LIBRARY_$(OUTLINE))

# The compact ECO reads the drop report of the top's own sign-off run before
# it, and the bump feed points, and removes a quarter of each net's worst
# drop. Release 1.0's takes no settings.
ECO_DROP          := $(RUNS)/salu-$(OUTLINE)/ir
ECO_INPUTS_base   :=
ECO_INPUTS_compact = $(ECO_DROP)/VDD.voltage.csv $(ECO_DROP)/VSS.voltage.csv $(BUMPS)
ECO_SETTINGS_compact = FLOW_ECO_DROP=$(ECO_DROP) FLOW_ECO_SOURCES=$(BUMPS) FLOW_ECO_TARGET=0.25
ECO_INPUTS_spare     = $(ECO_INPUTS_compact)
ECO_SETTINGS_spare   = $(ECO_SETTINGS_compact)
ECO_INPUTS_fast      = $(ECO_INPUTS_compact)
ECO_SETTINGS_fast    = $(ECO_SETTINGS_compact)
ECO_INPUTS   = $(ECO_INPUTS_$(OUTLINE))
ECO_SETTINGS = $(ECO_SETTINGS_$(OUTLINE))

.PHONY: eco eco-views

eco: $(EC)/final/salu.def $(EC)/final/salu.gds $(EC)/final/salu.png

eco-views: $(EC)/views/salu.lef

$(EC)/stamp/eco: $(T)/final/salu.odb $(ECO_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(UNIT_VIEWS) $(SDC_INPUTS) $(FLOW_COMMON) flow/salu/setup.tcl $(ECO_SCRIPTS),$(PNR_VALUES) $(ECO_SETTINGS))

$(EC)/final/salu.odb: $(EC)/stamp/eco
	@mkdir -p $(@D) $(EC)/logs; echo "== salu eco"; start=$$(date +%s); \
	FLOW_DESIGN=salu FLOW_INPUT=$(T)/final/salu.odb FLOW_OUTPUT=$@ FLOW_BUILD=$(EC) FLOW_SDC=$(SDC_salu) \
	$(ECO_SETTINGS) $(PNR) $(ECO_SCRIPT) > $(EC)/logs/eco.log 2>&1 || { tail -30 $(EC)/logs/eco.log; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" >> $(EC)/logs/times.txt

$(EC)/final/salu.def $(EC)/final/salu.v: $(EC)/final/salu.odb ;

$(EC)/final/salu.gds: $(EC)/final/salu.def $(T)/final/klayout.lyt $(U)/final/salu_unit.gds
	@echo "== salu eco gds"
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=salu -rd in_def=$< \
	    -rd in_files="$(UNIT_GDS_CELLS) $(U)/final/salu_unit.gds" -rd seal_file= -rd out_file=$(@D)/partial.gds \
	    -rd tech_file=$(T)/final/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(EC)/logs/gds.log 2>&1 || { tail -30 $(EC)/logs/gds.log; exit 1; }; \
	mv $(@D)/partial.gds $@; echo "gds $$(( $$(date +%s) - start )) s" >> $(EC)/logs/times.txt

$(EC)/final/salu.png: $(EC)/final/salu.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_LEFS=$(U)/views/salu_unit.lef \
	    LAYOUT_RESOLUTION=0.25 $(VIEWER) scripts/layout_image.tcl

# The ECO's targets against the whole run before it: each net's worst drop
# a quarter lower, and no longer in a hot spot of that run's map.
SO_ECO := $(RUNS)/salu-eco-$(OUTLINE)
ECO_HOT_SPOTS_base := VDD:128.304:211.632:270.432:254.832 VDD:128.304:109.200:270.432:152.400 \
                 VDD:128.304:57.984:270.432:101.184 VSS:95.000:160.416:128.304:254.832
# The compact outline's hot spots, from its own run before the ECO (ct-1):
# the regions above the ECO's targets (specification, section 9.2).
ECO_HOT_SPOTS_compact := VDD:68.688:96.240:235.872:222.432 VDD:0.000:185.712:68.688:222.432 \
                         VSS:0.000:132.960:68.688:222.432 VSS:68.688:319.920:235.872:356.640 \
                         VSS:68.688:6.768:235.872:43.488
# The 1.2 base's, from its own run before the ECO (st-2), section 10.4.
ECO_HOT_SPOTS_spare := VDD:68.688:96.240:235.872:222.432 VDD:0.000:183.000:68.688:222.432 \
                       VSS:0.000:132.960:68.688:222.432 VSS:68.688:319.920:235.872:356.640 \
                       VSS:68.688:6.768:235.872:43.488
# The speed grade's, from its own run before the ECO (gt-2), section 11.7:
# the same regions are the hottest there (units 3 to 5 and the spine beside
# them on VDD; the spine's west band and units 0 and 7 on VSS).
ECO_HOT_SPOTS_fast := $(ECO_HOT_SPOTS_spare)
ECO_HOT_SPOTS := $(ECO_HOT_SPOTS_$(OUTLINE))
# Nets whose hot-spot rule stands open, with the reason (README, and the
# compact ECO's record, section 5).
ECO_OPEN_base    :=
ECO_OPEN_compact := VDD VSS
ECO_OPEN_spare   := VDD VSS
ECO_OPEN_fast    := VDD VSS
ECO_OPEN := $(ECO_OPEN_$(OUTLINE))
ECO_OPEN_REASON  := the five-column bump plan leaves this net's worst place at its farthest point from its columns


.PHONY: eco-targets
eco-targets:
	$(PYTHON) scripts/eco_targets.py --before $(SO_TOP)/report.json --after $(SO_ECO)/report.json \
	    $(foreach spot,$(ECO_HOT_SPOTS),--hot-spot $(spot)) $(foreach net,$(ECO_OPEN),--open "$(net):$(ECO_OPEN_REASON)")

ECO_VIEW_SPEF := $(SO_ECO)/parasitics/SS.spef

$(EC)/stamp/views: $(EC)/final/salu.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO_VIEW_SPEF) $(U)/views/salu_unit_typical.lib $(U)/views/salu_unit_fast.lib $(UNIT_VIEWS) $(SDC_INPUTS) $(FLOW_COMMON) flow/salu/abstract.tcl $(VIEW_TIMING_TCL),$(PNR_VALUES))

$(EC)/views/salu.lef: $(EC)/stamp/views
	$(call pnr_stage,salu,abstract,$(EC)/final/salu.odb,FLOW_VIEW_CORNER=slow FLOW_VIEW_SPEF=$(ECO_VIEW_SPEF),abstract_slow)
	$(call pnr_stage,salu,abstract,$(EC)/final/salu.odb,FLOW_VIEW_CORNER=typical FLOW_VIEW_SPEF=$(ECO_VIEW_SPEF) FLOW_CELL_LIBS="$(call corner_libs,TT)",abstract_typical)
	$(call pnr_stage,salu,abstract,$(EC)/final/salu.odb,FLOW_VIEW_CORNER=fast FLOW_VIEW_SPEF=$(ECO_VIEW_SPEF) FLOW_CELL_LIBS="$(call corner_libs,FF)",abstract_fast)

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Simulation checks
# ----------------------------------------------------------------------------

include tools/sim.mk

.PHONY: scan-sim reset-sim bist-sim

# no byte-code cache beside scripts/simulation.py
export PYTHONDONTWRITEBYTECODE := 1

# The final design. On the 1.2 base it holds the unit after revision
# SUB_FLOOR, with that ECO's chain report and the patched sources; the
# speed grade's sources are its own patched copy.
SIM_DIR     := $(BUILD)/sim
CELL_MODELS := $(SIM_DIR)/cells/files.f
MACRO_MODEL := macros/fakeregfile_128x64.v
FINAL_UNIT  := $(if $(filter spare,$(OUTLINE)),$(FE),$(U))
UNIT_FINAL  := $(FINAL_UNIT)/final/salu_unit.v
UNIT_CHAINS := $(FINAL_UNIT)/scan/chains.json
TOP_FINAL   := $(T)/final/salu.v
SIM_RTL     := $(if $(filter spare,$(OUTLINE)),$(patsubst rtl/%,$(FUNC_SRC)/rtl/%,$(RTL_FILES)),$(RTL_FILES))
TOP_RTL     := $(foreach file,$(SIM_RTL),$(if $(filter salu_unit% salu_bank.v,$(notdir $(file))),,$(file)))

$(U)/4_place.v: $(U)/4_place.odb ;
$(U)/final/salu_unit.v: $(U)/final/salu_unit.odb ;
$(T)/4_place.v: $(T)/4_place.odb ;

# $(call cell_models,netlists): aliases of the L and SL cells, checked against the netlists
cell_models = $(PYTHON) scripts/cell_models.py --platform-models $(PLATFORM)/verilog/stdcell \
	$(foreach netlist,$(1),--netlist $(netlist)) --out $(SIM_DIR)/cells/aliases.v --list $(CELL_MODELS)

sim_sources = $(foreach file,$(1),--source $(file))

# Both levels' chains flushed, the unit's placed and final netlists and the
# final top with the final unit inside.
scan-sim: $(U)/4_place.v $(UNIT_FINAL) $(TOP_FINAL)
	$(call cell_models,$^)
	$(PYTHON) scripts/scan_sim.py --level unit --netlist $(U)/4_place.v --unit-chains $(U)/scan/chains.json \
	    --cells $(CELL_MODELS) --macro $(MACRO_MODEL) --work $(SIM_DIR)/scan_unit_place
	$(PYTHON) scripts/scan_sim.py --level unit --netlist $(UNIT_FINAL) --unit-chains $(UNIT_CHAINS) \
	    --cells $(CELL_MODELS) --macro $(MACRO_MODEL) --work $(SIM_DIR)/scan_unit_final
	$(PYTHON) scripts/scan_sim.py --level top --netlist $(UNIT_FINAL) --netlist $(TOP_FINAL) \
	    --unit-chains $(UNIT_CHAINS) --top-chains $(T)/scan/chains.json \
	    --cells $(CELL_MODELS) --macro $(MACRO_MODEL) --work $(SIM_DIR)/scan_top_final

# Four states from X: RTL and final netlist of the unit, then of the top.
reset-sim: $(UNIT_FINAL) $(TOP_FINAL)
	$(call cell_models,$^)
	$(PYTHON) scripts/reset_sim.py --level unit $(call sim_sources,$(SIM_RTL)) --cells $(CELL_MODELS) \
	    --macro $(MACRO_MODEL) --work $(SIM_DIR)/reset_unit_rtl
	$(PYTHON) scripts/reset_sim.py --level unit --netlist --source $(UNIT_FINAL) --cells $(CELL_MODELS) \
	    --macro $(MACRO_MODEL) --work $(SIM_DIR)/reset_unit_final
	$(PYTHON) scripts/reset_sim.py --level top $(call sim_sources,$(SIM_RTL)) --cells $(CELL_MODELS) \
	    --macro $(MACRO_MODEL) --work $(SIM_DIR)/reset_top_rtl
	$(PYTHON) scripts/reset_sim.py --level top --netlist --source $(UNIT_FINAL) --source $(TOP_FINAL) \
	    --cells $(CELL_MODELS) --macro $(MACRO_MODEL) --work $(SIM_DIR)/reset_top_final

# BIST of every unit over the ring, with the final unit netlist in the top's
# RTL and then in the final top.
bist-sim: $(UNIT_FINAL) $(TOP_FINAL)
	$(call cell_models,$^)
	$(PYTHON) scripts/bist_sim.py $(call sim_sources,$(TOP_RTL) $(UNIT_FINAL)) --cells $(CELL_MODELS) \
	    --macro $(MACRO_MODEL) --work $(SIM_DIR)/bist_final
	$(PYTHON) scripts/bist_sim.py --top-netlist $(call sim_sources,$(UNIT_FINAL) $(TOP_FINAL)) \
	    --cells $(CELL_MODELS) --macro $(MACRO_MODEL) --work $(SIM_DIR)/bist_top_final

# ----------------------------------------------------------------------------
# Target checks
# ----------------------------------------------------------------------------

.PHONY: flat-timing flat-timing-eco flat-timing-early targets targets-eco

STA     ?= sta
CHECKS  := $(BUILD)/checks
SO_UNIT := $(RUNS)/salu_unit-$(OUTLINE)
SO_TOP  := $(RUNS)/salu-$(OUTLINE)

FLAT_TIMING_WITH = $(PYTHON) scripts/flat_timing.py --sta $(STA) --threads $(THREADS) --jobs 3 --macro-lib $(MACRO_LIB) \
	$(if $(GRADE),--constraints constraints/fast) \
	--slow-libs $(CELL_LIBS) --fast-libs $(FAST_LIBS) \
	--unit-netlist $(1)/layout/final.v --unit-parasitics $(1)/parasitics
FLAT_TIMING = $(call FLAT_TIMING_WITH,$(SO_UNIT))

# Both levels' netlists and parasitics as the sign-off runs extracted them.
# The checks read built results only and never start a build.
flat-timing:
	@mkdir -p $(CHECKS)
	$(FLAT_TIMING) --top-netlist $(SO_TOP)/layout/final.v --top-parasitics $(SO_TOP)/parasitics \
	    --work $(CHECKS)/flat_timing --json $(CHECKS)/flat_timing.json --report $(CHECKS)/flat_timing.txt

# The same on the top after its IR ECO, from the ECO's own sign-off run.
flat-timing-eco:
	@mkdir -p $(CHECKS)
	$(FLAT_TIMING) --top-netlist $(SO_ECO)/layout/final.v --top-parasitics $(SO_ECO)/parasitics \
	    --work $(CHECKS)/flat_timing_eco --json $(CHECKS)/flat_timing_eco.json --report $(CHECKS)/flat_timing_eco.txt

# The placed top has no parasitics, so this run is preliminary and never passes.
flat-timing-early:
	@mkdir -p $(CHECKS)
	$(FLAT_TIMING) --top-netlist $(T)/4_place.v --no-top-parasitics \
	    --work $(CHECKS)/flat_timing_early --json $(CHECKS)/flat_timing_early.json \
	    --report $(CHECKS)/flat_timing_early.txt

targets:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/targets.py --unit-def $(U)/final/salu_unit.def --top-def $(T)/final/salu.def \
	    --unit-lef $(U)/views/salu_unit.lef --unit-signoff $(SO_UNIT)/report.json \
	    --top-signoff $(SO_TOP)/report.json --flat-timing $(CHECKS)/flat_timing.json --json $(CHECKS)/targets.json

targets-eco:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/targets.py --unit-def $(U)/final/salu_unit.def --top-def $(EC)/final/salu.def \
	    --unit-lef $(U)/views/salu_unit.lef --unit-signoff $(SO_UNIT)/report.json \
	    --top-signoff $(SO_ECO)/report.json --flat-timing $(CHECKS)/flat_timing_eco.json \
	    --json $(CHECKS)/targets_eco.json

.PHONY: flat-timing-func targets-func

# The final design of the 1.2 base: the top after its IR ECO with the unit
# after revision SUB_FLOOR, from those two runs (salu-func, salu_unit-func).
flat-timing-func:
	@mkdir -p $(CHECKS)
	$(call FLAT_TIMING_WITH,$(SO_FUNC_UNIT)) --top-netlist $(SO_FUNC_TOP)/layout/final.v \
	    --top-parasitics $(SO_FUNC_TOP)/parasitics \
	    --work $(CHECKS)/flat_timing_func --json $(CHECKS)/flat_timing_func.json --report $(CHECKS)/flat_timing_func.txt

targets-func:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/targets.py --unit-def $(FE)/final/salu_unit.def --top-def $(EC)/final/salu.def \
	    --unit-lef $(FE)/views/salu_unit.lef --unit-signoff $(SO_FUNC_UNIT)/report.json \
	    --top-signoff $(SO_FUNC_TOP)/report.json --flat-timing $(CHECKS)/flat_timing_func.json \
	    --json $(CHECKS)/targets_func.json

# ----------------------------------------------------------------------------
# The speed grade's first measurement: release 1.2 at the grade's period
# ----------------------------------------------------------------------------

.PHONY: grade-measure

# Release 1.2's final unit (after revision SUB_FLOOR) alone and its final top
# (after the IR ECO) flat with eight such units, timed with their own
# constraints at GRADE_PERIOD ps, func and bist, setup at SS and hold at FF:
# every endpoint below GRADE_MARGIN ns sorted into the budget document's
# classes. The extractions come from sign-off runs of their own:
# signoff run signoff/salu_unit_func_eco.toml --only parasitics --out MEASURE/unit_func
# signoff run signoff/salu_ir_eco.toml -D variant=spare --only parasitics --out MEASURE/top_eco
GRADE_PERIOD  ?= 833
GRADE_MARGIN  ?= 0.030
MEASURE       ?= build/measure
PATH_CLASSES   = $(PYTHON) scripts/path_classes.py --sta $(STA) --threads $(THREADS) --jobs 2 \
	--macro-lib build/spare/macros/fakeregfile_128x64.lib --slow-libs $(CELL_LIBS) --fast-libs $(FAST_LIBS) \
	--period $(GRADE_PERIOD) --margin $(GRADE_MARGIN)

grade-measure:
	$(PATH_CLASSES) --top salu_unit --netlists build/spare/salu_unit_func/final/salu_unit.v \
	    --top-parasitics $(MEASURE)/unit_func/parasitics \
	    --work $(MEASURE)/unit --json $(MEASURE)/unit_classes.json --report $(MEASURE)/unit_classes.txt
	$(PATH_CLASSES) --top salu --netlists build/spare/salu_unit_func/final/salu_unit.v build/spare/salu_eco/final/salu.v \
	    --top-parasitics $(MEASURE)/top_eco/parasitics --unit-parasitics $(MEASURE)/unit_func/parasitics \
	    --through 'g_unit*/hz_match*' --work $(MEASURE)/flat --json $(MEASURE)/flat_classes.json --report $(MEASURE)/flat_classes.txt
	$(PYTHON) scripts/flat_timing.py --sta $(STA) --threads $(THREADS) --jobs 2 \
	    --macro-lib build/spare/macros/fakeregfile_128x64.lib --slow-libs $(CELL_LIBS) --fast-libs $(FAST_LIBS) \
	    --unit-netlist build/spare/salu_unit_func/final/salu_unit.v --unit-parasitics $(MEASURE)/unit_func/parasitics \
	    --top-netlist build/spare/salu_eco/final/salu.v --top-parasitics $(MEASURE)/top_eco/parasitics \
	    --constraints $(MEASURE)/flat/constraints --work $(MEASURE)/flat_timing \
	    --json $(MEASURE)/flat_timing.json --report $(MEASURE)/flat_timing.txt || test $$? -eq 1

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------

.PHONY: check-faults

FAULTS ?= $(BUILD)/faults

# Every project check once on a bad input made from the built results. It
# reads the build and writes only into $(FAULTS).
check-faults:
	OUTLINE=$(OUTLINE) bash scripts/check_faults.sh $(BUILD) $(FAULTS)

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------

.PHONY: mutant-proofs

# Equivalence proofs of the mutants that no test can catch, each with a
# control change that must fail. About 15 minutes on one thread.
mutant-proofs:
	bash tests/mutants/run.sh $(BUILD)/mutant_proofs

# ----------------------------------------------------------------------------
# Cells by function
# ----------------------------------------------------------------------------

.PHONY: cell-breakdown

BREAKDOWN := $(BUILD)/cell_breakdown

# $(call cells_by_module,netlist,name,title)
cells_by_module = $(PYTHON) scripts/cells_by_module.py $(1) --macro-lef $(U)/views/salu_unit.lef \
	--title "$(3)" --out $(BREAKDOWN)/$(2).rst --cells $(BREAKDOWN)/$(2).tsv --json $(BREAKDOWN)/$(2).json

# Synthesized and final netlists of both levels, each checked against
# scripts/count_cells.py. Reads built results only and never starts a build.
cell-breakdown:
	$(call cells_by_module,$(U)/synth/salu_unit.v,unit_synth,salu_unit after synthesis)
	$(call cells_by_module,$(UNIT_FINAL),unit_final,salu_unit final netlist)
	$(call cells_by_module,$(T)/synth/salu.v,top_synth,salu after synthesis)
	$(call cells_by_module,$(TOP_FINAL),top_final,salu final netlist)
	cat $(foreach name,unit_synth unit_final top_synth top_final,$(BREAKDOWN)/$(name).rst) \
	    > $(BREAKDOWN)/tables.rst

# ----------------------------------------------------------------------------
# Hand-off and whole sign-off
# ----------------------------------------------------------------------------

.PHONY: handoff signoff

HANDOFF        := $(BUILD)/handoff
HANDOFF_CHECKS := $(CHECKS)/handoff
HANDOFF_MODES  := func shift bist
TCLSH          ?= tclsh

# The top after its IR ECO: final layout, views, the sign-off run of that
# layout and the checks made on it.
# On the 1.2 base, the final design is the top after its IR ECO with the
# unit after revision SUB_FLOOR: the top's GDS merged with that unit's, the
# views and runs of both.
HANDOFF_TOP_FINAL   ?= $(EC)/final
ifneq ($(OUTLINE),spare)
HANDOFF_TOP_GDS      ?= $(HANDOFF_TOP_FINAL)/salu.gds
HANDOFF_TOP_VIEWS    ?= $(EC)/views
HANDOFF_TOP_SIGNOFF  ?= $(SO_ECO)
HANDOFF_UNIT_FINAL   ?= $(U)/final
HANDOFF_UNIT_VIEWS   ?= $(U)/views
HANDOFF_UNIT_SIGNOFF ?= $(SO_UNIT)
HANDOFF_TARGETS      ?= $(CHECKS)/targets_eco.json
HANDOFF_FLAT_TIMING  ?= $(CHECKS)/flat_timing_eco.json
else
HANDOFF_TOP_GDS      ?= $(FT)/final/salu.gds
HANDOFF_TOP_VIEWS    ?= $(FT)/views
HANDOFF_TOP_SIGNOFF  ?= $(SO_FUNC_TOP)
HANDOFF_UNIT_FINAL   ?= $(FE)/final
HANDOFF_UNIT_VIEWS   ?= $(FE)/views
HANDOFF_UNIT_SIGNOFF ?= $(SO_FUNC_UNIT)
HANDOFF_TARGETS      ?= $(CHECKS)/targets_func.json
HANDOFF_FLAT_TIMING  ?= $(CHECKS)/flat_timing_func.json
endif

HANDOFF_INPUTS  = $(HANDOFF_TOP_GDS) $(addprefix $(HANDOFF_TOP_FINAL)/,salu.v salu.def) \
	$(addprefix $(HANDOFF_TOP_VIEWS)/,salu.lef salu_slow.lib salu_typical.lib salu_fast.lib) \
	$(addprefix $(HANDOFF_TOP_SIGNOFF)/,layout/final.def parasitics/SS.spef) \
	$(addprefix $(HANDOFF_UNIT_FINAL)/,salu_unit.gds salu_unit.v salu_unit.def) \
	$(addprefix $(HANDOFF_UNIT_VIEWS)/,salu_unit.lef salu_unit_slow.lib salu_unit_typical.lib salu_unit_fast.lib) \
	$(addprefix $(HANDOFF_UNIT_SIGNOFF)/,layout/final.def parasitics/SS.spef) \
	$(MACRO_LIB) $(HANDOFF_TARGETS) $(HANDOFF_FLAT_TIMING)

CHECK_HANDOFF = $(PYTHON) scripts/check_handoff.py --sta $(STA) --threads $(THREADS)

# The views that chip integration takes, for both levels: layout, abstract,
# netlist, timing views of the three corners, the one extraction, stand-alone
# constraints of each mode and the pin order, with the targets table and the
# flat timing of the last 'make signoff'. The kit has a single RC model, so
# each level's parasitics are handed over once, from its sign-off run, which
# must be of the same layout. Only built results are read, never a build
# started, and the checks run on the copies.
handoff:
	@missing=$$(for file in $(HANDOFF_INPUTS); do test -f $$file || echo $$file; done); \
	if [ -n "$$missing" ]; then echo "handoff: missing built results:" $$missing; exit 1; fi
	cmp $(HANDOFF_TOP_FINAL)/salu.def $(HANDOFF_TOP_SIGNOFF)/layout/final.def
	cmp $(HANDOFF_UNIT_FINAL)/salu_unit.def $(HANDOFF_UNIT_SIGNOFF)/layout/final.def
	rm -rf $(HANDOFF) $(HANDOFF_CHECKS)
	mkdir -p $(HANDOFF)/salu $(HANDOFF)/salu_unit $(HANDOFF_CHECKS)
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_FINAL)/salu.v \
	    $(addprefix $(HANDOFF_TOP_VIEWS)/,salu.lef salu_slow.lib salu_typical.lib salu_fast.lib) \
	    flow/salu/pin_order.txt $(HANDOFF)/salu/
	cp $(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef $(HANDOFF)/salu/salu.spef
	cp $(addprefix $(HANDOFF_UNIT_FINAL)/,salu_unit.gds salu_unit.v) \
	    $(addprefix $(HANDOFF_UNIT_VIEWS)/,salu_unit.lef salu_unit_slow.lib salu_unit_typical.lib salu_unit_fast.lib) \
	    $(HANDOFF)/salu_unit/
	cp $(HANDOFF_UNIT_SIGNOFF)/parasitics/SS.spef $(HANDOFF)/salu_unit/salu_unit.spef
	for mode in $(HANDOFF_MODES); do \
	    $(TCLSH) scripts/handoff_sdc.tcl $(dir $(TOP_SDC))salu_$$mode.sdc $(HANDOFF)/salu/salu_$$mode.sdc && \
	    $(TCLSH) scripts/handoff_sdc.tcl $(dir $(UNIT_SDC))salu_unit_$$mode.sdc $(HANDOFF)/salu_unit/salu_unit_$$mode.sdc \
	    || exit 1; \
	done
	cp $(HANDOFF_TARGETS) $(HANDOFF)/targets.json
	cp $(HANDOFF_FLAT_TIMING) $(HANDOFF)/flat_timing.json
	$(CHECK_HANDOFF) constraints --libs $(CELL_LIBS) --views $(MACRO_LIB) $(HANDOFF)/salu_unit/salu_unit_slow.lib \
	    --netlist $(HANDOFF)/salu/salu.v --sdc $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/salu/salu_$(mode).sdc) \
	    --work $(HANDOFF_CHECKS)/constraints_salu
	$(CHECK_HANDOFF) constraints --libs $(CELL_LIBS) --shell-of $(HANDOFF)/salu/salu_slow.lib \
	    --sdc $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/salu/salu_$(mode).sdc) --work $(HANDOFF_CHECKS)/constraints_view
	$(CHECK_HANDOFF) constraints --top salu_unit --libs $(CELL_LIBS) --views $(MACRO_LIB) \
	    --netlist $(HANDOFF)/salu_unit/salu_unit.v \
	    --sdc $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/salu_unit/salu_unit_$(mode).sdc) \
	    --work $(HANDOFF_CHECKS)/constraints_unit
	$(CHECK_HANDOFF) pins --lef $(HANDOFF)/salu/salu.lef --gds $(HANDOFF)/salu/salu.gds \
	    --layer-map $(PLATFORM)/KLayout/asap7.lyt
	$(CHECK_HANDOFF) pins --top salu_unit --lef $(HANDOFF)/salu_unit/salu_unit.lef \
	    --gds $(HANDOFF)/salu_unit/salu_unit.gds --layer-map $(PLATFORM)/KLayout/asap7.lyt
	$(CHECK_HANDOFF) timing --slow-libs $(CELL_LIBS) --fast-libs $(FAST_LIBS) --macro-lib $(MACRO_LIB) \
	    --slow-view $(HANDOFF)/salu/salu_slow.lib --fast-view $(HANDOFF)/salu/salu_fast.lib \
	    --netlist $(HANDOFF)/salu/salu.v --top-spef $(HANDOFF)/salu/salu.spef \
	    --unit-netlist $(HANDOFF)/salu_unit/salu_unit.v --unit-spef $(HANDOFF)/salu_unit/salu_unit.spef \
	    --sdc $(HANDOFF)/salu/salu_func.sdc --work $(HANDOFF_CHECKS)/timing --json $(HANDOFF_CHECKS)/timing.json
	@echo "hand-off views in $(HANDOFF)"

# The unit's timing views against its netlist and parasitics alone, in the
# functional mode with the test controls free as the views are written,
# from the hand-off set that make handoff wrote. Neither target is a step of
# make handoff: the unit's views keep the layout tool's default timing of
# two gate inputs on one net, which puts some input hold arcs over the
# tolerance on the pessimistic side (see the release record), and the
# second target writes them again with each input timed on its own, into a
# folder of its own that no stage reads, and compares those.
# $(call unit_view_check,slow view,fast view,name)
unit_view_check = $(CHECK_HANDOFF) timing --top salu_unit --block-count 0 \
	--slow-libs $(CELL_LIBS) --fast-libs $(FAST_LIBS) --macro-lib $(MACRO_LIB) --slow-view $(1) --fast-view $(2) \
	--netlist $(HANDOFF)/salu_unit/salu_unit.v --top-spef $(HANDOFF)/salu_unit/salu_unit.spef \
	--sdc $(HANDOFF)/salu_unit/salu_unit_func.sdc --free scan_en test_mode \
	--work $(HANDOFF_CHECKS)/$(3) --json $(HANDOFF_CHECKS)/$(3).json

OWN_VIEWS := $(CHECKS)/unit_views_own_inputs

.PHONY: handoff-unit-timing handoff-unit-timing-own-inputs
handoff-unit-timing:
	$(call unit_view_check,$(HANDOFF)/salu_unit/salu_unit_slow.lib,$(HANDOFF)/salu_unit/salu_unit_fast.lib,unit_timing)

handoff-unit-timing-own-inputs: $(OWN_VIEWS)/salu_unit.lef
	$(call unit_view_check,$(OWN_VIEWS)/salu_unit_slow.lib,$(OWN_VIEWS)/salu_unit_fast.lib,unit_timing_own_inputs)

$(OWN_VIEWS)/salu_unit.lef: FORCE
	rm -rf $(@D); mkdir -p $(@D)/reports
	$(call pnr_stage,salu_unit,abstract_own_inputs,$(HANDOFF_UNIT_FINAL)/salu_unit.odb,FLOW_VIEW_CORNER=slow FLOW_VIEW_SPEF=$(HANDOFF)/salu_unit/salu_unit.spef,abstract_slow)
	$(call pnr_stage,salu_unit,abstract_own_inputs,$(HANDOFF_UNIT_FINAL)/salu_unit.odb,FLOW_VIEW_CORNER=fast FLOW_VIEW_SPEF=$(HANDOFF)/salu_unit/salu_unit.spef FLOW_CELL_LIBS="$(FAST_LIBS)",abstract_fast)

# Every level from this checkout to GDS, each level's whole sign-off run and
# the project's own checks. Every step runs, and the summary names each
# failure; the failures are the next work.
signoff:
	OUTLINE=$(OUTLINE) bash scripts/signoff.sh

# ----------------------------------------------------------------------------
# Static drop map
# ----------------------------------------------------------------------------

.PHONY: ir-map

IR_RUN ?= $(RUNS)/salu-$(OUTLINE)
IR_PNG ?= doc/images/salu_ir_pre_eco.png
IR_SCALE_MV ?= 10
# IR_CLIP=1 draws drops above the scale in its top colour (the compact
# outline's map before its ECO reaches 11.25 mV).
IR_CLIP ?=

# The map is committed beside its generator, so it is written into doc/.
# After the ECO: make ir-map IR_RUN=build/signoff/salu-eco IR_PNG=doc/images/salu_ir_post_eco.png
ir-map:
	$(PYTHON) scripts/ir_map.py $(IR_RUN) --unit-lef $(U)/views/salu_unit.lef \
	    --sources $(BUMPS) --png $(IR_PNG) --scale-mv $(IR_SCALE_MV) $(if $(IR_CLIP),--clip)

# ----------------------------------------------------------------------------
# Releases 1.0, 1.1 and 1.2 as delivered
# ----------------------------------------------------------------------------

.PHONY: release-1.0-layouts release-1.1-layouts release-1.2-layouts \
        compare-release-1.0 compare-release-1.1 compare-release-1.2

# The three releases were built from the RTL before the core reset mend,
# which changes every layer of both levels. Each is built again from the
# last commit that holds that RTL, in a work tree of its own, by that
# commit's target of the same name, which compares the final layouts with
# the release's digests (DEFs byte for byte, GDS with the writer's dates
# zeroed). The work tree needs the repository's history.
RELEASED_COMMIT := 7446fe4
RELEASED_TREE   := build/releases/$(RELEASED_COMMIT)

$(RELEASED_TREE)/Makefile:
	rm -rf $(RELEASED_TREE)
	git worktree prune
	git worktree add --detach $(RELEASED_TREE) $(RELEASED_COMMIT)

# The work tree's make sees none of the settings that this Makefile
# exports: a setting that the older Makefile leaves unset, such as the unit's
# fixed width, would otherwise reach its flow from here.
EXPORTED := $(filter-out FLOW_HOME,$(sort $(foreach name,$(.VARIABLES),$(if $(filter FLOW_% SIM PYTHONDONTWRITEBYTECODE,$(name)),$(name)))))

release-1.0-layouts release-1.1-layouts release-1.2-layouts: $(RELEASED_TREE)/Makefile
	env $(foreach name,$(EXPORTED),-u $(name)) -u OUTLINE -u MAKEFLAGS -u MFLAGS \
	    $(MAKE) --no-print-directory -C $(RELEASED_TREE) $@

# The comparisons alone, on what the work tree has built
compare-release-1.0:
	$(PYTHON) scripts/compare_layouts.py --build $(RELEASED_TREE)/build/base --digests runs/release_1.0_layouts.sha256

compare-release-1.1:
	$(PYTHON) scripts/compare_layouts.py --build $(RELEASED_TREE)/build/compact --digests runs/release_1.1_layouts.sha256

compare-release-1.2:
	$(PYTHON) scripts/compare_layouts.py --build $(RELEASED_TREE)/build/spare --revision --digests runs/release_1.2_layouts.sha256

# ----------------------------------------------------------------------------
# Bank arrangements of the compact unit
# ----------------------------------------------------------------------------

.PHONY: bank-arrangement-pictures

# Pictures of the compact unit's two bank arrangements after global route,
# committed with this target as their generator. Both builds must exist:
# make OUTLINE=compact [UNIT_BANKS=rotated] build/compact[-rotated]/salu_unit/6_1_global_route.odb
bank-arrangement-pictures:
	@mkdir -p doc/images
	for banks in row rotated; do \
	    folder=build/compact$$( [ $$banks = row ] || echo -$$banks )/salu_unit; \
	    QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$$folder/6_1_global_route.def \
	        LAYOUT_PNG=doc/images/salu_unit_compact_$$banks.png LAYOUT_RESOLUTION=0.08 \
	        $(VIEWER) scripts/layout_image.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# Patched copies of the bench and of revision SUB_FLOOR's sources
# ----------------------------------------------------------------------------

.PHONY: bench-sources func-sources

# $(call patched_copy,FOLDER,FOLDERS,PATCHES): FOLDERS (rtl, tb) copied to
# FOLDER with PATCHES applied in turn
define patched_copy
	rm -rf $(1).new
	mkdir -p $(1).new
	cp -r $(2) $(1).new/
	for patch in $(3); do \
	    patch -p0 -d $(1).new --batch --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	rm -rf $(1)
	mv $(1).new $(1)
endef

# tb/ is locked. The core reset tests and the ring reset sweep with its ring
# access check are patches of the bench, applied to a copy that the base
# configurations (design.json, designs/salu_unit.json) read, and after
# revision SUB_FLOOR's patches to the copies below.
BENCH_SRC     := build/bench/src
BENCH_PATCHES := eco/core_reset_bench.patch eco/ring_reset_bench.patch

bench-sources:
	$(call patched_copy,$(BENCH_SRC),tb,$(BENCH_PATCHES))

# rtl/ stays without revision SUB_FLOOR. The revision's RTL change and its
# bench additions are patches in eco/, applied here to a copy that the
# functional ECO's configurations and checks read.
FUNC_PATCHES := eco/sub_floor_rtl.patch eco/sub_floor_bench.patch $(BENCH_PATCHES)

func-sources:
	$(call patched_copy,$(FUNC_SRC),rtl tb,$(FUNC_PATCHES))

# ----------------------------------------------------------------------------
# The speed grade's sources (OUTLINE=fast)
# ----------------------------------------------------------------------------

# The grade has base layers of its own, so revision SUB_FLOOR is synthesized
# in: rtl/ and tb/ with the revision's patches (and the grade's own, if any)
# applied to a copy in the grade's build folder. rtl/ and tb/ stay unchanged.
# The grade's bench patch holds the core_reset test's reset for the same time
# at 833 ps as at 943 ps: held for 320 cycles, it ended at 833 ps before the
# test's second ring frame was answered (run gu-1).
GRADE_PATCHES := $(FUNC_PATCHES) eco/fast_bench.patch

ifneq ($(GRADE),)
$(GRADE_SRC)/inputs: FORCE
	$(call stamp,$(wildcard rtl/* tb/*) $(GRADE_PATCHES),$(GRADE_PATCHES))

$(GRADE_SRC)/stamp: $(GRADE_SRC)/inputs
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/new
	mkdir -p $(GRADE_SRC)/new
	cp -r rtl tb $(GRADE_SRC)/new/
	for patch in $(GRADE_PATCHES); do \
	    patch -p0 -d $(GRADE_SRC)/new --batch --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	mv $(GRADE_SRC)/new/rtl $(GRADE_SRC)/new/tb $(GRADE_SRC)/ && rmdir $(GRADE_SRC)/new
	touch $@

$(RTL_FILES): $(GRADE_SRC)/stamp ;
endif

# ----------------------------------------------------------------------------
# Revision SUB_FLOOR (release 1.2): synthesis of the patched sources
# ----------------------------------------------------------------------------

# The functional ECO's equivalence check compares its netlist with the
# patched RTL's synthesis, made as the base's with the same script and
# settings.
FUNC_BUILD := build/func
FU_SYNTH   := $(FUNC_BUILD)/salu_unit

.PHONY: func-synth
func-synth: $(FU_SYNTH)/synth/salu_unit.v

$(FU_SYNTH)/stamp/synth: $(MACRO_LIB) FORCE
	$(call stamp,$(RTL_FILES) eco/sub_floor_rtl.patch $(SDC_INPUTS) $(MACRO_LIB) $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(THREADS) $(CELL_LIBS) $(DONT_USE))

# The patched copy is made by the recipe, so its file list is taken from
# rtl/, not from the copy, which a clean build does not have when make reads
# this file.
$(FU_SYNTH)/synth/salu_unit.v: $(FU_SYNTH)/stamp/synth
	$(MAKE) --no-print-directory func-sources
	@mkdir -p $(FU_SYNTH)/synth $(FU_SYNTH)/logs
	@echo "== salu_unit synth (patched)"
	SYNTH_TOP=salu_unit SYNTH_OUT_DIR=$(FU_SYNTH)/synth SYNTH_RTL="$(sort $(patsubst rtl/%,$(FUNC_SRC)/rtl/%,$(RTL_FILES)))" SYNTH_BLACKBOX= \
	SYNTH_SDC=$(UNIT_SDC) SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIB)" SYNTH_DONT_USE="$(DONT_USE)" \
	$(SYNTH) > $(FU_SYNTH)/logs/synth.log 2>&1 || { tail -30 $(FU_SYNTH)/logs/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Revision SUB_FLOOR (release 1.2): the unit's metal-only ECO
# ----------------------------------------------------------------------------

# On the 1.2 base's routed unit only (OUTLINE=spare). The script reads the
# base's sign-off extraction for the arrivals by which it chooses nets, and
# the base's chain report, which it rewrites with the new flop.
FUNC_ECO_SCRIPTS := eco/sub_floor_eco.tcl eco/sub_floor_trace.tcl
FUNC_ECO_SPEF    := $(SO_UNIT)/parasitics/SS.spef

.PHONY: func-eco func-eco-views
func-eco: $(FE)/final/salu_unit.def $(FE)/final/salu_unit.gds $(FE)/final/salu_unit.png

$(FE)/stamp/eco: $(U)/final/salu_unit.odb $(FUNC_ECO_SPEF) $(U)/scan/chains.json FORCE
	@test "$(OUTLINE)" = spare || { echo "the functional ECO needs the 1.2 base: OUTLINE=spare"; exit 1; }
	$(call stamp,$(filter-out FORCE,$^) $(SDC_INPUTS) $(FLOW_COMMON) flow/salu_unit/setup.tcl $(FUNC_ECO_SCRIPTS),$(PNR_VALUES))

$(FE)/final/salu_unit.odb: $(FE)/stamp/eco
	@mkdir -p $(@D) $(FE)/logs; echo "== salu_unit functional eco"; start=$$(date +%s); \
	FLOW_DESIGN=salu_unit FLOW_INPUT=$(U)/final/salu_unit.odb FLOW_OUTPUT=$@ FLOW_BUILD=$(FE) FLOW_SDC=$(SDC_salu_unit) \
	FLOW_SPEF=$(FUNC_ECO_SPEF) FLOW_CHAINS=$(U)/scan/chains.json \
	$(PNR) eco/sub_floor_eco.tcl > $(FE)/logs/eco.log 2>&1 || { tail -30 $(FE)/logs/eco.log; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" >> $(FE)/logs/times.txt

$(FE)/final/salu_unit.def $(FE)/final/salu_unit.v $(FE)/scan/chains.json: $(FE)/final/salu_unit.odb ;

$(FE)/final/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(UNIT_GDS_LEFS) --reference-dir $(@D)

$(FE)/final/salu_unit.gds: $(FE)/final/salu_unit.def $(FE)/final/klayout.lyt
	@echo "== salu_unit functional eco gds"
	@GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=salu_unit -rd in_def=$< \
	    -rd in_files="$(UNIT_GDS_CELLS)" -rd seal_file= -rd out_file=$(@D)/partial.gds \
	    -rd tech_file=$(FE)/final/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FE)/logs/gds.log 2>&1 || { tail -30 $(FE)/logs/gds.log; exit 1; }
	mv $(@D)/partial.gds $@

$(FE)/final/salu_unit.png: $(FE)/final/salu_unit.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_RESOLUTION=0.1 $(VIEWER) scripts/layout_image.tcl

# ----------------------------------------------------------------------------
# Stage 1 of the lanes through the compare
# ----------------------------------------------------------------------------

.PHONY: stage1-slack

# Each lane's slack from the read-data register through its compare to
# simple_q, at the slow corner with the unit's sign-off extraction, on the
# routed unit of the outline (release 1.1's: OUTLINE=compact).
stage1-slack:
	@mkdir -p $(CHECKS)
	FLOW_DESIGN=salu_unit FLOW_INPUT=$(U)/final/salu_unit.odb FLOW_OUTPUT=$(CHECKS)/stage1_slack.txt \
	FLOW_BUILD=$(CHECKS)/stage1 FLOW_SDC=$(SDC_salu_unit) FLOW_SPEF=$(SO_UNIT)/parasitics/SS.spef \
	$(PNR) eco/stage1_slack.tcl > $(CHECKS)/stage1_slack.log 2>&1 || { tail -30 $(CHECKS)/stage1_slack.log; exit 1; }
	@sed -n '1,6p' $(CHECKS)/stage1_slack.txt

# ----------------------------------------------------------------------------
# Revision SUB_FLOOR (release 1.2): views of the revised unit, and the top
# ----------------------------------------------------------------------------

# The unit's views read the extraction of its own functional-ECO run
# (salu_unit-func), one corner a session, as the base's do.
SO_FUNC_UNIT   := $(RUNS)/salu_unit-func
SO_FUNC_TOP    := $(RUNS)/salu-func
FUNC_VIEW_SPEF := $(SO_FUNC_UNIT)/parasitics/SS.spef

func-eco-views: $(FE)/views/salu_unit.lef $(FE)/views/salu_unit.gds

$(FE)/stamp/views: $(FE)/final/salu_unit.odb $(FUNC_VIEW_SPEF) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SDC_INPUTS) $(FLOW_COMMON) flow/salu_unit/setup.tcl flow/salu_unit/abstract.tcl,$(PNR_VALUES))

$(FE)/views/salu_unit.lef: $(FE)/stamp/views
	$(call pnr_stage,salu_unit,abstract,$(FE)/final/salu_unit.odb,FLOW_VIEW_CORNER=slow FLOW_VIEW_SPEF=$(FUNC_VIEW_SPEF),abstract_slow)
	$(call pnr_stage,salu_unit,abstract,$(FE)/final/salu_unit.odb,FLOW_VIEW_CORNER=typical FLOW_VIEW_SPEF=$(FUNC_VIEW_SPEF) FLOW_CELL_LIBS="$(call corner_libs,TT)",abstract_typical)
	$(call pnr_stage,salu_unit,abstract,$(FE)/final/salu_unit.odb,FLOW_VIEW_CORNER=fast FLOW_VIEW_SPEF=$(FUNC_VIEW_SPEF) FLOW_CELL_LIBS="$(call corner_libs,FF)",abstract_fast)

$(FE)/views/salu_unit.gds: $(FE)/final/salu_unit.gds
	@mkdir -p $(@D)
	cp $< $@

# The top keeps the 1.2 base's layout after its IR ECO. Its GDS is merged
# again with the revised unit's, and its views are written with the revised
# unit's views from the extraction of its own run (salu-func).
.PHONY: func-top func-top-views
func-top: $(FT)/final/salu.gds

$(FT)/final/salu.gds: $(EC)/final/salu.def $(T)/final/klayout.lyt $(FE)/final/salu_unit.gds
	@mkdir -p $(@D) $(FT)/logs
	@echo "== salu gds with the revised unit"
	@GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=salu -rd in_def=$< \
	    -rd in_files="$(UNIT_GDS_CELLS) $(FE)/final/salu_unit.gds" -rd seal_file= -rd out_file=$(@D)/partial.gds \
	    -rd tech_file=$(T)/final/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FT)/logs/gds.log 2>&1 || { tail -30 $(FT)/logs/gds.log; exit 1; }
	mv $(@D)/partial.gds $@

FUNC_TOP_VIEW_SPEF := $(SO_FUNC_TOP)/parasitics/SS.spef

func-top-views: $(FT)/views/salu.lef

$(FT)/stamp/views: $(EC)/final/salu.odb $(FE)/views/salu_unit.lef FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FUNC_TOP_VIEW_SPEF) $(FE)/views/salu_unit_slow.lib $(FE)/views/salu_unit_typical.lib $(FE)/views/salu_unit_fast.lib $(SDC_INPUTS) $(FLOW_COMMON) flow/salu/abstract.tcl $(VIEW_TIMING_TCL),$(PNR_VALUES))

$(FT)/views/salu.lef: $(FT)/stamp/views
	$(call pnr_stage,salu,abstract,$(EC)/final/salu.odb,FLOW_UNIT_BUILD=$(CURDIR)/$(FE) FLOW_VIEW_CORNER=slow FLOW_VIEW_SPEF=$(FUNC_TOP_VIEW_SPEF),abstract_slow)
	$(call pnr_stage,salu,abstract,$(EC)/final/salu.odb,FLOW_UNIT_BUILD=$(CURDIR)/$(FE) FLOW_VIEW_CORNER=typical FLOW_VIEW_SPEF=$(FUNC_TOP_VIEW_SPEF) FLOW_CELL_LIBS="$(call corner_libs,TT)",abstract_typical)
	$(call pnr_stage,salu,abstract,$(EC)/final/salu.odb,FLOW_UNIT_BUILD=$(CURDIR)/$(FE) FLOW_VIEW_CORNER=fast FLOW_VIEW_SPEF=$(FUNC_TOP_VIEW_SPEF) FLOW_CELL_LIBS="$(call corner_libs,FF)",abstract_fast)

# ----------------------------------------------------------------------------
# Revision SUB_FLOOR (release 1.2): directed runs at gate level
# ----------------------------------------------------------------------------

.PHONY: gate-runs

# The revision's directed run and the saturate and rewrite runs, with the
# final unit netlist in the top's patched RTL, then with the final top.
# The speed grade runs them at its own period with its own patched copy.
GATE_PERIOD  := $(if $(GRADE), +period_ns=0.833)
GATE_TESTS   := --test "sub_floor +seed=9$(GATE_PERIOD)" --test "saturate$(GATE_PERIOD)" --test "rewrite +seed=8$(GATE_PERIOD)"
GATE_BENCH   := $(if $(GRADE),--testbench $(GRADE_SRC)/tb/salu_ref_model.sv --testbench $(GRADE_SRC)/tb/salu_tb.sv)
FUNC_TOP_RTL := $(patsubst rtl/%,$(FUNC_SRC)/rtl/%,$(filter-out rtl/salu_unit%.v rtl/salu_bank.v,$(RTL_FILES)))
GATE_TOP_RTL := $(if $(GRADE),$(filter-out %/salu_unit.v %/salu_unit_pipe.v %/salu_unit_fold.v %/salu_unit_lane.v %/salu_unit_banks.v %/salu_unit_bist.v %/salu_unit_registers.v %/salu_bank.v,$(RTL_FILES)),$(FUNC_TOP_RTL))
GATE_UNIT    ?= $(UNIT_FINAL)
GATE_TOP     ?= $(TOP_FINAL)

gate-runs: $(if $(GRADE),$(GRADE_SRC)/stamp,func-sources)
	$(call cell_models,$(GATE_UNIT) $(GATE_TOP))
	$(PYTHON) scripts/gate_runs.py $(GATE_TESTS) $(GATE_BENCH) $(call sim_sources,$(GATE_TOP_RTL) $(GATE_UNIT)) \
	    --cells $(CELL_MODELS) --macro $(MACRO_MODEL) --work $(SIM_DIR)/gate_runs_final
	$(PYTHON) scripts/gate_runs.py $(GATE_TESTS) $(GATE_BENCH) --top-netlist $(call sim_sources,$(GATE_UNIT) $(GATE_TOP)) \
	    --cells $(CELL_MODELS) --macro $(MACRO_MODEL) --work $(SIM_DIR)/gate_runs_top_final

# ----------------------------------------------------------------------------
# Revision SUB_FLOOR (release 1.2): stage 1 and scan links before and after
# ----------------------------------------------------------------------------

.PHONY: sub-floor-timing

# Setup of each lane's stage 1 at SS in function, and hold of the scan
# links around the new flop at FF in shift mode, on the 1.2 base and on the
# ECO, each with its own sign-off extraction.
SUB_FLOOR_TIMING := $(CHECKS)/sub_floor_timing.txt

# $(call sub_floor_timing,label,database,run,check,sdc,spef corner,libraries)
sub_floor_timing = FLOW_DESIGN=salu_unit FLOW_INPUT=$(2) FLOW_OUTPUT=$(SUB_FLOOR_TIMING) FLOW_BUILD=$(CHECKS)/sub_floor \
	FLOW_SDC=$(5) FLOW_SPEF=$(3)/parasitics/$(6).spef FLOW_CHECK=$(4) FLOW_LABEL=$(1) FLOW_CHAINS=$(FE)/scan/chains.json \
	FLOW_CELL_LIBS="$(7)" $(PNR) eco/sub_floor_timing.tcl >> $(CHECKS)/sub_floor_timing.log 2>&1 \
	|| { tail -30 $(CHECKS)/sub_floor_timing.log; exit 1; }

sub-floor-timing:
	@mkdir -p $(CHECKS)/sub_floor
	@rm -f $(SUB_FLOOR_TIMING) $(CHECKS)/sub_floor_timing.log
	$(call sub_floor_timing,base,$(U)/final/salu_unit.odb,$(SO_UNIT),setup,constraints/salu_unit_func.sdc,SS,$(CELL_LIBS))
	$(call sub_floor_timing,revision,$(FE)/final/salu_unit.odb,$(SO_FUNC_UNIT),setup,constraints/salu_unit_func.sdc,SS,$(CELL_LIBS))
	$(call sub_floor_timing,base,$(U)/final/salu_unit.odb,$(SO_UNIT),hold,constraints/salu_unit_shift.sdc,FF,$(FAST_LIBS))
	$(call sub_floor_timing,revision,$(FE)/final/salu_unit.odb,$(SO_FUNC_UNIT),hold,constraints/salu_unit_shift.sdc,FF,$(FAST_LIBS))
	@cat $(SUB_FLOOR_TIMING)

# ----------------------------------------------------------------------------
# Pictures of the spare cells
# ----------------------------------------------------------------------------

.PHONY: spare-pictures

# The 1.2 base unit with its spares, and the revised unit with the spares
# that the ECO took, committed with this target as their generator.
spare-pictures:
	@mkdir -p doc/images
	$(PYTHON) scripts/spare_map.py $(U)/final/salu_unit.def doc/images/salu_unit_spares.png --scale 6
	$(PYTHON) scripts/spare_map.py $(FE)/final/salu_unit.def doc/images/salu_unit_spares_used.png --scale 6 \
	    --used $$(grep -o '^spare_g[0-9]*_[a-z0-9_]*' $(FE)/reports/eco_patch.txt)

# ----------------------------------------------------------------------------
# Revision SUB_FLOOR (release 1.2): the top kept whole
# ----------------------------------------------------------------------------

.PHONY: func-top-unchanged

# The sign-off command's frozen check refuses a start equal to the final
# layout, so this stands in for it: the layout and netlist that salu-func
# judged must be byte-equal to those that the base's run after its IR ECO
# (salu-eco-spare) judged.
func-top-unchanged:
	@for file in layout/final.def layout/final.v; do \
	    test -f $(SO_ECO)/$$file -a -f $(SO_FUNC_TOP)/$$file || { echo "func-top-unchanged: $$file missing"; exit 1; }; \
	    if cmp -s $(SO_ECO)/$$file $(SO_FUNC_TOP)/$$file; then echo "same     $$file"; \
	    else echo "DIFFERS  $$file"; exit 1; fi; \
	done
	@echo "the top judged by salu-func is the 1.2 base's after its IR ECO"
