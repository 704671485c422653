# Bench runs of release 1.3, at most twelve
+test=workload
+test=acquire
+test=skews
+test=config
+test=edges
+test=deskew
+test=reset_clk
+test=reset_ref
+test=fit
+test=period_end_hit
+test=close_updates
+test=tune_resets
