module sequencer (
  input  logic        clk,
  input  logic        rst,

  input  logic        arm,
  input  logic        disarm,
  input  logic        continuous,
  input  logic        trigger,
  input  logic        capture_done,
  input  logic        feedback_fault,
  input  logic        engine_first_read,
  input  logic        engine_done,
  input  logic        solver_request,
  input  logic        log_request,

  output logic [2:0]  state,
  output logic        capture_armed,
  output logic        capture_start,
  output logic        capture_abort,
  output logic        engine_start,
  output logic        engine_abort,
  output logic        aborted,

  output logic        capture_gate_enable,
  output logic        engine_gate_enable,
  output logic        solver_gate_enable,
  output logic        log_gate_enable,

  output logic [15:0] capture_count,
  output logic [15:0] ignored_triggers,
  output logic [15:0] capture_cycles
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ARMING = 3'd1;
  localparam logic [2:0] READY = 3'd2;
  localparam logic [2:0] CAPTURE = 3'd3;
  localparam logic [2:0] PROCESSING = 3'd4;

  localparam logic [3:0] READY_COUNT = 4'd12;

  logic [2:0]  next_state;
  logic [3:0]  ready_count;
  logic        start_pending;
  logic        counting;
  logic [15:0] cycle_count;

  // state transitions
  always_comb begin
    next_state = state;
    capture_start = 1'b0;
    capture_abort = 1'b0;
    engine_abort = 1'b0;
    aborted = 1'b0;
    case (state)
      IDLE: begin
        if (arm && !disarm) begin
          next_state = ARMING;
        end
      end
      ARMING: begin
        if (disarm) begin
          next_state = IDLE;
        end else if (ready_count == READY_COUNT - 4'd1) begin
          next_state = READY;
        end
      end
      READY: begin
        if (disarm) begin
          next_state = IDLE;
        end else if (trigger) begin
          capture_start = 1'b1;
          next_state = CAPTURE;
        end
      end
      CAPTURE: begin
        if (disarm) begin
          capture_abort = 1'b1;
          aborted = 1'b1;
          next_state = IDLE;
        end else if (capture_done) begin
          next_state = PROCESSING;
        end else if (feedback_fault) begin
          capture_abort = 1'b1;
          aborted = 1'b1;
          next_state = IDLE;
        end
      end
      PROCESSING: begin
        if (engine_done) begin
          next_state = (continuous && !disarm) ? ARMING : IDLE;
        end else if (disarm) begin
          engine_abort = 1'b1;
          aborted = 1'b1;
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ready_count <= '0;
    end else begin
      state <= next_state;
      if (state == ARMING) begin
        ready_count <= ready_count + 4'd1;
      end else begin
        ready_count <= '0;
      end
    end
  end

  // engine start, two cycles after the last capture write is issued
  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
      engine_start <= 1'b0;
    end else begin
      start_pending <= (state == CAPTURE) && (next_state == PROCESSING);
      engine_start <= start_pending && (next_state == PROCESSING);
    end
  end

  // region gate enables
  // the enables reset open so that the synchronous reset reaches every region, and each one is
  // loaded a cycle before its region needs the clock
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_gate_enable <= 1'b1;
      engine_gate_enable <= 1'b1;
      solver_gate_enable <= 1'b1;
      log_gate_enable <= 1'b1;
      capture_armed <= 1'b1;
    end else begin
      capture_gate_enable <= next_state != IDLE;
      engine_gate_enable <= next_state == PROCESSING;
      solver_gate_enable <= (next_state == PROCESSING) || solver_request;
      log_gate_enable <= (next_state == PROCESSING) || log_request;
      capture_armed <= (next_state == ARMING) || (next_state == READY) || (next_state == CAPTURE);
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_count <= '0;
      ignored_triggers <= '0;
    end else begin
      if (engine_done && state == PROCESSING) begin
        capture_count <= capture_count + 16'd1;
      end
      if (trigger && !capture_start && ignored_triggers != 16'hFFFF) begin
        ignored_triggers <= ignored_triggers + 16'd1;
      end
    end
  end

  // processing time
  always_ff @(posedge clk) begin
    if (rst) begin
      counting <= 1'b0;
      cycle_count <= '0;
      capture_cycles <= '0;
    end else begin
      if (state != PROCESSING || engine_done) begin
        counting <= 1'b0;
      end else if (engine_first_read) begin
        counting <= 1'b1;
      end
      if (engine_first_read) begin
        cycle_count <= 16'd1;
      end else if (counting && cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (engine_done && state == PROCESSING) begin
        capture_cycles <= cycle_count;
      end
    end
  end

endmodule
