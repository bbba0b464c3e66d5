diff -ruN a/rtl/chol_solver.sv b/rtl/chol_solver.sv
--- a/rtl/chol_solver.sv	2026-12-20 12:38:26.896488675 +0000
+++ b/rtl/chol_solver.sv	2026-12-20 12:38:27.102502587 +0000
@@ -16,6 +16,7 @@
 
     // Configuration
     input      [30:0]  dload,
+    input              drop_enable,
     input              active_page,
 
     // Gram memory access
@@ -35,7 +36,10 @@
     output reg         cw_valid,
     output reg [1:0]   cw_lane,
     output reg [4:0]   cw_addr,
-    output reg [45:0]  cw_data
+    output reg [45:0]  cw_data,
+
+    // Nonlinear columns dropped by the last NxN solve
+    output reg [15:0]  drop_mask
 );
 
     // -----------------------------------------------------------------------
@@ -51,6 +55,7 @@
     // order covariance uses rows 0 to 2 of the same map.
 
     localparam integer N          = LINEAR_TAPS + 16;
+    localparam integer TAPS       = LINEAR_TAPS;
     localparam integer ZBASE      = ((N + 1) * (N + 1)) / 4;
     localparam integer MIN_PERIOD = 8;
 
@@ -189,6 +194,9 @@
     reg          root_write;
     reg  [60:0]  root_value;
     reg          pivot_bad;
+    reg          drop_now;
+    reg          drop_wait;
+    reg  [1:0]   order_drop;
     reg          mul_busy;
     reg  [2:0]   mul_count;
     reg  signed [71:0] mul_a_re;
@@ -727,18 +735,41 @@
         .shift    (root_shift)
     );
 
