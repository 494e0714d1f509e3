--- a/model/attr_model.py
+++ b/model/attr_model.py
@@ -12,7 +12,7 @@
 COLOR_MAX = 1023
 RESIDUAL_BITS = 14
 BASE_REVISION = 1
-METAL_REVISION = 0
+METAL_REVISION = 1
 
 
 @dataclasses.dataclass
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -105,11 +105,12 @@
 class RevisionTest(unittest.TestCase):
 
     def test_release_value(self):
-        self.assertEqual(attr_model.revision_word(), 0x100)
+        self.assertEqual(attr_model.revision_word(), 0x101)
 
     def test_metal_change_moves_low_byte_only(self):
         self.assertEqual(attr_model.revision_word(metal=1), 0x101)
         self.assertEqual(attr_model.revision_word(metal=1) >> 8, attr_model.BASE_REVISION)
+        self.assertEqual(attr_model.revision_word(metal=0), 0x100)
 
 
 class CandidateTest(unittest.TestCase):
