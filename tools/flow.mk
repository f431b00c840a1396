# synthesis, place and route, simulation and equivalence
SYNTH_EXE    ?= gatesyn
OPENROAD_EXE ?= /usr/local/bin/laypnr
SIM_EXE      ?= poppy
EQUIV_EXE    ?= eqcheck

# the open tools that stand in for steps these four don't cover
YOSYS_EXE    ?= $(shell command -v yosys)
VIEWER_EXE   ?= $(shell command -v openroad)
KLAYOUT_EXE  ?= $(shell command -v klayout)

# every run gets the same thread count, so that results repeat
THREADS = $(NUM_CORES)

# synthesis, driven by tools/synth.tcl from the environment
SYNTH_EFFORT ?= medium
SYNTH_RECORD ?= $(SYNTH_DIR)/run.json
SYNTH_CMD = $(SYNTH_EXE) --run-record $(SYNTH_RECORD) tools/synth.tcl

# one script in the layout tool, outside the stock stages
PNR_CMD = $(OPENROAD_EXE) -no_init -no_splash -threads $(THREADS) -exit

# the picture comes from the open viewer, which reads the layout as DEF
VIEW_CMD = QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -no_init -no_splash -gui -exit

TOOL_VERSIONS = $(SYNTH_EXE) --version; $(OPENROAD_EXE) -version; $(YOSYS_EXE) -V; $(VIEWER_EXE) -version; \
	$(KLAYOUT_EXE) -v
