module sample_reader #(
  parameter int SAMPLE_CYCLES = 4,
  parameter int SWITCH_SAMPLE = 5,
  parameter int TAG_DEPTH = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  input  logic                 abort,
  input  logic [1:0]           delay_residual,

  output logic                 ref_read,
  output logic [2:0]           ref_bank,
  output logic [7:0]           ref_address,
  output logic                 fb_read,
  output logic [2:0]           fb_bank,
  output logic [7:0]           fb_address,
  input  logic [31:0]          ref_data,
  input  logic [31:0]          fb_data,
  output logic                 first_read,

  output logic [31:0]          reference_sample,
  output logic [31:0]          feedback_sample,

  output logic [TAG_DEPTH-1:0] tag_valid,
  output logic [TAG_DEPTH-1:0] tag_processed,
  output logic [TAG_DEPTH-1:0] tag_first,
  output logic [TAG_DEPTH-1:0] tag_last,
  output logic [TAG_DEPTH-1:0] tag_switch,
  output logic [TAG_DEPTH-1:0] tag_final
);

  localparam int FIRST_INDEX = 1;
  localparam int LAST_INDEX = 2019;
  localparam int FIRST_PROCESSED = 4;
  localparam int SWITCH_FROM = FIRST_PROCESSED + 32;

  logic        streaming;
  logic        first_pending;
  logic [2:0]  slot;
  logic [10:0] index;
  logic [1:0]  residual;
  logic [11:0] feedback_index;
  logic [4:0]  block_position;
  logic        read;

  // sample stream
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      streaming <= 1'b0;
      first_pending <= 1'b0;
      slot <= '0;
      index <= '0;
      residual <= '0;
    end else if (start) begin
      streaming <= 1'b1;
      first_pending <= 1'b1;
      slot <= '0;
      index <= 11'(FIRST_INDEX);
      residual <= delay_residual;
    end else if (streaming) begin
      if (slot == 3'(SAMPLE_CYCLES - 1))
        slot <= '0;
      else
        slot <= slot + 3'd1;
      if (read) begin
        first_pending <= 1'b0;
        if (index == 11'(LAST_INDEX))
          streaming <= 1'b0;
        index <= index + 11'd1;
      end
    end
  end

  assign read = streaming && slot == '0;
  assign feedback_index = 12'(index) + 12'(residual) + 12'd1;
  assign block_position = index[4:0] - 5'(FIRST_PROCESSED);

  // bank = lane + 4 * half, word = (index mod 1024) / 4
  assign ref_read = read;
  assign ref_bank = {index[10], index[1:0]};
  assign ref_address = index[9:2];
  assign fb_read = read;
  assign fb_bank = {feedback_index[10], feedback_index[1:0]};
  assign fb_address = feedback_index[9:2];
  assign first_read = read && first_pending;

  always_ff @(posedge clk) begin
    if (!rst && read)
      assert (feedback_index <= 12'd2047)
        else $error("feedback read index %0d outside the capture", feedback_index);
  end

  // read data registers
  always_ff @(posedge clk) begin
    if (tag_valid[1]) begin
      reference_sample <= ref_data;
      feedback_sample <= fb_data;
    end
  end

  // sample tags, offset k is the k-th cycle after the read strobe
  assign tag_valid[0] = read;
  assign tag_processed[0] = read && index >= 11'(FIRST_PROCESSED);
  assign tag_first[0] = read && index >= 11'(FIRST_PROCESSED) && block_position == 5'd0;
  assign tag_last[0] = read && index >= 11'(FIRST_PROCESSED) && block_position == 5'd31;
  assign tag_switch[0] = read && index >= 11'(SWITCH_FROM) && block_position == 5'(SWITCH_SAMPLE);
  assign tag_final[0] = read && index == 11'(LAST_INDEX);

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      tag_valid[TAG_DEPTH-1:1] <= '0;
      tag_processed[TAG_DEPTH-1:1] <= '0;
      tag_first[TAG_DEPTH-1:1] <= '0;
      tag_last[TAG_DEPTH-1:1] <= '0;
      tag_switch[TAG_DEPTH-1:1] <= '0;
      tag_final[TAG_DEPTH-1:1] <= '0;
    end else begin
      tag_valid[TAG_DEPTH-1:1] <= tag_valid[TAG_DEPTH-2:0];
      tag_processed[TAG_DEPTH-1:1] <= tag_processed[TAG_DEPTH-2:0];
      tag_first[TAG_DEPTH-1:1] <= tag_first[TAG_DEPTH-2:0];
      tag_last[TAG_DEPTH-1:1] <= tag_last[TAG_DEPTH-2:0];
      tag_switch[TAG_DEPTH-1:1] <= tag_switch[TAG_DEPTH-2:0];
      tag_final[TAG_DEPTH-1:1] <= tag_final[TAG_DEPTH-2:0];
    end
  end

endmodule
