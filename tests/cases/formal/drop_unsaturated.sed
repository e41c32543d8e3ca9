# rtl/top/gsdf_pose_in.v: the drop counter wraps instead of saturating
s/drop_count <= drop_total\[32\] ? 32'hFFFF_FFFF : drop_total\[31:0\];/drop_count <= drop_total[31:0];/
