# Tools and their common flags

THREADS     ?= 4

SYNTH       := gatesyn
SYNTH_FLAGS  =

PNR         := laypnr
PNR_FLAGS    = -no_init -no_splash -exit -threads $(THREADS)

SIM         := poppy
SIM_FLAGS    = --threads $(THREADS)

EQUIV       := eqcheck
EQUIV_FLAGS  = --config
