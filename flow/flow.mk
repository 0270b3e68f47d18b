DESIGN        ?= ldpc_core
FLOW_BUILD    ?= build/$(DESIGN)
RTL_FILES     ?= $(sort $(wildcard rtl/*.sv))
NUM_THREADS   ?= 4
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LOG_DIR       := $(FLOW_BUILD)/logs
REPORT_DIR    := $(FLOW_BUILD)/reports
HASH_DIR      := $(FLOW_BUILD)/hash

export DESIGN FLOW_BUILD NUM_THREADS PLATFORM_DIR REPORT_DIR
export FLOW_DIR := flow
export RTL_FILES

# kit views
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACROS := fakeram7_256x256 fakeram7_256x34 fakeregfile_64x64
TURNED_MACROS := fakeram7_256x256 fakeregfile_64x64
VIEW_DIR := $(FLOW_BUILD)/views
export MACRO_LEFS := $(foreach m,$(MACROS),$(if $(filter $(m),$(TURNED_MACROS)),$(VIEW_DIR),$(PLATFORM_DIR)/lef)/$(m).lef)
export LIBERTY_MACROS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# slow corner liberty, unzipped into the build tree
LIB_DIR := $(FLOW_BUILD)/lib
LIB_GROUPS := AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120 SEQ_%_SS_nldm_220123
export LIBERTY_LVT := $(foreach g,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,LVT,$(g)).lib)
export LIBERTY_SLVT := $(foreach g,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,SLVT,$(g)).lib)
KIT_LIBERTY := $(wildcard $(foreach g,$(LIB_GROUPS),$(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(g)).lib*)))

# synthesis
export CLOCK_PERIOD_PS := 889
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*

# floorplan: CORE_SIZE (width height, um) fixes the outline, else it follows the synthesized area; the outline
# is the one that 48% gave at RTL freeze (7,091 um2 of cells, 46,374 um2 of macros)
export CORE_UTILIZATION := 0.48
export CORE_ASPECT := 1.5
export CORE_SIZE ?= 408.780 272.430
export CORE_MARGIN := 2.16
export PIN_LAYER_HORIZONTAL := M4
export PIN_LAYER_VERTICAL := M5
export M7_RESERVED_FIRST := 16
export M7_RESERVED_LAST := 23
export M7_RESERVED_PERIOD := 24

# macros
export MACRO_HALO := 2.0
export ARRAY_ROW_GAP := 6.0
export BANK_CHANNEL := 30.0

# power grid: M5 straps on M7 tracks 2 (VDD) and 8 (VSS) of every 24, so that their via stacks to M8 land on
# unreserved tracks
export TAP_DISTANCE := 25
export PDN_VDD_TRACK := 2
export PDN_VSS_TRACK := 8
# band along a turned macro's pin row, outside and inside its edge (um), kept free of supply vias and M5 straps:
# in run F, via stacks to an M8 strap that crossed the posterior banks' pin rows left 274 router markers
export PIN_ROW_CLEARANCE_OUTSIDE := 0.8
export PIN_ROW_CLEARANCE_INSIDE := 0.3
# M2 beyond the end cuts of the rails' V1 arrays; the deck needs more than 5 nm to count an end cap
export PDN_V1_END_CAP := 0.010

# placement and timing repair
export RESIZER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*
export PLACE_DENSITY := 0.50
export ROUTING_LAYER_MIN := M2
export ROUTING_LAYER_MAX := M7
export SETUP_SLACK_MARGIN := 0
export SCAN_CHAINS := 17

FLOW_LIBS := $(LIBERTY_LVT) $(LIBERTY_SLVT)
FLOW_SDC := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
FLOW_COMMON := $(FLOW_DIR)/libraries.tcl $(FLOW_SDC) $(KIT_LIBERTY) $(LIBERTY_MACROS) $(PLATFORM_DIR)/setRC.tcl
KIT_VIEWS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# views of the turned macros, with pins that the router can reach: pin lengths along the edge in nm
VIEW_PIN_LENGTHS_fakeram7_256x256 := 96
VIEW_PIN_LENGTHS_fakeregfile_64x64 := 48
$(VIEW_DIR)/%.lef: $(PLATFORM_DIR)/lef/%.lef $(FLOW_DIR)/views/macro_lef.py
	@mkdir -p $(VIEW_DIR)
	python3 $(FLOW_DIR)/views/macro_lef.py $< $@ $(VIEW_PIN_LENGTHS_$*)
STAGE_SETTINGS = $(foreach v,$(1),$(v)=$($(v)))

# one hash file per stage: its mtime moves only when the inputs' content does
define stage_hash
	@mkdir -p $(HASH_DIR)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# openroad stage: script, log name
define openroad_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@start=$$(date +%s); \
	openroad -threads $(NUM_THREADS) -no_init -no_splash -exit $(1) > $(LOG_DIR)/$(2).log 2>&1; \
	status=$$?; echo "$(2) $$(( $$(date +%s) - start )) s" > $(LOG_DIR)/$(2).time; \
	tail -n 5 $(LOG_DIR)/$(2).log; cat $(LOG_DIR)/$(2).time; exit $$status
endef

.PHONY: synth synth_units floorplan macros pdn global_place place place_image check_floorplan check_constraints \
  check_macro_inputs \
  early ci-flow flow_clean FORCE

synth: $(FLOW_BUILD)/1_synth.v synth_units
floorplan: $(FLOW_BUILD)/2_floorplan.odb
macros: $(FLOW_BUILD)/3_macros.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
global_place: $(FLOW_BUILD)/5_global_place.odb
place: $(FLOW_BUILD)/6_detail_place.odb

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(LIB_DIR)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(LIB_DIR)
	cp $< $@

# synthesis
SYNTH_SETTINGS := DESIGN CLOCK_PERIOD_PS DONT_USE_CELLS
$(HASH_DIR)/1_synth.sha: $(FLOW_LIBS) FORCE
	$(call stage_hash,$(RTL_FILES) $(FLOW_DIR)/synth.tcl $(KIT_LIBERTY) $(LIBERTY_MACROS),$(call STAGE_SETTINGS,$(SYNTH_SETTINGS)))

$(FLOW_BUILD)/1_synth.v: $(HASH_DIR)/1_synth.sha
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@start=$$(date +%s); \
	TMPDIR=/tmp SYNTH_UNITS= SYNTH_NETLIST=$@ SYNTH_REPORT=$(REPORT_DIR)/synth_stat.txt \
	  yosys -q -l $(LOG_DIR)/1_synth.log -c $(FLOW_DIR)/synth.tcl > /dev/null; \
	status=$$?; echo "1_synth $$(( $$(date +%s) - start )) s" > $(LOG_DIR)/1_synth.time; \
	cat $(LOG_DIR)/1_synth.time; exit $$status

synth_units: $(REPORT_DIR)/synth_units.txt
$(REPORT_DIR)/synth_units.txt: $(HASH_DIR)/1_synth.sha
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@start=$$(date +%s); \
	TMPDIR=/tmp SYNTH_UNITS=$@ yosys -q -l $(LOG_DIR)/1_synth_units.log -c $(FLOW_DIR)/synth.tcl > /dev/null; \
	status=$$?; echo "1_synth_units $$(( $$(date +%s) - start )) s" > $(LOG_DIR)/1_synth_units.time; \
	cat $(LOG_DIR)/1_synth_units.time; exit $$status

# floorplan, macros, power grid, placement
FLOORPLAN_SETTINGS := CORE_UTILIZATION CORE_ASPECT CORE_SIZE CORE_MARGIN M7_RESERVED_FIRST M7_RESERVED_LAST \
  M7_RESERVED_PERIOD
$(HASH_DIR)/2_floorplan.sha: $(FLOW_BUILD)/1_synth.v $(FLOW_LIBS) $(MACRO_LEFS) FORCE
	$(call stage_hash,$< $(FLOW_DIR)/floorplan.tcl $(FLOW_COMMON) $(KIT_VIEWS),$(call STAGE_SETTINGS,$(FLOORPLAN_SETTINGS)))
$(FLOW_BUILD)/2_floorplan.odb: $(HASH_DIR)/2_floorplan.sha
	$(call openroad_stage,$(FLOW_DIR)/floorplan.tcl,2_floorplan)

MACRO_SETTINGS := MACRO_HALO ARRAY_ROW_GAP BANK_CHANNEL PDN_VDD_TRACK M7_RESERVED_PERIOD PIN_LAYER_HORIZONTAL \
  PIN_LAYER_VERTICAL
$(HASH_DIR)/3_macros.sha: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call stage_hash,$< $(FLOW_DIR)/macros.tcl $(FLOW_COMMON),$(call STAGE_SETTINGS,$(MACRO_SETTINGS)))
$(FLOW_BUILD)/3_macros.odb: $(HASH_DIR)/3_macros.sha
	$(call openroad_stage,$(FLOW_DIR)/macros.tcl,3_macros)

PDN_SETTINGS := PDN_V1_END_CAP TAP_DISTANCE PDN_VDD_TRACK PDN_VSS_TRACK M7_RESERVED_PERIOD PIN_ROW_CLEARANCE_OUTSIDE \
  PIN_ROW_CLEARANCE_INSIDE
$(HASH_DIR)/4_pdn.sha: $(FLOW_BUILD)/3_macros.odb FORCE
	$(call stage_hash,$< $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/pdn_pin_rows.tcl $(FLOW_COMMON),$(call STAGE_SETTINGS,$(PDN_SETTINGS)))
$(FLOW_BUILD)/4_pdn.odb: $(HASH_DIR)/4_pdn.sha
	$(call openroad_stage,$(FLOW_DIR)/pdn.tcl,4_pdn)

GLOBAL_PLACE_SETTINGS := PLACE_DENSITY SCAN_CHAINS RESIZER_DONT_USE ROUTING_LAYER_MIN ROUTING_LAYER_MAX
$(HASH_DIR)/5_global_place.sha: $(FLOW_BUILD)/4_pdn.odb FORCE
	$(call stage_hash,$< $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/scan.tcl $(FLOW_COMMON),$(call STAGE_SETTINGS,$(GLOBAL_PLACE_SETTINGS)))
$(FLOW_BUILD)/5_global_place.odb: $(HASH_DIR)/5_global_place.sha
	$(call openroad_stage,$(FLOW_DIR)/global_place.tcl,5_global_place)

DETAIL_PLACE_SETTINGS := SETUP_SLACK_MARGIN RESIZER_DONT_USE
$(HASH_DIR)/6_detail_place.sha: $(FLOW_BUILD)/5_global_place.odb FORCE
	$(call stage_hash,$< $(FLOW_DIR)/detail_place.tcl $(FLOW_COMMON),$(call STAGE_SETTINGS,$(DETAIL_PLACE_SETTINGS)))
$(FLOW_BUILD)/6_detail_place.odb: $(HASH_DIR)/6_detail_place.sha
	$(call openroad_stage,$(FLOW_DIR)/detail_place.tcl,6_detail_place)

# picture of the placed design
place_image: $(FLOW_BUILD)/6_detail_place.png
$(FLOW_BUILD)/6_detail_place.png: $(FLOW_BUILD)/6_detail_place.odb $(FLOW_DIR)/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit $(FLOW_DIR)/image.tcl > $(LOG_DIR)/place_image.log 2>&1
	test -s $@

# checks: the placed design against the floorplan, and the constraints of both modes through global placement
check_floorplan: $(FLOW_BUILD)/6_detail_place.odb
	openroad -no_init -no_splash -exit $(FLOW_DIR)/checks/check_floorplan.tcl

check_constraints: $(FLOW_BUILD)/5_global_place.odb $(FLOW_LIBS)
	CHECK_MODE=func openroad -no_init -no_splash -exit $(FLOW_DIR)/checks/check_constraints.tcl
	CHECK_MODE=shift openroad -no_init -no_splash -exit $(FLOW_DIR)/checks/check_constraints.tcl

# every macro input and clock-gate enable straight from a flip-flop, on the synthesized netlist
check_macro_inputs: $(FLOW_BUILD)/1_synth.v $(FLOW_LIBS) $(MACRO_LEFS)
	openroad -no_init -no_splash -exit $(FLOW_DIR)/checks/check_macro_inputs.tcl

# sign-off's constraint and tap checks on the placed database
early: $(FLOW_BUILD)/6_detail_place.odb
	signoff run signoff/$(DESIGN).toml -D build=$(FLOW_BUILD) --early $<

ci-flow: check_macro_inputs check_constraints check_floorplan early

flow_clean:
	rm -rf $(FLOW_BUILD)

FORCE:
