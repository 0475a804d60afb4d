# mux-D scan flip-flops of the kit; on this kit scan_replace crashes once the power grid exists, so it runs here
scan_replace
