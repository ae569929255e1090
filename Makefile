# Haleakala-DSV build

BUILD ?= build
THREADS ?= 8
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

RTL := $(sort $(wildcard rtl/*.v rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_SETTINGS := flow/settings.tcl flow/libraries.tcl

LEVEL := $(BUILD)/dsv_guard
NETLIST := $(LEVEL)/synth/dsv_guard.synth.v

include tools/tools.mk

# Stage outputs go to build/, which is never committed. On a work machine it is a link to a cache folder made by
# hand; a fresh checkout, such as CI's, starts from an empty folder.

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
$(LEVEL)/synth/inputs.sha: $(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(NETLIST): $(LEVEL)/synth/inputs.sha
	@echo "synth: $(words $(RTL)) RTL files"
	$(call synthesize,$@,constraints/flow.sdc,,$(LEVEL)/synth/synth.log)
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(LEVEL)/synth/synth.log
synth: $(NETLIST)

# Cell counts at each hash size
# The parameter is passed for the count only; the RTL keeps its default. Units are kept apart in these runs so that
# every cell carries its unit's name.
$(LEVEL)/counts/half_rounds_%.v: $(LEVEL)/synth/inputs.sha
	@mkdir -p $(@D)
	$(call synthesize,$@,constraints/flow.sdc,-units HALF_ROUNDS=$*,$(LEVEL)/counts/half_rounds_$*.log)
cell-counts: $(LEVEL)/counts/half_rounds_4.v $(LEVEL)/counts/half_rounds_6.v $(LEVEL)/counts/half_rounds_8.v
	python3 scripts/count_cells.py $^

# Floorplan, power grid and scan flops
$(LEVEL)/floorplan/inputs.sha: $(NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(LEVEL)/floorplan/floorplan.odb: $(LEVEL)/floorplan/inputs.sha
	$(call layout,flow/floorplan.tcl,$(LEVEL)/floorplan/floorplan.log)
	@grep "^floorplan:" $(LEVEL)/floorplan/floorplan.log

$(LEVEL)/power/inputs.sha: $(LEVEL)/floorplan/floorplan.odb flow/power.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(LEVEL)/power/power.odb: $(LEVEL)/power/inputs.sha
	$(call layout,flow/power.tcl,$(LEVEL)/power/power.log)

$(LEVEL)/scan/inputs.sha: $(LEVEL)/power/power.odb flow/scan_swap.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(LEVEL)/scan/scan_swap.odb: $(LEVEL)/scan/inputs.sha
	$(call layout,flow/scan_swap.tcl,$(LEVEL)/scan/scan_swap.log)
	@grep "^scan swap:" $(LEVEL)/scan/scan_swap.log
floorplan: $(LEVEL)/scan/scan_swap.odb

# Placement and scan stitching
$(LEVEL)/place/global.sha: $(LEVEL)/scan/scan_swap.odb flow/global_place.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(LEVEL)/place/global.odb: $(LEVEL)/place/global.sha
	$(call layout,flow/global_place.tcl,$(LEVEL)/place/global.log)
	@grep "^global placement:" $(LEVEL)/place/global.log

$(LEVEL)/place/stitched.sha: $(LEVEL)/place/global.odb flow/scan_stitch.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(LEVEL)/place/stitched.odb: $(LEVEL)/place/stitched.sha
	$(call layout,flow/scan_stitch.tcl,$(LEVEL)/place/stitched.log)
	@grep "^scan stitch:" $(LEVEL)/place/stitched.log

$(LEVEL)/place/detail.sha: $(LEVEL)/place/stitched.odb flow/detail_place.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(LEVEL)/place/detail.odb: $(LEVEL)/place/detail.sha
	$(call layout,flow/detail_place.tcl,$(LEVEL)/place/detail.log)
	@grep -E "^(worst slack|tns|wns|Design area)" $(LEVEL)/place/detail.log
place: $(LEVEL)/place/detail.odb

# Layout picture
$(LEVEL)/place/placement.png: $(LEVEL)/place/detail.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LEVEL)/place/detail.def PICTURE_PNG=$@ \
		openroad -no_splash -exit flow/picture.tcl > $(LEVEL)/place/picture.log 2>&1
picture: $(LEVEL)/place/placement.png
	cp $< runs/placement.png

# Flow checks through placement
# Each mode's constraints are read on the legalized placement: the flow's own constraints must leave no
# endpoint unconstrained, no constraint may match nothing, and macros and supplies must be legal. The floorplan and
# scan targets are then held against the legalized placement.
CHECK_MODES := flow func shift capture
$(LEVEL)/checks/%.log: $(LEVEL)/place/detail.odb flow/checks.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	CHECK_MODE=$* $(call layout,flow/checks.tcl,$@.run) || { tail -20 $@.run; exit 1; }
	$(call unmatched_constraints,$@.run)
	mv $@.run $@
ci-flow: $(foreach mode,$(CHECK_MODES),$(LEVEL)/checks/$(mode).log) $(LEVEL)/place/detail.odb
	python3 scripts/check_floorplan.py $(LEVEL)/place/detail.def
	@echo "ci-flow: pass"

# Simulation checks
# The kit models only its RVT cells, so the scan flush maps the other thresholds onto them in its copy of the
# netlist. A run that overruns SIM_TIMEOUT seconds fails.
.PHONY: scan-flush xcheck
FLOW_HOME ?= /opt/orfs/flow
CELL_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
	SEQ_RVT_TT_220101,$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v)
MACRO_MODELS := $(sort $(wildcard tb/models/*.v))
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 300

# Scan flush of every chain
# SCAN_NETLIST names the netlist to flush, by default the placed one. One scan enable tied low fails its chain.
SCAN_NETLIST ?= $(LEVEL)/place/detail.v
SCAN_STITCH_LOG ?= $(LEVEL)/place/stitched.log
SCAN_FLUSH := $(LEVEL)/scan_flush
$(LEVEL)/place/stitched.log: $(LEVEL)/place/stitched.odb ;
$(LEVEL)/place/detail.v: $(LEVEL)/place/detail.odb flow/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_VERILOG=$@ $(call layout,flow/write_netlist.tcl,$(LEVEL)/place/write_netlist.log)
scan-flush: $(SCAN_NETLIST) $(SCAN_STITCH_LOG) $(CELL_MODELS) $(MACRO_MODELS) tests/scan_flush_tb.sv
	@mkdir -p $(SCAN_FLUSH)
	python3 scripts/scan_flush.py prepare --netlist $(SCAN_NETLIST) --stitch-log $(SCAN_STITCH_LOG) \
		--table $(SCAN_FLUSH)/chains.svh --simulated $(SCAN_FLUSH)/netlist.v
	timeout $(SIM_TIMEOUT) $(call simulate_netlist,scan_flush_tb,-I$(SCAN_FLUSH) $(CELL_MODELS) $(MACRO_MODELS) \
		$(SCAN_FLUSH)/netlist.v tests/scan_flush_tb.sv,$(SCAN_FLUSH)/sim.log) || { tail -25 $(SCAN_FLUSH)/sim.log; exit 1; }
	python3 scripts/scan_flush.py check --log $(SCAN_FLUSH)/sim.log

# Unknown outputs after reset, in the RTL
# Taking pass_axis_tvalid out of its reset fails from the first checked cycle.
XCHECK := $(BUILD)/xcheck
xcheck: $(RTL) $(CELL_MODELS) $(MACRO_MODELS) tests/xcheck_tb.sv
	@mkdir -p $(XCHECK)
	timeout $(SIM_TIMEOUT) $(call simulate,xcheck_tb,$(RTL) $(CELL_MODELS) $(MACRO_MODELS) tests/xcheck_tb.sv,\
		$(XCHECK)/sim.log) || { tail -25 $(XCHECK)/sim.log; exit 1; }
	python3 scripts/xcheck.py $(XCHECK)/sim.log
