# mux-D scan flip-flops of the kit, swapped in before the power grid, since scan_replace crashes on this kit once the grid exists
scan_replace
