# Simulator of the project's own checks: $(call simulate,FILE_LIST,TOP) for RTL, simulate_netlist for gates

simulate = poppy sim -f $(1) --top $(2) --seed $(CHECK_SEED)

# Kit cell models run from unknown states with their timing blocks off.
simulate_netlist = poppy sim -nospecify -f $(1) --top $(2) --seed $(CHECK_SEED)
