# simulator command lines of the project's own checks
# a run exits non-zero on $error, $fatal or a failed assertion
check_sim = $(SIM_EXE) sim --threads $(THREADS) --seed 1 --top $(1)
check_sim_gates = $(call check_sim,$(1)) -nospecify

# layout tool session for the power check
check_power_run = $(PNR_RUN)

# a macro for the sources, on the simulator command line
sim_define = -D $(1)
