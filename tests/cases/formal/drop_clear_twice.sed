# rtl/top/gsdf_pose_in.v: the clear acts in both core cycles of its pulse
s/clear_now = drop_clear & ~clear_seen;/clear_now = drop_clear;/
