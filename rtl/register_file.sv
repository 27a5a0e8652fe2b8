module register_file #(
  parameter int MULTIPLIER_COUNT = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         request,
  input  logic         request_write,
  input  logic [15:0]  request_address,
  input  logic [31:0]  request_data,
  output logic         acknowledge,
  output logic         response_refused,
  output logic [31:0]  response_data,

  input  logic [2:0]   state,
  input  logic         aborted,
  input  logic [15:0]  capture_count,
  input  logic [15:0]  ignored_triggers,
  input  logic [15:0]  capture_cycles,
  output logic         arm,
  output logic         disarm,
  output logic         continuous,

  input  logic         fifo_error,
  input  logic         obs_reset_seen,
  input  logic [3:0]   fifo_start_distance,
  input  logic [3:0]   fifo_present_distance,
  input  logic         fifo_running,

  output logic [7:0]   delay,
  output logic [15:0]  tap0,
  output logic [15:0]  tap1,
  output logic [15:0]  tap2,
  output logic [4:0]   lms_shift,
  output logic [2:0]   rls_shift,
  output logic [31:0]  phase_threshold,
  output logic [19:0]  excitation_threshold,
  output logic [19:0]  regularization,

  input  logic [191:0] coefficients,
  input  logic [15:0]  phase,
  input  logic [7:0]   log_pointer,
  output logic         solver_request,
  output logic         coefficient_write,
  output logic [2:0]   coefficient_index,
  output logic [31:0]  coefficient_data,
  output logic         coefficient_reset,
  output logic         log_request,
  output logic         log_read,
  output logic [8:0]   log_address,
  input  logic         log_ready,
  input  logic [31:0]  log_data
);

  localparam logic [2:0] PROCESSING = 3'd4;
  localparam logic [31:0] IDENTIFICATION = 32'h4450_0100 + 32'(MULTIPLIER_COUNT);

  localparam logic [15:0] ADDRESS_IDENTIFICATION = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_DELAY = 16'h0003;
  localparam logic [15:0] ADDRESS_TAP0 = 16'h0004;
  localparam logic [15:0] ADDRESS_TAP1 = 16'h0005;
  localparam logic [15:0] ADDRESS_TAP2 = 16'h0006;
  localparam logic [15:0] ADDRESS_STEP = 16'h0007;
  localparam logic [15:0] ADDRESS_PHASE_THRESHOLD = 16'h0008;
  localparam logic [15:0] ADDRESS_EXCITATION_THRESHOLD = 16'h0009;
  localparam logic [15:0] ADDRESS_REGULARIZATION = 16'h000A;
  localparam logic [15:0] ADDRESS_FIFO = 16'h000B;
  localparam logic [15:0] ADDRESS_CAPTURE_COUNT = 16'h000C;
  localparam logic [15:0] ADDRESS_IGNORED_TRIGGERS = 16'h000D;
  localparam logic [15:0] ADDRESS_LOG_POINTER = 16'h000E;
  localparam logic [15:0] ADDRESS_PHASE = 16'h000F;
  localparam logic [15:0] ADDRESS_CAPTURE_CYCLES = 16'h0010;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SOLVER_ACCESS,
    LOG_READ,
    LOG_WAIT,
    ANSWER,
    RELEASE
  } access_state_t;

  access_state_t access_state;

  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        access_refused;
  logic [31:0] read_value;

  logic        fifo_error_sticky;
  logic        obs_reset_sticky;
  logic        aborted_sticky;

  logic        is_control;
  logic        is_coefficient;
  logic        is_log;
  logic        is_simple_read;
  logic        is_simple_write;
  logic        needs_solver;
  logic        processing;
  logic        simple_write;
  logic [2:0]  status_clear;
  logic [31:0] simple_read_value;

  logic        access_load;
  logic        answer_load;
  logic        access_clk;
  logic        answer_clk;
  logic        settings_clk;

  // address decode
  assign is_control = access_address == ADDRESS_CONTROL;
  assign is_coefficient = (access_address >= 16'h0020) && (access_address <= 16'h0025);
  assign is_log = (access_address >= 16'h0100) && (access_address <= 16'h02FF);
  assign is_simple_read = (access_address <= ADDRESS_CAPTURE_CYCLES) || is_coefficient;
  assign is_simple_write = (access_address >= ADDRESS_CONTROL) && (access_address <= ADDRESS_REGULARIZATION);
  assign needs_solver = is_coefficient || (is_control && access_data[2]);
  assign processing = state == PROCESSING;

  // region clocks for the access, requested one cycle ahead
  assign solver_request = (access_state == DECODE) && access_write && needs_solver;
  assign log_request = ((access_state == DECODE) && !access_write && is_log) || (access_state == LOG_READ) || (access_state == LOG_WAIT);

  assign coefficient_write = (access_state == SOLVER_ACCESS) && is_coefficient && !processing;
  assign coefficient_reset = (access_state == SOLVER_ACCESS) && is_control && !processing;
  assign coefficient_index = access_address[2:0];
  assign coefficient_data = access_data;

  assign log_read = access_state == LOG_READ;
  assign log_address = {access_address[9], access_address[7:0]};

  assign simple_write = (access_state == DECODE) && access_write && is_simple_write && !needs_solver;
  assign status_clear = (simple_write && access_address == ADDRESS_STATUS) ? access_data[10:8] : 3'd0;

  // handshake, core side
  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (access_state)
        IDLE: begin
          if (request) begin
            access_state <= DECODE;
          end
        end
        DECODE: begin
          if (access_write) begin
            access_state <= access_state_t'(needs_solver ? SOLVER_ACCESS : ANSWER);
          end else begin
            access_state <= access_state_t'(is_log ? LOG_READ : ANSWER);
          end
        end
        SOLVER_ACCESS: begin
          access_state <= ANSWER;
        end
        LOG_READ: begin
          access_state <= access_state_t'(log_ready ? ANSWER : LOG_WAIT);
        end
        LOG_WAIT: begin
          if (log_ready) begin
            access_state <= ANSWER;
          end
        end
        ANSWER: begin
          acknowledge <= 1'b1;
          access_state <= RELEASE;
        end
        RELEASE: begin
          if (!request) begin
            acknowledge <= 1'b0;
            access_state <= IDLE;
          end
        end
        default: begin
          access_state <= IDLE;
        end
      endcase
    end
  end

  // access fields and the answer being built
  // these banks hold between accesses, so a local gate stops them. a synchronous reset needs an edge,
  // so reset opens the gate.
  assign access_load = rst || ((access_state == IDLE) && request) || (access_state == DECODE) ||
                       (access_state == SOLVER_ACCESS) || (access_state == LOG_READ) || (access_state == LOG_WAIT);

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (rst) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
      access_refused <= 1'b0;
      read_value <= '0;
    end else begin
      case (access_state)
        IDLE: begin
          if (request) begin
            access_write <= request_write;
            access_address <= request_address;
            access_data <= request_data;
          end
        end
        DECODE: begin
          access_refused <= 1'b0;
          read_value <= '0;
          if (access_write) begin
            if (!needs_solver) begin
              access_refused <= !is_simple_write;
            end
          end else if (!is_log) begin
            access_refused <= !is_simple_read;
            read_value <= simple_read_value;
          end
        end
        SOLVER_ACCESS: begin
          access_refused <= processing;
        end
        LOG_READ, LOG_WAIT: begin
          if (log_ready) begin
            read_value <= log_data;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // held answer
  // no reset, so that an answer acknowledged just before a core reset stays
  // intact while the ring side still takes it through its synchroniser
  assign answer_load = access_state == ANSWER;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    response_refused <= access_refused;
    response_data <= read_value;
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      arm <= 1'b0;
      disarm <= 1'b0;
      continuous <= 1'b0;
    end else begin
      arm <= 1'b0;
      disarm <= 1'b0;
      if ((simple_write && is_control) || coefficient_reset) begin
        arm <= access_data[0];
        disarm <= access_data[1];
        continuous <= access_data[8];
      end
    end
  end

  // settings
  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (rst || simple_write),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      delay <= '0;
      tap0 <= '0;
      tap1 <= 16'h4000;
      tap2 <= '0;
      lms_shift <= 5'd6;
      rls_shift <= 3'd1;
      phase_threshold <= 32'h0001_0000;
      excitation_threshold <= 20'h00100;
      regularization <= 20'h00400;
    end else if (simple_write) begin
      case (access_address)
        ADDRESS_DELAY: delay <= access_data[7:0];
        ADDRESS_TAP0: tap0 <= access_data[15:0];
        ADDRESS_TAP1: tap1 <= access_data[15:0];
        ADDRESS_TAP2: tap2 <= access_data[15:0];
        ADDRESS_STEP: begin
          lms_shift <= access_data[4:0];
          rls_shift <= access_data[10:8];
        end
        ADDRESS_PHASE_THRESHOLD: phase_threshold <= access_data;
        ADDRESS_EXCITATION_THRESHOLD: excitation_threshold <= access_data[19:0];
        ADDRESS_REGULARIZATION: regularization <= access_data[19:0];
        default: begin
        end
      endcase
    end
  end

  // sticky status, an event in the cycle of a clear keeps its bit set
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_error_sticky <= 1'b0;
      obs_reset_sticky <= 1'b0;
      aborted_sticky <= 1'b0;
    end else begin
      fifo_error_sticky <= (fifo_error_sticky && !status_clear[0]) || fifo_error || obs_reset_seen;
      obs_reset_sticky <= (obs_reset_sticky && !status_clear[1]) || obs_reset_seen;
      aborted_sticky <= (aborted_sticky && !status_clear[2]) || aborted;
    end
  end

  // read multiplexer
  always_comb begin
    simple_read_value = '0;
    case (access_address)
      ADDRESS_IDENTIFICATION: simple_read_value = IDENTIFICATION;
      ADDRESS_CONTROL: simple_read_value[8] = continuous;
      ADDRESS_STATUS: simple_read_value = {21'd0, aborted_sticky, obs_reset_sticky, fifo_error_sticky, 5'd0, state};
      ADDRESS_DELAY: simple_read_value[7:0] = delay;
      ADDRESS_TAP0: simple_read_value[15:0] = tap0;
      ADDRESS_TAP1: simple_read_value[15:0] = tap1;
      ADDRESS_TAP2: simple_read_value[15:0] = tap2;
      ADDRESS_STEP: simple_read_value = {21'd0, rls_shift, 3'd0, lms_shift};
      ADDRESS_PHASE_THRESHOLD: simple_read_value = phase_threshold;
      ADDRESS_EXCITATION_THRESHOLD: simple_read_value[19:0] = excitation_threshold;
      ADDRESS_REGULARIZATION: simple_read_value[19:0] = regularization;
      ADDRESS_FIFO: simple_read_value[8:0] = {fifo_running, fifo_present_distance, fifo_start_distance};
      ADDRESS_CAPTURE_COUNT: simple_read_value[15:0] = capture_count;
      ADDRESS_IGNORED_TRIGGERS: simple_read_value[15:0] = ignored_triggers;
      ADDRESS_LOG_POINTER: simple_read_value[7:0] = log_pointer;
      ADDRESS_PHASE: simple_read_value[15:0] = phase;
      ADDRESS_CAPTURE_CYCLES: simple_read_value[15:0] = capture_cycles;
      16'h0020: simple_read_value = coefficients[31:0];
      16'h0021: simple_read_value = coefficients[63:32];
      16'h0022: simple_read_value = coefficients[95:64];
      16'h0023: simple_read_value = coefficients[127:96];
      16'h0024: simple_read_value = coefficients[159:128];
      16'h0025: simple_read_value = coefficients[191:160];
      default: simple_read_value = '0;
    endcase
  end

endmodule
