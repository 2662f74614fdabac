diff --git a/rtl/top/spmv_collect.sv b/rtl/top/spmv_collect.sv
index 612fa1c..40f72f0 100644
--- a/rtl/top/spmv_collect.sv
+++ b/rtl/top/spmv_collect.sv
@@ -20,6 +20,7 @@ module spmv_collect (
   input  logic             m_res_tready,
 
   output logic             row_sent,
+  output logic             nonfinite_sent,
   output logic             matrix_sent,
   output logic             busy,
   output logic [3:0]       credit_next
@@ -257,6 +258,7 @@ module spmv_collect (
     .m_res_tvalid(m_res_tvalid),
     .m_res_tready(m_res_tready),
     .row_sent    (row_sent),
+    .nonfinite_sent(nonfinite_sent),
     .matrix_sent (matrix_sent),
     .busy        (output_busy)
   );
diff --git a/rtl/top/spmv_collect_out.sv b/rtl/top/spmv_collect_out.sv
index 85588b2..332ee7c 100644
--- a/rtl/top/spmv_collect_out.sv
+++ b/rtl/top/spmv_collect_out.sv
@@ -10,6 +10,7 @@ module spmv_collect_out (
   output logic         m_res_tvalid,
   input  logic         m_res_tready,
   output logic         row_sent,
+  output logic         nonfinite_sent,
   output logic         matrix_sent,
   output logic         busy
 );
@@ -31,6 +32,7 @@ module spmv_collect_out (
   logic              skid_pop;
   logic              taken;
   logic [2:0]        beats_held;
+  logic              nonfinite;
 
   // read admission
   // a read made now lands two edges later and m_res_tready is kept out of
@@ -96,13 +98,18 @@ module spmv_collect_out (
     end
   end
 
+  // an infinity or NaN has an exponent of all ones
+  assign nonfinite = &out_beat[62:52];
+
   // beats taken by the host
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       row_sent <= 1'b0;
+      nonfinite_sent <= 1'b0;
       matrix_sent <= 1'b0;
     end else begin
       row_sent <= taken && !out_last;
+      nonfinite_sent <= taken && !out_last && nonfinite;
       matrix_sent <= taken && out_last;
     end
   end
diff --git a/rtl/top/spmv_regport.sv b/rtl/top/spmv_regport.sv
index 7f7ef6f..0ad906a 100644
--- a/rtl/top/spmv_regport.sv
+++ b/rtl/top/spmv_regport.sv
@@ -18,6 +18,7 @@ module spmv_regport (
   input  logic        err_vec_len,
   input  logic [2:0]  nnz_added,
   input  logic        row_sent,
+  input  logic        nonfinite_sent,
   input  logic        matrix_sent,
   input  logic        window_swapped
 );
@@ -72,6 +73,7 @@ module spmv_regport (
     .err_vec_len   (err_vec_len),
     .nnz_added     (nnz_added),
     .row_sent      (row_sent),
+    .nonfinite_sent(nonfinite_sent),
     .matrix_sent   (matrix_sent),
     .window_swapped(window_swapped)
   );
diff --git a/rtl/top/spmv_regport_core.sv b/rtl/top/spmv_regport_core.sv
index dd76382..f4c89e6 100644
--- a/rtl/top/spmv_regport_core.sv
+++ b/rtl/top/spmv_regport_core.sv
@@ -15,6 +15,7 @@ module spmv_regport_core (
   input  logic        err_vec_len,
   input  logic [2:0]  nnz_added,
   input  logic        row_sent,
+  input  logic        nonfinite_sent,
   input  logic        matrix_sent,
   input  logic        window_swapped
 );
@@ -116,7 +117,7 @@ module spmv_regport_core (
   end
 
   // error flags, a new error wins over its clear
-  assign error_set = {lane_error, 1'b0, err_vec_len, err_row_open, err_col};
+  assign error_set = {lane_error, nonfinite_sent, err_vec_len, err_row_open, err_col};
   assign error_clear = write_error ? access_wdata[7:0] : 8'd0;
 
   always_ff @(posedge clk) begin
diff --git a/rtl/top/spmv_top.sv b/rtl/top/spmv_top.sv
index ec3e35f..e7ba721 100644
--- a/rtl/top/spmv_top.sv
+++ b/rtl/top/spmv_top.sv
@@ -118,6 +118,7 @@ module spmv_top (
   logic       err_vec_len;
   logic [2:0] nnz_added;
   logic       row_sent;
+  logic       nonfinite_sent;
   logic       matrix_sent;
   logic       window_swapped;
 
@@ -320,6 +321,7 @@ module spmv_top (
     .m_res_tvalid(m_res_tvalid),
     .m_res_tready(m_res_tready),
     .row_sent    (row_sent),
+    .nonfinite_sent(nonfinite_sent),
     .matrix_sent (matrix_sent),
     .busy        (collect_busy),
     .credit_next (credit_next)
@@ -370,6 +372,7 @@ module spmv_top (
     .err_vec_len   (err_vec_len),
     .nnz_added     (nnz_added),
     .row_sent      (row_sent),
+    .nonfinite_sent(nonfinite_sent),
     .matrix_sent   (matrix_sent),
     .window_swapped(window_swapped)
   );
