--- a/model/despread.py
+++ b/model/despread.py
@@ -1,7 +1,7 @@
-from fixed import saturate
 from golay import GA32
 
 SOFT_WIDTH = 8
+SOFT_LIMIT = (1 << (SOFT_WIDTH - 1)) - 1
 DETECT_SHIFT = 16
 
 
@@ -35,8 +35,8 @@
 
 
 def soft_bit(z_now, z_previous):
-    """8-bit soft bit, positive for no phase change"""
-    return saturate(detect(z_now, z_previous), SOFT_WIDTH)
+    """8-bit soft bit, positive for no phase change, clipped to +-127 so that -128 never leaves"""
+    return max(-SOFT_LIMIT, min(SOFT_LIMIT, detect(z_now, z_previous)))
 
 
 def saturated(z_now, z_previous):
