module dpd_observer #(
  parameter int MULTIPLIER_COUNT = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         obs_clk,
  input  logic         obs_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_clk,

  input  logic         ref_valid,
  input  logic [127:0] ref_data,
  input  logic         ref_trigger,

  input  logic         fb_valid,
  input  logic [127:0] fb_data,

  output logic         coef_strobe,
  output logic [191:0] coef_data,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic [3:0]   ring_node_id,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         core_tree_clk;
  logic         obs_tree_clk;
  logic         ring_tree_clk;
  logic         capture_clk;
  logic         engine_clk;
  logic         solver_clk;
  logic         log_clk;
  logic         ref_port_clk;
  logic         fb_port_clk;

  logic         core_rst_sync_n;
  logic         obs_rst_sync_n;
  logic         ring_rst_sync_n;
  logic         obs_core_rst_sync_n;
  logic         core_obs_rst_sync_n;
  logic         ring_core_rst_sync_n;
  logic [1:0]   core_reset_delay_n;
  logic [1:0]   obs_reset_delay_n;
  logic [1:0]   ring_reset_delay_n;
  logic [1:0]   obs_core_reset_delay_n;
  logic [1:0]   core_obs_reset_delay_n;
  logic [1:0]   ring_core_reset_delay_n;
  logic         core_reset;
  logic         obs_write_reset;
  logic         ring_reset;
  logic         obs_reset_seen;
  logic         core_reset_seen;

  logic         ref_valid_port;
  logic         ref_trigger_port;
  logic [127:0] ref_data_port;
  logic         fb_valid_port;
  logic         fb_port_enable;
  logic [127:0] fb_data_port;

  logic         capture_gate_enable;
  logic         engine_gate_enable;
  logic         solver_gate_enable;
  logic         log_gate_enable;

  logic         fifo_valid;
  logic [127:0] fifo_data;
  logic         fifo_error;
  logic [3:0]   fifo_start_distance;
  logic [3:0]   fifo_present_distance;
  logic         fifo_running;

  logic [2:0]   state;
  logic         capture_armed;
  logic         capture_start;
  logic         capture_abort;
  logic         capture_done;
  logic         engine_start;
  logic         engine_abort;
  logic         engine_done;
  logic         engine_first_read;
  logic         aborted;
  logic [15:0]  capture_count;
  logic [15:0]  ignored_triggers;
  logic [15:0]  capture_cycles;

  logic         reference_write;
  logic [8:0]   reference_beat;
  logic         feedback_write;
  logic [8:0]   feedback_beat;
  logic         reference_read;
  logic [2:0]   reference_bank;
  logic [7:0]   reference_address;
  logic [31:0]  reference_read_data;
  logic         feedback_read;
  logic [2:0]   feedback_bank;
  logic [7:0]   feedback_address;
  logic [31:0]  feedback_read_data;

  logic         arm;
  logic         disarm;
  logic         continuous;
  logic [7:0]   delay;
  logic [15:0]  tap0;
  logic [15:0]  tap1;
  logic [15:0]  tap2;
  logic [4:0]   lms_shift;
  logic [2:0]   rls_shift;
  logic [31:0]  phase_threshold;
  logic [19:0]  excitation_threshold;
  logic [19:0]  regularization;
  logic [191:0] coefficients;
  logic [15:0]  phase;
  logic [7:0]   log_pointer;
  logic         solver_request;
  logic         coefficient_write;
  logic [2:0]   coefficient_index;
  logic [31:0]  coefficient_data;
  logic         coefficient_reset;
  logic         log_request;
  logic         log_read;
  logic [8:0]   log_address;
  logic         log_ready;
  logic [31:0]  log_data;

  logic         ring_request;
  logic         ring_request_write;
  logic [15:0]  ring_request_address;
  logic [31:0]  ring_request_data;
  logic         core_request;
  logic         core_acknowledge;
  logic         ring_acknowledge;
  logic         response_refused;
  logic [31:0]  response_data;

  // clock muxes, scan_clk in test mode
  clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .test_clk       (scan_clk),
    .test_select    (scan_mode),
    .clk            (core_tree_clk)
  );

  clock_mux u_obs_clock_mux (
    .functional_clk (obs_clk),
    .test_clk       (scan_clk),
    .test_select    (scan_mode),
    .clk            (obs_tree_clk)
  );

  clock_mux u_ring_clock_mux (
    .functional_clk (ring_clk),
    .test_clk       (scan_clk),
    .test_select    (scan_mode),
    .clk            (ring_tree_clk)
  );

  // reset synchronisers, one per domain
  reset_synchronizer u_core_reset_sync (
    .clk         (core_tree_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  reset_synchronizer u_obs_reset_sync (
    .clk         (obs_tree_clk),
    .async_rst_n (obs_rst_n),
    .sync_rst_n  (obs_rst_sync_n)
  );

  reset_synchronizer u_ring_reset_sync (
    .clk         (ring_tree_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_rst_sync_n)
  );

  // resets seen by the other domains
  reset_synchronizer u_obs_core_reset_sync (
    .clk         (obs_tree_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (obs_core_rst_sync_n)
  );

  reset_synchronizer u_core_obs_reset_sync (
    .clk         (core_tree_clk),
    .async_rst_n (obs_rst_n),
    .sync_rst_n  (core_obs_rst_sync_n)
  );

  reset_synchronizer u_ring_core_reset_sync (
    .clk         (ring_tree_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (ring_core_rst_sync_n)
  );

  // reset delay stages
  // each synchroniser output passes two ordinary flops before it reaches any synchronous reset, so that
  // assertion also happens on a clock edge and is timed. an asynchronous assertion could otherwise reach
  // the coef_ output registers or the gate enables in different cycles.
  always_ff @(posedge core_tree_clk) begin
    core_reset_delay_n <= {core_reset_delay_n[0], core_rst_sync_n};
    core_obs_reset_delay_n <= {core_obs_reset_delay_n[0], core_obs_rst_sync_n};
  end

  always_ff @(posedge obs_tree_clk) begin
    obs_reset_delay_n <= {obs_reset_delay_n[0], obs_rst_sync_n};
    obs_core_reset_delay_n <= {obs_core_reset_delay_n[0], obs_core_rst_sync_n};
  end

  always_ff @(posedge ring_tree_clk) begin
    ring_reset_delay_n <= {ring_reset_delay_n[0], ring_rst_sync_n};
    ring_core_reset_delay_n <= {ring_core_reset_delay_n[0], ring_core_rst_sync_n};
  end

  assign core_reset = !core_reset_delay_n[1];
  assign obs_write_reset = !obs_reset_delay_n[1] || !obs_core_reset_delay_n[1];
  assign ring_reset = !ring_reset_delay_n[1];
  assign obs_reset_seen = !core_obs_reset_delay_n[1];
  assign core_reset_seen = !ring_core_reset_delay_n[1];

  // region gates
  clock_gate u_capture_gate (
    .clk         (core_tree_clk),
    .enable      (capture_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  clock_gate u_engine_gate (
    .clk         (core_tree_clk),
    .enable      (engine_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  clock_gate u_solver_gate (
    .clk         (core_tree_clk),
    .enable      (solver_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  clock_gate u_log_gate (
    .clk         (core_tree_clk),
    .enable      (log_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  // reference port registers
  // the trigger register stays on the ungated clock, because triggers that arrive unarmed or in
  // processing are counted. the valid and data registers are read only by a capture, so their clock
  // stops while nothing is armed, and the gate opens in reset so that the reset reaches them.
  always_ff @(posedge core_tree_clk) begin
    if (core_reset) begin
      ref_trigger_port <= 1'b0;
    end else begin
      ref_trigger_port <= ref_valid && ref_trigger;
    end
  end

  clock_gate u_ref_port_gate (
    .clk         (core_tree_clk),
    .enable      (capture_armed || core_reset),
    .test_enable (scan_en),
    .gated_clk   (ref_port_clk)
  );

  always_ff @(posedge ref_port_clk) begin
    if (core_reset) begin
      ref_valid_port <= 1'b0;
      ref_data_port <= '0;
    end else begin
      ref_valid_port <= ref_valid;
      ref_data_port <= ref_data;
    end
  end

  // feedback port registers
  // they feed only the crossing's storage, so their gate opens one obs_clk cycle ahead of the storage
  // gate. the first beat stored after the gate opens is then a fresh one.
  clock_gate u_fb_port_gate (
    .clk         (obs_tree_clk),
    .enable      (fb_port_enable || obs_write_reset),
    .test_enable (scan_en),
    .gated_clk   (fb_port_clk)
  );

  always_ff @(posedge fb_port_clk) begin
    if (obs_write_reset) begin
      fb_valid_port <= 1'b0;
      fb_data_port <= '0;
    end else begin
      fb_valid_port <= fb_valid;
      fb_data_port <= fb_data;
    end
  end

  fb_crossing u_fb_crossing (
    .obs_clk          (obs_tree_clk),
    .obs_rst          (obs_write_reset),
    .obs_rst_n        (obs_reset_delay_n[1]),
    .scan_en          (scan_en),
    .write_valid      (fb_valid_port),
    .write_data       (fb_data_port),
    .port_enable      (fb_port_enable),
    .core_clk         (core_tree_clk),
    .core_rst         (core_reset),
    .core_rst_n       (core_reset_delay_n[1]),
    .obs_reset_seen   (obs_reset_seen),
    .capture_armed    (capture_armed),
    .read_valid       (fifo_valid),
    .read_data        (fifo_data),
    .fifo_error       (fifo_error),
    .start_distance   (fifo_start_distance),
    .present_distance (fifo_present_distance),
    .running          (fifo_running)
  );

  sequencer u_sequencer (
    .clk                 (core_tree_clk),
    .rst                 (core_reset),
    .arm                 (arm),
    .disarm              (disarm),
    .continuous          (continuous),
    .trigger             (ref_trigger_port),
    .capture_done        (capture_done),
    .feedback_fault      (fifo_error || obs_reset_seen),
    .engine_first_read   (engine_first_read),
    .engine_done         (engine_done),
    .solver_request      (solver_request),
    .log_request         (log_request),
    .state               (state),
    .capture_armed       (capture_armed),
    .capture_start       (capture_start),
    .capture_abort       (capture_abort),
    .engine_start        (engine_start),
    .engine_abort        (engine_abort),
    .aborted             (aborted),
    .capture_gate_enable (capture_gate_enable),
    .engine_gate_enable  (engine_gate_enable),
    .solver_gate_enable  (solver_gate_enable),
    .log_gate_enable     (log_gate_enable),
    .capture_count       (capture_count),
    .ignored_triggers    (ignored_triggers),
    .capture_cycles      (capture_cycles)
  );

  capture_control u_capture_control (
    .clk             (capture_clk),
    .rst             (core_reset),
    .capture_start   (capture_start),
    .capture_abort   (capture_abort),
    .skip_beats      (delay[7:2]),
    .reference_valid (ref_valid_port),
    .feedback_valid  (fifo_valid),
    .reference_write (reference_write),
    .reference_beat  (reference_beat),
    .feedback_write  (feedback_write),
    .feedback_beat   (feedback_beat),
    .capture_done    (capture_done)
  );

  capture_memory u_capture_memory (
    .clk                 (capture_clk),
    .rst                 (core_reset),
    .reference_write     (reference_write),
    .reference_beat      (reference_beat),
    .reference_data      (ref_data_port),
    .feedback_write      (feedback_write),
    .feedback_beat       (feedback_beat),
    .feedback_data       (fifo_data),
    .reference_read      (reference_read),
    .reference_bank      (reference_bank),
    .reference_address   (reference_address),
    .reference_read_data (reference_read_data),
    .feedback_read       (feedback_read),
    .feedback_bank       (feedback_bank),
    .feedback_address    (feedback_address),
    .feedback_read_data  (feedback_read_data)
  );

  estimation_engine #(
    .MULTIPLIER_COUNT (MULTIPLIER_COUNT)
  ) u_estimation_engine (
    .engine_clk           (engine_clk),
    .solver_clk           (solver_clk),
    .log_clk              (log_clk),
    .rst                  (core_reset),
    .start                (engine_start),
    .abort                (engine_abort),
    .busy                 (),
    .done                 (engine_done),
    .first_read           (engine_first_read),
    .delay_residual       (delay[1:0]),
    .tap0                 (tap0),
    .tap1                 (tap1),
    .tap2                 (tap2),
    .lms_shift            (lms_shift),
    .rls_shift            (rls_shift),
    .phase_threshold      (phase_threshold),
    .excitation_threshold (excitation_threshold),
    .regularization       (regularization),
    .capture_index        (capture_count[7:0]),
    .coefficient_write    (coefficient_write),
    .coefficient_index    (coefficient_index),
    .coefficient_data     (coefficient_data),
    .coefficient_reset    (coefficient_reset),
    .coefficients         (coefficients),
    .coef_strobe          (coef_strobe),
    .coef_data            (coef_data),
    .phase                (phase),
    .ref_read             (reference_read),
    .ref_bank             (reference_bank),
    .ref_address          (reference_address),
    .fb_read              (feedback_read),
    .fb_bank              (feedback_bank),
    .fb_address           (feedback_address),
    .ref_data             (reference_read_data),
    .fb_data              (feedback_read_data),
    .log_read             (log_read),
    .log_address          (log_address),
    .log_ready            (log_ready),
    .log_data             (log_data),
    .log_pointer          (log_pointer)
  );

  // register ring
  ring_node u_ring_node (
    .clk              (ring_tree_clk),
    .rst              (ring_reset),
    .core_in_reset    (core_reset_seen),
    .node_id          (ring_node_id),
    .in_valid         (ring_in_valid),
    .in_data          (ring_in_data),
    .out_valid        (ring_out_valid),
    .out_data         (ring_out_data),
    .request          (ring_request),
    .request_write    (ring_request_write),
    .request_address  (ring_request_address),
    .request_data     (ring_request_data),
    .acknowledge      (ring_acknowledge),
    .response_refused (response_refused),
    .response_data    (response_data)
  );

  // request fields and response data are held while their handshake signal is high, so only
  // request and acknowledge are synchronised.
  synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (core_tree_clk),
    .rst_n    (core_reset_delay_n[1]),
    .async_in (ring_request),
    .sync_out (core_request)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (ring_tree_clk),
    .rst_n    (ring_reset_delay_n[1]),
    .async_in (core_acknowledge),
    .sync_out (ring_acknowledge)
  );

  register_file #(
    .MULTIPLIER_COUNT (MULTIPLIER_COUNT)
  ) u_register_file (
    .clk                   (core_tree_clk),
    .rst                   (core_reset),
    .scan_en               (scan_en),
    .request               (core_request),
    .request_write         (ring_request_write),
    .request_address       (ring_request_address),
    .request_data          (ring_request_data),
    .acknowledge           (core_acknowledge),
    .response_refused      (response_refused),
    .response_data         (response_data),
    .state                 (state),
    .aborted               (aborted),
    .capture_count         (capture_count),
    .ignored_triggers      (ignored_triggers),
    .capture_cycles        (capture_cycles),
    .arm                   (arm),
    .disarm                (disarm),
    .continuous            (continuous),
    .fifo_error            (fifo_error),
    .obs_reset_seen        (obs_reset_seen),
    .fifo_start_distance   (fifo_start_distance),
    .fifo_present_distance (fifo_present_distance),
    .fifo_running          (fifo_running),
    .delay                 (delay),
    .tap0                  (tap0),
    .tap1                  (tap1),
    .tap2                  (tap2),
    .lms_shift             (lms_shift),
    .rls_shift             (rls_shift),
    .phase_threshold       (phase_threshold),
    .excitation_threshold  (excitation_threshold),
    .regularization        (regularization),
    .coefficients          (coefficients),
    .phase                 (phase),
    .log_pointer           (log_pointer),
    .solver_request        (solver_request),
    .coefficient_write     (coefficient_write),
    .coefficient_index     (coefficient_index),
    .coefficient_data      (coefficient_data),
    .coefficient_reset     (coefficient_reset),
    .log_request           (log_request),
    .log_read              (log_read),
    .log_address           (log_address),
    .log_ready             (log_ready),
    .log_data              (log_data)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
