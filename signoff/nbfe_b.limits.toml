# Eleuthera-NBFE revision B, the specification's limits beyond revision A's
kind = "block"
kit = "ihp-sg13g2"

# demodulator stream on the south edge
[[timing.port]]
name = ["demod_tvalid", "demod_tlast", "demod_tdata*"]
modes = ["func"]
output_pct = [0, 52]

# grants
[[timing.port]]
name = ["grant_valid", "grant_data*"]
modes = ["func"]
input_pct = [0, 55]

# standard cells added or moved by the ECO
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 1000
