# four-state simulation, with the bench's top module next
OWN_SIM := poppy sim --top

# netlists run on the kit's cell models with their timing off
OWN_SIM_GATES := poppy sim -nospecify --top

# layout tool in batch mode, with the script next
OWN_LAYOUT := laypnr -exit

export OWN_SIM OWN_SIM_GATES OWN_LAYOUT
