# Tool set-up

# Threads
# Synthesis and placement run with eight threads each, one run at a time. Pinned counts keep the
# runs repeatable.
SYNTH_THREADS := 8
PNR_THREADS := 8

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# Floorplan, placement and routing
PNR := laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(PNR_THREADS)

# Simulation
SIM := poppy
SIM_RUN = $(SIM) sim

# Equivalence
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config

# Open tools
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
SIGNOFF := signoff
