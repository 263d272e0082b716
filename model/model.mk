# Murphi models of the read-ID and tile-group protocol

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 1
MODEL_SECONDS := 300

# Each run ends with the verdict below, or it fails. Each fault run removes one
# rule and must find the fault that the rule prevents.
MODEL_RUNS := fill xpose fill_r4 fill_first_gather fill_one_waiting xpose_r2 fill_a1 xpose_a1 fill_a1_three_ids

MODEL_EXPECT_fill := No error found
MODEL_EXPECT_xpose := No error found
MODEL_EXPECT_fill_r4 := beat placed at the wrong row or beat
MODEL_EXPECT_fill_first_gather := deadlock
MODEL_EXPECT_fill_one_waiting := next but one
MODEL_EXPECT_xpose_r2 := the staging holds rows of the next-due tile only
MODEL_EXPECT_fill_a1 := No error found
MODEL_EXPECT_xpose_a1 := No error found
MODEL_EXPECT_fill_a1_three_ids := deadlock

.PHONY: model model-runs

# One thread and one run at a time keep the search breadth-first, so every
# counterexample is a shortest one and the same on every run.
model:
	$(MAKE) -j1 -f model/model.mk model-runs

model-runs: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)
	grep -H 'states, .* rules fired' $^

$(MODEL_BUILD)/fill.m: $(MODEL_SOURCE)/pge_fill.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/xpose.m: $(MODEL_SOURCE)/pge_xpose.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/fill_r4.m: $(MODEL_SOURCE)/pge_fill.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  SLOT_AT_CAPTURE: true;/  SLOT_AT_CAPTURE: false;/' $< > $@

$(MODEL_BUILD)/fill_first_gather.m: $(MODEL_SOURCE)/pge_fill.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  FIRST_WAITS_COMPLETE: true;/  FIRST_WAITS_COMPLETE: false;/' $< > $@

# With three IDs the credits never reach the fifth tile while the first is
# unread, so this run takes four.
$(MODEL_BUILD)/fill_one_waiting.m: $(MODEL_SOURCE)/pge_fill.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  ONE_WAITING: true;/  ONE_WAITING: false;/' -e 's/^  IDS: 3;/  IDS: 4;/' $< > $@

$(MODEL_BUILD)/xpose_r2.m: $(MODEL_SOURCE)/pge_xpose.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  NEXT_DUE_ONLY: true;/  NEXT_DUE_ONLY: false;/' $< > $@

# A1: a tile's first gather waits for four free IDs. The models take more IDs for it, so that a first
# gather can wait while other bursts are out. At the three IDs of the A0 runs a first gather never issues,
# and that run must find the deadlock.
$(MODEL_BUILD)/fill_a1.m: $(MODEL_SOURCE)/pge_fill.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  FIRST_CREDITS: 1;/  FIRST_CREDITS: 4;/' -e 's/^  IDS: 3;/  IDS: 6;/' $< > $@

$(MODEL_BUILD)/xpose_a1.m: $(MODEL_SOURCE)/pge_xpose.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  FIRST_CREDITS: 1;/  FIRST_CREDITS: 4;/' -e 's/^  CREDITS: 3;/  CREDITS: 5;/' $< > $@

$(MODEL_BUILD)/fill_a1_three_ids.m: $(MODEL_SOURCE)/pge_fill.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  FIRST_CREDITS: 1;/  FIRST_CREDITS: 4;/' $< > $@

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.m
	command -v rumur > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --colour off --output $(MODEL_BUILD)/$*.c $<
	cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $@.run 2>&1; test $$? -ne 124
	grep -q '$(MODEL_EXPECT_$*)' $@.run
	mv $@.run $@
