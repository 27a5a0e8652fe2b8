module lms_update #(
  parameter int TAG_DEPTH = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 abort,
  input  logic [TAG_DEPTH-1:0] tag_last,
  input  logic                 block_update,
  input  logic [4:0]           lms_shift,
  input  logic [5:0][37:0]     gradient_real,
  input  logic [5:0][37:0]     gradient_imag,
  input  logic [5:0][47:0]     coefficient,
  output logic                 write,
  output logic [2:0]           write_index,
  output logic [47:0]          write_value,
  output logic                 active
);

  localparam int HOLD_OFFSET = 23;

  logic [3:0][37:0]   held_real;
  logic [3:0][37:0]   held_imag;
  logic [3:0]         step_pending;
  logic [1:0]         step_select;
  logic               step_valid;
  logic [2:0]         step_index;
  logic [47:0]        selected;
  logic signed [24:0] step_real;
  logic signed [24:0] step_imag;
  logic [2:0]         index_of [4];

  assign index_of[0] = 3'd1;
  assign index_of[1] = 3'd2;
  assign index_of[2] = 3'd4;
  assign index_of[3] = 3'd5;

  // the gradient sums restart soon after the block, so hold them
  always_ff @(posedge clk) begin
    if (tag_last[HOLD_OFFSET] && block_update) begin
      for (int j = 0; j < 4; j++) begin
        held_real[j] <= gradient_real[index_of[j]];
        held_imag[j] <= gradient_imag[index_of[j]];
      end
    end
  end

  // one coefficient per cycle, shifted, then accumulated and saturated
  always_comb begin
    step_select = '0;
    for (int j = 3; j >= 0; j--) begin
      if (step_pending[j])
        step_select = 2'(j);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      step_pending <= '0;
      step_valid <= 1'b0;
    end else begin
      if (tag_last[HOLD_OFFSET])
        step_pending <= {4{block_update}};
      else
        step_pending[step_select] <= 1'b0;
      step_valid <= |step_pending && !tag_last[HOLD_OFFSET];
    end
  end

  always_ff @(posedge clk) begin
    if (|step_pending) begin
      step_index <= index_of[step_select];
      step_real <= clamp($signed(held_real[step_select]) >>> lms_shift);
      step_imag <= clamp($signed(held_imag[step_select]) >>> lms_shift);
    end
  end

  assign active = |step_pending || step_valid;
  assign write = step_valid;
  assign write_index = step_index;
  assign selected = coefficient[step_index];
  assign write_value[23:0] = saturate(26'(signed'(selected[23:0])) + 26'(step_real));
  assign write_value[47:24] = saturate(26'(signed'(selected[47:24])) + 26'(step_imag));

  // a step beyond 25 bits saturates the coefficient either way
  function automatic logic signed [24:0] clamp(input logic signed [37:0] value);
    if (value > 38'sd16777215)
      return 25'sd16777215;
    else if (value < -38'sd16777216)
      return -25'sd16777216;
    else
      return value[24:0];
  endfunction

  function automatic logic [23:0] saturate(input logic signed [25:0] value);
    if (value > 26'sd8388607)
      return 24'h7fffff;
    else if (value < -26'sd8388608)
      return 24'h800000;
    else
      return value[23:0];
  endfunction

endmodule
