# rtl/top/gsdf_reduce.v: the clear acts in both core cycles of its pulse
s/clear_now = miss_clear & ~clear_seen;/clear_now = miss_clear;/
