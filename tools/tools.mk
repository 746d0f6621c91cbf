# SYNTHESIS
SYNTH_EXE ?= gatesyn
SYNTH_RUN = $(SYNTH_EXE) --run-record $(BUILD)/logs/synth.run.json tools/synth.tcl

# PLACE AND ROUTE
PNR_EXE ?= laypnr
PNR_RUN = $(PNR_EXE) -exit

# PICTURES AND HAND-OFF PARASITICS
# laypnr draws nothing and has no adjust_rc, and OpenROAD can't read its databases, so these steps run
# in OpenROAD from DEF
IMAGE_EXE ?= openroad
IMAGE_RUN = QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -no_init -exit
