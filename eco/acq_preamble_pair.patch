ECO of release 1.1: the search weight's select reads the symbol after the last one as 0 (BRX specification, "Timing search").

--- a/rtl/acq.sv
+++ b/rtl/acq.sv
@@ -533,15 +533,21 @@
 
   // weight of symbols k - 1 and k: for bpsk -1 when the bits differ, for qpsk imaginary when the
   // bit pairs differ in one part only
-  logic [3:0] search_symbol;
-  logic [1:0] bpsk_pair;
-  logic [3:0] qpsk_pair;
-  logic       weight_imaginary;
-  logic       weight_negative;
+  // the symbol after the last one, bit 16 or bits 33:32, reads as 0; it is selected only where no
+  // weight is taken (word count 0, or 16 after the last word of a 16-symbol preamble)
+  logic [3:0]  search_symbol;
+  logic [16:0] bpsk_bits;
+  logic [33:0] qpsk_bits;
+  logic [1:0]  bpsk_pair;
+  logic [3:0]  qpsk_pair;
+  logic        weight_imaginary;
+  logic        weight_negative;
 
   assign search_symbol    = arrived_word[3:0] - 4'd1;
-  assign bpsk_pair        = pre_bpsk[search_symbol +: 2];
-  assign qpsk_pair        = pre_qpsk[{search_symbol, 1'b0} +: 4];
+  assign bpsk_bits        = {1'b0, pre_bpsk};
+  assign qpsk_bits        = {2'b00, pre_qpsk};
+  assign bpsk_pair        = bpsk_bits[search_symbol +: 2];
+  assign qpsk_pair        = qpsk_bits[{search_symbol, 1'b0} +: 4];
   assign weight_imaginary = search_preamble && ((qpsk_pair[0] ^ qpsk_pair[2]) ^ (qpsk_pair[1] ^ qpsk_pair[3]));
   assign weight_negative  = !search_preamble ? bpsk_pair[0] ^ bpsk_pair[1]
                           : weight_imaginary ? qpsk_pair[1] ^ qpsk_pair[2] : qpsk_pair[0] ^ qpsk_pair[2];
