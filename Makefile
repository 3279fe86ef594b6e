# Beid-QM build
#   make synth|floorplan|pdn|gpl|spares|place|cts|grt|route|eco|vt|final|views|picture LEVEL=qm_partition
#   make handoff

LEVEL ?= qm_partition
# Results repeat exactly at one thread count, and every record was made at 8
THREADS ?= 8
QUEUES ?= 48
PYTHON ?= python3
BUILD := build
TECH := $(BUILD)/tech

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE tech synth floorplan pdn gpl spares place cts grt route eco vt final views picture
FORCE:

include tools/tools.mk

# A stamp holds the sha256 of every input of a stage and its settings, and is rewritten only when that
# content changes, so make redoes a stage when its inputs change, never because a date moved.
STAMP := $(PYTHON) flow/common/stamp.py

# Runs a stage command with its log, and the wall time at the end of the log
# $(call logged,LOG,COMMAND)
logged = start=$$SECONDS; $(2) > $(1) 2>&1 || { tail -40 $(1); exit 1; }; \
	echo "wall time $$((SECONDS - start)) s with $(THREADS) threads" | tee -a $(1)

# Spare cells of both levels: one cluster's cells and counts, its tie cells, the grid pitch and the
# reach that every logic cell must have to its nearest cluster (specification, Spare cells)
SPARE_PREFIX := spare_
SPARE_CLUSTER := INVx2_ASAP7_75t_L:2 NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:1 NAND3x1_ASAP7_75t_L:1 \
  AOI21x1_ASAP7_75t_L:1 AOI22x1_ASAP7_75t_L:1 AO22x1_ASAP7_75t_L:1 XOR2x1_ASAP7_75t_L:1 BUFx4_ASAP7_75t_L:1 \
  SDFHx1_ASAP7_75t_R:2
SPARE_TIES := TIELOx1_ASAP7_75t_R:TIEHIx1_ASAP7_75t_R
SPARE_ROWS := 8
SPARE_PITCH := 10.5
SPARE_REACH := 12.5
empty :=
SPARE_SETTINGS = SPARE_PREFIX=$(SPARE_PREFIX) SPARE_CLUSTER=$(subst $(empty) $(empty),/,$(strip $(SPARE_CLUSTER))) SPARE_TIES=$(SPARE_TIES) \
  SPARE_PITCH=$(SPARE_PITCH) SPARE_ROWS=$(SPARE_ROWS) SPARE_REACH=$(SPARE_REACH)

# Technology set-up from the installed kit
TECH_VT := RVT LVT SLVT
TECH_MACROS := fakeregfile_128x64 fakeregfile_64x64
TECH_INPUTS := flow/tech/make_tech.py flow/tech/dont_use.txt flow/tech/dont_use_synth.txt flow/tech/layer_capacitance.csv
TECH_FILES := $(TECH)/setup.tcl $(TECH)/rc.tcl $(TECH)/rc_qm_partition.tcl $(TECH)/rc_beid_qm.tcl $(TECH)/tracks.tcl

# A level's stages depend on the common set-up and on its own RC file only, so a new measured
# table for one level leaves the other level's stamps as they are.
tech_files_of = $(TECH)/setup.tcl $(TECH)/rc.tcl $(TECH)/rc_$(1).tcl $(TECH)/tracks.tcl

$(TECH)/stamp: FORCE
	@$(STAMP) $@ --set "$(FLOW_HOME) $(TECH_VT) $(TECH_MACROS)" -- $(TECH_INPUTS)

$(TECH_FILES) &: $(TECH)/stamp
	$(PYTHON) flow/tech/make_tech.py --platform $(FLOW_HOME)/platforms/asap7 --out $(TECH) \
	  --vt $(TECH_VT) --macros $(TECH_MACROS) \
	  --dont-use flow/tech/dont_use.txt --dont-use-synth flow/tech/dont_use_synth.txt \
	  --layer-capacitance flow/tech/layer_capacitance.csv

tech: $(TECH_FILES)

# Layout stage: reads INPUT, runs flow/LEVEL/STAGE.tcl and writes build/LEVEL/STAGE/LEVEL.odb
# $(call layout_stage,LEVEL,STAGE,INPUT,OTHER_INPUTS,SETTINGS)
LAYOUT_COMMON := $(sort $(wildcard flow/common/*.tcl))

define layout_stage
$(BUILD)/$(1)/$(2)/stamp: $(3) $(4) $(call tech_files_of,$(1)) FORCE
	@$$(STAMP) $$@ --set "$(5) THREADS=$(THREADS)" --set "$(LAYOUT_VERSION)" \
	  -- $(3) $(4) $(call tech_files_of,$(1)) flow/$(1)/$(2).tcl $(LAYOUT_COMMON) tools/tools.mk

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/stamp
	@rm -f $$@
	@echo "$(1) $(2)"
	@$$(call logged,$(BUILD)/$(1)/$(2)/$(2).log,env LEVEL=$(1) TECH_DIR=$(TECH) THREADS=$(THREADS) \
	  OUT_DIR=$(BUILD)/$(1)/$(2) INPUT=$(3) $(5) $(LAYOUT_RUN) flow/$(1)/$(2).tcl)
endef

include $(sort $(wildcard flow/*.mk))

synth floorplan pdn gpl spares place cts grt route eco vt final views picture: %: $(LEVEL)-%
