SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

THREADS = 8
SYNTH_LEAK_PRICE = 0.04
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl
LAYOUT = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS)

export LAYOUT_OPTIONS = tools/layout_options.tcl
