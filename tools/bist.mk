# memory BIST on the final netlist: Poppy in four states with cell timing off, at most four threads, the top module next
OWN_SIM_BIST := poppy sim -nospecify --threads 4 --top

export OWN_SIM_BIST
