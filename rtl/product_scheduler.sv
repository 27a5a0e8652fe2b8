module product_scheduler #(
  parameter int MULTIPLIER_COUNT = 3,
  parameter int TAG_DEPTH = 32
) (
  input  logic                                clk,
  input  logic                                start,
  input  logic [TAG_DEPTH-1:0]                tag_valid,
  input  logic [TAG_DEPTH-1:0]                tag_processed,
  input  logic [TAG_DEPTH-1:0]                tag_first,
  input  logic [TAG_DEPTH-1:0]                tag_switch,

  input  logic [191:0]                        coefficients,
  input  logic [31:0]                         delayed,
  input  logic [31:0]                         current_linear,
  input  logic [31:0]                         current_cubic,
  input  logic [31:0]                         current_quintic,
  input  logic [31:0]                         rotated,

  output logic [MULTIPLIER_COUNT-1:0]         issue,
  output logic [MULTIPLIER_COUNT-1:0][31:0]   operand_a,
  output logic [MULTIPLIER_COUNT-1:0][31:0]   operand_b,
  output logic [MULTIPLIER_COUNT-1:0]         conjugate,
  input  logic [MULTIPLIER_COUNT-1:0][32:0]   product_real,
  input  logic [MULTIPLIER_COUNT-1:0][32:0]   product_imag,

  output logic [31:0]                         error,
  output logic [5:0][37:0]                    gradient_real,
  output logic [5:0][37:0]                    gradient_imag
);

  // model products issue from this offset after the read strobe, and are readable three cycles after issue
  localparam int MODEL_OFFSET = 8;
  localparam int PRODUCT_LATENCY = 3;

  logic [TAG_DEPTH-1:0] local_valid;
  logic [TAG_DEPTH-1:0] local_processed;
  logic [TAG_DEPTH-1:0] local_first;
  logic [5:0][31:0]   active;
  logic [2:0][31:0]   bank;
  logic [2:0][31:0]   job_current;
  logic [2:0][31:0]   job_previous;
  logic [5:0][31:0]   terms;
  logic signed [35:0] model_sum;
  logic signed [35:0] model_next;
  logic signed [35:0] model_sum_imag;
  logic signed [35:0] model_next_imag;
  logic [35:0]        model_previous;
  logic [35:0]        model_previous_imag;
  logic [35:0]        model_rows_sum;
  logic [35:0]        model_rows_carry;
  logic [35:0]        model_rows_sum_imag;
  logic [35:0]        model_rows_carry_imag;
  logic [31:0]        output_sample;

  // local tag copies, so that the wide registers below take their enables from nearby flops
  always_ff @(posedge clk) begin
    local_valid <= {tag_valid[TAG_DEPTH-2:0], 1'b0};
    local_processed <= {tag_processed[TAG_DEPTH-2:0], 1'b0};
  end

  // first-sample tags only at the offsets where this count restarts a gradient sum
  for (genvar t = 0; t < TAG_DEPTH; t++) begin : g_first
    if (t > 0 && first_used(t)) begin : g_used
      logic held;

      always_ff @(posedge clk) begin
        held <= tag_first[t-1];
      end

      assign local_first[t] = held;
    end else begin : g_unused
      assign local_first[t] = 1'b0;
    end
  end

  // coefficients in use, loaded the cycle before the switch sample issues its first model product
  always_ff @(posedge clk) begin
    if (start || tag_switch[7])
      active <= coefficients;
  end

  // terms of a sample wait in the bank and the job until its error is known
  always_ff @(posedge clk) begin
    if (local_valid[12]) begin
      bank[0] <= current_linear;
      bank[1] <= current_cubic;
      bank[2] <= current_quintic;
    end
  end

  always_ff @(posedge clk) begin
    if (local_valid[15]) begin
      job_current <= bank;
      job_previous <= job_current;
    end
  end

  assign terms[2:0] = job_current;
  assign terms[5:3] = job_previous;

  // operand selection
  always_comb begin
    issue = '0;
    conjugate = '0;
    for (int m = 0; m < MULTIPLIER_COUNT; m++) begin
      operand_a[m] = error;
      operand_b[m] = terms[0];
    end

    // model products on the first two multipliers
    if (local_valid[MODEL_OFFSET]) begin
      issue[1:0] = 2'b11;
      operand_a[0] = active[3];
      operand_b[0] = current_linear;
      operand_a[1] = active[4];
      operand_b[1] = current_cubic;
    end
    if (local_valid[MODEL_OFFSET+1]) begin
      issue[1:0] = 2'b11;
      operand_a[0] = active[5];
      operand_b[0] = current_quintic;
      operand_a[1] = active[0];
      operand_b[1] = delayed;
    end
    if (local_valid[MODEL_OFFSET+2]) begin
      issue[1:0] = 2'b11;
      operand_a[0] = active[1];
      operand_b[0] = current_cubic;
      operand_a[1] = active[2];
      operand_b[1] = current_quintic;
    end

    // gradient products in the free slots
    for (int k = 0; k < 6; k++) begin
      if (local_valid[gradient_offset(k)]) begin
        issue[gradient_multiplier(k)] = 1'b1;
        conjugate[gradient_multiplier(k)] = 1'b1;
        operand_a[gradient_multiplier(k)] = error;
        operand_b[gradient_multiplier(k)] = terms[k];
      end
    end
  end

  // model sum over three issue cycles
  assign model_previous = local_valid[MODEL_OFFSET+PRODUCT_LATENCY] ? '0 : model_sum;
  assign model_previous_imag = local_valid[MODEL_OFFSET+PRODUCT_LATENCY] ? '0 : model_sum_imag;

  carry_save_tree #(.WIDTH(36), .ROWS(3)) u_model_real (
    .rows  ({36'(signed'(product_real[0])), 36'(signed'(product_real[1])), model_previous}),
    .sum   (model_rows_sum),
    .carry (model_rows_carry)
  );

  carry_save_tree #(.WIDTH(36), .ROWS(3)) u_model_imag (
    .rows  ({36'(signed'(product_imag[0])), 36'(signed'(product_imag[1])), model_previous_imag}),
    .sum   (model_rows_sum_imag),
    .carry (model_rows_carry_imag)
  );

  assign model_next = model_rows_sum + model_rows_carry;
  assign model_next_imag = model_rows_sum_imag + model_rows_carry_imag;

  always_ff @(posedge clk) begin
    if (|local_valid[MODEL_OFFSET+PRODUCT_LATENCY +: 3]) begin
      model_sum <= model_next;
      model_sum_imag <= model_next_imag;
    end
  end

  // model output and error
  always_ff @(posedge clk) begin
    if (local_valid[14]) begin
      output_sample[15:0] <= saturate_wide(model_sum >>> 14);
      output_sample[31:16] <= saturate_wide(model_sum_imag >>> 14);
    end
  end

  always_ff @(posedge clk) begin
    if (local_valid[15]) begin
      error[15:0] <= saturate_difference(rotated[15:0], output_sample[15:0]);
      error[31:16] <= saturate_difference(rotated[31:16], output_sample[31:16]);
    end
  end

  // gradient sums, one product per sample and coefficient
  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      if (local_processed[gradient_offset(k)+PRODUCT_LATENCY]) begin
        if (local_first[gradient_offset(k)+PRODUCT_LATENCY]) begin
          gradient_real[k] <= 38'(signed'(product_real[gradient_multiplier(k)]));
          gradient_imag[k] <= 38'(signed'(product_imag[gradient_multiplier(k)]));
        end else begin
          gradient_real[k] <= gradient_real[k] + 38'(signed'(product_real[gradient_multiplier(k)]));
          gradient_imag[k] <= gradient_imag[k] + 38'(signed'(product_imag[gradient_multiplier(k)]));
        end
      end
    end
  end

  // slot plan, the model holds the first two multipliers for three cycles
  function automatic int gradient_offset(input int k);
    int order;
    order = gradient_order(k);
    case (MULTIPLIER_COUNT)
      2: return 17 + order / 2;
      3: return order < 3 ? 16 + order : 19;
      default: return 16 + order / 2;
    endcase
  endfunction

  function automatic int gradient_multiplier(input int k);
    int order;
    order = gradient_order(k);
    case (MULTIPLIER_COUNT)
      2: return order % 2;
      3: return order < 3 ? 2 : order - 3;
      default: return 2 + order % 2;
    endcase
  endfunction

  function automatic bit first_used(input int offset);
    for (int k = 0; k < 6; k++) begin
      if (gradient_offset(k) + PRODUCT_LATENCY == offset)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // the linear terms go first because the gain step waits for them
  function automatic int gradient_order(input int k);
    case (k)
      0: return 0;
      3: return 1;
      1: return 2;
      2: return 3;
      4: return 4;
      default: return 5;
    endcase
  endfunction

  function automatic logic [15:0] saturate_wide(input logic signed [35:0] value);
    if (value > 36'sd32767)
      return 16'h7fff;
    else if (value < -36'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  function automatic logic [15:0] saturate_difference(input logic [15:0] minuend, input logic [15:0] subtrahend);
    logic signed [16:0] difference;
    difference = 17'(signed'(minuend)) - 17'(signed'(subtrahend));
    if (difference > 17'sd32767)
      return 16'h7fff;
    else if (difference < -17'sd32768)
      return 16'h8000;
    else
      return difference[15:0];
  endfunction

endmodule
