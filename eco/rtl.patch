diff -ruN a/rtl/dpd_observer.sv b/rtl/dpd_observer.sv
--- a/rtl/dpd_observer.sv
+++ b/rtl/dpd_observer.sv
@@ -118,6 +118,7 @@
   logic [19:0]  excitation_threshold;
   logic [19:0]  regularization;
   logic [191:0] coefficients;
+  logic         coefficient_clipped;
   logic [15:0]  phase;
   logic [7:0]   log_pointer;
   logic         solver_request;
@@ -415,6 +416,7 @@
     .coefficient_data     (coefficient_data),
     .coefficient_reset    (coefficient_reset),
     .coefficients         (coefficients),
+    .coefficient_clipped  (coefficient_clipped),
     .coef_strobe          (coef_strobe),
     .coef_data            (coef_data),
     .phase                (phase),
@@ -508,6 +510,8 @@
     .excitation_threshold  (excitation_threshold),
     .regularization        (regularization),
     .coefficients          (coefficients),
+    .coefficient_clipped   (coefficient_clipped),
+    .solver_gate_enable    (solver_gate_enable),
     .phase                 (phase),
     .log_pointer           (log_pointer),
     .solver_request        (solver_request),
diff -ruN a/rtl/estimation_engine.sv b/rtl/estimation_engine.sv
--- a/rtl/estimation_engine.sv
+++ b/rtl/estimation_engine.sv
@@ -28,6 +28,7 @@
   input  logic [31:0]  coefficient_data,
   input  logic         coefficient_reset,
   output logic [191:0] coefficients,
+  output logic         coefficient_clipped,
   output logic         coef_strobe,
   output logic [191:0] coef_data,
   output logic [15:0]  phase,
@@ -97,10 +98,12 @@
   logic [2:0]                        lms_index;
   logic [47:0]                       lms_value;
   logic                              lms_active;
+  logic                              lms_clipped;
   logic                              rls_write;
   logic [2:0]                        rls_index;
   logic [47:0]                       rls_value;
   logic                              rls_active;
+  logic                              rls_clipped;
 
   // engine region
   sample_reader #(
@@ -266,6 +269,7 @@
     .write         (lms_write),
     .write_index   (lms_index),
     .write_value   (lms_value),
+    .clipped       (lms_clipped),
     .active        (lms_active)
   );
 
@@ -292,9 +296,12 @@
     .write              (rls_write),
     .write_index        (rls_index),
     .write_value        (rls_value),
+    .clipped            (rls_clipped),
     .active             (rls_active)
   );
 
+  assign coefficient_clipped = lms_clipped || rls_clipped;
+
   coefficient_bank u_coefficient_bank (
     .clk               (solver_clk),
     .rst               (rst),
diff -ruN a/rtl/lms_update.sv b/rtl/lms_update.sv
--- a/rtl/lms_update.sv
+++ b/rtl/lms_update.sv
@@ -13,6 +13,7 @@
   output logic                 write,
   output logic [2:0]           write_index,
   output logic [47:0]          write_value,
+  output logic                 clipped,
   output logic                 active
 );
 
@@ -28,6 +29,13 @@
   logic signed [24:0] step_real;
   logic signed [24:0] step_imag;
   logic [2:0]         index_of [4];
+  logic signed [25:0] sum_real;
+  logic signed [25:0] sum_imag;
+  logic               clipped_real_high;
+  logic               clipped_real_low;
+  logic               clipped_imag_high;
+  logic               clipped_imag_low;
+  logic               write_taken;
 
   assign index_of[0] = 3'd1;
   assign index_of[1] = 3'd2;
@@ -78,8 +86,22 @@
   assign write = step_valid;
   assign write_index = step_index;
   assign selected = coefficient[step_index];
-  assign write_value[23:0] = saturate(26'(signed'(selected[23:0])) + 26'(step_real));
-  assign write_value[47:24] = saturate(26'(signed'(selected[47:24])) + 26'(step_imag));
+  assign sum_real = 26'(signed'(selected[23:0])) + 26'(step_real);
+  assign sum_imag = 26'(signed'(selected[47:24])) + 26'(step_imag);
+  assign write_value[23:0] = saturate(sum_real);
+  assign write_value[47:24] = saturate(sum_imag);
+
+  // clip flags of each saturator, registered beside the coefficient and
+  // qualified a cycle later
+  always_ff @(posedge clk) begin
+    clipped_real_high <= sum_real > 26'sd8388607;
+    clipped_real_low <= sum_real < -26'sd8388608;
+    clipped_imag_high <= sum_imag > 26'sd8388607;
+    clipped_imag_low <= sum_imag < -26'sd8388608;
+    write_taken <= step_valid;
+  end
+
+  assign clipped = write_taken && (clipped_real_high || clipped_real_low || clipped_imag_high || clipped_imag_low);
 
   // a step beyond 25 bits saturates the coefficient either way
   function automatic logic signed [24:0] clamp(input logic signed [37:0] value);
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -39,6 +39,8 @@
   output logic [19:0]  regularization,
 
   input  logic [191:0] coefficients,
+  input  logic         coefficient_clipped,
+  input  logic         solver_gate_enable,
   input  logic [15:0]  phase,
   input  logic [7:0]   log_pointer,
   output logic         solver_request,
