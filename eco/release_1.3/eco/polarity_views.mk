# ---------------------------------------------------------------------------
# polarity_views.mk    Hand-off views of the polarity ECO
# ---------------------------------------------------------------------------

# Run by the Makefile with BUILD at the ECO's folder. The kit and stage
# settings come from the Makefile's environment. No flow rule is read, so
# the final files are never rebuilt from here.
include flow/flow.mk

SDC_ALL  := $(wildcard constraints/*.sdc)
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

export DESIGN_JSON BUILD THREADS

include flow/views.mk
