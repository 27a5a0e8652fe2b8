`timescale 1ns/1ps

module four_state_tb;

  logic         core_clk = 1'b0;
  logic         obs_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         obs_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ref_valid = 1'b0;
  logic [127:0] ref_data = '0;
  logic         ref_trigger = 1'b0;
  logic         fb_valid = 1'b0;
  logic [127:0] fb_data = '0;
  logic         coef_strobe;
  logic [191:0] coef_data;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [15:0]  scan_out;
  integer       unknown_cycles = 0;
  integer       checked_cycles = 0;
  bit           skip_reset;

  always #0.4705 core_clk = ~core_clk;
  always #0.4705 obs_clk = ~obs_clk;
  always #5 ring_clk = ~ring_clk;

  dpd_observer dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .obs_clk        (obs_clk),
    .obs_rst_n      (obs_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (scan_clk),
    .ref_valid      (ref_valid),
    .ref_data       (ref_data),
    .ref_trigger    (ref_trigger),
    .fb_valid       (fb_valid),
    .fb_data        (fb_data),
    .coef_strobe    (coef_strobe),
    .coef_data      (coef_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (4'd3),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // every control output must be known once each reset has been released
  always @(posedge core_clk) begin
    if (checked_cycles >= 0 && core_rst_n === 1'b1 && $time > 200) begin
      checked_cycles = checked_cycles + 1;
      if ($isunknown(coef_strobe) || $isunknown(coef_data) || $isunknown(scan_out)) begin
        unknown_cycles = unknown_cycles + 1;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1 && $time > 200) begin
      if ($isunknown(ring_out_valid) || $isunknown(ring_out_data)) begin
        unknown_cycles = unknown_cycles + 1;
      end
    end
  end

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      core_rst_n = 1'bx;
      obs_rst_n = 1'bx;
      ring_rst_n = 1'bx;
    end
    #60;
    core_rst_n = 1'b1;
    obs_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #2000;
    $display("four-state: %0d core cycles checked, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (unknown_cycles == 0 && checked_cycles > 100) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
