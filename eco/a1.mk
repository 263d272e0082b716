# A1 sources: the frozen RTL and testbench, copied to build/a1 and patched there

A1_OUT := build/a1
A1_RTL_PATCH := eco/a1_rtl.patch
A1_TB_PATCH := eco/a1_tb.patch
A1_RTL_INPUTS = $(sort $(wildcard rtl/*)) $(A1_RTL_PATCH)
A1_TB_INPUTS = $(sort $(wildcard tb/*)) $(wildcard $(A1_TB_PATCH))

.PHONY: a1-sources a1-inputs

a1-sources: $(A1_OUT)/rtl/applied.sha1 $(A1_OUT)/tb/applied.sha1

# A copy is made again when the hash of its inputs' content changes, never because of dates alone
define a1_hash
	@mkdir -p $(@D)
	@sha1sum $(1) > $@.files
	@sha1sum < $@.files > $@.new && rm $@.files
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(A1_OUT)/stamps/rtl.sha1: a1-inputs
	$(call a1_hash,$(A1_RTL_INPUTS))

$(A1_OUT)/stamps/tb.sha1: a1-inputs
	$(call a1_hash,$(A1_TB_INPUTS))

# The copy is patched beside its place and moved there only once every hunk has applied without
# fuzz, so a patch that no longer fits the frozen sources stops make and leaves no half-patched copy.
# $(1) folder, $(2) patch
define a1_copy
	rm -rf $(A1_OUT)/$(1) $(A1_OUT)/work-$(1)
	mkdir -p $(A1_OUT)/work-$(1)
	cp -R $(1) $(A1_OUT)/work-$(1)/$(1)
	patch -d $(A1_OUT)/work-$(1) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(2) \
	  || { echo "a1-sources: $(2) does not apply to $(1)/"; rm -rf $(A1_OUT)/work-$(1); exit 1; }
	mv $(A1_OUT)/work-$(1)/$(1) $(A1_OUT)/$(1)
	rmdir $(A1_OUT)/work-$(1)
endef

$(A1_OUT)/rtl/applied.sha1: $(A1_OUT)/stamps/rtl.sha1
	$(call a1_copy,rtl,$(A1_RTL_PATCH))
	cp $< $@

# Without a testbench patch the A0 testbench is copied unchanged.
$(A1_OUT)/tb/applied.sha1: $(A1_OUT)/stamps/tb.sha1
	$(if $(wildcard $(A1_TB_PATCH)),$(call a1_copy,tb,$(A1_TB_PATCH)),rm -rf $(A1_OUT)/tb && mkdir -p $(A1_OUT) && cp -R tb $(A1_OUT)/tb)
	cp $< $@
