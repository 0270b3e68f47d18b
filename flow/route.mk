# fast corner liberty, unzipped into the build tree by the same rules as the slow one
FAST_LIB_GROUPS := $(subst _SS_,_FF_,$(LIB_GROUPS))
export LIBERTY_FAST_LVT := $(foreach g,$(FAST_LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,LVT,$(g)).lib)
export LIBERTY_FAST_SLVT := $(foreach g,$(FAST_LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,SLVT,$(g)).lib)
FAST_KIT_LIBERTY := $(wildcard $(foreach g,$(FAST_LIB_GROUPS),$(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(g)).lib*)))

# typical corner liberty, read only by the ECO stage for hold at TT
TYPICAL_LIB_GROUPS := $(subst _SS_,_TT_,$(LIB_GROUPS))
export LIBERTY_TYPICAL_LVT := $(foreach g,$(TYPICAL_LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,LVT,$(g)).lib)
export LIBERTY_TYPICAL_SLVT := $(foreach g,$(TYPICAL_LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,SLVT,$(g)).lib)
TYPICAL_KIT_LIBERTY := $(wildcard $(foreach g,$(TYPICAL_LIB_GROUPS),$(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(g)).lib*)))

# clock tree
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_WIRE_LAYER := M5
export CTS_ROUTING_LAYER_MIN := M4
export CTS_DELAY_BUFFER := BUFx2_ASAP7_75t_L
export CTS_DELAY_STEP := 11
export CTS_LEAF_BUFFER := BUFx12_ASAP7_75t_L
export CTS_LEAF_PAD_MAX := 10
# half of sign-off's window for port registers at SS (5% of 889 ps), the other half being left to late leaves
export CTS_SLOW_EARLY := 22
export CTS_GATE_CELL := ICGx2_ASAP7_75t_L
export CTS_GATE_SINKS := 20
export CTS_GATE_CLUSTER_SIZE := 10
export CTS_GATE_CLUSTER_DIAMETER := 50
export MACRO_TREE_SPAN := 60
export MACRO_CLOCK_LEAD := 80
# hold at FF fell by 24 to 25 ps at the worst endpoint from global route to the routed block (runs I and K: +11.7 to
# -13.0 and +9.7 to -13.9 ps), so the tree and global route repair to 15 ps and leave the rest to the ECO stage
export HOLD_SLACK_MARGIN := 15
export PORT_BUFFER_CELL := BUFx4f_ASAP7_75t_L

# global and detailed routing
export GRT_LAYER_ADJUSTMENT := 0.25
export GRT_MAX_WIRE_LENGTH := 100
export CTS_NDR_LENGTH := 30
# setup at SS fell by 33.6 ps from global route after repair to the extracted routed block in run L2 (42.3 ps in
# run K), on the bank write path, so the repair at global route works to 30 ps over zero and the ECO stage takes
# the rest
export GRT_SETUP_MARGIN := 30
# the router stops at no marker; run F's count stood still from iteration 5 to 30 (about 280), so 24 bounds a route that
# does not converge
export DETAIL_ROUTE_ITERATIONS := 24

# fill and stream; the fakeram macros ship no layout, so their cells stay empty in the GDS
# the placer fills beside each threshold flavour with that flavour's fillers (DPL-0050 with LVT fillers alone)
export FILL_CELLS := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY := fake.*

ROUTE_LIBS := $(FLOW_LIBS) $(LIBERTY_FAST_LVT) $(LIBERTY_FAST_SLVT)
ROUTE_COMMON := $(FLOW_SDC) $(KIT_LIBERTY) $(FAST_KIT_LIBERTY) $(LIBERTY_MACROS) $(PLATFORM_DIR)/setRC.tcl

.PHONY: cts global_route detail_route eco finish gds

cts: $(FLOW_BUILD)/7_cts.odb
global_route: $(FLOW_BUILD)/8_global_route.odb
detail_route: $(FLOW_BUILD)/9_detail_route.odb
eco: $(FLOW_BUILD)/10_eco.odb
finish: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

# clock tree and timing repair
CTS_SETTINGS := CTS_ROOT_BUFFER CTS_BUFFERS CTS_WIRE_LAYER CTS_ROUTING_LAYER_MIN CTS_DELAY_BUFFER CTS_DELAY_STEP CTS_LEAF_BUFFER \
  CTS_LEAF_PAD_MAX CTS_SLOW_EARLY CTS_GATE_CELL CTS_GATE_SINKS CTS_GATE_CLUSTER_SIZE CTS_GATE_CLUSTER_DIAMETER PORT_BUFFER_CELL \
  MACRO_TREE_SPAN MACRO_CLOCK_LEAD HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN RESIZER_DONT_USE ROUTING_LAYER_MIN ROUTING_LAYER_MAX
$(HASH_DIR)/7_cts.sha: $(FLOW_BUILD)/6_detail_place.odb $(ROUTE_LIBS) FORCE
	$(call stage_hash,$< $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/port_buffers.tcl $(ROUTE_COMMON),$(call STAGE_SETTINGS,$(CTS_SETTINGS)))
$(FLOW_BUILD)/7_cts.odb: $(HASH_DIR)/7_cts.sha
	$(call openroad_stage,$(FLOW_DIR)/cts.tcl,7_cts)

