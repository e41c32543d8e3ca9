# rtl/top/gsdf_pose_in.v: the clear also drops the increment of its acting cycle
s/drop_count <= drop_total\[32\] ? 32'hFFFF_FFFF : drop_total\[31:0\];/drop_count <= clear_now ? 32'd0 : drop_total[32] ? 32'hFFFF_FFFF : drop_total[31:0];/
