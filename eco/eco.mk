# ---------------------------------------------------------------------------
# eco.mk  Changes made on release 1.2's routed layout
# ---------------------------------------------------------------------------

# A change is applied only to the layout of release 1.2 itself, so the base's
# final DEF and GDS must carry the sums of that release's notes.
BASE_SUMS = eco/single/base.sha256

.PHONY: base-sums

base-sums: $(BUILD)/final.def $(BUILD)/final.gds
	@status=0; for file in final.def final.gds; do \
	    wanted=$$(awk -v grade=$(GRADE) -v file=$$file '$$1 == grade && $$2 == file { print $$3 }' $(BASE_SUMS)); \
	    found=$$(sha256sum $(BUILD)/$$file | cut -d' ' -f1); \
	    if [ -z "$$wanted" ]; then echo "base-sums: no sum of $$file for grade $(GRADE)"; status=1; \
	    elif [ "$$found" != "$$wanted" ]; then echo "base-sums: $(BUILD)/$$file is $$found, release 1.2 has $$wanted"; status=1; \
	    else echo "base-sums: $$file of grade $(GRADE) is release 1.2's"; fi; \
	done; exit $$status

include eco/single/single.mk
