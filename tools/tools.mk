# Team tools

# Threads for every run, pinned so that results repeat
THREADS ?= 8

# Synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route, and the placer's own checks
PNR ?= laypnr
PNR_SETTINGS = tools/pnr_settings.tcl
PNR_RUN = PNR_SETTINGS=$(PNR_SETTINGS) $(PNR) -exit -no_splash -no_init -threads $(THREADS)

# Simulation
SIM ?= poppy
SIM_RUN = $(SIM) sim
SIM_FLAGS ?= --threads 4 --build-threads 4

# Equivalence
EQUIV ?= eqcheck
EQUIV_RUN = $(EQUIV)

# Summary line of a synthesis log (cells, registers, area, estimated slack)
SYNTH_SUMMARY = grep FLOW-040

# Equivalence of a layout netlist against the RTL, scan held off
EQUIV_CHECK = tools/equiv.sh
