# Tool commands, included by the Makefile

SYNTH  = gatesyn
PNR    = laypnr -exit -no_splash -threads $(THREADS)
SIM    = poppy
EQUIV  = eqcheck

# laypnr aims every repair at the sign-off timing model
PNR_SETUP_TCL := tools/pnr_setup.tcl
export PNR_SETUP_TCL

RUN_SYNTH = $(SYNTH) tools/synth.tcl
