# Tool command lines

# Synthesis: netlist, SDC, then parameter overrides and RTL files
# $(call synthesize,NETLIST,SDC,OVERRIDES,LOG)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(THREADS) $(3) $(RTL) > $(4) 2>&1

# Layout: one stage script, run from the repository's root, with the tool's own commands in a hook file
# The rule's target goes first, so that a stage that ends without writing it leaves none behind for the next stage.
# A shell runs both commands, so that the variables that a rule puts in front of the call reach the tool.
# $(call layout,SCRIPT,LOG)
layout = FLOW_BUILD=$(LEVEL) FLOW_THREADS=$(THREADS) FLOW_HOOKS=tools/layout_hooks.tcl $(SHELL) -c \
	'rm -f "$$1" && exec laypnr -no_splash -threads $(THREADS) -exit $(1)' layout $@ > $(2) 2>&1

# Versions, for the run records
tool_versions = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# Constraints that matched nothing, as the layout tool's timer reports them
# $(call unmatched_constraints,LOG)
unmatched_constraints = ! grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $(1)

# Simulation in four states, compiled and run at once
# $(call simulate,TOP,FILES,LOG)
simulate = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps --top $(1) $(2) > $(3) 2>&1

# Netlist simulation with the kit's cell models, without their timing
# $(call simulate_netlist,TOP,FILES,LOG)
simulate_netlist = $(call simulate,$(1),-nospecify $(2),$(3))

# Equivalence of a placed layout with the RTL that synthesis read
# $(call equivalence,ODB,WORK); EQUIV_FLAGS adds options, such as --break-gate to see the check fail
equivalence = python3 tools/equiv.py --odb $(1) --synthesis $(basename $(NETLIST)) --work $(2) --threads $(THREADS) \
	--budget $(EQUIV_BUDGET) $(EQUIV_FLAGS) $(RTL)
EQUIV_BUDGET ?= 1800

# Netlist simulation with every register starting at 0
# $(call simulate_from_zero,TOP,FILES,LOG)
simulate_from_zero = $(call simulate_netlist,$(1),-initreg 0 $(2),$(3))

# Switching activity as SAIF from FROM to TO ps, in a netlist simulation from registers at 0 that stops at TO
# $(call record_activity,TOP,FILES,SCOPE,FROM,TO,SAIF,STATUS,LOG)
record_activity = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps --top $(1) -nospecify -initreg 0 $(2) \
	--activity $(6) --activity-scope $(3) --activity-from $(4) -timeout $(5) --status $(7) --status-ended > $(8) 2>&1

# Whether that simulation stopped at TO, for which it exits 1
# $(call stopped_on_time,STATUS)
stopped_on_time = grep -q "^timeout " $(1)

# Proofs of the surviving mutants, each against the RTL at its unit's ports
# $(call mutant_proofs,WORK); MUTANT_FLAGS adds options, such as --change to see a mutant that the testbench catches fail
mutant_proofs = python3 tools/mutant_equiv.py --work $(1) --threads $(MUTANT_THREADS) --budget $(MUTANT_BUDGET) \
	$(MUTANT_FLAGS)
MUTANT_BUDGET ?= 1800
MUTANT_THREADS ?= 4

# Netlist simulation from unknown register states, with one macro defined for the testbench
# $(call simulate_netlist_defining,TOP,MACRO,FILES,LOG)
simulate_netlist_defining = $(call simulate_netlist,$(1),-D$(2) $(3),$(4))

# Netlist bench built as a program that writes the activity of every net as SAIF, with registers at 0
# The register-level simulator's own activity writer keeps the design's nets alone, which the timer cannot tie to
# cell pins, so the window's activity is built through the simulator's Verilator interface, which keeps each cell's
# pins.
# $(call build_activity_bench,TOP,FILES,WORK,LOG)
build_activity_bench = poppy verilate --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
	--x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(3) -o bench --top-module $(1) $(2) > $(4) 2>&1

# One run of that bench, with its plusargs
# $(call run_activity_bench,WORK,PLUSARGS,LOG)
run_activity_bench = $(1)/bench +verilator+rand+reset+0 $(2) > $(3) 2>&1

# Equivalence of each unit with release 2.1's RTL, the clock gates read as load enables
# $(call release_equivalence,WORK); RELEASE_EQUIV_FLAGS adds options, such as --change to see an enable with a term
# removed fail, or --own-rtl to prove each netlist against release 3.0's RTL as well
release_equivalence = python3 tools/release_equiv.py --work $(1) --threads $(RELEASE_EQUIV_THREADS) \
	--budget $(RELEASE_EQUIV_BUDGET) $(RELEASE_EQUIV_FLAGS)
RELEASE_EQUIV_BUDGET ?= 1200
RELEASE_EQUIV_THREADS ?= 4
