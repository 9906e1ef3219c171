# Bench runs of the load fix: passing runs, then the listed misses
+test=time_load_wide
+test=time_load_keep
+test=time_load_back
+test=time_load_burst
+test=time_load_pairs
+test=time_load_far
+test=time_load_resume
+test=time_load_forward
+test=time_load_32
+test=load_fix_leads
+test=load_fix_back_low
+test=load_fix_back_waiting
+test=load_fix_sequence
# listed misses
+test=time_load_forward_begun
