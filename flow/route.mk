# routing
# the kit's decap cells break Metal1 rules next to some cells, so fill is plain filler
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