# global routing, repair on its parasitics
GLOBAL_ROUTE_SETTINGS := GRT_LAYER_ADJUSTMENT GRT_MAX_WIRE_LENGTH CTS_NDR_LENGTH GRT_SETUP_MARGIN HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN RESIZER_DONT_USE \
  ROUTING_LAYER_MIN ROUTING_LAYER_MAX CTS_ROUTING_LAYER_MIN CTS_WIRE_LAYER
$(HASH_DIR)/8_global_route.sha: $(FLOW_BUILD)/7_cts.odb FORCE
	$(call stage_hash,$< $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/port_buffers.tcl $(ROUTE_COMMON),$(call STAGE_SETTINGS,$(GLOBAL_ROUTE_SETTINGS)))
$(FLOW_BUILD)/8_global_route.odb: $(HASH_DIR)/8_global_route.sha
	$(call openroad_stage,$(FLOW_DIR)/global_route.tcl,8_global_route)
	@grep -A 14 'Final congestion report' $(LOG_DIR)/8_global_route.log | tail -n 15 >> $(REPORT_DIR)/8_global_route.txt

# detailed routing
DETAIL_ROUTE_SETTINGS := DETAIL_ROUTE_ITERATIONS ROUTING_LAYER_MIN ROUTING_LAYER_MAX CTS_ROUTING_LAYER_MIN
$(HASH_DIR)/9_detail_route.sha: $(FLOW_BUILD)/8_global_route.odb FORCE
	$(call stage_hash,$< $(FLOW_DIR)/detail_route.tcl $(ROUTE_COMMON),$(call STAGE_SETTINGS,$(DETAIL_ROUTE_SETTINGS)))
$(FLOW_BUILD)/9_detail_route.odb: $(HASH_DIR)/9_detail_route.sha
	$(call openroad_stage,$(FLOW_DIR)/detail_route.tcl,9_detail_route)

# timing ECO on extracted parasitics, in rounds until both corners meet setup and hold or the rounds run out;
# the margins cover the difference between the flow's extraction and sign-off's. A round costs a detailed route of
# the whole block (run H: more than 20 minutes on 12 threads). Run N's one round left setup at -14.2 ps on 3
# endpoints of the bank write path on its own extraction, equal to sign-off's figure; a second round repairs on
# those parasitics, and runs only while setup or hold still fails
export ECO_ROUNDS := 2
export ECO_SETUP_MARGIN := 5
# the ECO's own extraction and sign-off agreed on hold at FF in run I (+8.3 ps both), so its margin only rounds up
export ECO_HOLD_MARGIN := 3
ECO_SETTINGS := PORT_BUFFER_CELL ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN DETAIL_ROUTE_ITERATIONS RESIZER_DONT_USE ROUTING_LAYER_MIN \
  CTS_DELAY_BUFFER CTS_DELAY_STEP CTS_LEAF_PAD_MAX \
  ROUTING_LAYER_MAX CTS_ROUTING_LAYER_MIN
$(HASH_DIR)/10_eco.sha: $(FLOW_BUILD)/9_detail_route.odb $(LIBERTY_TYPICAL_LVT) $(LIBERTY_TYPICAL_SLVT) FORCE
	$(call stage_hash,$< $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/port_buffers.tcl $(ROUTE_COMMON) $(TYPICAL_KIT_LIBERTY) $(PLATFORM_DIR)/rcx_patterns.rules,$(call STAGE_SETTINGS,$(ECO_SETTINGS)))
$(FLOW_BUILD)/10_eco.odb: $(HASH_DIR)/10_eco.sha
	$(call openroad_stage,$(FLOW_DIR)/eco.tcl,10_eco)

# fill, final database and DEF, figures on extracted parasitics and the picture; the gui runs offscreen
FINISH_SETTINGS := FILL_CELLS
$(HASH_DIR)/final.sha: $(FLOW_BUILD)/10_eco.odb FORCE
	$(call stage_hash,$< $(FLOW_DIR)/finish.tcl $(ROUTE_COMMON) $(PLATFORM_DIR)/rcx_patterns.rules,$(call STAGE_SETTINGS,$(FINISH_SETTINGS)))
$(FLOW_BUILD)/final.odb: $(HASH_DIR)/final.sha
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@start=$$(date +%s); \
	QT_QPA_PLATFORM=offscreen openroad -threads $(NUM_THREADS) -no_init -no_splash -gui -exit $(FLOW_DIR)/finish.tcl \
	  > $(LOG_DIR)/final.log 2>&1; \
	status=$$?; echo "final $$(( $$(date +%s) - start )) s" > $(LOG_DIR)/final.time; \
	tail -n 5 $(LOG_DIR)/final.log; cat $(LOG_DIR)/final.time; test $$status -eq 0 -a -s $(FLOW_BUILD)/final.png

# stream: the platform's layer map from its KLayout technology, whose LEF paths count from the DEF's folder; KLayout
# takes the format from the file's extension, so the stream is written as final.new.gds and then moved
$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(FLOW_BUILD)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/klayout.lyt $(GDS_FILES)
	@start=$$(date +%s); \
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FLOW_BUILD)/final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(FLOW_BUILD)/final.new.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/final_gds.log 2>&1; \
	status=$$?; echo "final_gds $$(( $$(date +%s) - start )) s" > $(LOG_DIR)/final_gds.time; \
	grep -E 'ERROR|WARNING' $(LOG_DIR)/final_gds.log | sort | uniq -c | head; cat $(LOG_DIR)/final_gds.time; \
	test $$status -eq 0 && mv $(FLOW_BUILD)/final.new.gds $@
