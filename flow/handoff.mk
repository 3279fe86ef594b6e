# Hand-off of both levels from one build, into build/handoff/LEVEL

.PHONY: handoff handoff-qm_partition handoff-beid_qm

HANDOFF := $(BUILD)/handoff

# The GDS is merged again when the content of the final database or of what the merge reads
# changes, not only when a date moves.
# $(call gds_stamp,LEVEL,OTHER_INPUTS)
define gds_stamp
$(BUILD)/$(1)/final/gds.stamp: $(BUILD)/$(1)/final/$(1).odb FORCE
	@$$(STAMP) $$@ -- $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).def flow/common/gds_merge.py $(2)

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/gds.stamp
endef

$(eval $(call gds_stamp,qm_partition,))
$(eval $(call gds_stamp,beid_qm,$(BUILD)/qm_partition/final/qm_partition.gds $(BUILD)/qm_partition/final/qm_partition.lef \
  flow/beid_qm/check_gds.py))

# A level is collected only when every input named in its final stage's, GDS's and views' stamps
# still has the content that the stamp holds, every output is newer than its stamp, and every
# view has the content that its session recorded against the current views stamp. The folder is
# then written anew, so it never keeps a file of an earlier hand-off.
# $(call handoff_level,LEVEL)
define handoff_level
handoff-$(1): $(1)-final $(1)-views
	@final=$(BUILD)/$(1)/final; out=$(HANDOFF)/$(1); \
	for file in $$(HANDOFF_FILES_$(1)) $$(HANDOFF_RECORDS_$(1)); do \
	  [ -s $$$$file ] || { echo "handoff: $(1): $$$$file is missing"; exit 1; }; \
	done; \
	grep -hv '^setting ' $$$$final/stamp $$$$final/gds.stamp $$$$final/views.stamp | sha256sum --quiet --strict -c - \
	  || { echo "handoff: $(1): an input changed after its stamp was written"; exit 1; }; \
	for file in $$$$final/$(1).odb $$$$final/$(1).def $$$$final/$(1).v; do \
	  [ $$$$file -nt $$$$final/stamp ] || { echo "handoff: $(1): $$$$file is older than the final stage's stamp"; exit 1; }; \
	done; \
	[ $$$$final/$(1).gds -nt $$$$final/gds.stamp ] || { echo "handoff: $(1): the GDS is older than its stamp"; exit 1; }; \
	sha256sum --quiet --strict -c $$(HANDOFF_RECORDS_$(1)) \
	  || { echo "handoff: $(1): a view differs from what its session wrote against the views stamp"; exit 1; }; \
	rm -rf $$$$out.new && mkdir -p $$$$out.new && cp $$(HANDOFF_FILES_$(1)) $$$$out.new/ || exit 1; \
	for file in $$(HANDOFF_FILES_$(1)); do \
	  cmp -s $$$$file $$$$out.new/$$$$(basename $$$$file) || { echo "handoff: $(1): copy of $$$$file differs"; exit 1; }; \
	done; \
	rm -rf $$$$out && mv $$$$out.new $$$$out && echo "handoff: $(1) collected in $$$$out"
endef

$(eval $(call handoff_level,qm_partition))
$(eval $(call handoff_level,beid_qm))

handoff-beid_qm: handoff-qm_partition

# The partition's hand-off files must be exactly those that the top's stages and views read, as
# the top's stamps hold them.
handoff: handoff-qm_partition handoff-beid_qm
	@read=$$(grep -h " $(BUILD)/qm_partition/final/" $(BUILD)/beid_qm/*/stamp $(BUILD)/beid_qm/final/*.stamp \
	  | sed 's| $(BUILD)/qm_partition/final/| $(HANDOFF)/qm_partition/|' | sort -u); \
	[ -n "$$read" ] || { echo "handoff: the top's stamps name no partition view"; exit 1; }; \
	echo "$$read" | sha256sum --quiet --strict -c - \
	  || { echo "handoff: the top was built from other partition views than those handed off"; exit 1; }; \
	echo "handoff: the top read $$(echo "$$read" | wc -l) partition files, each equal to its hand-off copy"
	@for level in qm_partition beid_qm; do ls -l $(HANDOFF)/$$level | tail -n +2; done
