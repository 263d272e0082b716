# The project's own checks of the targets that signoff does not measure, with their planted faults

# DB is a stage in $(OUT) (6_final, 5_cts) or a database file, and each check reads a copy of it.
# SPEF may name the parasitics for the clock check, with {corner} for slow, typical or fast, or
# {kit_corner} for SS, TT or FF.
DB            ?= 6_final
SPEF          ?=
CHECKS        := build/checks
CHECK_THREADS ?= 4
CHECK_DB       = $(if $(filter %.odb,$(DB)),$(DB),$(OUT)/$(DB).odb)
CHECK_ROAD    := THREADS=$(CHECK_THREADS) REPAIR_VT_LIST="$(REPAIR_VT_LIST)" openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
CHECK_PYROAD  := openroad -python -exit -no_init -no_splash -threads $(CHECK_THREADS)
CHECK_MODES   ?= func shift
CHECK_CORNERS ?= slow typical fast

.PHONY: check-own check-clock check-vt check-spares check-scan-flush check-own-faults

# A copy of the database under test, or a FAIL line when there is none
define copy_database
	@mkdir -p $(CHECKS)/faults
	@test -f $(CHECK_DB) || { echo "FAIL no database $(CHECK_DB)"; exit 1; }
	@cp $(CHECK_DB) $(1)
endef

check-own: check-clock check-vt check-spares check-scan-flush

# Insertion delay, skew and clock slew in every mode at every corner, one session each
check-clock:
	$(call copy_database,$(CHECKS)/clock.odb)
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  MODE=$$mode CORNER=$$corner DB=$(CHECKS)/clock.odb SPEF='$(SPEF)' $(CHECK_ROAD) tests/clock_check.tcl \
	    > $(CHECKS)/clock_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(clock|mode|func|shift|PASS|FAIL)' $(CHECKS)/clock_$${mode}_$$corner.log \
	    || { tail -n 5 $(CHECKS)/clock_$${mode}_$$corner.log; echo "FAIL $$mode $$corner: no result"; status=1; }; \
	done; done; exit $$status

check-vt:
	$(call copy_database,$(CHECKS)/vt.odb)
	$(CHECK_PYROAD) tests/vt_check.py $(CHECKS)/vt.odb

check-spares:
	$(call copy_database,$(CHECKS)/spares.odb)
	$(CHECK_PYROAD) tests/spare_check.py $(CHECKS)/spares.odb

check-scan-flush:
	$(call copy_database,$(CHECKS)/flush.odb)
	@test -f $(OUT)/scan_chains.json || { echo "SCAN FLUSH FAIL no chain file $(OUT)/scan_chains.json"; exit 1; }
	@cp $(OUT)/scan_chains.json $(CHECKS)/scan_chains.json
	python3 tests/scan_flush/run.py --database $(CHECKS)/flush.odb --chains $(CHECKS)/scan_chains.json \
	  --output $(CHECKS)/scan_flush --threads $(CHECK_THREADS)

# Each planted fault must make its check fail with the expected line. A check that fails for another
# reason, or crashes, proves nothing, so the line is matched.
define expect_failure
	@echo "fault $(1): $(2)"
	@! $(3) > $(CHECKS)/faults/$(1).txt 2>&1 || { echo "FAULT CHECK FAIL $(1): the check passed"; exit 1; }
	@grep -E '$(strip $(4))' $(CHECKS)/faults/$(1).txt || { tail -n 5 $(CHECKS)/faults/$(1).txt; echo "FAULT CHECK FAIL $(1): no line matching '$(strip $(4))'"; exit 1; }
	@echo "FAULT CHECK PASS $(1)"
endef

FAULTS := fault-skew-limit fault-clock-slew fault-slvt-limit fault-removed-spares fault-gated-spare fault-swapped-scan
.PHONY: fault-base $(FAULTS)

check-own-faults: $(FAULTS)
	@echo "check-own-faults: every check failed on its planted fault"

fault-base:
	$(call copy_database,$(CHECKS)/faults/base.odb)
	@test -f $(OUT)/scan_chains.json || { echo "FAIL no chain file $(OUT)/scan_chains.json"; exit 1; }
	@cp $(OUT)/scan_chains.json $(CHECKS)/faults/scan_chains.json

fault-skew-limit: fault-base
	$(call expect_failure,skew_limit,clk skew limit of 1 ps,\
	  SKEW_LIMIT=1 MODE=func CORNER=typical DB=$(CHECKS)/faults/base.odb $(CHECK_ROAD) tests/clock_check.tcl,\
	  ^FAIL func typical: clk skew)

fault-clock-slew: fault-base
	@{ cat constraints/pge_func.sdc; echo "set_max_transition -clock_path 20 [all_clocks]"; } > $(CHECKS)/faults/clock_slew.sdc
	$(call expect_failure,clock_slew,clock-path slew limit of 20 ps in a copy of the func SDC,\
	  SDC=$(CHECKS)/faults/clock_slew.sdc MODE=func CORNER=slow DB=$(CHECKS)/faults/base.odb $(CHECK_ROAD) tests/clock_check.tcl,\
	  ^FAIL func slow: [0-9]+ clock tree pins over the clock-path slew limit)

fault-slvt-limit: fault-base
	$(call expect_failure,slvt_limit,SLVT limit of 0%,\
	  $(CHECK_PYROAD) tests/vt_check.py $(CHECKS)/faults/base.odb --limit 0,^FAIL SLVT cells)

fault-removed-spares: fault-base
	@$(CHECK_PYROAD) tests/cases/removed_spares.py --input $(CHECKS)/faults/base.odb --output $(CHECKS)/faults/removed_spares.odb
	$(call expect_failure,removed_spares,no spare cluster in the east column,\
	  $(CHECK_PYROAD) tests/spare_check.py $(CHECKS)/faults/removed_spares.odb,^FAIL no spare .* in east)

fault-gated-spare: fault-base
	@$(CHECK_PYROAD) tests/cases/gated_spare.py --input $(CHECKS)/faults/base.odb --output $(CHECKS)/faults/gated_spare.odb
	$(call expect_failure,gated_spare,a spare flip-flop behind a clock gate,\
	  $(CHECK_PYROAD) tests/spare_check.py $(CHECKS)/faults/gated_spare.odb,^FAIL spare_0_flop_0 is not on an ungated leaf)

fault-swapped-scan: fault-base
	@$(CHECK_PYROAD) tests/cases/swapped_scan.py --input $(CHECKS)/faults/base.odb --chains $(CHECKS)/faults/scan_chains.json \
	  --output $(CHECKS)/faults/swapped_scan.odb
	$(call expect_failure,swapped_scan,two scan inputs of chain 3 swapped,\
	  python3 tests/scan_flush/run.py --database $(CHECKS)/faults/swapped_scan.odb --chains $(CHECKS)/faults/scan_chains.json \
	  --output $(CHECKS)/faults/scan_flush --threads $(CHECK_THREADS),^SCAN FLUSH FAIL chain 3:)
