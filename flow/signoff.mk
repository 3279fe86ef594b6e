# Whole sign-off: every level rebuilt to GDS (ECO stages included), the sign-off command on
# each, then the project's own checks. Every step runs even when an earlier one fails, and the
# target fails at the end if any did, with the list of what failed.

.PHONY: signoff

SIGNOFF_OUT := $(BUILD)/signoff
# A release adds SIGNOFF_FLAGS=--release, so that each level's run is held to the release bars.
SIGNOFF_FLAGS ?=
OWN_CHECKS := spare-check xprop gate-check chase-proof chase-check chase-unit cell-report unit-cells idle-power power-breakdown flat-timing \
  clock-tree-report

signoff:
	@failed=""; \
	step() { echo "==== $$*"; "$$@" || failed="$$failed\n  $$*"; }; \
	step $(MAKE) final views LEVEL=qm_partition THREADS=$(THREADS); \
	step $(SIGNOFF) run signoff/qm_partition.toml --out $(SIGNOFF_OUT)/qm_partition $(SIGNOFF_FLAGS); \
	step $(MAKE) final views LEVEL=beid_qm THREADS=$(THREADS); \
	step $(SIGNOFF) run signoff/beid_qm.toml --out $(SIGNOFF_OUT)/beid_qm $(SIGNOFF_FLAGS); \
	step $(MAKE) scan-shift LEVEL=qm_partition THREADS=$(THREADS); \
	step $(MAKE) scan-shift LEVEL=beid_qm THREADS=$(THREADS); \
	step $(MAKE) correlation LEVEL=qm_partition THREADS=$(THREADS); \
	step $(MAKE) correlation LEVEL=beid_qm THREADS=$(THREADS); \
	for check in $(OWN_CHECKS); do step $(MAKE) $$check THREADS=$(THREADS); done; \
	if [ -n "$$failed" ]; then printf "signoff: failed steps:$$failed\n"; exit 1; fi; \
	echo "signoff: every step passed"
