# Tools of the flow, included by the Makefile

SYNTH = gatesyn
PNR = laypnr -threads 8 -exit
VIEWER = QT_QPA_PLATFORM=offscreen openroad -threads 8 -no_init -no_splash -exit
SIGNOFF = signoff

# Synthesis of one level: $(call synthesize,LEVEL,FILELIST[,OUTDIR])
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(if $(3),$(3),build/$(1))

# Equivalence of a level's routed netlist with its RTL: $(EQUIV) LEVEL FILELIST
EQUIV = tools/equiv.sh
