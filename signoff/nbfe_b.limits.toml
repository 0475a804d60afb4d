# Eleuthera-NBFE revision B, the specification's limits beyond revision A's
kind = "block"
kit = "ihp-sg13g2"

# external delays keep their 117.5 MHz times: the larger of the stated time and its share of 8.51 ns

# demodulator stream on the south edge, 52% of 8.51 ns
[[timing.port]]
name = ["demod_tvalid", "demod_tlast", "demod_tdata*"]
modes = ["func"]
output_ns = [0, 4.43]

# grants, 55% of 8.51 ns
[[timing.port]]
name = ["grant_valid", "grant_data*"]
modes = ["func"]
input_ns = [0, 4.681]

# standard cells added or moved by the ECO
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 1000
