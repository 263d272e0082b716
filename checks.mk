# Project checks: the sign-off command's early groups, the project's own scripts, and CI

SIGNOFF := signoff run signoff/pge.toml -j $(THREADS)

.PHONY: ci ci-function ci-early ci-own check-four-state check-model

# Bench, coverage and mutants on the RTL
ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Constraints and taps on the placed database
ci-early: $(OUT)/$(PLACED).odb
	$(SIGNOFF) --early $< --out build/signoff/ci-early

check-four-state:
	bash tests/four_state/run.sh
	bash tests/four_state/run_fault.sh

check-model:
	python3 -m pytest -q model

ci-own: check-model check-four-state check-floorplan check-floorplan-case ci-own-placed

# Scan flush and spare cells on the placed database, and the faults that each must catch there. The
# SLVT share comes from timing repair, so it is checked on the final database only.
ci-own-placed: $(OUT)/$(PLACED).odb
	$(MAKE) check-spares check-scan-flush DB=$(PLACED)
	$(MAKE) fault-removed-spares fault-gated-spare fault-swapped-scan DB=$(PLACED)

# Seed soak, outside CI: every bench run again with SOAK_SEEDS other seeds from SOAK_FIRST, run by the
# sign-off command's bench on a design file that tests/soak/seeds.py writes into the build folder
SOAK_SEEDS ?= 100
SOAK_FIRST ?= 1000
.PHONY: soak a1-soak
soak:
	@mkdir -p build/soak
	python3 tests/soak/seeds.py --design design.json --seeds $(SOAK_SEEDS) --first $(SOAK_FIRST) --output build/soak/design.json
	$(SIGNOFF) -D design_file=build/soak/design.json --only bench --out build/signoff/soak

a1-soak: a1-sources
	@mkdir -p build/soak
	python3 tests/soak/seeds.py --design eco/design_a1.json --seeds $(SOAK_SEEDS) --first $(SOAK_FIRST) --output build/soak/design_a1.json
	signoff run signoff/pge_a1.toml -j $(THREADS) -D design_file=build/soak/design_a1.json --only bench \
	  --out build/signoff/a1-soak

# The README's test command. The flow runs through global placement, legalized without repair.
ci:
	$(MAKE) ci-function ci-flow ci-early ci-own PLACED=4_3_legal
	@echo "ci: 4 passed, 0 failed"

# Sign-off: A0 and A1 side by side, since A1 needs only A0's final database and GDS.
# A0: the whole command on the final layout, then the own checks on the same database and its
# extracted parasitics, and A0's hand-off views. A1: the ECO on A0's routed database with its views,
# then its sign-off and own checks. The command's verdict stands first in each, so an open item does
# not stop the rest, and make fails if any part fails.
.PHONY: signoff signoff-a0 signoff-a1
# RECORD=--record writes the run's figures to runs/signoff.csv, against which later runs are held.
RECORD ?=
signoff: $(OUT)/6_final.odb $(OUT)/6_final.gds
	$(MAKE) -k -j2 signoff-a0 signoff-a1

signoff-a0:
	@status=0; \
	$(SIGNOFF) $(RECORD) --out build/signoff/pge || { echo "make signoff: the sign-off command did not pass"; status=1; }; \
	$(MAKE) check-floorplan check-floorplan-case || { echo "make signoff: floorplan check failed"; status=1; }; \
	$(MAKE) -k check-own DB=6_final SPEF=build/signoff/pge/parasitics/{kit_corner}.spef || { echo "make signoff: an own check failed"; status=1; }; \
	$(MAKE) check-own-faults DB=6_final || { echo "make signoff: a planted fault was not caught"; status=1; }; \
	$(MAKE) check-four-state || { echo "make signoff: four-state check failed"; status=1; }; \
	$(MAKE) views || { echo "make signoff: A0's views were not written"; status=1; }; \
	exit $$status

signoff-a1:
	@status=0; \
	$(MAKE) a1 || { echo "make signoff: the A1 ECO did not build"; status=1; }; \
	$(MAKE) a1-signoff RECORD=$(RECORD) || { echo "make signoff: A1 did not pass"; status=1; }; \
	exit $$status
