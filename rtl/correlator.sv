module correlator #(
  parameter int TAG_DEPTH = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  input  logic [TAG_DEPTH-1:0] tag_valid,
  input  logic [TAG_DEPTH-1:0] tag_processed,
  input  logic [TAG_DEPTH-1:0] tag_first,
  input  logic [TAG_DEPTH-1:0] tag_last,

  input  logic [31:0]          aligned,
  input  logic [31:0]          delayed,
  input  logic [31:0]          reference_sample,
  input  logic [14:0]          magnitude,
  input  logic [31:0]          error,
  input  logic [31:0]          phase_threshold,
  input  logic [19:0]          excitation_threshold,

  output logic [31:0]          vector,
  input  logic                 vector_done,
  input  logic [15:0]          vector_angle,

  output logic [19:0]          power_current,
  output logic [19:0]          power_previous,
  output logic [22:0]          cross_real,
  output logic [22:0]          cross_imag,
  output logic [36:0]          error_power,
  output logic [5:0]           block_index,
  output logic                 block_valid,
  output logic                 block_update,
  output logic                 low_correlation,
  output logic [15:0]          pending_phase
);

  logic [31:0]            product_a;
  logic [31:0]            product_b;
  logic signed [32:0]     product_real;
  logic signed [32:0]     product_imag;
  logic signed [37:0]     correlation_real;
  logic signed [37:0]     correlation_imag;
  logic [37:0]            magnitude_real;
  logic [37:0]            magnitude_imag;
  logic [36:0]            folded;
  logic [4:0]             normalise_shift;
  logic [4:0]             shift;
  logic                   low_excitation;

  // one complex multiplier takes the correlation, the cross term and the error power in turn
  always_comb begin
    product_a = aligned;
    product_b = reference_sample;
    if (tag_valid[5])
      product_b = delayed;
    if (tag_valid[18]) begin
      product_a = error;
      product_b = error;
    end
  end

  complex_multiplier #(.OPERAND_REGISTERS(0)) u_multiplier (
    .clk          (clk),
    .rst          (rst),
    .issue        (tag_valid[4] || tag_valid[5] || tag_valid[18]),
    .operand_a    (product_a),
    .operand_b    (product_b),
    .conjugate    (1'b1),
    .product_real (product_real),
    .product_imag (product_imag)
  );

  // block sums
  always_ff @(posedge clk) begin
    if (tag_processed[5]) begin
      if (tag_first[5])
        power_previous <= 20'(magnitude);
      else
        power_previous <= power_previous + 20'(magnitude);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_processed[6]) begin
      if (tag_first[6]) begin
        power_current <= 20'(magnitude);
        correlation_real <= 38'(product_real);
        correlation_imag <= 38'(product_imag);
      end else begin
        power_current <= power_current + 20'(magnitude);
        correlation_real <= correlation_real + 38'(product_real);
        correlation_imag <= correlation_imag + 38'(product_imag);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_processed[7]) begin
      if (tag_first[7]) begin
        cross_real <= 23'(product_real >>> 15);
        cross_imag <= 23'(product_imag >>> 15);
      end else begin
        cross_real <= cross_real + 23'(product_real >>> 15);
        cross_imag <= cross_imag + 23'(product_imag >>> 15);
      end
    end
  end

  // the real part of e conj(e) is the error power
  always_ff @(posedge clk) begin
    if (tag_processed[20]) begin
      if (tag_first[20])
        error_power <= 37'(unsigned'(product_real[31:0]));
      else
        error_power <= error_power + 37'(unsigned'(product_real[31:0]));
    end
  end

  // thresholds and normalisation at the block end
  assign folded = 37'(correlation_real ^ {38{correlation_real[37]}}) | 37'(correlation_imag ^ {38{correlation_imag[37]}});

  always_comb begin
    normalise_shift = '0;
    for (int i = 15; i < 37; i++) begin
      if (folded[i])
        normalise_shift = 5'(i - 14);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_last[7]) begin
      magnitude_real <= correlation_real[37] ? 38'(-correlation_real) : 38'(correlation_real);
      magnitude_imag <= correlation_imag[37] ? 38'(-correlation_imag) : 38'(correlation_imag);
      low_excitation <= power_current < excitation_threshold;
      shift <= normalise_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_last[8]) begin
      if (magnitude_real > magnitude_imag)
        low_correlation <= (magnitude_real >> 6) < 38'(phase_threshold);
      else
        low_correlation <= (magnitude_imag >> 6) < 38'(phase_threshold);
      vector[15:0] <= 16'(correlation_real >>> shift);
      vector[31:16] <= 16'(correlation_imag >>> shift);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
      block_update <= 1'b0;
    end else if (tag_last[9]) begin
      block_valid <= !low_correlation && !low_excitation;
      block_update <= !low_correlation && !low_excitation && block_index >= 6'd2;
    end
  end

  // block count and phase of the last valid block
  always_ff @(posedge clk) begin
    if (rst) begin
      block_index <= '0;
      pending_phase <= '0;
    end else if (start) begin
      block_index <= '0;
      pending_phase <= '0;
    end else begin
      if (tag_last[22])
        block_index <= block_index + 6'd1;
      if (vector_done && block_valid)
        pending_phase <= vector_angle;
    end
  end

endmodule
