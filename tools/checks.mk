CHECK_THREADS ?= 4

# $(call CHECK_SIM,FILE_LIST,TOP): four-state simulation; plusargs follow the call
CHECK_SIM = poppy sim -f $(1) --top $(2) --seed $(CHECK_SEED) --timescale 1ns/1ps --threads $(CHECK_THREADS)

# OpenROAD Tcl on the layout database
CHECK_PNR = TIMER_SETTINGS=$(TIMER_SETTINGS) laypnr -exit -no_splash -threads $(CHECK_THREADS)
