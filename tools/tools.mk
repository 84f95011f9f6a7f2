# tools of the flow and their command lines

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

THREADS ?= 8
SIDE_THREADS ?= 4

# synthesis: $(call synthesize,TOP,FOLDER,SOURCES)
synthesize = THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3)

# layout stage: $(call layout,SCRIPT,LOG), with LEVEL, BUILD_DIR and NETLIST in the environment
layout = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)
side_layout = laypnr -exit -no_init -no_splash -threads $(SIDE_THREADS) -log $(2) $(1)

# equivalence of a netlist with the RTL: $(call equivalence,TOP,NETLIST,FOLDER,SOURCES)
equivalence = THREADS=$(SIDE_THREADS) tclsh tools/eqcheck.tcl $(1) $(2) $(3) $(4)

# simulation of the testbench: $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)
