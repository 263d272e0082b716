# A1, the metal-only respin: synthesis of the patched RTL for equivalence, the changes on spare
# cells of A0's routed database, and the hand-off views. A0 is read from A1_BASE, the patched RTL from
# A1_RTL_DIR, and A1 is written to A1_BUILD.
A1_BUILD   ?= build/pge-a1
A1_BASE    ?= $(OUT)
A1_RTL_DIR ?= build/a1/rtl
A1_LOGS    := $(A1_BUILD)/logs
A1_REPORTS := $(A1_BUILD)/reports
A1_STAMPS  := $(A1_BUILD)/stamps
A1_ENV     := OUT_DIR=$(A1_BUILD) REPORT_DIR=$(A1_REPORTS) REPAIR_VT_LIST="$(REPAIR_VT_LIST)"

# 0 leaves every net free to the router (30 minutes and 22 GB at 4 threads); 1 holds every other wire
# (5 minutes and 9 GB), but then the router breaks corner spacing beside held wires
A1_HOLD_NETS ?= 0

# A neighbour that the router moves may land past a pin where A0 did not. Each later pass routes such
# nets again with their cells on landing copies, and holds the cells of every net moved so far at their
# landings, up to this many passes in all.
A1_PASSES ?= 4

.PHONY: a1 a1-synth a1-eco a1-views
a1: a1-synth a1-eco a1-views
a1-synth: $(A1_BUILD)/1_synth.v
a1-eco: $(A1_BUILD)/6_final.gds
a1-views: $(A1_BUILD)/views/pge.gds
$(A1_BUILD)/6_final.odb: $(A1_BUILD)/6_final.gds

# The step macro writes to LOGS, which is A1's own folder for these targets only
$(A1_BUILD)/1_synth.v $(A1_BUILD)/6_final.gds $(A1_BUILD)/views/pge.gds: private LOGS := $(A1_LOGS)

