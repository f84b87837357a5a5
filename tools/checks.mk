# Simulator command of the project's own checks in scripts/checks.mk

SIM ?= poppy

# check_sim TOP, FILES AND PLUSARGS: builds and runs in the current folder, in four
# states with cell timing off; exits non-zero on an error or a failed assertion
check_sim = $(SIM) sim --top $(1) -nospecify $(2)
