# Tools of the flow and their options

THREADS := 8

# synthesis
GATESYN := gatesyn
SYNTH := $(GATESYN) tools/synth.tcl

# layout, which takes OpenROAD's commands
LAYPNR := laypnr
LAYOUT := $(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit

# steps that the layout tool runs with commands of its own
export FLOW_HOOKS := tools/hooks
HOOKS := $(sort $(wildcard tools/hooks/*.tcl))

# pictures, and extraction as sign-off does it
# The layout tool's own extraction read about 14% less capacitance than
# sign-off's on the same routed layout (route-7), so the repair on the
# routed layout reads parasitics from OpenROAD's extraction.
OPENROAD := openroad
EXTRACT := $(OPENROAD) -threads 1 -no_init -no_splash -exit
IMAGE := QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads 1 -no_init -no_splash -exit

# GDS edits
KLAYOUT := klayout -zz

# views and small scripts
TCLSH := tclsh
