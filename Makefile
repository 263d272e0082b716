# Sanicle-PGE implementation flow
DESIGN        := pge
RTL_FILES     ?= $(sort $(wildcard rtl/*.sv))
BUILD         ?= build/$(DESIGN)
THREADS       ?= 8

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
MACROS        := fakeram_256x64 fakeram_256x128 fakeram7_128x64
VT_LIST       ?= RVT

# Synthesis
CLOCK_PERIOD_PS      ?= 1000
CLOCK_GATE_MIN_FLOPS ?= 8
DONT_USE_CELLS       := *x1p*_ASAP7* *xp*_ASAP7*
ABC_SCRIPT           ?= $(FLOW_HOME)/scripts/abc_speed.script
SYNTH_UNITS          ?= pge_apb pge_bridge pge_seq pge_fill pge_tile_buffer pge_xpose pge_mask pge_out

# Floorplan
UTILIZATION   ?= 48
ASPECT        ?= 1.5
PIN_CHANNEL   ?= 8
WEST_COLUMN   ?= 15
EAST_COLUMN   ?= 15
LIST_GAP      ?= 4.32
# Outline frozen with the RTL at a583c22 (die 212.544 x 142.560 um)
CORE_WIDTH    := 208.224
CORE_HEIGHT   := 138.240

# Power grid
BUMP_PITCH    ?= 40

# Placement, spares and scan
PLACE_DENSITY ?= 0.70
REPAIR_VT_LIST ?= LVT SLVT
SPARE_PITCH   ?= 24
SCAN_CHAINS   ?= 7

# Clock tree
CLOCK_GATE_GROUP ?= 16
CLOCK_GATE_SPAN ?= 24
CLOCK_GATE_CELL ?= ICGx4_ASAP7_75t_SL
CLOCK_BUFFERS ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
CLOCK_ROOT_BUFFER ?= BUFx12_ASAP7_75t_SL
CLOCK_TAPS    ?= 8
CLOCK_TRUNK_BUFFER ?= BUFx24_ASAP7_75t_SL
CLOCK_TAP_BUFFER ?= BUFx16f_ASAP7_75t_SL
CLOCK_TAP_STEP ?= 25

# Scan enable tree, built after the clock gates are split
SCAN_ENABLE_BUFFER ?= BUFx8_ASAP7_75t_R
SCAN_ENABLE_LEAF   ?= 32
SCAN_ENABLE_SPAN   ?= 30
CLOCK_TREE_ARGS ?=
HOLD_MARGIN   ?= 5

# Routing
ROUTE_ADJUSTMENT ?= 0.25
UPPER_ROUTE_ADJUSTMENT ?= 0.10
ROUTE_HOLD_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 10
CLOCK_SKEW_GOAL ?= 70

OUT     := $(BUILD)
LOGS    := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS  := $(BUILD)/stamps

# A Python with the klayout module, for the GDS comparisons; the environment's PYTHON_EXE is one
PYTHON_EXE ?= python3

OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
PYROAD   := openroad -python -exit -no_init -no_splash -threads $(THREADS)

export PLATFORM_DIR MACROS VT_LIST THREADS DESIGN
export OUT_DIR := $(OUT)
export REPORT_DIR := $(REPORTS)

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place cts groute route eco slew clock-eco final picture ci-flow check-constraints check-floorplan check-floorplan-case clean FORCE

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
place: $(OUT)/4_place.odb
cts: $(OUT)/5_cts.odb $(REPORTS)/5_cts_clock_slow.txt
groute: $(OUT)/6_1_groute.odb
route: $(OUT)/6_2_droute.odb
eco: $(OUT)/6_3_eco.odb
slew: $(OUT)/6_3_slew.odb
clock-eco: $(OUT)/6_3_clock.odb
final: $(OUT)/6_final.gds $(REPORTS)/6_final_clock_slow.txt
$(OUT)/6_final.odb: $(OUT)/6_final.gds

# A stage runs again when the hash of its inputs' content and settings changes. The stamp is
# rewritten only then, so dates alone never start a stage.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call hash_inputs,flow/synth.tcl $(ABC_SCRIPT) $(RTL_FILES),$(VT_LIST) $(CLOCK_PERIOD_PS) $(CLOCK_GATE_MIN_FLOPS) $(DONT_USE_CELLS) $(ABC_SCRIPT) $(SYNTH_UNITS) $(RTL_FILES))

$(STAMPS)/floorplan.sha: $(OUT)/1_synth.v FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/floorplan.tcl flow/tapcell.tcl flow/scripts/scan_swap.py flow/scripts/place_macros.py flow/scripts/place_pins.py,$(UTILIZATION) $(ASPECT) $(PIN_CHANNEL) $(WEST_COLUMN) $(EAST_COLUMN) $(LIST_GAP) $(CORE_WIDTH) $(CORE_HEIGHT))

$(STAMPS)/pdn.sha: $(OUT)/2_floorplan.odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/pdn.tcl flow/scripts/bump_sources.py,$(BUMP_PITCH))

$(STAMPS)/global_place.sha: $(OUT)/3_pdn.odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/global_place.tcl flow/scripts/place_spares.py flow/scripts/stitch_scan.py \
	  constraints/pge_func.sdc,$(PLACE_DENSITY) $(SPARE_PITCH) $(SCAN_CHAINS))

$(STAMPS)/place.sha: $(OUT)/4_3_scan.odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/place.tcl flow/repair.tcl flow/report.tcl constraints/pge_func.sdc,$(REPAIR_VT_LIST))

$(STAMPS)/legal.sha: $(OUT)/4_3_scan.odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/legalize.tcl,)

$(STAMPS)/cts.sha: $(OUT)/4_place.odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/scripts/split_clock_gates.py flow/scripts/scan_enable_tree.py flow/cts.tcl flow/repair.tcl flow/report.tcl \
	  flow/clock_report.tcl flow/clock_walk.tcl constraints/pge_func.sdc,$(REPAIR_VT_LIST) $(CLOCK_GATE_GROUP) $(CLOCK_GATE_SPAN) $(CLOCK_GATE_CELL) $(CLOCK_BUFFERS) $(CLOCK_ROOT_BUFFER) $(CLOCK_TAPS) $(CLOCK_TRUNK_BUFFER) $(CLOCK_TAP_BUFFER) $(CLOCK_TAP_STEP) $(CLOCK_TREE_ARGS) $(HOLD_MARGIN) $(SCAN_ENABLE_BUFFER) $(SCAN_ENABLE_LEAF) $(SCAN_ENABLE_SPAN))

$(STAMPS)/groute.sha: $(OUT)/5_cts.odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/global_route.tcl flow/repair.tcl flow/report.tcl constraints/pge_func.sdc,$(REPAIR_VT_LIST) $(ROUTE_ADJUSTMENT) $(UPPER_ROUTE_ADJUSTMENT) $(ROUTE_HOLD_MARGIN))

$(STAMPS)/droute.sha: $(OUT)/6_1_groute.odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/detail_route.tcl,)

$(STAMPS)/eco.sha: $(OUT)/6_2_droute.odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/extract.tcl flow/eco.tcl flow/route_changed.tcl flow/eco_markers.tcl flow/repair.tcl flow/report.tcl constraints/pge_func.sdc,$(REPAIR_VT_LIST) $(HOLD_MARGIN) $(ECO_SETUP_MARGIN))

$(STAMPS)/slew.sha: $(OUT)/6_3_eco.odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/extract.tcl flow/eco.tcl flow/route_changed.tcl flow/eco_markers.tcl flow/eco_slew.tcl flow/repair.tcl flow/report.tcl constraints/pge_func.sdc,$(REPAIR_VT_LIST) $(HOLD_MARGIN) $(ECO_SETUP_MARGIN))

$(STAMPS)/clock.sha: $(OUT)/6_3_slew.odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/extract.tcl flow/eco_clock.tcl flow/clock_walk.tcl flow/eco.tcl flow/route_changed.tcl flow/eco_markers.tcl flow/repair.tcl flow/report.tcl constraints/pge_func.sdc,$(REPAIR_VT_LIST) $(HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(CLOCK_SKEW_GOAL))

$(STAMPS)/final.sha: $(OUT)/6_3_clock.odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/final.tcl flow/report.tcl flow/clock_report.tcl flow/clock_walk.tcl flow/scripts/stream_gds.py constraints/pge_func.sdc,$(REPAIR_VT_LIST))

# A step's log goes to its file, and its end to the terminal when the step fails
define step
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 20 $(LOGS)/$(1).log; exit 1; }
endef

# Synthesis
$(OUT)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS) $(REPORTS)
	$(call step,1_synth,RTL_FILES="$(RTL_FILES)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  ABC_SCRIPT=$(ABC_SCRIPT) SYNTH_UNITS="$(SYNTH_UNITS)" yosys -c flow/synth.tcl)

# Floorplan: scan flip-flops, outline, macros, pins, keep-outs and taps
$(OUT)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(LOGS) $(REPORTS)
	$(call step,2_1_scan,$(PYROAD) flow/scripts/scan_swap.py --netlist $(OUT)/1_synth.v \
	  --output $(OUT)/2_1_scan.odb --report $(REPORTS)/scan_swap.txt)
	$(call step,2_2_outline,UTILIZATION=$(UTILIZATION) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) ASPECT=$(ASPECT) PIN_CHANNEL=$(PIN_CHANNEL) \
	  WEST_COLUMN=$(WEST_COLUMN) EAST_COLUMN=$(EAST_COLUMN) LIST_GAP=$(LIST_GAP) $(OPENROAD) flow/floorplan.tcl)
	$(call step,2_3_macros,$(PYROAD) flow/scripts/place_macros.py --input $(OUT)/2_2_outline.odb \
	  --output $(OUT)/2_3_macros.odb --channel $(PIN_CHANNEL) --west-column $(WEST_COLUMN) \
	  --east-column $(EAST_COLUMN) --list-gap $(LIST_GAP) --report $(REPORTS)/macros.txt)
	$(call step,2_4_pins,$(PYROAD) flow/scripts/place_pins.py --input $(OUT)/2_3_macros.odb \
	  --output $(OUT)/2_4_pins.odb --report $(REPORTS)/pins.txt)
	$(call step,2_5_tapcell,PIN_CHANNEL=$(PIN_CHANNEL) $(OPENROAD) flow/tapcell.tcl)

# Power grid and the bump sites that feed it
$(OUT)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(call step,3_1_pdn,$(OPENROAD) flow/pdn.tcl)
	$(call step,3_2_bumps,$(PYROAD) flow/scripts/bump_sources.py --input $(OUT)/3_pdn.odb \
	  --pitch $(BUMP_PITCH) --output $(OUT)/pge.power.toml)

# Placement: global, spare clusters, scan chains by location, then repair and legal rows
$(OUT)/4_3_scan.odb: $(STAMPS)/global_place.sha
	$(call step,4_1_global,PLACE_DENSITY=$(PLACE_DENSITY) $(OPENROAD) flow/global_place.tcl)
	$(call step,4_2_spares,$(PYROAD) flow/scripts/place_spares.py --input $(OUT)/4_1_global.odb \
	  --output $(OUT)/4_2_spares.odb --pitch $(SPARE_PITCH) --report $(REPORTS)/spares.txt)
	$(call step,4_3_scan,$(PYROAD) flow/scripts/stitch_scan.py --input $(OUT)/4_2_spares.odb \
	  --output $(OUT)/4_3_scan.odb --core-chains $(SCAN_CHAINS) --chains $(OUT)/scan_chains.json \
	  --report $(REPORTS)/scan_chains.txt)

$(OUT)/4_place.odb: $(STAMPS)/place.sha
	$(call step,4_4_repair,REPAIR_VT_LIST="$(REPAIR_VT_LIST)" $(OPENROAD) flow/place.tcl)

# CI's placed database: global placement in legal rows, without the repair of 4_place
$(OUT)/4_3_legal.odb: $(STAMPS)/legal.sha
	$(call step,4_3_legal,$(OPENROAD) flow/legalize.tcl)

# Clock tree, then setup and hold repair on the propagated clocks, and the clock figures by corner
$(OUT)/5_cts.odb: $(STAMPS)/cts.sha
	$(call step,5_0_gates,$(PYROAD) flow/scripts/split_clock_gates.py --input $(OUT)/4_place.odb \
	  --output $(OUT)/5_0_split.odb --group $(CLOCK_GATE_GROUP) --span $(CLOCK_GATE_SPAN) --report $(REPORTS)/clock_gates.txt)
	$(call step,5_0_scan_enable,$(PYROAD) flow/scripts/scan_enable_tree.py --input $(OUT)/5_0_split.odb \
	  --output $(OUT)/5_0_gates.odb --buffer $(SCAN_ENABLE_BUFFER) --leaf-sinks $(SCAN_ENABLE_LEAF) \
	  --leaf-span $(SCAN_ENABLE_SPAN) --report $(REPORTS)/scan_enable_tree.txt)
	$(call step,5_1_cts,REPAIR_VT_LIST="$(REPAIR_VT_LIST)" CLOCK_BUFFERS="$(CLOCK_BUFFERS)" CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) \
	  CLOCK_ROOT_BUFFER=$(CLOCK_ROOT_BUFFER) CLOCK_TAPS=$(CLOCK_TAPS) CLOCK_TRUNK_BUFFER=$(CLOCK_TRUNK_BUFFER) \
	  CLOCK_TAP_BUFFER=$(CLOCK_TAP_BUFFER) CLOCK_TAP_STEP=$(CLOCK_TAP_STEP) CLOCK_TREE_ARGS="$(CLOCK_TREE_ARGS)" HOLD_MARGIN=$(HOLD_MARGIN) $(OPENROAD) flow/cts.tcl)

# Global route with repair on its parasitics and antenna repair
$(OUT)/6_1_groute.odb: $(STAMPS)/groute.sha
	$(call step,6_1_groute,REPAIR_VT_LIST="$(REPAIR_VT_LIST)" ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) UPPER_ROUTE_ADJUSTMENT=$(UPPER_ROUTE_ADJUSTMENT) \
	  ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) $(OPENROAD) flow/global_route.tcl)

# Detailed route
$(OUT)/6_2_droute.odb: $(STAMPS)/droute.sha
	$(call step,6_2_droute,REPAIR_VT_LIST="$(REPAIR_VT_LIST)" $(OPENROAD) flow/detail_route.tcl)

# Router markers that a repair round leaves, cleared in up to two sessions of their own. A round that
# routes nothing writes no marker report, so each recipe below first removes the reports of its rounds.
define clear_markers
	$(call step,$(1)_markers_1,STAGE=$(1) REPAIR_VT_LIST="$(REPAIR_VT_LIST)" $(OPENROAD) flow/eco_markers.tcl)
	$(call step,$(1)_markers_2,STAGE=$(1) REPAIR_VT_LIST="$(REPAIR_VT_LIST)" $(OPENROAD) flow/eco_markers.tcl)
endef

# Repair on extracted parasitics, and the nets that it changed routed again, in two rounds: each
# round's estimate of what it changed is checked by the next round's extraction
$(OUT)/6_3_eco.odb: $(STAMPS)/eco.sha
	rm -f $(REPORTS)/6_3_eco_1_route_drc.rpt* $(REPORTS)/6_3_eco_route_drc.rpt*
	$(call step,6_3_extract_1,STAGE=6_2_droute REPAIR_VT_LIST="$(REPAIR_VT_LIST)" $(OPENROAD) flow/extract.tcl)
	$(call step,6_3_eco_1,ECO_INPUT=6_2_droute ECO_OUTPUT=6_3_eco_1 REPAIR_VT_LIST="$(REPAIR_VT_LIST)" \
	  HOLD_MARGIN=$(HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(OPENROAD) flow/eco.tcl)
	$(call clear_markers,6_3_eco_1)
	$(call step,6_3_extract_2,STAGE=6_3_eco_1 REPAIR_VT_LIST="$(REPAIR_VT_LIST)" $(OPENROAD) flow/extract.tcl)
	$(call step,6_3_eco_2,ECO_INPUT=6_3_eco_1 ECO_OUTPUT=6_3_eco REPAIR_VT_LIST="$(REPAIR_VT_LIST)" \
	  HOLD_MARGIN=$(HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(OPENROAD) flow/eco.tcl)
	$(call clear_markers,6_3_eco)

# A last round for nets that are still over the slew limit on the extracted layout
$(OUT)/6_3_slew.odb: $(STAMPS)/slew.sha
	rm -f $(REPORTS)/6_3_slew_route_drc.rpt*
	$(call step,6_3_extract_3,STAGE=6_3_eco REPAIR_VT_LIST="$(REPAIR_VT_LIST)" $(OPENROAD) flow/extract.tcl)
	$(call step,6_3_slew,ECO_INPUT=6_3_eco ECO_OUTPUT=6_3_slew REPAIR_VT_LIST="$(REPAIR_VT_LIST)" \
	  HOLD_MARGIN=$(HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(OPENROAD) flow/eco_slew.tcl)
	$(call clear_markers,6_3_slew)

# Clock balance on the extracted layout: a tap whose latest sink is more than CLOCK_SKEW_GOAL after the
# tree's earliest sink loses the buffers ahead of its root; then a repair round on the new extraction
$(OUT)/6_3_clock.odb: $(STAMPS)/clock.sha
	rm -f $(REPORTS)/6_3_clock_edit_route_drc.rpt* $(REPORTS)/6_3_clock_route_drc.rpt*
	$(call step,6_3_extract_4,STAGE=6_3_slew REPAIR_VT_LIST="$(REPAIR_VT_LIST)" $(OPENROAD) flow/extract.tcl)
	$(call step,6_3_clock_edit,ECO_INPUT=6_3_slew ECO_OUTPUT=6_3_clock_edit CLOCK_SKEW_GOAL=$(CLOCK_SKEW_GOAL) \
	  REPAIR_VT_LIST="$(REPAIR_VT_LIST)" $(OPENROAD) flow/eco_clock.tcl)
	$(call clear_markers,6_3_clock_edit)
	$(call step,6_3_extract_5,STAGE=6_3_clock_edit REPAIR_VT_LIST="$(REPAIR_VT_LIST)" $(OPENROAD) flow/extract.tcl)
	$(call step,6_3_clock,ECO_INPUT=6_3_clock_edit ECO_OUTPUT=6_3_clock REPAIR_VT_LIST="$(REPAIR_VT_LIST)" \
	  HOLD_MARGIN=$(HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(OPENROAD) flow/eco.tcl)
	$(call clear_markers,6_3_clock)

# Fill, the final database, netlist and DEF, and the GDS streamed from them
$(OUT)/6_final.gds: $(STAMPS)/final.sha
	$(call step,6_4_final,REPAIR_VT_LIST="$(REPAIR_VT_LIST)" $(OPENROAD) flow/final.tcl)
	$(call step,6_5_gds,klayout -zz -r flow/scripts/stream_gds.py -rd def_file=$(OUT)/6_final.def \
	  -rd output=$@ -rd platform=$(PLATFORM_DIR) -rd vts="$(VT_LIST) $(REPAIR_VT_LIST)" -rd macros="$(MACROS)")

# Hand-off views: GDS, abstract LEF, a Liberty timing model for each corner (one session each),
# the netlist, the extracted SPEF and both modes' SDC
VIEWS := $(OUT)/views
.PHONY: views
views: $(OUT)/6_final.gds
	@mkdir -p $(VIEWS)
	$(call step,views_lef,VIEW=lef $(OPENROAD) flow/views.tcl)
	for corner in slow typical fast; do \
	  VIEW=liberty CORNERS=$$corner REPAIR_VT_LIST="$(REPAIR_VT_LIST)" $(OPENROAD) flow/views.tcl \
	    > $(LOGS)/views_liberty_$$corner.log 2>&1 || { tail -n 20 $(LOGS)/views_liberty_$$corner.log; exit 1; }; \
	done
	cp $(OUT)/6_final.gds $(VIEWS)/pge.gds
	cp $(OUT)/6_final.v $(VIEWS)/pge.v
	cp $(OUT)/6_final.spef $(VIEWS)/pge.spef
	cp constraints/pge_func.sdc constraints/pge_shift.sdc $(VIEWS)/
	ls -l $(VIEWS)

# Insertion delay, skew and clock pin slew of a database at each corner, one corner a session
$(REPORTS)/%_clock_slow.txt: $(OUT)/%.odb flow/clock_report.tcl flow/clock_walk.tcl
	for corner in slow typical fast; do \
	  CORNERS=$$corner STAGE=$* REPAIR_VT_LIST="$(REPAIR_VT_LIST)" $(OPENROAD) flow/clock_report.tcl \
	    > $(LOGS)/$*_clock_$$corner.log 2>&1 || { tail -n 20 $(LOGS)/$*_clock_$$corner.log; exit 1; }; \
	done

# A picture of a database, placed or routed: DB=4_place or DB=6_final
DB ?= 6_final
picture:
	@mkdir -p $(LOGS) $(REPORTS)
	$(call step,picture_def,STAGE=$(DB) REPAIR_VT_LIST="$(REPAIR_VT_LIST)" $(OPENROAD) flow/write_def.tcl)
	$(call step,picture,klayout -zz -r flow/scripts/picture.py -rd def_file=$(OUT)/pictures/$(DB).def \
	  -rd output=$(REPORTS)/$(DB).png -rd platform=$(PLATFORM_DIR) -rd vts="$(VT_LIST) $(REPAIR_VT_LIST)" \
	  -rd macros="$(MACROS)")

# Checks of the placed database: constraints that match, endpoints that are constrained, the
# floorplan and scan targets. Any STA warning in a constraint session is taken as an error.
ci-flow: check-constraints check-floorplan

# The placed database that these checks read: the flow's, or CI's legalized global placement
PLACED ?= 4_place

check-constraints: $(OUT)/$(PLACED).odb
	$(call step,check_func,MODE=func PLACED_DB=$< $(OPENROAD) flow/check_constraints.tcl)
	$(call step,check_shift,MODE=shift PLACED_DB=$< $(OPENROAD) flow/check_constraints.tcl)
	@! grep -H "WARNING STA-" $(LOGS)/check_func.log $(LOGS)/check_shift.log

check-floorplan: $(OUT)/$(PLACED).odb
	$(PYROAD) tests/floorplan_check.py --floorplan $(OUT)/2_floorplan.odb --placed $< \
	  --utilization $(UTILIZATION) --channel $(PIN_CHANNEL) --chains $(OUT)/scan_chains.json \
	  --core $(CORE_WIDTH)x$(CORE_HEIGHT)

# The floorplan check must refuse a mirrored SRAM
check-floorplan-case: $(OUT)/$(PLACED).odb
	$(call step,case_flipped_sram,PLACED_DB=$< $(OPENROAD) tests/cases/flipped_sram.tcl)
	! $(PYROAD) tests/floorplan_check.py --floorplan $(OUT)/2_floorplan.odb --placed $(OUT)/cases/flipped_sram.odb \
	  --utilization $(UTILIZATION) --channel $(PIN_CHANNEL) > $(REPORTS)/case_flipped_sram.txt
	grep "not R0 or MY" $(REPORTS)/case_flipped_sram.txt
	! $(PYROAD) tests/floorplan_check.py --floorplan $(OUT)/2_floorplan.odb --placed $< \
	  --utilization $(UTILIZATION) --channel $(PIN_CHANNEL) --core 208.656x$(CORE_HEIGHT) > $(REPORTS)/case_other_core.txt
	grep "core is not the frozen" $(REPORTS)/case_other_core.txt

clean:
	rm -rf $(BUILD)

include model/model.mk
include eco/a1.mk
include eco/a1_flow.mk
include checks.mk
include tests/checks.mk
