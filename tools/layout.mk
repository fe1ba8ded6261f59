# Layout tool command line

ifndef layout_run
LAYOUT_TOOL ?= laypnr
LAYOUT_THREADS := 8
layout_run = $(LAYOUT_TOOL) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(1) $(2)
endif
