# Tool commands used by the Makefile and flow/*/*.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# thread counts are fixed so that runs stay repeatable and side by side
THREADS ?= 6
export THREADS

# synthesis: gatesyn runs tools/synth.tcl with SYNTH_* in the environment
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VT ?= R L SL
SYNTH_EFFORT ?= high
SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(SYNTH_TOOL) --version

# place and route: laypnr takes OpenROAD's Tcl
PNR_TOOL := laypnr
PNR = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit
PNR_VERSION = $(PNR_TOOL) -version

# pictures are drawn by OpenROAD, which laypnr cannot do
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

# GDS merge
GDS_MERGE = klayout -zz

# simulation
SIM_TOOL := poppy
SIM = $(SIM_TOOL) sim
SIM_VERSION = $(SIM_TOOL) --version

# equivalence: a job file takes the threads, since --config stands alone
EQUIV_TOOL := eqcheck
EQUIV = $(EQUIV_TOOL)
EQUIV_VERSION = $(EQUIV_TOOL) --version

include tools/equiv.mk
