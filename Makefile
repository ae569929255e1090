# Haleakala-DSV build

BUILD ?= build
THREADS ?= 8
# HOT_SPOTS=0 lays a uniform power grid and leaves the clock buffers unspread, as the reference for the drop maps.
HOT_SPOTS ?= 1
export FLOW_HOT_SPOTS := $(HOT_SPOTS)
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

RTL := $(sort $(wildcard rtl/*.v rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_SETTINGS := flow/settings.tcl flow/libraries.tcl flow/views_corners.tcl tools/layout_hooks.tcl

LEVEL := $(BUILD)/dsv_guard
NETLIST := $(LEVEL)/synth/dsv_guard.synth.v

include tools/tools.mk

# Stage outputs go to build/, which is never committed. On a work machine it is a link to a cache folder made by
# hand; a fresh checkout, such as CI's, starts from an empty folder.

.PHONY: all synth floorplan place picture ci-flow cell-counts FORCE
all: place

# Stamp the content of a stage's inputs
# A stamp is rewritten only when the content of its inputs, the thread count or the hot-spot switch changes, so that
# a stage is redone on an edit and not on a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "threads $(THREADS)"; echo "hot spots $(HOT_SPOTS)"; } | sha256sum > $@.new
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

# Spare cells, after the first placement and ahead of legalization
$(LEVEL)/place/spares.sha: $(LEVEL)/place/stitched.odb flow/spares.tcl flow/spare_cells.csv $(FLOW_SETTINGS) FORCE
	$(stamp)
$(LEVEL)/place/spares.odb: $(LEVEL)/place/spares.sha
	$(call layout,flow/spares.tcl,$(LEVEL)/place/spares.log)
	@grep "^spares:" $(LEVEL)/place/spares.log

$(LEVEL)/place/detail.sha: $(LEVEL)/place/spares.odb flow/detail_place.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(LEVEL)/place/detail.odb: $(LEVEL)/place/detail.sha
	$(call layout,flow/detail_place.tcl,$(LEVEL)/place/detail.log)
	@grep -E "^(worst slack|tns|wns|Design area)" $(LEVEL)/place/detail.log
place: $(LEVEL)/place/detail.odb

# Layout picture
$(LEVEL)/place/placement.sha: $(LEVEL)/place/detail.odb flow/picture.tcl FORCE
	$(stamp)
$(LEVEL)/place/placement.png: $(LEVEL)/place/placement.sha
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LEVEL)/place/detail.def PICTURE_PNG=$@ \
		openroad -no_splash -exit flow/picture.tcl > $(LEVEL)/place/picture.log 2>&1
picture: $(LEVEL)/place/placement.png
	cp $< runs/placement.png

# Flow checks through placement
# Each mode's constraints are read on the legalized placement: the flow's own constraints must leave no
# endpoint unconstrained, no constraint may match nothing, and macros and supplies must be legal. The floorplan and
# scan targets are then held against the legalized placement.
CHECK_MODES := flow func shift capture
$(LEVEL)/checks/%.sha: $(LEVEL)/place/detail.odb flow/checks.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(LEVEL)/checks/%.log: $(LEVEL)/checks/%.sha
	@mkdir -p $(@D)
	CHECK_MODE=$* $(call layout,flow/checks.tcl,$@.run) || { tail -20 $@.run; exit 1; }
	$(call unmatched_constraints,$@.run)
	mv $@.run $@
ci-flow: $(foreach mode,$(CHECK_MODES),$(LEVEL)/checks/$(mode).log) $(LEVEL)/place/detail.odb
	python3 scripts/check_floorplan.py $(LEVEL)/place/detail.def
	@echo "ci-flow: pass"

# Equivalence of the placed netlist with the RTL
# The proof is taken against the RTL that synthesis read, and an RTL file edited since then fails the step.
.PHONY: equiv
equiv: $(LEVEL)/place/detail.odb
	$(call equivalence,$<,$(LEVEL)/equiv)

# Proofs of the testbench's surviving mutants
# Each proof shows at its unit, or at a composition of units, that the mutated term equals the original in every
# reachable state, or runs the unit beside its mutated copy, which the job patches from rtl/. The solver's folder is
# given without the build link, and its files are read from tests/formal. A proof still open after
# MUTANT_PROOF_BUDGET seconds is stopped and fails.
MUTANT_PROOFS := lookup_open frame_option_stopped credits_full
MUTANT_PROOF_BUDGET ?= 1800
.PHONY: mutant-proofs mutant-equiv
mutant-proofs: $(foreach proof,$(MUTANT_PROOFS),$(LEVEL)/formal/$(proof).proof)
$(LEVEL)/formal/%.proof: tests/formal/%.sby tests/formal/%.sv tests/formal/icg_model.v $(RTL) FORCE
	@mkdir -p $(@D)
	@echo "mutant proof: $*"
	@work=$$(realpath $(@D))/$*; cd tests/formal && \
		timeout $(MUTANT_PROOF_BUDGET) sby -f -d $$work $*.sby prove > $$work.log 2>&1; status=$$?; \
		grep -E "summary: (engine|Elapsed clock|  failed)|DONE" $$work.log; exit $$status

# Proof that every lookup of the parser's name and option tables reads a table loaded from its own beat
# The tables load only on beats that the walks can read. Task broken of the job fails on a copy of the parser in
# build/dsv_guard/formal/broken whose option table is shut on beat 2.
.PHONY: table-proof
table-proof: $(LEVEL)/formal/parser_tables.proof

# Equivalence runs of the surviving mutants at their units' ports, which left them undecided or not equal
mutant-equiv:
	$(call mutant_proofs,$(LEVEL)/mutants)

# Equivalence of release 3.0's units with release 2.1's RTL
# Each unit's synthesis is compared with release 2.1's RTL of that unit, each clock gate read as the load enable of
# its registers, registers paired where every one keeps its value and free from reset where data gating lets some
# differ. A unit that gives no answer within RELEASE_EQUIV_BUDGET seconds is undecided and fails the target.
# Release 2.1's copy first takes the functional mends of 27c332f from tests/equiv/release_mends.patch.
.PHONY: equiv-release
equiv-release:
	$(call release_equivalence,$(LEVEL)/release_equiv)

# Simulation checks
# The kit models only its RVT cells, so the scan flush maps the other thresholds onto them in its copy of the
# netlist. A run that overruns SIM_TIMEOUT seconds fails.
.PHONY: scan-flush xcheck
FLOW_HOME ?= /opt/orfs/flow
CELL_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
	SEQ_RVT_TT_220101,$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
MACRO_MODELS := $(sort $(wildcard tb/models/*.v))
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 300

# Scan flush of every chain
# SCAN_NETLIST names the netlist to flush, by default the placed one. One scan enable tied low fails its chain.
SCAN_NETLIST ?= $(LEVEL)/place/detail.v
SCAN_STITCH_LOG ?= $(LEVEL)/place/stitched.log
SCAN_FLUSH := $(LEVEL)/scan_flush
$(LEVEL)/place/stitched.log: $(LEVEL)/place/stitched.odb ;
$(LEVEL)/place/detail_v.sha: $(LEVEL)/place/detail.odb flow/write_netlist.tcl FORCE
	$(stamp)
$(LEVEL)/place/detail.v: $(LEVEL)/place/detail_v.sha
	NETLIST_ODB=$(LEVEL)/place/detail.odb NETLIST_VERILOG=$@ $(call layout,flow/write_netlist.tcl,$(LEVEL)/place/write_netlist.log)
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

# Message words of the hash ring at every hash size
# Each HALF_ROUNDS from 4 to 8 runs the ring alone with jobs at changing load and checks every hash against SipHash-2-4
# of its own key and message. Each log must end with HASH RING PASS, and a log without a verdict fails. Loading m1
# only below step 7 instead of 8 fails at every size.
HASH_RING := $(BUILD)/hash_ring
HASH_RING_SIZES := 4 5 6 7 8
HASH_RING_RTL := rtl/clock_gate.v rtl/siphash_stage.v rtl/cookie_hash.v
.PHONY: hash-ring
hash-ring: $(HASH_RING_RTL) $(CELL_MODELS) tests/hash_ring_tb.sv
	@mkdir -p $(HASH_RING)
	@status=0; for size in $(HASH_RING_SIZES); do \
		log=$(HASH_RING)/half_rounds_$$size.log; \
		timeout $(SIM_TIMEOUT) $(call simulate,hash_ring_tb,-DHALF_ROUNDS=$$size $(HASH_RING_RTL) $(CELL_MODELS) \
			tests/hash_ring_tb.sv,$$log) || true; \
		verdict=$$(grep -E "^HASH RING (PASS|FAIL)" $$log | tail -1) || verdict="no verdict"; \
		summary=$$(grep -oE "[0-9]+ jobs, [0-9]+ hashes checked, [0-9]+ errors" $$log | tail -1) || summary=""; \
		echo "hash ring $$size: $${verdict#HASH RING }$${summary:+ ($$summary)}"; \
		[ "$$verdict" = "HASH RING PASS" ] || status=1; \
	done; exit $$status

# Port tests
# Each case of a test powers on in its own simulation, on the RTL, the synthesized netlist and the final netlist, and
# prints its own verdict. Every case must pass on every design, and a case without a verdict fails. A netlist case
# takes a few seconds, compile included. For each test, X_CASES picks cases, X_DESIGNS picks designs (rtl, synth,
# final), X_RTL, X_SYNTH and X_FINAL name the files of each design, so that another design can be run, and
# X_PLUSARGS passes options to the testbench.
PORT_TEST_FILES := tb/dsv_tb_pkg.sv $(MACRO_MODELS) $(CELL_MODELS)
PORT_TEST_BENCH := $(PORT_TEST_FILES) tests/guard_ports.svh scripts/port_cases.py

# Run the cases of tests/NAME_tb.sv into $(BUILD)/NAME, with the variables that start with PREFIX
# $(call port_test_runs,NAME,PREFIX)
define port_test_runs
	@rm -rf $(BUILD)/$(1) && mkdir -p $(addprefix $(BUILD)/$(1)/,$($(2)_DESIGNS))
	$(if $(filter synth,$($(2)_DESIGNS)),sed -E 's/\b(\w+_ASAP7_75t)_(L|SL)\b/\1_R/g' $($(2)_SYNTH) \
		> $(BUILD)/$(1)/synth.v)
	$(if $(filter final,$($(2)_DESIGNS)),sed -E 's/\b(\w+_ASAP7_75t)_(L|SL)\b/\1_R/g' $($(2)_FINAL) \
		> $(BUILD)/$(1)/final.v)
	@for case in $($(2)_CASES); do \
		echo "$(subst _, ,$(1)): $$case"; \
		for design in $($(2)_DESIGNS); do \
			if [ $$design = rtl ]; then \
				timeout $(SIM_TIMEOUT) $(call simulate,$(1)_tb,-Itests $(PORT_TEST_FILES) $($(2)_RTL) \
					tests/$(1)_tb.sv +case=$$case $($(2)_PLUSARGS),$(BUILD)/$(1)/rtl/$$case.log) || true; \
			else \
				timeout $(SIM_TIMEOUT) $(call simulate_netlist_defining,$(1)_tb,GATE_LEVEL,-Itests $(PORT_TEST_FILES) \
					$(BUILD)/$(1)/$$design.v tests/$(1)_tb.sv +case=$$case $($(2)_PLUSARGS),$(BUILD)/$(1)/$$design/$$case.log) \
					|| true; \
			fi; \
		done; \
	done
endef

# Run them and judge each case by its line "NAME case CASE: PASS ..."
# $(call port_test,NAME,PREFIX)
define port_test
	$(call port_test_runs,$(1),$(2))
	python3 scripts/port_cases.py $(BUILD)/$(1) --label "$(subst _, ,$(1))" --cases $($(2)_CASES) \
		--designs $($(2)_DESIGNS)
endef

# Ring accesses across the two resets, from unknown registers
# Cases coreN_before, coreN_with and coreN_after hold rst_n low for N clk cycles and ring_rst_n for four ring_clk
# cycles, and release the core reset 4 ns after the ring reset, with it or 8 ns before it. ring_idle and ring_waiting
# pulse the ring reset alone, with the ring idle and while a write waits for its answer. RING_RESET_PLUSARGS can
# pass options such as +cut_delay=2. The probes name the flops of the crossing of 27c332f, so an older
# design fails to elaborate. With the probes of that time, release 2.0's synthesized netlist, which lacks the core's
# view of the ring reset, failed the three coreN_after cases.
RING_RESET_PLUSARGS ?=
RING_RESET_SYNTH ?= $(NETLIST)
RING_RESET_FINAL ?= $(LEVEL)/final/dsv_guard.v
RING_RESET_RTL ?= $(RTL)
RING_RESET_POWER_ON := $(foreach cycles,4 11 25,$(foreach order,before with after,core$(cycles)_$(order)))
RING_RESET_CASES ?= $(RING_RESET_POWER_ON) ring_idle ring_waiting
RING_RESET_DESIGNS ?= rtl synth final
.PHONY: ring-reset
ring-reset: $(RING_RESET_RTL) $(PORT_TEST_BENCH) tests/ring_reset_tb.sv \
		$(if $(filter synth,$(RING_RESET_DESIGNS)),$(RING_RESET_SYNTH)) \
		$(if $(filter final,$(RING_RESET_DESIGNS)),$(RING_RESET_FINAL))
	$(call port_test,ring_reset,RING_RESET)

# Ring write answers against their effect, in the testbench's registers run
# With +refusal the run holds a seed change on one frame whose release moves by one clk cycle a trial, while CTRL is
# written and read back. The RTL, the synthesized netlist and the final netlist each run it from unknown registers,
# and each log must end with BENCH PASS. A log without a verdict fails. The final netlist of ECO 1's first build, whose
# response registers loaded one cycle before the serving cycle, answered the write that met the end of the change as
# refused although it took effect (scripts/read_fault.py builds that fault into a copy of a netlist).
# REFUSAL_PLUSARGS passes options to the testbench, such as +last_offset=10, which misses the end and fails.
REFUSAL := $(BUILD)/refusal
REFUSAL_PLUSARGS ?=
REFUSAL_SYNTH ?= $(NETLIST)
REFUSAL_FINAL ?= $(LEVEL)/final/dsv_guard.v
BENCH_FILES := tb/dsv_tb_pkg.sv tb/dsv_guard_tb.sv tb/dsv_guard_runs.svh
REFUSAL_RUN = $(MACRO_MODELS) $(CELL_MODELS) tb/dsv_guard_tb.sv +test=registers +refusal $(REFUSAL_PLUSARGS)
.PHONY: bench-refusal
bench-refusal: $(RTL) $(REFUSAL_SYNTH) $(REFUSAL_FINAL) $(BENCH_FILES) $(MACRO_MODELS) $(CELL_MODELS)
	@mkdir -p $(REFUSAL)
	sed -E 's/\b(\w+_ASAP7_75t)_(L|SL)\b/\1_R/g' $(REFUSAL_SYNTH) > $(REFUSAL)/synth.v
	sed -E 's/\b(\w+_ASAP7_75t)_(L|SL)\b/\1_R/g' $(REFUSAL_FINAL) > $(REFUSAL)/final.v
	timeout $(SIM_TIMEOUT) $(call simulate,dsv_guard_tb,-Itb tb/dsv_tb_pkg.sv $(RTL) $(REFUSAL_RUN),\
		$(REFUSAL)/rtl.log) || true
	timeout $(SIM_TIMEOUT) $(call simulate_netlist,dsv_guard_tb,-Itb tb/dsv_tb_pkg.sv $(REFUSAL)/synth.v \
		$(REFUSAL_RUN),$(REFUSAL)/synth.log) || true
	timeout $(SIM_TIMEOUT) $(call simulate_netlist,dsv_guard_tb,-Itb tb/dsv_tb_pkg.sv $(REFUSAL)/final.v \
		$(REFUSAL_RUN),$(REFUSAL)/final.log) || true
	@status=0; for design in rtl synth final; do \
		verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(REFUSAL)/$$design.log | tail -1) || verdict="no verdict"; \
		trials=$$(grep -oE "refusal: [0-9]+ writes refused, [0-9]+ accepted" $(REFUSAL)/$$design.log) || trials=""; \
		echo "bench refusal $$design: $${verdict#BENCH }$${trials:+ (}$${trials#refusal: }$${trials:+)}"; \
		[ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Clear assertions in the guard testbench's runs, on the RTL
# The two rules of a clear that the proof of lookup_open assumes are bound into the allow-list, which the sign-off's
# bench may not reach, so this check compiles them in and runs every bench run of the design description on the RTL.
# Each run must end with BENCH PASS and check the rules in some cycles. CLEAR_EXTRA adds files, such as a scratch
# bench that forces a broken rule.
# The bench runs of the design description, one a line, for the checks that run them outside sign-off
bench_runs = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
CLEAR := $(BUILD)/clear_assertions
CLEAR_EXTRA ?=
.PHONY: clear-assertions
clear-assertions: $(RTL) $(BENCH_FILES) tests/clear_assertions.svh design.json $(MACRO_MODELS)
	@mkdir -p $(CLEAR)
	@status=0; runs=0; \
	while read -r plusargs; do \
		runs=$$((runs + 1)); log=$(CLEAR)/run$$runs.log; \
		timeout $(SIM_TIMEOUT) $(call simulate,dsv_guard_tb,-DCLEAR_ASSERTIONS -Itb -Itests tb/dsv_tb_pkg.sv $(RTL) \
			$(MACRO_MODELS) $(CELL_MODELS) tb/dsv_guard_tb.sv $(CLEAR_EXTRA) $$plusargs,$$log) || true; \
		checked=$$(sed -n 's/.*clear assertions: \([0-9]*\) cycles checked.*/\1/p' $$log | tail -1); \
		verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1) || verdict="no verdict"; \
		echo "clear assertions $$plusargs: $${verdict#BENCH }, $${checked:-no} cycles checked"; \
		[ "$$verdict" = "BENCH PASS" ] && [ "$${checked:-0}" -gt 0 ] || status=1; \
	done < <($(bench_runs)); \
	[ $$runs -gt 0 ] || status=1; \
	if [ $$status -eq 0 ]; then echo "clear assertions: PASS, $$runs runs"; else echo "clear assertions: FAIL"; fi; \
	exit $$status

# Request data against the register ring's rules
# The guard testbench's twelve runs on the RTL, with the assertions of tests/request_assertions.sv bound into
# reg_block, which check in every clk cycle that the request's data are steady when an access starts and while a key
# write waits. Every run must end with BENCH PASS and
# report its checks with no failure, and a run without both lines fails. The assertions stay out of the bench that
# sign-off runs, because its rules keep that bench outside the design.
# RTL names another design, such as release 2.0's RTL, whose resets run fails the key write rule.
REQUESTS := $(BUILD)/requests
.PHONY: bench-requests
bench-requests: $(RTL) $(BENCH_FILES) tests/request_assertions.sv design.json $(MACRO_MODELS) $(CELL_MODELS)
	@rm -rf $(REQUESTS) && mkdir -p $(REQUESTS)
	@status=0; run=0; \
	while read -r plusargs; do \
		timeout $(SIM_TIMEOUT) $(call simulate,dsv_guard_tb,-Itb tb/dsv_tb_pkg.sv $(RTL) $(MACRO_MODELS) \
			$(CELL_MODELS) tests/request_assertions.sv tb/dsv_guard_tb.sv $$plusargs,$(REQUESTS)/run$$run.log) || true; \
		verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(REQUESTS)/run$$run.log | tail -1) || verdict="no verdict"; \
		checks=$$(grep -E "^request assertions: [0-9]+ accesses" $(REQUESTS)/run$$run.log | tail -1) || \
			checks="request assertions: no report"; \
		echo "bench requests $$plusargs: $${verdict#BENCH }, $${checks#request assertions: }"; \
		grep -m 1 "^request assertions: error" $(REQUESTS)/run$$run.log || true; \
		[ "$$verdict" = "BENCH PASS" ] && [ "$${checks%, 0 failures}" != "$$checks" ] || status=1; \
		run=$$((run + 1)); \
	done < <($(bench_runs)); \
	[ $$run -gt 0 ] || status=1; \
	[ $$status -eq 0 ] && echo "bench requests: PASS, $$run runs" || echo "bench requests: FAIL"; \
	exit $$status

# Clock tree, timing repair and legalization
.PHONY: cts route fill eco gds handoff power-libs bumps signoff own-checks routed-picture routed-check
$(LEVEL)/cts/inputs.sha: $(LEVEL)/place/detail.odb flow/clock_tree.tcl flow/corners.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(LEVEL)/cts/cts.odb: $(LEVEL)/cts/inputs.sha
	$(call layout,flow/clock_tree.tcl,$(LEVEL)/cts/cts.log)
	@grep -E "^clock tree: (built|repaired|scan_en|[0-9]+ clock)" $(LEVEL)/cts/cts.log
cts: $(LEVEL)/cts/cts.odb

# Global and detailed routing
# Global routing stops the run where it overflows, before detailed routing starts.
$(LEVEL)/route/global.sha: $(LEVEL)/cts/cts.odb flow/global_route.tcl flow/corners.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(LEVEL)/route/global.odb: $(LEVEL)/route/global.sha
	$(call layout,flow/global_route.tcl,$(LEVEL)/route/global.log) || { grep "^global route" $(LEVEL)/route/global.log; exit 1; }
	@grep "^global route" $(LEVEL)/route/global.log

$(LEVEL)/route/route.sha: $(LEVEL)/route/global.odb flow/detail_route.tcl flow/corners.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(LEVEL)/route/route.odb: $(LEVEL)/route/route.sha
	$(call layout,flow/detail_route.tcl,$(LEVEL)/route/route.log)
	@grep "^detailed route" $(LEVEL)/route/route.log
route: $(LEVEL)/route/route.odb

# Fillers and the first extracted timing
$(LEVEL)/fill/inputs.sha: $(LEVEL)/route/route.odb flow/fill.tcl flow/corners.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(LEVEL)/fill/fill.odb: $(LEVEL)/fill/inputs.sha
	$(call layout,flow/fill.tcl,$(LEVEL)/fill/fill.log)
	@grep "^fill" $(LEVEL)/fill/fill.log
fill: $(LEVEL)/fill/fill.odb

# Routed timing ECO
$(LEVEL)/eco/inputs.sha: $(LEVEL)/fill/fill.odb flow/eco.tcl flow/corners.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(LEVEL)/eco/eco.odb: $(LEVEL)/eco/inputs.sha
	$(call layout,flow/eco.tcl,$(LEVEL)/eco/eco.log)
	@grep "^eco" $(LEVEL)/eco/eco.log

# Shift-mode hold ECO
$(LEVEL)/eco/shift.sha: $(LEVEL)/eco/eco.odb flow/eco.tcl flow/corners.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(LEVEL)/eco/shift.odb: private export ECO_ROUND = shift
$(LEVEL)/eco/shift.odb: $(LEVEL)/eco/shift.sha
	$(call layout,flow/eco.tcl,$(LEVEL)/eco/shift.log)
	@grep "^eco" $(LEVEL)/eco/shift.log
$(LEVEL)/eco/shift.v $(LEVEL)/eco/shift.def: $(LEVEL)/eco/shift.odb ;
eco: $(LEVEL)/eco/shift.odb

# Final views and GDS
# The shift round's outputs are the final layout. The GDS holds the kit's cells, the macros as empty black boxes, and the
# pins drawn as metal.
$(LEVEL)/final/copy.sha: $(LEVEL)/eco/shift.odb $(LEVEL)/eco/shift.v $(LEVEL)/eco/shift.def FORCE
	$(stamp)
$(LEVEL)/final/dsv_guard.def $(LEVEL)/final/dsv_guard.v $(LEVEL)/final/dsv_guard.odb &: $(LEVEL)/final/copy.sha
	@mkdir -p $(@D)
	cp $(LEVEL)/eco/shift.odb $(@D)/dsv_guard.odb
	cp $(LEVEL)/eco/shift.v $(@D)/dsv_guard.v
	cp $(LEVEL)/eco/shift.def $(@D)/dsv_guard.def
$(LEVEL)/final/gds.sha: $(LEVEL)/final/dsv_guard.def flow/stream_gds.py FORCE
	$(stamp)
$(LEVEL)/final/dsv_guard.gds: $(LEVEL)/final/gds.sha
	klayout -zz -r flow/stream_gds.py -rd def=$(LEVEL)/final/dsv_guard.def -rd gds=$@ > $(LEVEL)/final/stream_gds.log 2>&1 || { tail $(LEVEL)/final/stream_gds.log; exit 1; }
	@grep "^stream gds" $(LEVEL)/final/stream_gds.log
gds: $(LEVEL)/final/dsv_guard.gds

# Macro views for power
# Sign-off adds each macro's power from the specification, so its copy for power carries no internal power or
# leakage of its own.
MACROS := fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
$(LEVEL)/power_lib/%.sha: scripts/macro_power_lib.py /opt/orfs/flow/platforms/asap7/lib/NLDM/%.lib FORCE
	$(stamp)
$(LEVEL)/power_lib/%.lib: $(LEVEL)/power_lib/%.sha
	@mkdir -p $(@D)
	python3 scripts/macro_power_lib.py /opt/orfs/flow/platforms/asap7/lib/NLDM/$*.lib $@
power-libs: $(foreach macro,$(MACROS),$(LEVEL)/power_lib/$(macro).lib)

# Bump feed points from the power grid
bumps: $(LEVEL)/power/power.odb scripts/bump_sources.py
	python3 scripts/bump_sources.py $(LEVEL)/power/power.def signoff/bumps.toml

# Hand the level's files to sign-off
# Sign-off reads them under build/dsv_guard; a build elsewhere is copied there.
handoff: gds power-libs bumps
ifneq ($(abspath $(LEVEL)),$(abspath build/dsv_guard))
	@mkdir -p build/dsv_guard/synth build/dsv_guard/final build/dsv_guard/power_lib
	cp --remove-destination $(NETLIST) build/dsv_guard/synth/dsv_guard.synth.v
	cp --remove-destination $(LEVEL)/final/dsv_guard.* build/dsv_guard/final/
	cp --remove-destination $(LEVEL)/power_lib/*.lib build/dsv_guard/power_lib/
endif

# Spare cells of the final layout
# Every spare must be tied within its own cluster and left out of the scan chains and clock trees, in the DEF and the
# netlist alike, and every logic cell must lie within the reach of a spare of each type. The spare list is written
# only when the check passes.
# SPARE_USED names the list of the spares that an ECO has wired, one instance a line under the header instance. Those
# spares are left out of the spare rules and of the spare list, and without the list no spare may be wired.
.PHONY: spare-check spare-picture
SPARE_PLAN ?= flow/spare_cells.csv
SPARE_USED ?=
SPARE_LIST := $(LEVEL)/final/dsv_guard.spares.csv
spare_check = python3 scripts/spare_check.py $(LEVEL)/final/dsv_guard.def $(LEVEL)/final/dsv_guard.v \
	--plan $(SPARE_PLAN) --list $(SPARE_LIST) $(if $(SPARE_USED),--used $(SPARE_USED))
spare-check: $(LEVEL)/final/dsv_guard.def $(SPARE_PLAN) $(SPARE_USED)
	$(spare_check)
$(LEVEL)/final/spares.sha: $(LEVEL)/final/dsv_guard.def $(LEVEL)/final/dsv_guard.v $(SPARE_PLAN) $(SPARE_USED) \
		scripts/spare_check.py scripts/layout_files.py FORCE
	$(stamp)
$(SPARE_LIST): $(LEVEL)/final/spares.sha
	$(spare_check)

# Picture of the spare clusters over the final placement
$(LEVEL)/final/spares_picture.sha: $(LEVEL)/final/dsv_guard.def $(SPARE_PLAN) scripts/spare_picture.py \
		scripts/spare_check.py scripts/layout_files.py FORCE
	$(stamp)
$(LEVEL)/final/spares.png: $(LEVEL)/final/spares_picture.sha
	python3 scripts/spare_picture.py $(LEVEL)/final/dsv_guard.def --plan $(SPARE_PLAN) --png $@
spare-picture: $(LEVEL)/final/spares.png
	cp $< runs/spares.png

# Hand-off views
# The level above gets the final layout's views in views/. Each timing model is written in a layout session with its
# corner alone loaded, and the netlist and abstract in a session of their own. The parasitics are sign-off's.
VIEWS := $(LEVEL)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift capture
VIEW_FILES := $(addprefix $(VIEWS)/dsv_guard,.gds .v _physical.v .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),_$(mode).sdc) $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) _workload.saif \
	.spares.csv)
.PHONY: views views-check views-check-lef views-check-model views-check-sdc views-check-spef

$(VIEWS)/gds.sha: $(LEVEL)/final/dsv_guard.gds FORCE
	$(stamp)
$(VIEWS)/dsv_guard.gds: $(VIEWS)/gds.sha
	cp $(LEVEL)/final/dsv_guard.gds $@

$(VIEWS)/netlist.sha: $(LEVEL)/final/dsv_guard.def $(LEVEL)/final/dsv_guard.odb flow/views.tcl flow/views_corners.tcl \
		$(FLOW_SETTINGS) FORCE
	$(stamp)
$(VIEWS)/dsv_guard.v $(VIEWS)/dsv_guard_physical.v $(VIEWS)/dsv_guard.lef &: $(VIEWS)/netlist.sha
	@mkdir -p $(VIEWS)/work
	$(call layout,flow/views.tcl,$(VIEWS)/work/views.log) || { tail -20 $(VIEWS)/work/views.log; exit 1; }
	@grep "^views:" $(VIEWS)/work/views.log

# Parasitics of each corner, from sign-off
# VIEWS_SPEF_DIR is the parasitics folder of the sign-off run that judged this layout, which `make signoff` sets. The
# views never extract their own, because that extraction read 14 ps less setup slack at SS than sign-off's.
VIEWS_SPEF_DIR ?= build/signoff/dsv_guard/parasitics
define view_spef
$(VIEWS)/spef_$(1).sha: $(VIEWS_SPEF_DIR)/$(2).spef $(LEVEL)/final/dsv_guard.def FORCE
	$$(stamp)
$(VIEWS)/dsv_guard_$(1).spef: $(VIEWS)/spef_$(1).sha
	cp $(VIEWS_SPEF_DIR)/$(2).spef $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_spef,$(corner),$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(corner)))))))
$(VIEWS_SPEF_DIR)/%.spef:
	@echo "views: FAIL no sign-off parasitics $@; set VIEWS_SPEF_DIR to a sign-off run's parasitics folder"
	@exit 1

# Constraints of each mode, as the timer holds them
$(VIEWS)/sdc_%.sha: $(VIEWS)/dsv_guard_ss.spef $(LEVEL)/final/dsv_guard.odb flow/views_sdc.tcl flow/views_corners.tcl \
		$(CONSTRAINTS) FORCE
	$(stamp)
$(VIEWS)/dsv_guard_%.sdc: $(VIEWS)/sdc_%.sha
	VIEWS_MODE=$* $(call layout,flow/views_sdc.tcl,$(VIEWS)/work/sdc_$*.log) || \
		{ tail -20 $(VIEWS)/work/sdc_$*.log; exit 1; }
	$(call unmatched_constraints,$(VIEWS)/work/sdc_$*.log)
	@grep "^views $*:" $(VIEWS)/work/sdc_$*.log

# Timing model of each corner
# The timer's model is derated afterwards on its delay arcs, by the factors that its session found.
$(VIEWS)/lib_%.sha: $(VIEWS)/dsv_guard_func.sdc $(VIEWS)/dsv_guard_%.spef $(LEVEL)/final/dsv_guard.odb \
		flow/views_model.tcl flow/views_corners.tcl scripts/derate_model.py FORCE
	$(stamp)
$(VIEWS)/dsv_guard_%.lib: $(VIEWS)/lib_%.sha
	VIEWS_CORNER=$* $(call layout,flow/views_model.tcl,$(VIEWS)/work/model_$*.log) || \
		{ tail -20 $(VIEWS)/work/model_$*.log; exit 1; }
	@grep "^views $*:" $(VIEWS)/work/model_$*.log
	python3 scripts/derate_model.py $(VIEWS)/work/model_$*.lib $@ $$(cat $(VIEWS)/work/model_$*.derate)

# Power-virus activity
# The workload runs on the final netlist twice: whole, for its verdict and the power window that it prints, then cut at
# the window's end with activity recorded from its start. The kit models only its RVT cells, so the simulated copy
# maps the other thresholds onto them. Registers start at 0, because from unknown states the netlist's ring answered
# no access in that run, while the RTL passes either way.
WORKLOAD := $(VIEWS)/work/workload
WORKLOAD_FILES := tb/dsv_tb_pkg.sv $(WORKLOAD)/netlist.v $(MACRO_MODELS) $(CELL_MODELS) tb/dsv_guard_tb.sv
$(VIEWS)/workload.sha: $(VIEWS)/dsv_guard.v $(CELL_MODELS) $(MACRO_MODELS) tb/dsv_tb_pkg.sv tb/dsv_guard_tb.sv \
		tb/dsv_guard_runs.svh FORCE
	$(stamp)
$(VIEWS)/dsv_guard_workload.saif: $(VIEWS)/workload.sha
	@mkdir -p $(WORKLOAD)
	sed -E 's/\b(\w+_ASAP7_75t)_(L|SL)\b/\1_R/g' $(VIEWS)/dsv_guard.v > $(WORKLOAD)/netlist.v
	timeout $(SIM_TIMEOUT) $(call simulate_from_zero,dsv_guard_tb,-Itb $(WORKLOAD_FILES) +test=workload,\
		$(WORKLOAD)/whole.log) || { tail -25 $(WORKLOAD)/whole.log; exit 1; }
	grep -q "^BENCH PASS" $(WORKLOAD)/whole.log || { grep -E "^(ERROR|BENCH)" $(WORKLOAD)/whole.log | tail; exit 1; }
	rm -f $(WORKLOAD)/window.status; \
	start=$$(sed -n 's/^FIGURE virus_start_ns //p' $(WORKLOAD)/whole.log); \
	end=$$(sed -n 's/^FIGURE virus_end_ns //p' $(WORKLOAD)/whole.log); \
	echo "views: power window from $$start to $$end ns"; \
	timeout $(SIM_TIMEOUT) $(call record_activity,dsv_guard_tb,-Itb $(WORKLOAD_FILES) +test=workload,dsv_guard_tb.dut,\
		$${start}000,$${end}000,$(WORKLOAD)/window.saif,$(WORKLOAD)/window.status,$(WORKLOAD)/window.log) || true; \
	$(call stopped_on_time,$(WORKLOAD)/window.status) || { tail -25 $(WORKLOAD)/window.log; exit 1; }
	mv $(WORKLOAD)/window.saif $@

# Spare list, from the spare check
$(VIEWS)/spares.sha: $(SPARE_LIST) FORCE
	$(stamp)
$(VIEWS)/dsv_guard.spares.csv: $(VIEWS)/spares.sha
	cp $(SPARE_LIST) $@

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# Read-back checks
# Each check reads one view as the level above would. VIEWS_CHECKED names the folder whose views are read, views/ by
# default, so that a damaged copy can be checked from elsewhere against the same layout.
VIEWS_CHECKED ?= $(VIEWS)
CHECK_LOGS = $(VIEWS_CHECKED)/checks
views-check: views
	$(MAKE) --no-print-directory views-check-lef views-check-model views-check-sdc views-check-spef

# Abstract against the die and pins of the layout
views-check-lef:
	@mkdir -p $(CHECK_LOGS)
	VIEW_LEF=$(VIEWS_CHECKED)/dsv_guard.lef VIEW_DEF=$(LEVEL)/final/dsv_guard.def \
		$(call layout,flow/views_check_lef.tcl,$(CHECK_LOGS)/lef.log) || { tail -25 $(CHECK_LOGS)/lef.log; exit 1; }
	@grep "^views check lef:" $(CHECK_LOGS)/lef.log

# Model arcs against the routed block with its parasitics
# Every corner is checked, with every clocked port of each group timed late and early on both sides. The model's slack
# on each arc must be within 3 ps of the block's. Interpolation in the model's tables came to 2.0 ps at most on a good
# model, and a model that lacks the derate on its clock-to-output arcs is off by 13 ps and more (FF), so both sides
# of the tolerance keep a margin. The corners lie much further apart, and a hand edit of an arc by more than the
# tolerance fails too.
VIEW_CHECK_CORNERS ?= $(VIEW_CORNERS)
VIEW_MODEL_TOLERANCE := 3
views-check-model: $(foreach corner,$(VIEW_CHECK_CORNERS),views-check-model-$(corner))
	python3 scripts/check_views.py summary $(foreach corner,$(VIEW_CHECK_CORNERS),$(CHECK_LOGS)/arcs_$(corner).txt)
$(CHECK_LOGS)/wrapper.sha: $(VIEWS)/dsv_guard.v scripts/check_views.py FORCE
	$(stamp)
$(CHECK_LOGS)/wrapper.v: $(CHECK_LOGS)/wrapper.sha
	python3 scripts/check_views.py wrapper $(VIEWS)/dsv_guard.v $@
views-check-model-%: $(CHECK_LOGS)/wrapper.v
	VIEW_SIDE=block VIEW_CORNER=$* VIEW_SPEF=$(VIEWS)/dsv_guard_$*.spef \
		VIEW_SDC=$(VIEWS)/dsv_guard_func.sdc VIEW_REPORT=$(CHECK_LOGS)/arcs_block_$*.txt \
		$(call layout,flow/views_check_model.tcl,$(CHECK_LOGS)/model_block_$*.log) || \
		{ tail -25 $(CHECK_LOGS)/model_block_$*.log; exit 1; }
	VIEW_SIDE=model VIEW_CORNER=$* VIEW_LIB=$(VIEWS_CHECKED)/dsv_guard_$*.lib \
		VIEW_WRAPPER=$(CHECK_LOGS)/wrapper.v VIEW_SDC=$(VIEWS)/dsv_guard_func.sdc \
		VIEW_REPORT=$(CHECK_LOGS)/arcs_model_$*.txt \
		$(call layout,flow/views_check_model.tcl,$(CHECK_LOGS)/model_model_$*.log) || \
		{ tail -25 $(CHECK_LOGS)/model_model_$*.log; exit 1; }
	python3 scripts/check_views.py arcs $(CHECK_LOGS)/arcs_block_$*.txt $(CHECK_LOGS)/arcs_model_$*.txt \
		--corner $* --tolerance $(VIEW_MODEL_TOLERANCE) --table $(CHECK_LOGS)/arcs_$*.txt

# Each mode's constraints on the final netlist, with nothing unmatched
views-check-sdc: $(foreach mode,$(VIEW_MODES),views-check-sdc-$(mode))
views-check-sdc-%:
	@mkdir -p $(CHECK_LOGS)
	VIEW_SDC=$(VIEWS_CHECKED)/dsv_guard_$*.sdc VIEW_NETLIST=$(VIEWS)/dsv_guard.v \
		$(call layout,flow/views_check_sdc.tcl,$(CHECK_LOGS)/sdc_$*.log) || { tail -25 $(CHECK_LOGS)/sdc_$*.log; exit 1; }
	$(call unmatched_constraints,$(CHECK_LOGS)/sdc_$*.log) || \
		{ grep -E "^\[WARNING STA" $(CHECK_LOGS)/sdc_$*.log | head; exit 1; }
	@grep "^views check sdc:" $(CHECK_LOGS)/sdc_$*.log
	@echo "views check sdc $*: pass"

# Parasitics of every loaded net
views-check-spef: $(foreach corner,$(VIEW_CORNERS),views-check-spef-$(corner))
views-check-spef-%:
	@mkdir -p $(CHECK_LOGS)
	VIEW_SPEF=$(VIEWS_CHECKED)/dsv_guard_$*.spef VIEW_NETLIST=$(VIEWS)/dsv_guard.v \
		$(call layout,flow/views_check_spef.tcl,$(CHECK_LOGS)/spef_$*.log) || { tail -25 $(CHECK_LOGS)/spef_$*.log; exit 1; }
	@grep "^views check spef:" $(CHECK_LOGS)/spef_$*.log

# Sign-off from a clean checkout
# The committed tree is cloned outside the repository, built there to GDS and judged whole; the project's own checks
# follow on the same layout, whatever the verdict, and the target fails if either failed.
# The sign-off run stands on a line of its own, without a sub-make, because make -n runs every line that starts one.
# SIGNOFF_FLAGS adds options to the run, such as --release for the release bars.
SIGNOFF_ROOT ?= /var/cache/dsv/signoff
SIGNOFF_FLAGS ?=
signoff:
	rm -rf $(SIGNOFF_ROOT)/checkout $(SIGNOFF_ROOT)/build $(SIGNOFF_ROOT)/verdict
	git clone -q . $(SIGNOFF_ROOT)/checkout
	$(MAKE) -C $(SIGNOFF_ROOT)/checkout handoff BUILD=$(SIGNOFF_ROOT)/build THREADS=$(THREADS)
	cd $(SIGNOFF_ROOT)/checkout; status=0; \
		signoff run signoff/dsv_guard.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_ROOT)/report || status=$$?; \
		echo $$status > $(SIGNOFF_ROOT)/verdict
	$(MAKE) -C $(SIGNOFF_ROOT)/checkout own-checks BUILD=$(SIGNOFF_ROOT)/build THREADS=$(THREADS) \
		VIEWS_SPEF_DIR=$(SIGNOFF_ROOT)/report/parasitics
	@[ "$$(cat $(SIGNOFF_ROOT)/verdict)" = 0 ] || { echo "signoff: the sign-off run failed"; exit 1; }

# Own checks of the final layout
# The read-back checks need the parasitics of the sign-off run that judged the layout (VIEWS_SPEF_DIR).
own-checks:
	$(MAKE) scan-flush xcheck routed-check spare-check views views-check ring-reset bench-refusal \
		clear-assertions bench-requests ring-answer bist-status epoch-wrap key-write-reset key-write-reset-mutant \
		SCAN_NETLIST=$(LEVEL)/final/dsv_guard.v

# Power estimate of a layout stage
# The workload runs on the stage's netlist, written from its database, and the activity of every cell pin is kept
# over the virus alone, between the FIGURE lines virus_start_ns and virus_end_ns of a whole run. The timer then reads
# the stage at TT with that activity: estimated parasitics at placement and after the clock tree, a sign-off
# extraction on the final layout. POWER_ODB and POWER_SPEF name another layout, such as a released one, and POWER_RUN
# names the run's folder under build/power and its tables.
.PHONY: power-activity power-estimate
POWER_STAGE ?= final
POWER_ODB_place := $(LEVEL)/place/detail.odb
POWER_ODB_cts := $(LEVEL)/cts/cts.odb
POWER_ODB_final := $(LEVEL)/final/dsv_guard.odb
POWER_ODB ?= $(POWER_ODB_$(POWER_STAGE))
POWER_SPEF ?= $(VIEWS_SPEF_DIR)/TT.spef
POWER_RUN ?= $(POWER_STAGE)
POWER := $(BUILD)/power/$(POWER_RUN)
POWER_SIM_TIMEOUT ?= 900
POWER_SCOPE := power_window_tb/bench/dut
POWER_LIBS := $(foreach macro,$(MACROS),$(LEVEL)/power_lib/$(macro).lib)
POWER_BENCH := $(MACRO_MODELS) $(CELL_MODELS) tb/dsv_tb_pkg.sv tb/dsv_guard_tb.sv tb/dsv_guard_runs.svh \
	tests/power_window_tb.sv
ifeq ($(filter $(POWER_STAGE),place cts final),)
$(error POWER_STAGE must be place, cts or final, not $(POWER_STAGE))
endif

# Activity of the virus window
# Both ends of the window are recorded from the start of the run, in two runs side by side, and the window is
# their difference.
$(POWER)/activity.sha: $(POWER_ODB) flow/write_netlist.tcl $(POWER_BENCH) scripts/saif_window.py tools/tools.mk FORCE
	$(stamp)
$(POWER)/window.saif: $(POWER)/activity.sha
	@rm -rf $(POWER)/bench && mkdir -p $(POWER)/bench
	NETLIST_ODB=$(POWER_ODB) NETLIST_VERILOG=$(POWER)/netlist.v \
		$(call layout,flow/write_netlist.tcl,$(POWER)/write_netlist.log) || { tail -20 $(POWER)/write_netlist.log; exit 1; }
	sed -E 's/\b(\w+_ASAP7_75t)_(L|SL)\b/\1_R/g' $(POWER)/netlist.v > $(POWER)/simulated.v
	$(call build_activity_bench,power_window_tb,-Itb tb/dsv_tb_pkg.sv $(POWER)/simulated.v $(MACRO_MODELS) \
		$(CELL_MODELS) tb/dsv_guard_tb.sv tests/power_window_tb.sv,$(POWER)/bench,$(POWER)/build.log) || \
		{ tail -20 $(POWER)/build.log; exit 1; }
	timeout $(POWER_SIM_TIMEOUT) $(call run_activity_bench,$(POWER)/bench,+test=workload,$(POWER)/whole.log) || \
		{ tail -20 $(POWER)/whole.log; exit 1; }
	@start=$$(sed -n 's/^FIGURE virus_start_ns //p' $(POWER)/whole.log); \
	end=$$(sed -n 's/^FIGURE virus_end_ns //p' $(POWER)/whole.log); \
	[ -n "$$start" ] && [ -n "$$end" ] || { echo "power activity: FAIL no virus window in the whole run"; exit 1; }; \
	echo "power activity: window from $$start to $$end ns"; \
	for edge in start:$$start end:$$end; do \
		timeout $(POWER_SIM_TIMEOUT) $(call run_activity_bench,$(POWER)/bench,+test=workload \
			+activity_until_ns=$${edge#*:} +activity=$(POWER)/$${edge%%:*}.saif,$(POWER)/$${edge%%:*}.log) & \
	done; wait; \
	for edge in start:$$start end:$$end; do \
		grep -q "^activity: recorded up to $${edge#*:} ns" $(POWER)/$${edge%%:*}.log || \
			{ tail -20 $(POWER)/$${edge%%:*}.log; echo "power activity: FAIL the run to $${edge#*:} ns"; exit 1; }; \
	done
	python3 scripts/saif_window.py $(POWER)/start.saif $(POWER)/end.saif --scope $(POWER_SCOPE) --out $@
	rm -f $(POWER)/start.saif $(POWER)/end.saif

# Verdict of the whole run, judged at every call
# The run must end with BENCH PASS. POWER_BENCH_ERROR names the one error that it may end with instead, for a layout
# that the locked testbench fails outside the virus, such as release 2.0's, which lacks the ring reset order fix.
POWER_BENCH_ERROR ?=
power_verdict = verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(POWER)/whole.log | tail -1) || verdict="no verdict"; \
	echo "power activity: whole run $$verdict"; \
	if [ "$$verdict" != "BENCH PASS" ]; then \
		[ -n "$(POWER_BENCH_ERROR)" ] && [ "$${verdict\#BENCH FAIL workload: 1 errors, first: }" != "$$verdict" ] && \
			[ "$${verdict\#*$(POWER_BENCH_ERROR)}" != "$$verdict" ] || { echo "power activity: FAIL"; exit 1; }; \
		echo "power activity: the one error is the one that POWER_BENCH_ERROR names"; \
	fi
power-activity: $(POWER)/window.saif
	@$(power_verdict)

# Power of each instance
$(POWER)/estimate.sha: $(POWER)/window.saif $(POWER_ODB) $(POWER_LIBS) $(if $(filter final,$(POWER_STAGE)),$(POWER_SPEF)) \
		flow/power_estimate.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(POWER)/instances.tsv $(POWER)/pins.tsv &: $(POWER)/estimate.sha
	POWER_STAGE=$(POWER_STAGE) POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(POWER)/window.saif \
		POWER_SCOPE=$(POWER_SCOPE) POWER_LIBS=$(LEVEL)/power_lib POWER_TABLE=$(POWER)/instances.tsv \
		POWER_PINS=$(POWER)/pins.tsv $(call layout,flow/power_estimate.tcl,$(POWER)/estimate.log) || \
		{ tail -20 $(POWER)/estimate.log; exit 1; }
	@grep "^power estimate:" $(POWER)/estimate.log

# Breakdown by category, unit, threshold and register group
$(POWER)/breakdown.sha: $(POWER)/instances.tsv $(POWER)/pins.tsv scripts/power_breakdown.py \
		signoff/dsv_guard.limits.toml design.json FORCE
	$(stamp)
$(POWER)/breakdown.txt: $(POWER)/breakdown.sha
	python3 scripts/power_breakdown.py --instances $(POWER)/instances.tsv --pins $(POWER)/pins.tsv \
		--limits signoff/dsv_guard.limits.toml --design design.json --run $(POWER_RUN) --out $@.new \
		> $(POWER)/breakdown.log || { cat $(POWER)/breakdown.log; exit 1; }
	mv $@.new $@
power-estimate: $(POWER)/breakdown.txt
	@$(power_verdict)
	@grep "^power breakdown" $(POWER)/breakdown.log

# Routed layout checks
# The floorplan checks again on the final layout, with its utilization reported rather than held to the sizing target.
routed-check: $(LEVEL)/final/dsv_guard.def
	python3 scripts/check_floorplan.py --routed $<

# Setup paths of the sweep counters
# The worst functional paths into and out of the counters that ECO 1 added, and into the bank sweep registers whose
# nets they load, at SS with the parasitics of a sign-off run (PATHS_SPEF_DIR holds its SS extraction).
PATHS_SPEF_DIR ?= build/signoff/dsv_guard/parasitics
.PHONY: sweep-paths
sweep-paths: $(LEVEL)/final/dsv_guard.def flow/sweep_paths.tcl flow/timing_session.tcl flow/views_corners.tcl
	@mkdir -p $(LEVEL)/paths
	PATHS_SPEF=$(PATHS_SPEF_DIR)/SS.spef $(call layout,flow/sweep_paths.tcl,$(LEVEL)/paths/sweep.log) || \
		{ tail -20 $(LEVEL)/paths/sweep.log; exit 1; }
	@grep "^sweep paths:" $(LEVEL)/paths/sweep.log

# Clock arrivals of the core and ring trees
# Each mode and corner is read in a session of its own, with the parasitics of a sign-off run (ARRIVAL_SPEF_DIR
# holds its SS, TT and FF extractions).
ARRIVAL_SPEF_DIR ?= build/signoff/dsv_guard/parasitics
ARRIVAL_RUNS := $(foreach mode,func shift capture,$(foreach corner,SS TT FF,$(mode)_$(corner)))
.PHONY: clock-arrivals
clock-arrivals: $(foreach run,$(ARRIVAL_RUNS),$(LEVEL)/arrivals/$(run).log)
	@cat $^ | grep "^clock arrivals:"
$(LEVEL)/arrivals/%.sha: $(LEVEL)/final/dsv_guard.def $(LEVEL)/final/dsv_guard.odb flow/clock_arrivals.tcl \
		flow/timing_session.tcl flow/views_corners.tcl FORCE
	$(stamp)
$(LEVEL)/arrivals/%.log: $(LEVEL)/arrivals/%.sha
	ARRIVAL_MODE=$(word 1,$(subst _, ,$*)) ARRIVAL_CORNER=$(word 2,$(subst _, ,$*)) \
		ARRIVAL_SPEF=$(ARRIVAL_SPEF_DIR)/$(word 2,$(subst _, ,$*)).spef $(call layout,flow/clock_arrivals.tcl,$@.run)
	mv $@.run $@

# Clock tree report of a stage
# CLOCK_STAGE is cts, with wires estimated from placement, or final, with the sign-off run's typical extraction.
CLOCK_STAGE ?= final
CLOCK_DB_cts := $(LEVEL)/cts/cts.odb
CLOCK_DB_final := $(LEVEL)/final/dsv_guard.odb
CLOCK_SPEF_final = $(VIEWS_SPEF_DIR)/TT.spef
.PHONY: clock-report
$(LEVEL)/clock_report/$(CLOCK_STAGE).sha: $(CLOCK_DB_$(CLOCK_STAGE)) $(CLOCK_SPEF_$(CLOCK_STAGE)) flow/clock_report.tcl \
		flow/views_corners.tcl FORCE
	$(stamp)
$(LEVEL)/clock_report/$(CLOCK_STAGE).log: $(LEVEL)/clock_report/$(CLOCK_STAGE).sha
	CLOCK_REPORT_DB=$(CLOCK_DB_$(CLOCK_STAGE)) $(if $(CLOCK_SPEF_$(CLOCK_STAGE)),CLOCK_REPORT_SPEF=$(CLOCK_SPEF_$(CLOCK_STAGE))) \
		$(call layout,flow/clock_report.tcl,$@.run) || { tail -20 $@.run; exit 1; }
	mv $@.run $@
clock-report: $(LEVEL)/clock_report/$(CLOCK_STAGE).log
	@grep "^clock report: \(clk\|[0-9]\)" $<

# Routed layout picture
# The routed drawing is reduced to a small palette, which keeps the committed file to a few hundred kilobytes.
$(LEVEL)/final/routed.sha: $(LEVEL)/final/dsv_guard.def flow/picture.tcl FORCE
	$(stamp)
$(LEVEL)/final/routed.png: $(LEVEL)/final/routed.sha
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LEVEL)/final/dsv_guard.def PICTURE_PNG=$(@D)/routed_full.png \
		openroad -no_splash -exit flow/picture.tcl > $(LEVEL)/final/picture.log 2>&1
	convert $(@D)/routed_full.png -resize 900x -colors 64 -strip PNG8:$@
routed-picture: $(LEVEL)/final/routed.png
	cp $< runs/routed.png

# Keep the stamps of pattern rules, which make would otherwise delete as intermediate files
.PRECIOUS: $(LEVEL)/checks/%.sha $(LEVEL)/power_lib/%.sha $(VIEWS)/sdc_%.sha $(VIEWS)/lib_%.sha $(LEVEL)/arrivals/%.sha

# Ring answers across a core reset
# A request that the core meets in its reset must be answered with error 1 and have no effect, and any other must be
# made and answered without error. write_release and read_release move the header of an access to MAX_AGE from 40
# clk cycles before the rise of rst_n to 8 after, by half a cycle a trial (+step_ps=N sets the step), and read MAX_AGE
# after the clear. key_write_early and key_write_late cut a KEY_WRITE of a tenant's current slot by a core reset that
# falls 1 to 5 clk cycles after the header, before the request reaches the core, or 12 to 22 cycles, across the turn
# from a refused write to one made before the reset, and stays low 5 to 12 cycles. Times count from the ring_clk edge
# that takes the header, 2 ns after the master drives it. The key in each slot is then read from the fresh cookie of a
# BADCOOKIE reply. The RTL of 882acf6 fails every case: it answers writes that meet the end of the reset with
# error 1 and makes them, refuses reads that reach the core after it, and answers cut key writes with error 1 while
# writing the zero or the new key.
RING_ANSWER_RTL ?= $(RTL)
RING_ANSWER_SYNTH ?= $(NETLIST)
RING_ANSWER_FINAL ?= $(LEVEL)/final/dsv_guard.v
RING_ANSWER_CASES ?= write_release read_release key_write_early key_write_late
RING_ANSWER_DESIGNS ?= rtl synth final
RING_ANSWER_PLUSARGS ?=
.PHONY: ring-answer
ring-answer: $(RING_ANSWER_RTL) $(PORT_TEST_BENCH) tests/ring_answer_tb.sv \
		$(if $(filter synth,$(RING_ANSWER_DESIGNS)),$(RING_ANSWER_SYNTH)) \
		$(if $(filter final,$(RING_ANSWER_DESIGNS)),$(RING_ANSWER_FINAL))
	$(call port_test,ring_answer,RING_ANSWER)

# BIST status after a new start
# With the guard disabled, a first run must end with BIST_STATUS at 0x10000. A second start is then held for 2,000
# clk cycles, by four frames waiting behind two stalled east streams (stalled_east) or by a frame left open at the
# west edge (open_frame), and every read of BIST_STATUS in that time must be 0. The second run must then end at
# 0x10000 again. The RTL of 882acf6 keeps done set until the run begins, and fails both cases.
BIST_STATUS_RTL ?= $(RTL)
BIST_STATUS_SYNTH ?= $(NETLIST)
BIST_STATUS_FINAL ?= $(LEVEL)/final/dsv_guard.v
BIST_STATUS_CASES ?= stalled_east open_frame
BIST_STATUS_DESIGNS ?= rtl synth final
BIST_STATUS_PLUSARGS ?=
.PHONY: bist-status
bist-status: $(BIST_STATUS_RTL) $(PORT_TEST_BENCH) tests/bist_status_tb.sv \
		$(if $(filter synth,$(BIST_STATUS_DESIGNS)),$(BIST_STATUS_SYNTH)) \
		$(if $(filter final,$(BIST_STATUS_DESIGNS)),$(BIST_STATUS_FINAL))
	$(call port_test,bist_status,BIST_STATUS)

# Cookie epochs across the wrap of sec_time
# A valid cookie of the last epoch before the seconds count wraps must be admitted while the count reads a time of
# epoch 0, and its source then passes as listed: wrap4, wrap12, wrap20 and wrap31 run this at those values of
# EPOCH_SHIFT. no_wrap admits a cookie of the current and of the previous epoch away from the wrap, and two_back
# refuses one two epochs back across the wrap, with WINDOW_BACK opened to three epochs so that the epoch check alone
# refuses it. The RTL of 882acf6 fails the four wrap cases and passes the other two.
EPOCH_WRAP_RTL ?= $(RTL)
EPOCH_WRAP_SYNTH ?= $(NETLIST)
EPOCH_WRAP_FINAL ?= $(LEVEL)/final/dsv_guard.v
EPOCH_WRAP_CASES ?= no_wrap wrap4 wrap12 wrap20 wrap31 two_back
EPOCH_WRAP_DESIGNS ?= rtl synth final
EPOCH_WRAP_PLUSARGS ?=
.PHONY: epoch-wrap
epoch-wrap: $(EPOCH_WRAP_RTL) $(PORT_TEST_BENCH) tests/epoch_wrap_tb.sv \
		$(if $(filter synth,$(EPOCH_WRAP_DESIGNS)),$(EPOCH_WRAP_SYNTH)) \
		$(if $(filter final,$(EPOCH_WRAP_DESIGNS)),$(EPOCH_WRAP_FINAL))
	$(call port_test,epoch_wrap,EPOCH_WRAP)

# Key write at the end of a core reset
# Each case loads distinct keys into both slots of tenant 0 and of tenant 45 and makes 31 trials. Each trial holds
# rst_n low for 40 clk cycles and releases it so that the request of a KEY_WRITE of one of tenant 45's slots reaches the
# core's synchroniser from 15 clk edges before the reset ends to 15 after it, one trial at each edge. Queries at the
# ports then check that the other slot holds its key and that the written slot holds the zero key after an answer
# without error, or its old key after error 1. Case slot0 writes slot 0 and case slot1 writes slot 1. A case takes
# under 15 seconds on the final netlist, compile included. KEY_WRITE_RESET_PLUSARGS can pass options such as
# +tenant=18 or +first=-2 +last=2. A failed case lists its failed trials on its verdict line.
KEY_WRITE_RESET_PLUSARGS ?=
KEY_WRITE_RESET_RTL ?= $(RTL)
KEY_WRITE_RESET_SYNTH ?= $(NETLIST)
KEY_WRITE_RESET_FINAL ?= $(LEVEL)/final/dsv_guard.v
KEY_WRITE_RESET_CASES ?= slot0 slot1
KEY_WRITE_RESET_DESIGNS ?= rtl synth final
.PHONY: key-write-reset key-write-reset-mutant
key-write-reset: $(KEY_WRITE_RESET_RTL) $(PORT_TEST_BENCH) tests/key_write_reset_tb.sv \
		$(if $(filter synth,$(KEY_WRITE_RESET_DESIGNS)),$(KEY_WRITE_RESET_SYNTH)) \
		$(if $(filter final,$(KEY_WRITE_RESET_DESIGNS)),$(KEY_WRITE_RESET_FINAL))
	$(call port_test,key_write_reset,KEY_WRITE_RESET)

# The same cases on the RTL with the kw_tenant mutant, which must fail them
# The copy of reg_block is patched as the mutant proof patches it and keeps its module name. The mutant reads tenant
# 0's row for a key write started in the first core cycle out of reset, so it fails the trial at offset 0 of each case.
KEY_WRITE_RESET_MUTANT := $(BUILD)/key_write_reset_mutant
key-write-reset-mutant: $(RTL) $(PORT_TEST_BENCH) tests/key_write_reset_tb.sv tests/formal/kw_tenant.patch
	@rm -rf $(KEY_WRITE_RESET_MUTANT) && mkdir -p $(KEY_WRITE_RESET_MUTANT)/mutant
	patch -s -o $(KEY_WRITE_RESET_MUTANT)/reg_block.v rtl/reg_block.v tests/formal/kw_tenant.patch
	sed -i 's/^module reg_block_mutant\b/module reg_block/' $(KEY_WRITE_RESET_MUTANT)/reg_block.v
	@for case in $(KEY_WRITE_RESET_CASES); do \
		echo "key write reset mutant: $$case"; \
		timeout $(SIM_TIMEOUT) $(call simulate,key_write_reset_tb,-Itests $(PORT_TEST_FILES) \
			$(filter-out rtl/reg_block.v,$(RTL)) $(KEY_WRITE_RESET_MUTANT)/reg_block.v tests/key_write_reset_tb.sv \
			+case=$$case $(KEY_WRITE_RESET_PLUSARGS),$(KEY_WRITE_RESET_MUTANT)/mutant/$$case.log) || true; \
	done
	python3 scripts/port_cases.py $(KEY_WRITE_RESET_MUTANT) --label "key write reset" --cases $(KEY_WRITE_RESET_CASES) \
		--designs mutant