+    // Order dropping: a nonlinear column whose pivot is below 2^36 is dropped
+    // while dropping is enabled, and so is every NxN column of an order that
+    // the 3x3 dropped. A dropped column takes r = 0 and k = 0 in place of its
+    // root, so its entries, z and w come out zero. A pivot that is not
+    // positive skips the root and writes the zero place one cycle later; a
+    // small positive one is judged on the registered pivot while its root
+    // runs, and the root's result is replaced.
+    wire         col_linear   = run_mode ? (col < 6'(TAPS)) : (col == 6'd0);
+    wire         col_fifth    = (col >= 6'(TAPS + 8));
+    wire         droppable    = drop_enable & ~col_linear;
+    wire         forced       = run_mode & ~col_linear & (col_fifth ? order_drop[1] : order_drop[0]);
+    wire         small_pivot  = (root_value[60:36] == 25'd0);
+    wire         drop_root    = root_start & droppable & (small_pivot | forced);
+    wire         zero_root    = drop_now | (drop_wait & root_done);
+    wire         col_dropped  = drop_now | drop_root;
+
     always @(posedge clk) begin
         if (clear) begin
             root_start <= 1'b0;
             root_busy <= 1'b0;
             root_write <= 1'b0;
             pivot_bad <= 1'b0;
+            drop_now <= 1'b0;
+            drop_wait <= 1'b0;
         end else begin
             root_start <= 1'b0;
-            root_write <= root_done;
+            root_write <= root_done | drop_now;
+            drop_now <= 1'b0;
             if (handoff_diag) begin
                 if (handoff_re <= 72'sd0) begin
-                    pivot_bad <= 1'b1;
+                    if (droppable & ~pivot_bad) begin
+                        drop_now <= 1'b1;
+                    end else begin
+                        pivot_bad <= 1'b1;
+                    end
                 end else begin
                     root_start <= 1'b1;
                     root_busy <= 1'b1;
@@ -747,16 +778,48 @@
             if (root_done) begin
                 root_busy <= 1'b0;
             end
+            if (drop_root) begin
+                drop_wait <= 1'b1;
+            end else if (root_done) begin
+                drop_wait <= 1'b0;
+            end
         end
         if (handoff_diag) begin
             root_value <= handoff_re[60:0];
         end
-        if (root_done) begin
+        if (zero_root) begin
+            col_r <= 32'd0;
+            col_k <= 5'd0;
+        end else if (root_done) begin
             col_r <= root_mantissa;
             col_k <= root_shift;
         end
     end
 
+    // Dropped orders of the 3x3 and dropped columns of the NxN, kept from the
+    // start of a retrain's 3x3 solve until the next one
+    always @(posedge clk) begin
+        if (rst) begin
+            order_drop <= 2'd0;
+            drop_mask <= 16'd0;
+        end else if (run_begin & ~mode) begin
+            order_drop <= 2'd0;
+            drop_mask <= 16'd0;
+        end else begin
+            if (col_dropped & ~run_mode & (col == 6'd1)) begin
+                order_drop[0] <= 1'b1;
+            end
+            if (col_dropped & ~run_mode & (col == 6'd2)) begin
+                order_drop[1] <= 1'b1;
+            end
+            for (int i = 0; i < 16; i++) begin
+                if (col_dropped & run_mode & (col == 6'(TAPS + i))) begin
+                    drop_mask[i] <= 1'b1;
+                end
+            end
+        end
+    end
+
     // Scale: a (72 bits) times r (32 bits) in four 41x17 pieces a part,
     // (a hi, r hi), (a hi, r lo), (a lo, r hi), (a lo, r lo), with a split
     // at bit 32 of a and bit 16 of r; the real part first. The weights fall
@@ -902,7 +965,10 @@
             out_half <= mul_half;
             out_index <= mul_index;
         end
-        if (root_done) begin
+        if (zero_root) begin
+            out_re <= 32'd0;
+            out_im <= 32'd0;
+        end else if (root_done) begin
             out_re <= root_mantissa;
             out_im <= {{27{root_shift[4]}}, root_shift};
         end else if (round_valid) begin
diff -ruN a/rtl/dsic.sv b/rtl/dsic.sv
--- a/rtl/dsic.sv	2026-12-20 12:38:26.896645556 +0000
+++ b/rtl/dsic.sv	2026-12-20 12:38:34.683511961 +0000
@@ -85,6 +85,7 @@
     wire         arm;
     wire         enable;
     wire [30:0]  dload;
+    wire         drop_enable;
     wire         active_page;
     wire         armed;
     wire         busy;
@@ -96,6 +97,8 @@
     wire         commit;
     wire         new_t_valid;
     wire [30:0]  solve_dload;
+    wire         solve_drop;
+    wire [15:0]  drop_mask;
     wire [31:0]  new_t21;
     wire [31:0]  new_t31;
     wire [31:0]  new_t32;
@@ -173,6 +176,7 @@
         .delay          (delay),
         .step           (step),
         .dload          (dload),
+        .drop_enable    (drop_enable),
         .arm            (arm),
         .tx_overrun     (tx_overrun),
         .rx_overrun     (rx_overrun),
@@ -187,6 +191,7 @@
         .t21            (t21),
         .t31            (t31),
         .t32            (t32),
+        .drop_mask      (drop_mask),
         .active_page    (active_page),
         .mac_valid      (mac_valid),
         .mac_addr       (mac_addr),
@@ -496,6 +501,7 @@
         .enable            (enable),
         .delay             (delay),
         .dload             (dload),
+        .drop_enable       (drop_enable),
         .armed             (armed),
         .busy              (busy),
         .done              (done),
@@ -506,6 +512,7 @@
         .commit            (commit),
         .new_t_valid       (new_t_valid),
         .solve_dload       (solve_dload),
+        .solve_drop        (solve_drop),
         .train_clk         (train_clk),
         .solver_clk        (solver_clk),
         .gram_start        (gram_start),
@@ -556,6 +563,7 @@
         .done              (solver_done),
         .pivot_fail        (solver_pivot_fail),
         .dload             (solve_dload),
+        .drop_enable       (solve_drop),
         .active_page       (active_page),
         .ram_ce            (solver_ram_ce),
         .ram_we            (solver_ram_we),
@@ -569,7 +577,8 @@
         .cw_valid          (cw_valid),
         .cw_lane           (cw_lane),
         .cw_addr           (cw_addr),
-        .cw_data           (cw_data)
+        .cw_data           (cw_data),
+        .drop_mask         (drop_mask)
     );
 
 endmodule
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv	2026-12-20 12:38:26.896987076 +0000
+++ b/rtl/reg_file.sv	2026-12-20 12:38:34.680664220 +0000
@@ -27,6 +27,7 @@
     output reg  [7:0]  delay,
     output      [14:0] step,
     output reg  [30:0] dload,
+    output reg         drop_enable,
     output reg         arm,
 
     // Status sources
@@ -43,6 +44,7 @@
     input       [31:0] t21,
     input       [31:0] t31,
     input       [31:0] t32,
+    input       [15:0] drop_mask,
 
     // Coefficient readback
     input              active_page,
@@ -77,6 +79,8 @@
     localparam [7:0] ADDR_T31            = 8'h0b;
     localparam [7:0] ADDR_T32            = 8'h0c;
     localparam [7:0] ADDR_INFO           = 8'h0d;
+    localparam [7:0] ADDR_ORDERS         = 8'h0e;
+    localparam [7:0] ADDR_ORDER_CTRL     = 8'h0f;
 
     // ------------------------------------------------------------------------
     // Initialization
@@ -158,6 +162,7 @@
     wire write_retrain = write & (access_addr == ADDR_RETRAIN);
     wire write_status  = write & (access_addr == ADDR_STATUS);
     wire write_select  = write & (access_addr == ADDR_COEF_SEL);
+    wire write_order   = write & (access_addr == ADDR_ORDER_CTRL);
 
     // ------------------------------------------------------------------------
     // Configuration registers
@@ -179,6 +184,7 @@
             step_3 <= 5'd31;
             step_5 <= 5'd31;
             dload <= 31'd0;
+            drop_enable <= 1'b0;
             arm <= 1'b0;
         end else begin
             arm <= write_retrain & access_wdata[0];
@@ -197,6 +203,9 @@
             if (write_dload) begin
                 dload <= access_wdata[30:0];
             end
+            if (write_order) begin
+                drop_enable <= access_wdata[0];
+            end
         end
     end
 
@@ -220,6 +229,16 @@
 
     wire [31:0] status_word = {21'd0, fail_cause, sticky, busy, armed, init};
 
+    // Columns dropped by the solve of the coefficient set in use
+    reg  [15:0] orders;
+    always @(posedge clk) begin
+        if (rst) begin
+            orders <= 16'd0;
+        end else if (done) begin
+            orders <= drop_mask;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Coefficient readback
     // ------------------------------------------------------------------------
@@ -292,6 +311,8 @@
             ADDR_T31:            read_value = t31;
             ADDR_T32:            read_value = t32;
             ADDR_INFO:           read_value = {8'd0, INFO_QLAT, INFO_PERIOD, INFO_TAPS};
+            ADDR_ORDERS:         read_value = {16'd0, orders};
+            ADDR_ORDER_CTRL:     read_value = {31'd0, drop_enable};
             default:             read_value = 32'd0;
         endcase
     end
diff -ruN a/rtl/train_capture.sv b/rtl/train_capture.sv
--- a/rtl/train_capture.sv	2026-12-20 12:38:26.897376479 +0000
+++ b/rtl/train_capture.sv	2026-12-20 12:38:34.676764636 +0000
@@ -24,6 +24,7 @@
     input          enable,
     input  [7:0]   delay,
     input  [30:0]  dload,
+    input          drop_enable,
 
     // Retrain status
     output reg     armed,
@@ -36,6 +37,7 @@
     output reg     commit,
     output reg     new_t_valid,
     output reg [30:0] solve_dload,
+    output reg     solve_drop,
 
     // Gated clocks of the training path and the solver
     output         train_clk,
@@ -161,6 +163,7 @@
             commit <= 1'b0;
             new_t_valid <= 1'b0;
             solve_dload <= 31'd0;
+            solve_drop <= 1'b0;
             phase <= P_IDLE;
             enable_seen <= 1'b0;
             track <= TRACK_OFF;
@@ -284,6 +287,7 @@
                     end else if (window_full && writer_idle) begin
                         phase <= P_COV;
                         solve_dload <= dload;
+                        solve_drop <= drop_enable;
                     end
                 end
                 P_COV: begin
