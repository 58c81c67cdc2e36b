# ---------------------------------------------------------------------------
# eco.mk  Changes made on release 1.2's routed layout
# ---------------------------------------------------------------------------

# A change is applied only to the layout of release 1.2 itself, so the base's
# final DEF and GDS must carry the sums of that release's notes.
BASE_SUMS = eco/single/base.sha256

.PHONY: base-sums

base-sums: $(BUILD)/final.def $(BUILD)/final.gds
	$(call release_sums,base-sums,$(BUILD),$(BASE_SUMS),release 1.2)

# $(1) target, $(2) build folder, $(3) file of sums, $(4) release
define release_sums
	@status=0; for file in final.def final.gds; do \
	    wanted=$$(awk -v grade=$(GRADE) -v file=$$file '$$1 == grade && $$2 == file { print $$3 }' $(3)); \
	    found=$$(sha256sum $(2)/$$file | cut -d' ' -f1); \
	    if [ -z "$$wanted" ]; then echo "$(1): no sum of $$file for grade $(GRADE)"; status=1; \
	    elif [ "$$found" != "$$wanted" ]; then echo "$(1): $(2)/$$file is $$found, $(4) has $$wanted"; status=1; \
	    else echo "$(1): $$file of grade $(GRADE) is $(4)'s"; fi; \
	done; exit $$status
endef

# A guard on the check inputs of a configuration must stop make on one input
# that names another configuration's build. $(1) configuration, $(2) the
# stray input as NAME=path, $(3) the line that the guard must print, $(4) log
define guard_fails
	! $(MAKE) --no-print-directory -n checks CONFIG=$(1) $(2) > $(strip $(4)) 2>&1 || { cat $(strip $(4)); exit 1; }
	grep '$(strip $(3))' $(strip $(4))
endef

include eco/single/single.mk
