+test=error_log
+test=error_resets
+test=error_saturation
