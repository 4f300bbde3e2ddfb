# Page tracker arrays as registers
# Map the tracker's queue and page_used to flops before synth's memory
# passes. Left as memories, memory_share and opt_mem_widen merge their
# constant-address ports and regroup the bits (queue as 2 x 224, page_used as
# 8 x 4), and the registers lose the RTL's entry and bit names.
set tracker_arrays {mtu_page_tracker*/queue mtu_page_tracker*/page_used}
select -assert-min 2 {*}$tracker_arrays
memory_collect {*}$tracker_arrays
memory_map {*}$tracker_arrays
