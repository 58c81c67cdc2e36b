# ---------------------------------------------------------------------------
# eco.mk  Revisions and derivatives of the base
# ---------------------------------------------------------------------------

# Sign-off's frozen check holds each revision's ports, pins and outline to the
# base's final DEF of its grade, which must then be the released one.
BASE_SUMS    = eco/base.sha256
RELEASE      = release 1.7

.PHONY: base-sums $(addsuffix -base,$(REVISIONS))

base-sums: $(BUILD)/final.def $(BUILD)/final.gds
	$(call release_sums,base-sums,$(BUILD),$(BASE_SUMS),$(RELEASE))

$(addsuffix -base,$(REVISIONS)):
	$(MAKE) --no-print-directory base-sums CONFIG=$(DESIGN) GRADE=$(GRADE)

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

include eco/status/status.mk
include eco/single/single.mk
