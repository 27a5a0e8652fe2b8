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
  logic [9:0] reference_count;
  logic [9:0] feedback_count;
  logic [5:0] skip_remaining;

  logic       feedback_open;
  logic       feedback_counted;
  logic [5:0] skip_now;
  logic [9:0] reference_count_next;
  logic [9:0] feedback_count_next;

  // the trigger beat is written in the start cycle
  assign reference_write = capture_start || (active && reference_valid && !reference_count[9]);
  assign reference_beat = capture_start ? 9'd0 : reference_count[8:0];
  assign reference_count_next = capture_start ? 10'd1 : reference_count + {9'd0, reference_write};

  // feedback beats count from the trigger cycle on, the first skip_beats of them are dropped
  assign feedback_open = capture_start || (active && !feedback_count[9]);
  assign feedback_counted = feedback_open && feedback_valid;
  assign skip_now = capture_start ? skip_beats : skip_remaining;
  assign feedback_write = feedback_counted && (skip_now == 6'd0);
  assign feedback_beat = capture_start ? 9'd0 : feedback_count[8:0];
  assign feedback_count_next = (capture_start ? 10'd0 : feedback_count) + {9'd0, feedback_write};

  always_ff @(posedge clk) begin
    if (rst || capture_abort) begin
      active <= 1'b0;
      reference_count <= '0;
      feedback_count <= '0;
      skip_remaining <= '0;
      capture_done <= 1'b0;
    end else begin
      capture_done <= 1'b0;
      if (capture_start || active) begin
        reference_count <= reference_count_next;
        feedback_count <= feedback_count_next;
        if (feedback_counted && skip_now != 6'd0) begin
          skip_remaining <= skip_now - 6'd1;
        end else begin
          skip_remaining <= skip_now;
        end
        if (reference_count_next[9] && feedback_count_next[9]) begin
          active <= 1'b0;
          capture_done <= 1'b1;
        end else begin
          active <= 1'b1;
        end
      end
    end
  end

endmodule
