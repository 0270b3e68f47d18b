# views for chip integration, from the final database of a run
HANDOFF_DIR := $(FLOW_BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss ff
HANDOFF_LIBERTY_ss := $(LIBERTY_LVT) $(LIBERTY_SLVT) $(LIBERTY_MACROS)
HANDOFF_LIBERTY_ff := $(LIBERTY_FAST_LVT) $(LIBERTY_FAST_SLVT) $(LIBERTY_MACROS)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v _physical.v _func.sdc _shift.sdc \
  $(foreach c,$(HANDOFF_CORNERS),_$(c).lib _$(c).spef))

.PHONY: handoff

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/reports/model_ports.txt $(HANDOFF_DIR)/reports/pin_table.txt
	@cat $(HANDOFF_DIR)/logs/*.time

# step: name, command; log and run time under handoff/logs
define handoff_step
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/reports $(HANDOFF_WORK)
	@start=$$(date +%s); \
	$(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1; \
	status=$$?; echo "$(1) $$(( $$(date +%s) - start )) s" > $(HANDOFF_DIR)/logs/$(1).time; \
	tail -n 3 $(HANDOFF_DIR)/logs/$(1).log; cat $(HANDOFF_DIR)/logs/$(1).time; exit $$status
endef

# files that the views share with sign-off, linked where the file system allows
$(HANDOFF_DIR)/$(DESIGN).gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	ln -f $< $@ 2>/dev/null || cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_ss.spef $(HANDOFF_DIR)/$(DESIGN)_ff.spef: $(FLOW_BUILD)/final.spef
	@mkdir -p $(HANDOFF_DIR)
	ln -f $< $@ 2>/dev/null || cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# abstract: every occupied layer obstructed, then the reserved M7 tracks cut out and checked
$(HANDOFF_WORK)/$(DESIGN)_blanket.lef: $(FLOW_BUILD)/final.odb $(FLOW_DIR)/handoff/abstract.tcl
	$(call handoff_step,abstract,HANDOFF_LEF=$@.new openroad -threads $(NUM_THREADS) -no_init -no_splash -exit \
	  $(FLOW_DIR)/handoff/abstract.tcl)
	@mv $@.new $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_WORK)/$(DESIGN)_blanket.lef $(FLOW_BUILD)/final.def $(TECH_LEF) \
  $(FLOW_DIR)/handoff/cut_m7.py $(FLOW_DIR)/checks/check_abstract.py
	$(call handoff_step,abstract_cut,python3 $(FLOW_DIR)/handoff/cut_m7.py $< $(FLOW_BUILD)/final.def $(TECH_LEF) $@.new)
	$(call handoff_step,check_abstract,python3 $(FLOW_DIR)/checks/check_abstract.py $@.new $(FLOW_BUILD)/final.def \
	  $(TECH_LEF))
	@cp $(HANDOFF_DIR)/logs/check_abstract.log $(HANDOFF_DIR)/reports/check_abstract.txt
	@mv $@.new $@

# netlists without and with the physical-only cells, the latter with supply connections
$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_physical.v &: $(FLOW_BUILD)/final.odb $(FLOW_DIR)/handoff/netlists.tcl
	$(call handoff_step,netlists,HANDOFF_NETLIST=$(HANDOFF_WORK)/$(DESIGN).v \
	  HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_WORK)/$(DESIGN)_physical.v \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/handoff/netlists.tcl)
	@mv $(HANDOFF_WORK)/$(DESIGN).v $(HANDOFF_WORK)/$(DESIGN)_physical.v $(HANDOFF_DIR)

# The timing views read a copy of the functional constraints without set_driving_cell, because write_timing_model
# counts the clock port's driving cell into every arc. The copy also counts port delays from the clock edge at the
# port, since at_mean_arrival times the block while the constraints are read, and write_timing_model gives a timed
# session slower clock-to-output arcs. Port delays as such leave the model unchanged.
HANDOFF_SDC := $(HANDOFF_WORK)/$(DESIGN)_func_views.sdc
$(HANDOFF_SDC): constraints/$(DESIGN)_func.sdc
	@mkdir -p $(HANDOFF_WORK)
	sed -e '/^set_driving_cell/d' -e '/^source \/opt\/signoff\/sdc.tcl/d' \
	  -e 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' $< > $@.new
	! grep -n -E 'set_driving_cell|at_mean_arrival|reference_pin|signoff' $@.new
	@mv $@.new $@

# one corner a session, with only its own libraries
HANDOFF_TIMING_INPUTS := $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(HANDOFF_SDC) \
  $(FLOW_DIR)/handoff/block_timing.tcl $(FLOW_DIR)/handoff/port_slacks.tcl
BLOCK_TIMING = HANDOFF_CORNER=$* HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$*)" HANDOFF_SDC=$(HANDOFF_SDC) \
  openroad -threads $(NUM_THREADS) -no_init -no_splash -exit $(FLOW_DIR)/handoff/block_timing.tcl

.SECONDEXPANSION:
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_TIMING_INPUTS) $$(HANDOFF_LIBERTY_$$*)
	$(call handoff_step,model_$*,HANDOFF_MODEL=$@.new $(BLOCK_TIMING))
	@mv $@.new $@

$(HANDOFF_WORK)/ports_%_flat.txt: $(HANDOFF_TIMING_INPUTS) $$(HANDOFF_LIBERTY_$$*)
	$(call handoff_step,flat_ports_$*,HANDOFF_PORTS=$@.new $(BLOCK_TIMING))
	@mv $@.new $@

# the ports timed again through each model, in a wrapper with the block's ports
$(HANDOFF_WORK)/ports_%_model.txt: $(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_SDC) $(FLOW_DIR)/handoff/model_top.py \
  $(FLOW_DIR)/handoff/model_timing.tcl $(FLOW_DIR)/handoff/port_slacks.tcl
	python3 $(FLOW_DIR)/handoff/model_top.py $< $(DESIGN)_model $(HANDOFF_WORK)/$(DESIGN)_$*_model.v
	$(call handoff_step,model_ports_$*,HANDOFF_MODEL=$< HANDOFF_MODEL_TOP=$(HANDOFF_WORK)/$(DESIGN)_$*_model.v \
	  HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_PORTS=$@.new sta -no_init -no_splash -exit $(FLOW_DIR)/handoff/model_timing.tcl)
	@mv $@.new $@

$(HANDOFF_DIR)/reports/model_ports.txt: $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/ports_$(c)_flat.txt \
  $(HANDOFF_WORK)/ports_$(c)_model.txt) $(FLOW_DIR)/handoff/compare_ports.py
	$(call handoff_step,compare_ports,python3 $(FLOW_DIR)/handoff/compare_ports.py $@.new \
	  $(foreach c,$(HANDOFF_CORNERS),$(c) $(HANDOFF_WORK)/ports_$(c)_flat.txt $(HANDOFF_WORK)/ports_$(c)_model.txt))
	@mv $@.new $@

# pin centres by edge, for the integration notes
$(HANDOFF_DIR)/reports/pin_table.txt: $(FLOW_BUILD)/final.odb $(FLOW_DIR)/handoff/pin_table.tcl
	$(call handoff_step,pin_table,PIN_TABLE_DB=$< openroad -no_init -no_splash -exit $(FLOW_DIR)/handoff/pin_table.tcl)
	@grep -E '^(port|group) ' $(HANDOFF_DIR)/logs/pin_table.log > $@
