module estimation_engine #(
  parameter int MULTIPLIER_COUNT = 3
) (
  input  logic         engine_clk,
  input  logic         solver_clk,
  input  logic         log_clk,
  input  logic         rst,

  input  logic         start,
  input  logic         abort,
  output logic         busy,
  output logic         done,
  output logic         first_read,

  input  logic [1:0]   delay_residual,
  input  logic [15:0]  tap0,
  input  logic [15:0]  tap1,
  input  logic [15:0]  tap2,
  input  logic [4:0]   lms_shift,
  input  logic [2:0]   rls_shift,
  input  logic [31:0]  phase_threshold,
  input  logic [19:0]  excitation_threshold,
  input  logic [19:0]  regularization,
  input  logic [7:0]   capture_index,

  input  logic         coefficient_write,
  input  logic [2:0]   coefficient_index,
  input  logic [31:0]  coefficient_data,
  input  logic         coefficient_reset,
  output logic [191:0] coefficients,
  output logic         coef_strobe,
  output logic [191:0] coef_data,
  output logic [15:0]  phase,

  output logic         ref_read,
  output logic [2:0]   ref_bank,
  output logic [7:0]   ref_address,
  output logic         fb_read,
  output logic [2:0]   fb_bank,
  output logic [7:0]   fb_address,
  input  logic [31:0]  ref_data,
  input  logic [31:0]  fb_data,

  input  logic         log_read,
  input  logic [8:0]   log_address,
  output logic         log_ready,
  output logic [31:0]  log_data,
  output logic [7:0]   log_pointer
);

  localparam int SAMPLE_CYCLES = 12 / MULTIPLIER_COUNT;
  localparam int SWITCH_SAMPLE = 24 / SAMPLE_CYCLES - 1;
  localparam int TAG_DEPTH = 32;
  localparam int FINISH_OFFSET = 30;
  localparam int LOOP_LIMIT = 32;
  localparam int STROBE_LIMIT = 36;

  logic [TAG_DEPTH-1:0]              tag_valid;
  logic [TAG_DEPTH-1:0]              tag_processed;
  logic [TAG_DEPTH-1:0]              tag_first;
  logic [TAG_DEPTH-1:0]              tag_last;
  logic [TAG_DEPTH-1:0]              tag_switch;
  logic [TAG_DEPTH-1:0]              tag_final;
  logic [31:0]                       reference_sample;
  logic [31:0]                       feedback_sample;
  logic [31:0]                       aligned;
  logic [14:0]                       magnitude;
  logic [31:0]                       delayed;
  logic [31:0]                       current_linear;
  logic [31:0]                       current_cubic;
  logic [31:0]                       current_quintic;
  logic [31:0]                       rotated;
  logic [31:0]                       error;
  logic [31:0]                       vector;
  logic                              vector_done;
  logic [15:0]                       vector_angle;
  logic [MULTIPLIER_COUNT-1:0]       issue;
  logic [MULTIPLIER_COUNT-1:0][31:0] operand_a;
  logic [MULTIPLIER_COUNT-1:0][31:0] operand_b;
  logic [MULTIPLIER_COUNT-1:0]       conjugate;
  logic [MULTIPLIER_COUNT-1:0][32:0] product_real;
  logic [MULTIPLIER_COUNT-1:0][32:0] product_imag;
  logic [5:0][37:0]                  gradient_real;
  logic [5:0][37:0]                  gradient_imag;
  logic [19:0]                       power_current;
  logic [19:0]                       power_previous;
  logic [22:0]                       cross_real;
  logic [22:0]                       cross_imag;
  logic [36:0]                       error_power;
  logic [5:0]                        block_index;
  logic                              block_valid;
  logic                              block_update;
  logic                              coefficient_update;
  logic                              low_correlation;
  logic [5:0][47:0]                  coefficient;
  logic                              lms_write;
  logic [2:0]                        lms_index;
  logic [47:0]                       lms_value;
  logic                              lms_active;
  logic                              rls_write;
  logic [2:0]                        rls_index;
  logic [47:0]                       rls_value;
  logic                              rls_active;

  // engine region
  sample_reader #(
    .SAMPLE_CYCLES (SAMPLE_CYCLES),
    .SWITCH_SAMPLE (SWITCH_SAMPLE),
    .TAG_DEPTH     (TAG_DEPTH)
  ) u_sample_reader (
    .clk              (engine_clk),
    .rst              (rst),
    .start            (start),
    .abort            (abort),
    .delay_residual   (delay_residual),
    .ref_read         (ref_read),
    .ref_bank         (ref_bank),
    .ref_address      (ref_address),
    .fb_read          (fb_read),
    .fb_bank          (fb_bank),
    .fb_address       (fb_address),
    .ref_data         (ref_data),
    .fb_data          (fb_data),
    .first_read       (first_read),
    .reference_sample (reference_sample),
    .feedback_sample  (feedback_sample),
    .tag_valid        (tag_valid),
    .tag_processed    (tag_processed),
    .tag_first        (tag_first),
    .tag_last         (tag_last),
    .tag_switch       (tag_switch),
    .tag_final        (tag_final)
  );

  fractional_delay u_fractional_delay (
    .clk             (engine_clk),
    .load_taps       (tag_valid[3:1]),
    .load_sums       (tag_valid[5:3]),
    .feedback_sample (feedback_sample),
    .tap0            (tap0),
    .tap1            (tap1),
    .tap2            (tap2),
    .aligned         (aligned)
  );

  basis_generator u_basis_generator (
    .clk             (engine_clk),
    .aligned         (aligned),
    .stage_early     (tag_valid[8:3]),
    .magnitude       (magnitude),
    .delayed         (delayed),
    .current_linear  (current_linear),
    .current_cubic   (current_cubic),
    .current_quintic (current_quintic)
  );

  cordic u_cordic (
    .clk           (engine_clk),
    .rst           (rst),
    .start         (start),
    .rotate        (tag_valid[2]),
    .sample        (reference_sample),
    .switch_phase  (tag_switch[1]),
    .pending_phase (phase),
    .vectorise     (tag_last[9]),
    .vector        (vector),
    .rotated       (rotated),
    .vector_done   (vector_done),
    .vector_angle  (vector_angle)
  );

  product_scheduler #(
    .MULTIPLIER_COUNT (MULTIPLIER_COUNT),
    .TAG_DEPTH        (TAG_DEPTH)
  ) u_product_scheduler (
    .clk             (engine_clk),
    .start           (start),
    .tag_valid       (tag_valid),
    .tag_processed   (tag_processed),
    .tag_first       (tag_first),
    .tag_switch      (tag_switch),
    .coefficients    (coefficients),
    .delayed         (delayed),
    .current_linear  (current_linear),
    .current_cubic   (current_cubic),
    .current_quintic (current_quintic),
    .rotated         (rotated),
    .issue           (issue),
    .operand_a       (operand_a),
    .operand_b       (operand_b),
    .conjugate       (conjugate),
    .product_real    (product_real),
    .product_imag    (product_imag),
    .error           (error),
    .gradient_real   (gradient_real),
    .gradient_imag   (gradient_imag)
  );

  for (genvar m = 0; m < MULTIPLIER_COUNT; m++) begin : g_multiplier
    complex_multiplier u_complex_multiplier (
      .clk          (engine_clk),
      .rst          (rst),
      .issue        (issue[m]),
      .operand_a    (operand_a[m]),
      .operand_b    (operand_b[m]),
      .conjugate    (conjugate[m]),
      .product_real (product_real[m]),
      .product_imag (product_imag[m])
    );
  end

  correlator #(
    .TAG_DEPTH (TAG_DEPTH)
  ) u_correlator (
    .clk                  (engine_clk),
    .rst                  (rst),
    .start                (start),
    .tag_valid            (tag_valid),
    .tag_processed        (tag_processed),
    .tag_first            (tag_first),
    .tag_last             (tag_last),
    .aligned              (aligned),
    .delayed              (delayed),
    .reference_sample     (reference_sample),
    .magnitude            (magnitude),
    .error                (error),
    .phase_threshold      (phase_threshold),
    .excitation_threshold (excitation_threshold),
    .vector               (vector),
    .vector_done          (vector_done),
    .vector_angle         (vector_angle),
    .power_current        (power_current),
    .power_previous       (power_previous),
    .cross_real           (cross_real),
    .cross_imag           (cross_imag),
    .error_power          (error_power),
    .block_index          (block_index),
    .block_valid          (block_valid),
    .block_update         (block_update),
    .low_correlation      (low_correlation),
    .pending_phase        (phase)
  );

  always_ff @(posedge engine_clk) begin
    if (rst || abort)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (tag_final[FINISH_OFFSET])
      busy <= 1'b0;
  end

  // solver region
  lms_update #(
    .TAG_DEPTH (TAG_DEPTH)
  ) u_lms_update (
    .clk           (solver_clk),
    .rst           (rst),
    .abort         (abort),
    .tag_last      (tag_last),
    .block_update  (coefficient_update),
    .lms_shift     (lms_shift),
    .gradient_real (gradient_real),
    .gradient_imag (gradient_imag),
    .coefficient   (coefficient),
    .write         (lms_write),
    .write_index   (lms_index),
    .write_value   (lms_value),
    .active        (lms_active)
  );

  rls_update #(
    .TAG_DEPTH (TAG_DEPTH)
  ) u_rls_update (
    .clk                (solver_clk),
    .rst                (rst),
    .start              (start),
    .abort              (abort),
    .tag_last           (tag_last),
    .block_valid        (block_valid),
    .block_update       (block_update),
    .rls_shift          (rls_shift),
    .regularization     (regularization),
    .power_current      (power_current),
    .power_previous     (power_previous),
    .cross_real         (cross_real),
    .cross_imag         (cross_imag),
    .gradient_real      (gradient_real),
    .gradient_imag      (gradient_imag),
    .coefficient        (coefficient),
    .coefficient_update (coefficient_update),
    .write              (rls_write),
    .write_index        (rls_index),
    .write_value        (rls_value),
    .active             (rls_active)
  );

  coefficient_bank u_coefficient_bank (
    .clk               (solver_clk),
    .rst               (rst),
    .coefficient_write (coefficient_write),
    .coefficient_index (coefficient_index),
    .coefficient_data  (coefficient_data),
    .coefficient_reset (coefficient_reset),
    .lms_write         (lms_write),
    .lms_index         (lms_index),
    .lms_value         (lms_value),
    .rls_write         (rls_write),
    .rls_index         (rls_index),
    .rls_value         (rls_value),
    .finish            (tag_final[FINISH_OFFSET] && !abort),
    .coefficient       (coefficient),
    .coefficients      (coefficients),
    .coef_strobe       (coef_strobe),
    .coef_data         (coef_data)
  );

  assign done = coef_strobe;

  // log region
  log_writer u_log_writer (
    .clk             (log_clk),
    .rst             (rst),
    .start           (start),
    .capture_index   (capture_index),
    .write           (tag_last[21]),
    .pending_phase   (phase),
    .low_correlation (low_correlation),
    .block_update    (coefficient_update),
    .block_index     (block_index),
    .error_power     (error_power),
    .log_read        (log_read),
    .log_address     (log_address),
    .log_ready       (log_ready),
    .log_data        (log_data),
    .log_pointer     (log_pointer)
  );

  // estimation loop check, counted from the read strobe of a block's last sample
  logic [5:0] loop_cycles;
  logic       phase_complete;
  logic       solver_started;

  always_ff @(posedge engine_clk) begin
    if (rst || start) begin
      loop_cycles <= '1;
      phase_complete <= 1'b0;
      solver_started <= 1'b0;
    end else begin
      if (tag_last[0])
        loop_cycles <= '0;
      else if (loop_cycles != '1)
        loop_cycles <= loop_cycles + 6'd1;
      if (tag_last[7]) begin
        phase_complete <= 1'b0;
        solver_started <= 1'b0;
      end
      if (vector_done)
        phase_complete <= 1'b1;
      if (tag_last[24])
        solver_started <= 1'b1;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!rst && tag_switch[1])
      assert (phase_complete && loop_cycles < 6'(LOOP_LIMIT))
        else $error("phase switched before it was complete or %0d cycles after the last read", loop_cycles + 1);
    if (!rst && tag_switch[7])
      assert (solver_started && !lms_active && !rls_active && loop_cycles < 6'(LOOP_LIMIT))
        else $error("coefficients switched before they were complete or %0d cycles after the last read", loop_cycles + 1);
    if (!rst && coef_strobe)
      assert (loop_cycles <= 6'(STROBE_LIMIT))
        else $error("coefficient strobe %0d cycles after the last read", loop_cycles);
  end

endmodule
