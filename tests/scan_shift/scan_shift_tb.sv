`timescale 1ns/1ps

module scan_shift_tb;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         coef_strobe;
  wire [191:0] coef_data;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  logic [15:0] stimulus [0:65535];
  integer      cycles;
  integer      probe_first;
  integer      probe_last;
  integer      result;
  integer      cycle;

  // functional clocks idle, resets released, every data input low
  dpd_observer dut (
    .core_clk       (1'b0),
    .core_rst_n     (1'b1),
    .obs_clk        (1'b0),
    .obs_rst_n      (1'b1),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .scan_clk       (scan_clk),
    .ref_valid      (1'b0),
    .ref_data       (128'd0),
    .ref_trigger    (1'b0),
    .fb_valid       (1'b0),
    .fb_data        (128'd0),
    .coef_strobe    (coef_strobe),
    .coef_data      (coef_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (4'd0),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  task automatic write_probes(input integer file, input integer at);
    `include "chain_probes.svh"
  endtask

  // one shift a cycle: data is applied with the clock low, and scan_out and
  // the probes are read after the falling edge, once the lockup latches
  // have passed the data on
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("probe_first=%d", probe_first)
        || !$value$plusargs("probe_last=%d", probe_last)) begin
      $display("SCAN SHIFT FAIL: plusargs cycles, probe_first and probe_last are required");
      $finish;
    end
    $readmemh("stimulus.hex", stimulus, 0, cycles - 1);
    result = $fopen("observed.txt", "w");
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #2.5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #2.5 $fwrite(result, "out %0d %b\n", cycle, scan_out);
      if (cycle >= probe_first && cycle <= probe_last) begin
        write_probes(result, cycle);
      end
    end
    $fwrite(result, "end %0d\n", cycles);
    $fclose(result);
    $finish;
  end

endmodule
