# gate-level simulation for the checks: four states, from an unknown start, cell timing off
NETLIST_SIM = poppy sim -nospecify
