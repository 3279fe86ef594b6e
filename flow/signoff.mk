# Whole sign-off of release 1.3: release 1.2's levels rebuilt and held to its GDS, the ECO on its
# routed partition, the top with the ECO'd partition, the sign-off command on both, then the
# project's own checks on what is handed off. Every step runs even when an earlier one fails, and
# the target fails at the end if any did, with the list of what failed.

.PHONY: signoff

SIGNOFF_OUT := $(ECO_BUILD)/signoff
# A release adds SIGNOFF_FLAGS=--release, so that each level's run is held to the release bars.
SIGNOFF_FLAGS ?=
OWN_CHECKS := xprop gate-check chase-proof chase-check cell-report idle-power flat-timing clock-tree-report
# The own checks read the ECO's build, laid out as build/ is, and the patched sources.
ECO_CHECK_SETTINGS = BUILD=$(ECO_BUILD) TECH=$(TECH) CHECK_SOURCE=$(ECO_SOURCE)/ CELL_ROWS=final:final

signoff:
	@failed=""; \
	step() { echo "==== $$*"; "$$@" || failed="$$failed\n  $$*"; }; \
	step $(MAKE) release-base THREADS=$(THREADS); \
	step $(MAKE) eco-partition THREADS=$(THREADS); \
	step $(SIGNOFF) run signoff/qm_partition_eco.toml --out $(SIGNOFF_OUT)/qm_partition $(SIGNOFF_FLAGS); \
	step $(MAKE) eco-top THREADS=$(THREADS); \
	step $(PYTHON) eco/top_config.py --check signoff/beid_qm.toml signoff/beid_qm_eco.toml; \
	step $(SIGNOFF) run signoff/beid_qm_eco.toml --out $(SIGNOFF_OUT)/beid_qm $(SIGNOFF_FLAGS); \
	step $(MAKE) scan-shift LEVEL=qm_partition THREADS=$(THREADS) $(ECO_CHECK_SETTINGS); \
	step $(MAKE) scan-shift LEVEL=beid_qm THREADS=$(THREADS) $(ECO_CHECK_SETTINGS); \
	step $(MAKE) correlation LEVEL=qm_partition THREADS=$(THREADS) $(ECO_CHECK_SETTINGS); \
	step $(MAKE) correlation LEVEL=beid_qm THREADS=$(THREADS) $(ECO_CHECK_SETTINGS); \
	for check in $(OWN_CHECKS); do step $(MAKE) $$check THREADS=$(THREADS) $(ECO_CHECK_SETTINGS); done; \
	if [ -n "$$failed" ]; then printf "signoff: failed steps:$$failed\n"; exit 1; fi; \
	echo "signoff: every step passed"
