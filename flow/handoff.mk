# Hand-off views of each level and revision
# build/handoff/LEVEL/REVISION holds the GDS, the abstract LEF, Liberty at
# SS, TT and FF, the netlist, the SPEF of each corner and the SDC of each
# mode. The SDCs are the constraints that sign-off reads, with revision A's
# read into revision B's, so that each hand-off SDC stands alone.

handoff := $(BUILD)/handoff

# handoff_views LEVEL, REVISION, VARIANT, SDC_STEM
define handoff_views
.PHONY: handoff-$(1)-$(2)
handoff: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(BUILD)/$(1)/results/asap7/$(1)/$(3)/6_final.gds \
  $$(addprefix $(BUILD)/$(1)/views/$(3)/$(1),.lef .v _slow.lib _typical.lib _fast.lib _slow.spef _typical.spef _fast.spef)
	mkdir -p $(handoff)/$(1)/$(2)
	cp $$< $(handoff)/$(1)/$(2)/$(1).gds
	cp $$(wordlist 2,$$(words $$^),$$^) $(handoff)/$(1)/$(2)/
	for mode in func shift; do \
	  awk '$$$$1 == "source" && /info script/ { file = $$$$NF; sub(/\]$$$$/, "", file); \
	      while ((getline line < ("constraints/" file)) > 0) print line; next } { print }' \
	    constraints/$(4).$$$$mode.sdc >$(handoff)/$(1)/$(2)/$(1).$$$$mode.sdc; \
	done
	ls -l $(handoff)/$(1)/$(2)
endef

.PHONY: handoff
$(eval $(call handoff_views,psr_lane,revA,base,psr_lane))
$(eval $(call handoff_views,psr_top,revA,base,psr_top))
$(eval $(call handoff_views,psr_lane,revB,revb,psr_lane_revb))
$(eval $(call handoff_views,psr_top,revB,revb,psr_top_revb))
