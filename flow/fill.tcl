# filler cells without decaps go in before detailed routing, where they route clean on this kit
filler_placement $::env(FILL_CELLS)
global_connect
