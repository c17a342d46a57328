# Place and route tool

ifndef PNR_RUN
PNR ?= laypnr

# Run one layout script in batch: $(call PNR_RUN,script,log)
PNR_RUN = $(PNR) -no_init -no_splash -threads $(NUM_CORES) -log $(2) -exit $(1)
endif
