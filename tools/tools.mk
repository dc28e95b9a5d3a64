# TOOL COMMANDS
# Every command line of the synthesis, place-and-route, simulation and equivalence tools stands here. The rest of the
# build calls the variables below.
SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck
SIGNOFF ?= signoff

# SYNTHESIS
# $(call synth_run,LOG): tools/synth.tcl reads SYNTH_TOP, SYNTH_FILES, SYNTH_LIBRARY_DIRS, SYNTH_LIBERTY,
# SYNTH_DONT_USE, SYNTH_LEF, SYNTH_WIRE_RC, SYNTH_SDC, SYNTH_SDC_DIRS, SYNTH_EFFORT, SYNTH_THREADS, SYNTH_OUTPUT and
# SYNTH_REPORTS from the environment. The run record ends with 0 only when the run passed its own checks. The
# stages under SYNTH_REPORTS/stages guide the equivalence check.
synth_run = $(SYNTH) --run-record $(basename $(1)).run.json tools/synth.tcl > $(1) 2>&1

# Reference of the RTL for the equivalence check, with its findings beside it:
# $(call synth_reference,TOP,OUTPUT,LIBERTY,LIBRARY_DIRS,FILES)
synth_reference = $(SYNTH) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) $(foreach dir,$(4),-y $(dir)) \
	-o $(2) --findings $(2).findings $(5)

# PLACE AND ROUTE
# $(call pnr_run,SCRIPT,LOG,THREADS): one stage script in one session, which exits at its end.
pnr_run = $(PNR) -exit -no_init -no_splash -threads $(3) -log $(2) $(1) > /dev/null || { tail -n 40 $(2); false; }

# Repair of a routed layout on extracted wires, sourced by a level's ECO stage with ROUTED_REPAIR_HOLD_MARGIN set.
ROUTED_REPAIR_TCL := tools/hooks/routed_repair.tcl

# Functional ECO of a routed layout: takes a target netlist into the database and routes the changed nets (procedures
# eco_begin, eco_take_netlist and eco_route_changes), sourced by the ECO's update stage.
ECO_NETLIST_TCL := tools/hooks/eco_netlist.tcl

# SIMULATION
# $(call sim_run,FILELIST,TOP,SEED[,THREADS])
sim_run = $(SIM) sim $(if $(4),--threads $(4) --build-threads $(4)) -f $(1) --top $(2) --seed $(3)

# A netlist with the kit's cell models, whose specify blocks are left out:
# $(call sim_gates_run,FILELIST,TOP,SEED,THREADS)
sim_gates_run = $(SIM) sim -nospecify --threads $(4) --build-threads $(4) -f $(1) --top $(2) --seed $(3)

# EQUIVALENCE
# $(call equiv_run,JOB): only exit code 0 is a proof.
equiv_run = $(EQUIV) --config $(1)
