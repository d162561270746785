# Tools and their options

# synthesis
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(NICE) $(SYNTH) $(SYNTH_SCRIPT)
# The leakiest twin of a cell counts this much larger, which keeps SLVT
# cells to the late paths.
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_OPTIONS  = leak_price $(SYNTH_LEAK_PRICE)
SYNTH_ENV      = SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE)

# place and route
PNR           := laypnr
PNR_RUN        = $(NICE) $(PNR) -no_splash -exit -threads $(THREADS)

# layout pictures (the router draws none)
PICTURE       := openroad
PICTURE_RUN    = QT_QPA_PLATFORM=offscreen $(NICE) $(PICTURE) -no_splash -exit -threads $(THREADS)

# simulation and equivalence
SIM           := poppy
SIM_RUN        = $(NICE) $(SIM) sim
EQUIV         := eqcheck
EQUIV_RUN      = $(NICE) $(EQUIV)

# tool versions, for the stamps of each stage
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null | head -1; $(PNR) -version 2>/dev/null | head -1)

# database checks and pictures run in the open tool
ODB_RUN        = $(NICE) $(PICTURE) -no_splash -exit -threads 1
