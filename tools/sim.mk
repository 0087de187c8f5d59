# four-state simulation from unknown register values: $(SIM_FOUR_STATE) TOP FILE...
# Cell timing is left out, since the harnesses check function at zero delay.
SIM_FOUR_STATE = $(SIM) -nospecify --threads 4 --build-threads 4 --top
export SIM_FOUR_STATE
