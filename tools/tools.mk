# Tool commands, included by the Makefile

SYNTH  = gatesyn
PNR    = laypnr -exit -no_splash -threads $(THREADS)
SIM    = poppy
EQUIV  = eqcheck

# laypnr aims every repair at the sign-off timing model
PNR_SETUP_TCL := tools/pnr_setup.tcl
export PNR_SETUP_TCL

RUN_SYNTH = $(SYNTH) tools/synth.tcl

# clock tree bounds, passed to the router's tree builder
CTS_LIMIT_ARGS = -max_slew $(CTS_MAX_SLEW) -max_skew $(CTS_MAX_SKEW)
export CTS_LIMIT_ARGS

# early SRAM clocks: the latency set on their clock pins becomes designed skew
CTS_EARLY_ARGS = -latency_as_skew
export CTS_EARLY_ARGS

# the hand-off views are written without the sign-off aim's factors
PNR_VIEWS_TCL := tools/views_setup.tcl
export PNR_VIEWS_TCL
