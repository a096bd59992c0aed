# OWN CHECKS
# Flat timing runs in laypnr's timer, which takes OpenSTA's commands and the same script as sta
# (about 30 s a mode and corner, where sta took 7 minutes).
FLAT_STA = laypnr -threads $(CHECK_THREADS) -exit

# Four-state runs of the RTL top and of the scan chains in the final netlists: $(call CHECK_SIM_RUN,FILE_LIST,TOP).
CHECK_SIM_RUN = poppy sim --threads $(CHECK_THREADS) --seed 1 -f $(1) --top $(2)
CHECK_SIM_LIBRARY = -v
