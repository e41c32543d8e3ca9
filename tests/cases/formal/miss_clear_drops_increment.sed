# rtl/top/gsdf_reduce.v: the clear also drops the increment of its acting cycle
s/miss_count <= miss_total\[32\] ? 32'hFFFF_FFFF : miss_total\[31:0\];/miss_count <= clear_now ? 32'd0 : miss_total[32] ? 32'hFFFF_FFFF : miss_total[31:0];/
