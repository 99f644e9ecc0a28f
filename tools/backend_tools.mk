# Place and route after placement

# The stages run pinned to a few cores, so that other work on the machine does not slow them.
BACKEND_THREADS ?= 8
BACKEND_CORES ?= 0-$(shell expr $(BACKEND_THREADS) - 1)
BACKEND_PNR = taskset -c $(BACKEND_CORES) laypnr -threads $(BACKEND_THREADS) -no_splash -exit
