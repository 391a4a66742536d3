# commands of the tools; the Makefile and CI name only these variables

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# synthesis script, run with the design in the environment (see tools/synth.tcl)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# a flow script: $(PNR_RUN) SCRIPT, with a log beside the stage's results
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

# a simulation: $(SIM_RUN) -f FILES --top TOP [+ARGS]; exits non-zero on $error or $fatal
SIM_RUN = $(SIM) sim --threads 4
# netlists and the clock gate wrapper run on the kit's functional cell models, without timing
SIM_GATE_FLAGS := -DFUNCTIONAL -DUNIT_DELAY= -nospecify

# a testbench on a netlist: $(call SIM_NETLIST_RUN,FILE_LIST,TOP) [+ARGS]; the list names the cell
# models first. A testbench that reports its own failure still exits 0, so its log is the verdict.
SIM_NETLIST_RUN = $(SIM_RUN) $(SIM_GATE_FLAGS) -f $(1) --top $(2)

# the place-and-route tool's own commands, which the flow's hooks call where they are defined
PNR_HOOKS := tools/pnr_hooks.tcl

# equivalence of a netlist with the RTL: $(EQUIV_RUN) NETLIST OUT_DIR
EQUIV_RUN = bash tools/eqcheck.sh
EQUIV_FILES := tools/eqcheck.sh

# the tools' versions, which the stages' content stamps include
SYNTH_VERSION = $(SYNTH) --version
PNR_VERSION = $(PNR) -version
SIM_VERSION = $(SIM) --version
EQUIV_VERSION = $(EQCHECK) --version

# messages that make a flow log fail: a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply
PNR_LOG_FAULTS := STA-0[34][0-9][0-9].*(not found|matches nothing)|unconstrained endpoint|DPL-0[0-9]+.*(macro|overlap)|PDN-0[0-9]+.*(unconnected|not connected)|\[ERROR
