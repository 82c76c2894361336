# ============================================================================
# tools.mk  --  tool commands for the implementation flow
# ============================================================================

# Every recipe in the Makefile reaches a tool through these variables.

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION   := $(shell laypnr -version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# synthesis: the script reads its settings from the environment. An SDC
# read by gatesyn sees only the files below its own folder and below
# DESIGN_HOME, so the speed grade's constraints in constraints/fast can
# source the shared ones in constraints/ (without it they were skipped with
# warnings SDC-002, and the grade was synthesized with no clock).
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH          = DESIGN_HOME=$(CURDIR) gatesyn $(SYNTH_SCRIPT)

# layout: OpenROAD commands, run by laypnr
PNR            = laypnr -threads $(THREADS) -no_splash -no_init -exit

# the top's view sessions: a timer setting that flow/salu/abstract.tcl reads
VIEW_TIMING_TCL := tools/view_timing.tcl
export FLOW_VIEW_TIMING := $(CURDIR)/$(VIEW_TIMING_TCL)

# equivalence: reference and job are written by tools/equiv.sh
EQUIV          = bash tools/equiv.sh

# open tools
VIEWER         = openroad -no_splash -no_init -exit
