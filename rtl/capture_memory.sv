module capture_memory (
  input  logic         clk,
  input  logic         rst,

  input  logic         reference_write,
  input  logic [8:0]   reference_beat,
  input  logic [127:0] reference_data,
  input  logic         feedback_write,
  input  logic [8:0]   feedback_beat,
  input  logic [127:0] feedback_data,

  input  logic         reference_read,
  input  logic [2:0]   reference_bank,
  input  logic [7:0]   reference_address,
  output logic [31:0]  reference_read_data,
  input  logic         feedback_read,
  input  logic [2:0]   feedback_bank,
  input  logic [7:0]   feedback_address,
  output logic [31:0]  feedback_read_data
);

  logic [1:0]  reference_write_half;
  logic [7:0]  reference_write_word;
  logic [31:0] reference_write_lane [4];
  logic [1:0]  feedback_write_half;
  logic [7:0]  feedback_write_word;
  logic [31:0] feedback_write_lane [4];

  logic [7:0]  reference_chip_enable;
  logic [7:0]  reference_write_enable;
  logic [7:0]  reference_bank_address [8];
  logic [31:0] reference_bank_data [8];
  logic [7:0]  feedback_chip_enable;
  logic [7:0]  feedback_write_enable;
  logic [7:0]  feedback_bank_address [8];
  logic [31:0] feedback_bank_data [8];

  logic [2:0]  reference_read_bank;
  logic [2:0]  feedback_read_bank;

  // write stage, placed beside the banks
  // the lane and word registers are shared by the two halves of a lane and load in every cycle, so that the
  // write decision drives only the half enables and not 136 loads beside the banks. their inputs hold
  // outside a capture, so they toggle only while armed.
  always_ff @(posedge clk) begin
    if (rst) begin
      reference_write_half <= '0;
      feedback_write_half <= '0;
    end else begin
      reference_write_half[0] <= reference_write && !reference_beat[8];
      reference_write_half[1] <= reference_write && reference_beat[8];
      feedback_write_half[0] <= feedback_write && !feedback_beat[8];
      feedback_write_half[1] <= feedback_write && feedback_beat[8];
    end
  end

  always_ff @(posedge clk) begin
    reference_write_word <= reference_beat[7:0];
    feedback_write_word <= feedback_beat[7:0];
    for (int lane = 0; lane < 4; lane++) begin
      reference_write_lane[lane] <= reference_data[32*lane +: 32];
      feedback_write_lane[lane] <= feedback_data[32*lane +: 32];
    end
  end

  // bank pins, bank = lane + 4 * half
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      reference_write_enable[bank] = reference_write_half[bank / 4];
      reference_chip_enable[bank] = reference_write_half[bank / 4] || (reference_read && reference_bank == 3'(bank));
      reference_bank_address[bank] = reference_write_half[bank / 4] ? reference_write_word : reference_address;
      feedback_write_enable[bank] = feedback_write_half[bank / 4];
      feedback_chip_enable[bank] = feedback_write_half[bank / 4] || (feedback_read && feedback_bank == 3'(bank));
      feedback_bank_address[bank] = feedback_write_half[bank / 4] ? feedback_write_word : feedback_address;
    end
  end

  // reference banks
  sram_bank u_reference_bank_0 (
    .clk          (clk),
    .chip_enable  (reference_chip_enable[0]),
    .write_enable (reference_write_enable[0]),
    .address      (reference_bank_address[0]),
    .write_data   (reference_write_lane[0]),
    .read_data    (reference_bank_data[0])
  );

  sram_bank u_reference_bank_1 (
    .clk          (clk),
    .chip_enable  (reference_chip_enable[1]),
    .write_enable (reference_write_enable[1]),
    .address      (reference_bank_address[1]),
    .write_data   (reference_write_lane[1]),
    .read_data    (reference_bank_data[1])
  );

  sram_bank u_reference_bank_2 (
    .clk          (clk),
    .chip_enable  (reference_chip_enable[2]),
    .write_enable (reference_write_enable[2]),
    .address      (reference_bank_address[2]),
    .write_data   (reference_write_lane[2]),
    .read_data    (reference_bank_data[2])
  );

  sram_bank u_reference_bank_3 (
    .clk          (clk),
    .chip_enable  (reference_chip_enable[3]),
    .write_enable (reference_write_enable[3]),
    .address      (reference_bank_address[3]),
    .write_data   (reference_write_lane[3]),
    .read_data    (reference_bank_data[3])
  );

  sram_bank u_reference_bank_4 (
    .clk          (clk),
    .chip_enable  (reference_chip_enable[4]),
    .write_enable (reference_write_enable[4]),
    .address      (reference_bank_address[4]),
    .write_data   (reference_write_lane[0]),
    .read_data    (reference_bank_data[4])
  );

  sram_bank u_reference_bank_5 (
    .clk          (clk),
    .chip_enable  (reference_chip_enable[5]),
    .write_enable (reference_write_enable[5]),
    .address      (reference_bank_address[5]),
    .write_data   (reference_write_lane[1]),
    .read_data    (reference_bank_data[5])
  );

  sram_bank u_reference_bank_6 (
    .clk          (clk),
    .chip_enable  (reference_chip_enable[6]),
    .write_enable (reference_write_enable[6]),
    .address      (reference_bank_address[6]),
    .write_data   (reference_write_lane[2]),
    .read_data    (reference_bank_data[6])
  );

  sram_bank u_reference_bank_7 (
    .clk          (clk),
    .chip_enable  (reference_chip_enable[7]),
    .write_enable (reference_write_enable[7]),
    .address      (reference_bank_address[7]),
    .write_data   (reference_write_lane[3]),
    .read_data    (reference_bank_data[7])
  );

  // feedback banks
  sram_bank u_feedback_bank_0 (
    .clk          (clk),
    .chip_enable  (feedback_chip_enable[0]),
    .write_enable (feedback_write_enable[0]),
    .address      (feedback_bank_address[0]),
    .write_data   (feedback_write_lane[0]),
    .read_data    (feedback_bank_data[0])
  );

  sram_bank u_feedback_bank_1 (
    .clk          (clk),
    .chip_enable  (feedback_chip_enable[1]),
    .write_enable (feedback_write_enable[1]),
    .address      (feedback_bank_address[1]),
    .write_data   (feedback_write_lane[1]),
    .read_data    (feedback_bank_data[1])
  );

  sram_bank u_feedback_bank_2 (
    .clk          (clk),
    .chip_enable  (feedback_chip_enable[2]),
    .write_enable (feedback_write_enable[2]),
    .address      (feedback_bank_address[2]),
    .write_data   (feedback_write_lane[2]),
    .read_data    (feedback_bank_data[2])
  );

  sram_bank u_feedback_bank_3 (
    .clk          (clk),
    .chip_enable  (feedback_chip_enable[3]),
    .write_enable (feedback_write_enable[3]),
    .address      (feedback_bank_address[3]),
    .write_data   (feedback_write_lane[3]),
    .read_data    (feedback_bank_data[3])
  );

  sram_bank u_feedback_bank_4 (
    .clk          (clk),
    .chip_enable  (feedback_chip_enable[4]),
    .write_enable (feedback_write_enable[4]),
    .address      (feedback_bank_address[4]),
    .write_data   (feedback_write_lane[0]),
    .read_data    (feedback_bank_data[4])
  );

  sram_bank u_feedback_bank_5 (
    .clk          (clk),
    .chip_enable  (feedback_chip_enable[5]),
    .write_enable (feedback_write_enable[5]),
    .address      (feedback_bank_address[5]),
    .write_data   (feedback_write_lane[1]),
    .read_data    (feedback_bank_data[5])
  );

  sram_bank u_feedback_bank_6 (
    .clk          (clk),
    .chip_enable  (feedback_chip_enable[6]),
    .write_enable (feedback_write_enable[6]),
    .address      (feedback_bank_address[6]),
    .write_data   (feedback_write_lane[2]),
    .read_data    (feedback_bank_data[6])
  );

  sram_bank u_feedback_bank_7 (
    .clk          (clk),
    .chip_enable  (feedback_chip_enable[7]),
    .write_enable (feedback_write_enable[7]),
    .address      (feedback_bank_address[7]),
    .write_data   (feedback_write_lane[3]),
    .read_data    (feedback_bank_data[7])
  );

  // read multiplexers, data valid in the cycle after the strobe
  always_ff @(posedge clk) begin
    if (rst) begin
      reference_read_bank <= '0;
      feedback_read_bank <= '0;
    end else begin
      if (reference_read) begin
        reference_read_bank <= reference_bank;
      end
      if (feedback_read) begin
        feedback_read_bank <= feedback_bank;
      end
    end
  end

  assign reference_read_data = reference_bank_data[reference_read_bank];
  assign feedback_read_data = feedback_bank_data[feedback_read_bank];

endmodule
