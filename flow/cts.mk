# Eleuthera-NBFE: the tree builder's settings, read by flow/config.mk
export CTS_CLUSTER_SIZE = 8
# Left to choose, the tree builder used sg13g2_buf_16 for every buffer, whose internal power made 1.0's tree the largest
# share of the block's power (run power-1). A tree of sg13g2_buf_8 from 1.0's placement had the same insertion delay and
# skew at the typical corner with 40% less clock power.
export CTS_BUF_LIST = sg13g2_buf_8
# With the bank gates, buffers every 100 um made the mean register latency 3.68 ns at the slow corner with placement
# wires, against 3.18 ns for 1.0's tree read the same way, and every 200 um 3.08 ns. Clusters of at most 60 um then
# keep the port registers within 0.23 ns of their mean, where wide clusters had left the DFE input registers on one
# long leaf net 0.46 ns late (run tree-4, trials t1 and t3).
# Every 200 um the trunk to the bank gates was a chain of about fifteen buffers of 0.10 ns each, and sign-off read the
# mean latency at 2.786 ns, 0.044 ns over 1.0's (run signoff-11a). The slow-corner latency read with global-route
# wires ranks trees as sign-off does, where placement wires did not: 3.23 ns every 200 um, 3.13 ns for 1.0's tree,
# 2.85 ns every 300 um and 2.82 ns every 400 um. Every 400 um left 672 hold buffers and setup at -0.149 ns after global
# routing, every 300 um 5 hold buffers and +0.029 ns (runs tree-7, trials d300 and d400).
export CTS_BUF_DISTANCE = 300
export CTS_CLUSTER_DIAMETER = 60
