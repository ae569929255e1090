# Haleakala-DSV build

BUILD ?= build
THREADS ?= 8
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

RTL := $(sort $(wildcard rtl/*.v rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_SETTINGS := flow/settings.tcl flow/libraries.tcl

include tools/tools.mk

# Make the build link
# Stage outputs live outside the checkout; build/ is a link to them and is never committed.
ifeq ($(BUILD),build)
$(shell test -e build || { mkdir -p /var/cache/dsv/build && ln -s /var/cache/dsv/build build; })
endif

.PHONY: all synth floorplan place picture ci-flow cell-counts FORCE
all: place

# Stamp the content of a stage's inputs
# A stamp is rewritten only when the content of its inputs, or the thread count, changes, so that a stage is redone on
# an edit and not on a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "threads $(THREADS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Synthesis
$(BUILD)/synth/inputs.sha: $(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(BUILD)/synth/dsv_guard.v: $(BUILD)/synth/inputs.sha
	@echo "synth: $(words $(RTL)) RTL files"
	$(call synthesize,$@,constraints/flow.sdc,,$(BUILD)/synth/synth.log)
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(BUILD)/synth/synth.log
synth: $(BUILD)/synth/dsv_guard.v

# Cell counts at each hash size
# The parameter is passed for the count only; the RTL keeps its default.
$(BUILD)/counts/half_rounds_%.v: $(BUILD)/synth/inputs.sha
	@mkdir -p $(@D)
	$(call synthesize,$@,constraints/flow.sdc,HALF_ROUNDS=$*,$(BUILD)/counts/half_rounds_$*.log)
cell-counts: $(BUILD)/counts/half_rounds_4.v $(BUILD)/counts/half_rounds_6.v $(BUILD)/counts/half_rounds_8.v
	python3 scripts/count_cells.py $^

# Floorplan, power grid and scan flops
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/dsv_guard.v flow/floorplan.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	$(call layout,flow/floorplan.tcl,$(BUILD)/floorplan/floorplan.log)
	@grep "^floorplan:" $(BUILD)/floorplan/floorplan.log

$(BUILD)/power/inputs.sha: $(BUILD)/floorplan/floorplan.odb flow/power.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(BUILD)/power/power.odb: $(BUILD)/power/inputs.sha
	$(call layout,flow/power.tcl,$(BUILD)/power/power.log)

$(BUILD)/scan/inputs.sha: $(BUILD)/power/power.odb flow/scan_swap.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(BUILD)/scan/scan_swap.odb: $(BUILD)/scan/inputs.sha
	$(call layout,flow/scan_swap.tcl,$(BUILD)/scan/scan_swap.log)
	@grep "^scan swap:" $(BUILD)/scan/scan_swap.log
floorplan: $(BUILD)/scan/scan_swap.odb

# Placement and scan stitching
$(BUILD)/place/global.sha: $(BUILD)/scan/scan_swap.odb flow/global_place.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/place/global.odb: $(BUILD)/place/global.sha
	$(call layout,flow/global_place.tcl,$(BUILD)/place/global.log)
	@grep "^global placement:" $(BUILD)/place/global.log

$(BUILD)/place/stitched.sha: $(BUILD)/place/global.odb flow/scan_stitch.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/place/stitched.odb: $(BUILD)/place/stitched.sha
	$(call layout,flow/scan_stitch.tcl,$(BUILD)/place/stitched.log)
	@grep "^scan stitch:" $(BUILD)/place/stitched.log

$(BUILD)/place/detail.sha: $(BUILD)/place/stitched.odb flow/detail_place.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD)/place/detail.odb: $(BUILD)/place/detail.sha
	$(call layout,flow/detail_place.tcl,$(BUILD)/place/detail.log)
	@grep -E "^(worst slack|tns|wns|Design area)" $(BUILD)/place/detail.log
place: $(BUILD)/place/detail.odb

# Layout picture
$(BUILD)/place/placement.png: $(BUILD)/place/detail.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/detail.def PICTURE_PNG=$@ \
		openroad -no_splash -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1
picture: $(BUILD)/place/placement.png
	cp $< runs/placement.png

# Flow checks through placement
# Each mode's constraints are read on the legalized placement: the flow's own constraints must leave no
# endpoint unconstrained, no constraint may match nothing, and macros and supplies must be legal. The floorplan and
# scan targets are then held against the legalized placement.
CHECK_MODES := flow func shift capture
$(BUILD)/checks/%.log: $(BUILD)/place/detail.odb flow/checks.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	CHECK_MODE=$* $(call layout,flow/checks.tcl,$@.run) || { tail -20 $@.run; exit 1; }
	$(call unmatched_constraints,$@.run)
	mv $@.run $@
ci-flow: $(foreach mode,$(CHECK_MODES),$(BUILD)/checks/$(mode).log) $(BUILD)/place/detail.odb
	python3 scripts/check_floorplan.py $(BUILD)/place/detail.def
	@echo "ci-flow: pass"
