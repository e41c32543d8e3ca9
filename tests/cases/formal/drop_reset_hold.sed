# rtl/top/gsdf_pose_in.v: the drop counter holds its value in reset instead of clearing
0,/drop_count <= 32'd0;/s//drop_count <= drop_count;/
