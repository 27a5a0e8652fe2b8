module capture_control (
  input  logic       clk,
  input  logic       rst,

  input  logic       capture_start,
  input  logic       capture_abort,
  input  logic [5:0] skip_beats,

  input  logic       reference_valid,
  input  logic       feedback_valid,

  output logic       reference_write,
  output logic [8:0] reference_beat,
  output logic       feedback_write,
  output logic [8:0] feedback_beat,
  output logic       capture_done
);

  logic       active;
  logic [8:0] reference_count;
  logic       reference_full;
  logic [8:0] feedback_count;
  logic       feedback_full;
  logic [5:0] skip_remaining;
  logic       skip_finished;

  logic       reference_last;
  logic       reference_complete;
  logic       feedback_open;
  logic       feedback_counted;
  logic       feedback_last;
  logic       feedback_complete;
  logic       skip_beats_zero;
  logic       skip_now_zero;
  logic [5:0] skip_now;
  logic [5:0] skip_next;

  // the counts wrap to zero on their last write, so the trigger beat is written at beat 0 without a select
  // on capture_start, and the end of the capture is decided from registered flags.
  assign reference_write = capture_start || (active && reference_valid && !reference_full);
  assign reference_beat = reference_count;
  assign reference_last = reference_count == 9'd511;
  assign reference_complete = reference_full || (reference_write && reference_last);

  // feedback beats count from the trigger cycle on, the first skip_beats of them are dropped
  assign skip_beats_zero = skip_beats == 6'd0;
  assign skip_now = capture_start ? skip_beats : skip_remaining;
  assign skip_now_zero = capture_start ? skip_beats_zero : skip_finished;
  assign feedback_open = capture_start || (active && !feedback_full);
  assign feedback_counted = feedback_open && feedback_valid;
  assign feedback_write = feedback_counted && skip_now_zero;
  assign feedback_beat = feedback_count;
  assign feedback_last = feedback_count == 9'd511;
  assign feedback_complete = feedback_full || (feedback_write && feedback_last);
  assign skip_next = (feedback_counted && !skip_now_zero) ? skip_now - 6'd1 : skip_now;

  always_ff @(posedge clk) begin
    if (rst || capture_abort) begin
      active <= 1'b0;
      reference_count <= '0;
      reference_full <= 1'b0;
      feedback_count <= '0;
      feedback_full <= 1'b0;
      skip_remaining <= '0;
      skip_finished <= 1'b1;
      capture_done <= 1'b0;
    end else begin
      capture_done <= 1'b0;
      if (capture_start || active) begin
        if (reference_write) begin
          reference_count <= reference_count + 9'd1;
        end
        if (feedback_write) begin
          feedback_count <= feedback_count + 9'd1;
        end
        skip_remaining <= skip_next;
        skip_finished <= skip_next == 6'd0;
        if (reference_complete && feedback_complete) begin
          active <= 1'b0;
          reference_full <= 1'b0;
          feedback_full <= 1'b0;
          capture_done <= 1'b1;
        end else begin
          active <= 1'b1;
          reference_full <= reference_complete;
          feedback_full <= feedback_complete;
        end
      end
    end
  end

endmodule
