diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -478,6 +478,13 @@
 after leaving reset, a node forwards and performs nothing until it sees an
 idle cycle.
 
+A byte that a node receives outside that wait and does not forward (the
+byte of a one-byte frame, or the second byte of a longer one) sets the
+frame error bit, STATUS bit 3. The bit stays set until this node performs
+a read of STATUS, which returns it as 1 and clears it, or until a ring
+reset. A byte that sets the bit again in the cycle of such a read is
+kept. A core reset leaves the bit as it is.
+
 Registers
 ~~~~~~~~~
 
@@ -505,7 +512,7 @@
      - read
      -
      - bit 0 core in reset, bit 1 Req credit overflow, bit 2 RwD credit
-       overflow, bits 7:3 zero
+       overflow, bit 3 frame error (cleared by the read), bits 7:4 zero
    * - 4
      - FLIT_COUNT0
      - read
