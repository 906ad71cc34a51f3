name,figure,value
bulkhead_ipf,bench_cycles,2779
bulkhead_ipf,bench_fill_to_prefetch_cycles,8
bulkhead_ipf,bench_filter_leaf_drops,1107
bulkhead_ipf,bench_filter_repeats_issued,181
bulkhead_ipf,bench_requests_per_kcycle,1897
