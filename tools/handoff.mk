# tool invocations of the hand-off views; flow/handoff.mk includes this file

# views from the final database, in the place-and-route program, on at most four threads
HANDOFF_THREADS ?= 4
HANDOFF_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# the timing models as another design reads them, in OpenSTA
MODEL_CHECK_TOOL = sta
MODEL_CHECK_RUN = $(MODEL_CHECK_TOOL) -no_init -no_splash -exit
