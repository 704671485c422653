+test=period_end_hit
+test=close_updates
+test=ref_reset_ack
+test=short_ref_reset