# The patched RTL is listed when the recipe runs, since a1-sources may have just written it
A1_RTL_LIST = $$(ls $(A1_RTL_DIR)/*.sv | sort)

$(A1_STAMPS)/synth.sha: a1-sources FORCE
	$(call hash_inputs,flow/synth.tcl $(ABC_SCRIPT) $(A1_RTL_DIR)/*.sv,$(VT_LIST) $(CLOCK_PERIOD_PS) $(CLOCK_GATE_MIN_FLOPS) $(DONT_USE_CELLS) $(ABC_SCRIPT) $(SYNTH_UNITS))

$(A1_STAMPS)/eco.sha: $(A1_BASE)/6_final.odb FORCE
	$(call hash_inputs,$< $(A1_BASE)/scan_chains.json flow/setup.tcl flow/report.tcl flow/a1_eco.tcl flow/a1_final.tcl \
	  flow/scripts/a1_logic.py flow/scripts/a1_plan.py flow/scripts/a1_landing.py flow/scripts/a1_compare.py \
	  flow/scripts/stream_gds.py \
	  constraints/pge_func.sdc,$(REPAIR_VT_LIST) $(A1_HOLD_NETS) $(A1_PASSES))

$(A1_STAMPS)/views.sha: $(A1_BUILD)/6_final.gds FORCE
	$(call hash_inputs,$< $(A1_BUILD)/6_final.odb $(A1_BUILD)/6_final.v $(A1_BUILD)/6_final.spef flow/setup.tcl flow/views.tcl \
	  constraints/pge_func.sdc constraints/pge_shift.sdc,$(REPAIR_VT_LIST))

# Synthesis of the patched RTL with A0's settings, the reference for equivalence
$(A1_BUILD)/1_synth.v: $(A1_STAMPS)/synth.sha
	@mkdir -p $(A1_LOGS) $(A1_REPORTS)
	$(call step,1_synth,$(A1_ENV) RTL_FILES="$(A1_RTL_LIST)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  ABC_SCRIPT=$(ABC_SCRIPT) SYNTH_UNITS="$(SYNTH_UNITS)" yosys -c flow/synth.tcl)

# The changes: spare cells chosen and connected in a plan, the touched nets routed again on M2 to
# M7, the cells and M1 held against A0, then the final database, netlist, SPEF and GDS
$(A1_BUILD)/6_final.gds: $(A1_STAMPS)/eco.sha
	@mkdir -p $(A1_LOGS) $(A1_REPORTS)
	cp $(A1_BASE)/scan_chains.json $(A1_BUILD)/scan_chains.json
	rm -f $(A1_BUILD)/6_a1_route_*.odb $(A1_BUILD)/a1_landings_moved_*.txt $(A1_BUILD)/a1_changed_*.txt \
	  $(A1_BUILD)/a1_locked_*.txt $(A1_REPORTS)/a1_route_summary_*.txt
	$(call step,a1_1_plan,$(PYROAD) flow/scripts/a1_plan.py --input $(A1_BASE)/6_final.odb --platform $(PLATFORM_DIR) \
	  --plan $(A1_BUILD)/a1_plan.tsv --report $(A1_REPORTS)/a1_eco.txt)
	$(call step,a1_2_landing,$(PYROAD) flow/scripts/a1_landing.py --database $(A1_BASE)/6_final.odb --plan $(A1_BUILD)/a1_plan.tsv \
	  --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --cells $(foreach vt,$(VT_LIST) $(REPAIR_VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
	  --output $(A1_BUILD)/a1_landing.lef --liberty $(A1_BUILD)/a1_landing.lib --swaps $(A1_BUILD)/a1_landing_swaps.txt \
	  --report $(A1_REPORTS)/a1_landing.txt)
	$(call step,a1_3_route,$(A1_ENV) A1_PASS=1 A1_INPUT=$(A1_BASE)/6_final.odb A1_PLAN=$(A1_BUILD)/a1_plan.tsv A1_NETS= \
	  A1_HOLD_NETS=$(A1_HOLD_NETS) A1_LANDING=$(A1_BUILD)/a1_landing A1_OUTPUT=$(A1_BUILD)/6_a1_route_1.odb \
	  $(OPENROAD) flow/a1_eco.tcl)
	$(call step,a1_4_compare,$(PYROAD) flow/scripts/a1_compare.py --before $(A1_BASE)/6_final.odb --plan $(A1_BUILD)/a1_plan.tsv \
	  --after $(A1_BUILD)/6_a1_route_1.odb --report $(A1_REPORTS)/a1_base_layers_1.txt \
	  --landings-moved $(A1_BUILD)/a1_landings_moved_1.txt --changed $(A1_BUILD)/a1_changed_1.txt)
	last=1; \
	for pass in $$(seq 2 $(A1_PASSES)); do \
	  [ -s $(A1_BUILD)/a1_landings_moved_$$last.txt ] || break; \
	  sort -u $(A1_BUILD)/a1_changed_*.txt > $(A1_BUILD)/a1_locked_$$pass.txt; \
	  $(call step,a1_2_landing_$$pass,$(PYROAD) flow/scripts/a1_landing.py --database $(A1_BASE)/6_final.odb \
	    --plan $(A1_BUILD)/a1_plan.tsv --current $(A1_BUILD)/6_a1_route_$$last.odb \
	    --nets $(A1_BUILD)/a1_landings_moved_$$last.txt --lock $(A1_BUILD)/a1_locked_$$pass.txt --tag $$pass \
	    --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    --cells $(foreach vt,$(VT_LIST) $(REPAIR_VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
	    --output $(A1_BUILD)/a1_landing_$$pass.lef --liberty $(A1_BUILD)/a1_landing_$$pass.lib \
	    --swaps $(A1_BUILD)/a1_landing_$${pass}_swaps.txt --report $(A1_REPORTS)/a1_landing_$$pass.txt); \
	  $(call step,a1_3_route_$$pass,$(A1_ENV) A1_PASS=$$pass A1_INPUT=$(A1_BUILD)/6_a1_route_$$last.odb A1_PLAN= \
	    A1_NETS=$(A1_BUILD)/a1_landings_moved_$$last.txt A1_HOLD_NETS=$(A1_HOLD_NETS) A1_LANDING=$(A1_BUILD)/a1_landing_$$pass \
	    A1_OUTPUT=$(A1_BUILD)/6_a1_route_$$pass.odb $(OPENROAD) flow/a1_eco.tcl); \
	  $(call step,a1_4_compare_$$pass,$(PYROAD) flow/scripts/a1_compare.py --before $(A1_BASE)/6_final.odb \
	    --plan $(A1_BUILD)/a1_plan.tsv --after $(A1_BUILD)/6_a1_route_$$pass.odb --report $(A1_REPORTS)/a1_base_layers_$$pass.txt \
	    --landings-moved $(A1_BUILD)/a1_landings_moved_$$pass.txt --changed $(A1_BUILD)/a1_changed_$$pass.txt); \
	  last=$$pass; \
	done; \
	cp $(A1_BUILD)/6_a1_route_$$last.odb $(A1_BUILD)/6_a1_eco.odb; \
	cp $(A1_REPORTS)/a1_base_layers_$$last.txt $(A1_REPORTS)/a1_base_layers.txt; \
	cat $(A1_REPORTS)/a1_route_summary_*.txt > $(A1_REPORTS)/a1_route_summary.txt
	$(call step,a1_5_final,$(A1_ENV) $(OPENROAD) flow/a1_final.tcl)
	$(call step,a1_6_gds,klayout -zz -r flow/scripts/stream_gds.py -rd def_file=$(A1_BUILD)/6_final.def \
	  -rd output=$@ -rd platform=$(PLATFORM_DIR) -rd vts="$(VT_LIST) $(REPAIR_VT_LIST)" -rd macros="$(MACROS)")
	{ echo; cat $(A1_REPORTS)/a1_route_summary.txt; echo; cat $(A1_REPORTS)/a1_base_layers.txt; } >> $(A1_REPORTS)/a1_eco.txt

# Hand-off views of A1, as A0's: GDS, abstract LEF, a Liberty model for each corner (one session
# each), the netlist, the extracted SPEF and both modes' SDC
A1_VIEWS := $(A1_BUILD)/views
$(A1_BUILD)/views/pge.gds: $(A1_STAMPS)/views.sha
	@mkdir -p $(A1_VIEWS)
	$(call step,views_lef,$(A1_ENV) VIEW=lef $(OPENROAD) flow/views.tcl)
	for corner in slow typical fast; do \
	  $(A1_ENV) VIEW=liberty CORNERS=$$corner $(OPENROAD) flow/views.tcl \
	    > $(A1_LOGS)/views_liberty_$$corner.log 2>&1 || { tail -n 20 $(A1_LOGS)/views_liberty_$$corner.log; exit 1; }; \
	done
	cp $(A1_BUILD)/6_final.v $(A1_VIEWS)/pge.v
	cp $(A1_BUILD)/6_final.spef $(A1_VIEWS)/pge.spef
	cp constraints/pge_func.sdc constraints/pge_shift.sdc $(A1_VIEWS)/
	cp $(A1_BUILD)/6_final.gds $@
	ls -l $(A1_VIEWS)

# Spares placed in A0, used by A1 and left, by region and kind
.PHONY: a1-spares a1-faults a1-check-own a1-check-own-faults a1-check-four-state a1-signoff
a1-spares: $(A1_BUILD)/6_final.odb
	$(CHECK_PYROAD) tests/spares_record.py --a0 $(A1_BASE)/6_final.odb --a1 $< --output $(A1_REPORTS)/spares_record.txt

# Base layers: every GDS layer up to M1 of A1 against A0's (tests/base_layers.py), geometry by geometry
.PHONY: a1-base-layers
a1-base-layers: $(A1_BUILD)/6_final.gds
	$(PYTHON_EXE) tests/base_layers.py --a0 $(A1_BASE)/6_final.gds --a1 $< --report $(A1_REPORTS)/base_layers.txt

# Planted faults: the spares record must refuse a copy of A1 with a used spare moved by one site,
# and one with a used spare flip-flop behind a clock gate; the comparison of the a1-eco stage must
# refuse the moved one too; the planner's cone check must refuse change 1 with one pin left unmoved; the
# base-layer comparison must refuse A0's GDS with one M1 box added
a1-faults: private CHECKS := $(A1_BUILD)/checks
a1-faults: $(A1_BUILD)/6_final.odb
	@mkdir -p $(CHECKS)/faults
	$(CHECK_PYROAD) tests/cases/a1_spare_faults.py --input $< --fault moved --output $(CHECKS)/faults/a1_moved_spare.odb
	$(call expect_failure,a1_moved_spare,a used spare moved by one site,\
	  $(CHECK_PYROAD) tests/spares_record.py --a0 $(A1_BASE)/6_final.odb --a1 $(CHECKS)/faults/a1_moved_spare.odb,\
	  ^FAIL spare_[0-9]+_[a-z0-9_]+ moved or changed)
	$(call expect_failure,a1_moved_spare_compare,the same database against A0 in the a1-eco comparison,\
	  $(CHECK_PYROAD) flow/scripts/a1_compare.py --before $(A1_BASE)/6_final.odb --after $(CHECKS)/faults/a1_moved_spare.odb \
	    --report $(CHECKS)/faults/a1_moved_spare_compare.rpt,^FAIL 1 cells moved or resized)
	$(call expect_failure,a1_plan_pin_left,a four-credit change with one pin of the decision left on its A0 net,\
	  $(PYROAD) flow/scripts/a1_plan.py --input $(A1_BASE)/6_final.odb --platform $(PLATFORM_DIR) --fault pin-left \
	    --plan $(CHECKS)/faults/a1_pin_left.tsv --report $(CHECKS)/faults/a1_pin_left.txt,^a1_plan: change 1 differs)
	$(PYTHON_EXE) tests/cases/gds_extra_m1.py --input $(A1_BASE)/6_final.gds --output $(CHECKS)/faults/a0_extra_m1.gds
	$(call expect_failure,a1_extra_m1,one M1 box added to A0's own GDS,\
	  $(PYTHON_EXE) tests/base_layers.py --a0 $(A1_BASE)/6_final.gds --a1 $(CHECKS)/faults/a0_extra_m1.gds,^FAIL base layers)
	$(CHECK_PYROAD) tests/cases/a1_spare_faults.py --input $< --fault gated --output $(CHECKS)/faults/a1_gated_spare.odb
	$(call expect_failure,a1_gated_spare,a used spare flip-flop behind a clock gate,\
	  $(CHECK_PYROAD) tests/spares_record.py --a0 $(A1_BASE)/6_final.odb --a1 $(CHECKS)/faults/a1_gated_spare.odb,\
	  ^FAIL spare_[0-9]+_flop_[01] is not on an ungated leaf)

# The own checks of tests/checks.mk on A1 and their planted faults. A1_SPEF may name the parasitics
# for the clock check, as SPEF does for A0.
A1_SPEF ?=
a1-check-own:
	$(MAKE) -k check-own OUT=$(A1_BUILD) CHECKS=$(A1_BUILD)/checks DB=6_final SPEF='$(A1_SPEF)'

a1-check-own-faults:
	$(MAKE) check-own-faults OUT=$(A1_BUILD) CHECKS=$(A1_BUILD)/checks DB=6_final

# Four-state reset check on the patched RTL, in a copy of the tree whose rtl/ is A1's
a1-check-four-state: a1-sources
	rm -rf $(A1_BUILD)/four_state && mkdir -p $(A1_BUILD)/four_state/tree
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(A1_BUILD)/four_state/tree
	rm -rf $(A1_BUILD)/four_state/tree/rtl && cp -R $(A1_RTL_DIR) $(A1_BUILD)/four_state/tree/rtl
	bash $(A1_BUILD)/four_state/tree/tests/four_state/run.sh
	bash $(A1_BUILD)/four_state/tree/tests/four_state/run_fault.sh

# Sign-off of A1: the command, then the own checks on the same database, as for A0
a1-signoff: $(A1_BUILD)/6_final.odb $(A1_BUILD)/1_synth.v
	@status=0; \
	signoff run signoff/pge_a1.toml -j $(THREADS) $(RECORD) --out build/signoff/pge-a1 || { echo "make a1-signoff: the sign-off command did not pass"; status=1; }; \
	$(MAKE) a1-check-own A1_SPEF=build/signoff/pge-a1/parasitics/{kit_corner}.spef || { echo "make a1-signoff: an own check failed"; status=1; }; \
	$(MAKE) a1-check-own-faults || { echo "make a1-signoff: a planted fault was not caught"; status=1; }; \
	$(MAKE) a1-base-layers || { echo "make a1-signoff: A1's base layers differ from A0's"; status=1; }; \
	$(MAKE) a1-spares a1-faults || { echo "make a1-signoff: the spares record failed"; status=1; }; \
	$(MAKE) a1-check-four-state || { echo "make a1-signoff: four-state check failed"; status=1; }; \
	exit $$status
