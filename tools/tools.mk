SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis runs the script of this folder, with its settings in the environment
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
export SYNTH_EFFORT ?= medium
export SYNTH_LEAK_PRICE ?= 0.04

# layout sessions source a stage script and exit; the hook holds the router's own settings
PNR_THREADS ?= 4
PNR_EFFORT ?= normal
PNR_HOOK := $(TOOLS_DIR)/pnr_hook.tcl
PNR_RUN = $(PNR) -exit -no_splash -threads $(PNR_THREADS) -effort $(PNR_EFFORT)


# the stage scripts take these as the session's setup
export FLOW_TOOL_HOOK := $(PNR_HOOK)
export FLOW_PNR_COMMAND = $(PNR_RUN)

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQUIV) --version
