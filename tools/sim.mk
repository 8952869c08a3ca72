# Simulator commands for the project's own checks

ifndef SIM_MK
SIM_MK := tools/sim.mk

SIM_TOOL := poppy
CHECK_THREADS ?= 4

# Four-state runs from an unknown start; cell timing is left out
CHECK_SIM_COMMAND := $(SIM_TOOL) sim -f {files} --top {top} --seed 1 -nospecify --threads $(CHECK_THREADS)

# Kit cell models are libraries, so their duplicate primitives are not redefined
CHECK_SIM_LIBRARY := -v {path}

CHECK_SIM_ENV := CHECK_SIM_COMMAND="$(CHECK_SIM_COMMAND)" CHECK_SIM_LIBRARY="$(CHECK_SIM_LIBRARY)"

# A run that feeds a power report as it goes shares the threads with it
CHECK_SIM_PIPE_THREADS := $(shell echo $$(( $(CHECK_THREADS) / 2 > 0 ? $(CHECK_THREADS) / 2 : 1 )))
CHECK_SIM_PIPE_ENV := CHECK_SIM_COMMAND="$(SIM_TOOL) sim -f {files} --top {top} --seed 1 -nospecify \
  --threads $(CHECK_SIM_PIPE_THREADS)" CHECK_SIM_LIBRARY="$(CHECK_SIM_LIBRARY)"

endif
