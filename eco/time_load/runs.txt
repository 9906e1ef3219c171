# Bench runs of the time-load change: passing runs, then the listed misses
+test=time_load_wide
+test=time_load_keep
+test=time_load_back
+test=time_load_burst
+test=time_load_pairs
+test=time_load_far
+test=time_load_resume
+test=time_load_forward
# listed misses
+test=time_load_32
+test=time_load_forward_begun
