# Simulator call of the reset and scan shift checks

SIM_SCRIPT := tools/sim.sh
SIM_RUN     = env SIM=$(SIM) THREADS=$(THREADS) sh $(SIM_SCRIPT)
