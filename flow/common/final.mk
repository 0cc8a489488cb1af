# filler cells only, since decap cells break Metal1 spacing (M1.b) next to wires
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# drop is judged by sign-off from the real feed points
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
