+test=errlog_capture
+test=errlog_resets
+test=errlog_saturation
