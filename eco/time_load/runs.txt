# Bench runs of the time-load change: passing runs, then the listed misses
+test=time_load_back
+test=time_load_burst
+test=time_load_pairs
+test=time_load_wide
# listed misses
+test=time_load_resume
+test=time_load_32
