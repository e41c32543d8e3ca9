# rtl/top/gsdf_reduce.v: the miss counter wraps instead of saturating
s/miss_count <= miss_total\[32\] ? 32'hFFFF_FFFF : miss_total\[31:0\];/miss_count <= miss_total[31:0];/