@@ -54,7 +56,7 @@
 );
 
   localparam logic [2:0] PROCESSING = 3'd4;
-  localparam logic [31:0] IDENTIFICATION = 32'h4450_0100 + 32'(MULTIPLIER_COUNT);
+  localparam logic [31:0] IDENTIFICATION = 32'h4450_0200 + 32'(MULTIPLIER_COUNT);
 
   localparam logic [15:0] ADDRESS_IDENTIFICATION = 16'h0000;
   localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
@@ -95,6 +97,8 @@
   logic        fifo_error_sticky;
   logic        obs_reset_sticky;
   logic        aborted_sticky;
+  logic        saturated_sticky;
+  logic        solver_edge;
 
   logic        is_control;
   logic        is_coefficient;
@@ -104,7 +108,7 @@
   logic        needs_solver;
   logic        processing;
   logic        simple_write;
-  logic [2:0]  status_clear;
+  logic [3:0]  status_clear;
   logic [31:0] simple_read_value;
 
   logic        access_load;
@@ -135,7 +139,7 @@
   assign log_address = {access_address[9], access_address[7:0]};
 
   assign simple_write = (access_state == DECODE) && access_write && is_simple_write && !needs_solver;
-  assign status_clear = (simple_write && access_address == ADDRESS_STATUS) ? access_data[10:8] : 3'd0;
+  assign status_clear = (simple_write && access_address == ADDRESS_STATUS) ? access_data[11:8] : 4'd0;
 
   // handshake, core side
   always_ff @(posedge clk) begin
@@ -324,13 +328,27 @@
     end
   end
 
+  // the solver gate stops the clip flags with their last value, so they count
+  // only in the cycle after a delivered solver edge
+  always_ff @(posedge clk) begin
+    solver_edge <= solver_gate_enable;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturated_sticky <= 1'b0;
+    end else begin
+      saturated_sticky <= (saturated_sticky && !status_clear[3]) || (solver_edge && coefficient_clipped);
+    end
+  end
+
   // read multiplexer
   always_comb begin
     simple_read_value = '0;
     case (access_address)
       ADDRESS_IDENTIFICATION: simple_read_value = IDENTIFICATION;
       ADDRESS_CONTROL: simple_read_value[8] = continuous;
-      ADDRESS_STATUS: simple_read_value = {21'd0, aborted_sticky, obs_reset_sticky, fifo_error_sticky, 5'd0, state};
+      ADDRESS_STATUS: simple_read_value = {20'd0, saturated_sticky, aborted_sticky, obs_reset_sticky, fifo_error_sticky, 5'd0, state};
       ADDRESS_DELAY: simple_read_value[7:0] = delay;
       ADDRESS_TAP0: simple_read_value[15:0] = tap0;
       ADDRESS_TAP1: simple_read_value[15:0] = tap1;
diff -ruN a/rtl/rls_update.sv b/rtl/rls_update.sv
--- a/rtl/rls_update.sv
+++ b/rtl/rls_update.sv
@@ -21,6 +21,7 @@
   output logic                 write,
   output logic [2:0]           write_index,
   output logic [47:0]          write_value,
+  output logic                 clipped,
   output logic                 active
 );
 
@@ -76,6 +77,13 @@
   logic signed [24:0]            step_imag;
   logic [2:0]                    step_index;
   logic [47:0]                   selected;
+  logic signed [25:0]            sum_real;
+  logic signed [25:0]            sum_imag;
+  logic                          clipped_real_high;
+  logic                          clipped_real_low;
+  logic                          clipped_imag_high;
+  logic                          clipped_imag_low;
+  logic                          write_taken;
 
   // a block updates only when every one of its samples used a phase of this capture
   always_ff @(posedge clk) begin
@@ -309,10 +317,24 @@
 
   assign write_index = step_index;
   assign selected = coefficient[step_index];
-  assign write_value[23:0] = saturate(26'(signed'(selected[23:0])) + 26'(step_real));
-  assign write_value[47:24] = saturate(26'(signed'(selected[47:24])) + 26'(step_imag));
+  assign sum_real = 26'(signed'(selected[23:0])) + 26'(step_real);
+  assign sum_imag = 26'(signed'(selected[47:24])) + 26'(step_imag);
+  assign write_value[23:0] = saturate(sum_real);
+  assign write_value[47:24] = saturate(sum_imag);
   assign active = coefficient_update && |tag_last[29:21];
 
+  // clip flags of each saturator, registered beside the coefficient and
+  // qualified a cycle later
+  always_ff @(posedge clk) begin
+    clipped_real_high <= sum_real > 26'sd8388607;
+    clipped_real_low <= sum_real < -26'sd8388608;
+    clipped_imag_high <= sum_imag > 26'sd8388607;
+    clipped_imag_low <= sum_imag < -26'sd8388608;
+    write_taken <= write;
+  end
+
+  assign clipped = write_taken && (clipped_real_high || clipped_real_low || clipped_imag_high || clipped_imag_low);
+
   // a step beyond 25 bits saturates the coefficient either way
   function automatic logic signed [24:0] clamp(input logic signed [WIDTH-1:0] value);
     if (!value[WIDTH-1] && |value[WIDTH-2:24])
