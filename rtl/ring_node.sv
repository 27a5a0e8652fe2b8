module ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_in_reset,
  input  logic [3:0]  node_id,

  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        response_refused,
  input  logic [31:0] response_data
);

  // stage 0 is the input port register and the output register follows stage 14, so every byte
  // leaves 16 cycles after it arrived.
  localparam int LAST_STAGE = 14;

  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_REFUSED = 8'h02;
  localparam logic [7:0] STATUS_NO_ANSWER = 8'h04;

  logic        stage_valid [LAST_STAGE + 1];
  logic [LAST_STAGE:0][7:0] stage_data;
  logic [2:0]  in_position;
  logic [2:0]  out_position;

  logic        input_core_reset;
  logic        core_blocked;
  logic        frame_complete;
  logic        handshake_busy;
  logic        frame_header;
  logic        result_valid;
  logic        result_pending;
  logic [7:0]  result_status;
  logic [31:0] result_data;

  logic        reply_active;
  logic        reply_read;
  logic [7:0]  reply_status;
  logic [31:0] reply_data;
  logic [7:0]  out_byte;

  // delay line
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage <= LAST_STAGE; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_data[stage] <= '0;
      end
    end else begin
      stage_valid[0] <= in_valid;
      stage_data[0] <= in_data;
      for (int stage = 1; stage <= LAST_STAGE; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
        stage_data[stage] <= stage_data[stage - 1];
      end
    end
  end

  // byte positions, a run of valid bytes is cut into frames of eight
  always_ff @(posedge clk) begin
    if (rst) begin
      in_position <= '0;
      out_position <= '0;
    end else begin
      if (in_valid) begin
        in_position <= stage_valid[0] ? in_position + 3'd1 : 3'd0;
      end
      if (stage_valid[LAST_STAGE - 1]) begin
        out_position <= stage_valid[LAST_STAGE] ? out_position + 3'd1 : 3'd0;
      end
    end
  end

  // a frame takes the core reset as it stood at the edge of its last byte, so a frame that ends on the
  // edge at which the synchroniser releases still gets no answer.
  always_ff @(posedge clk) begin
    if (rst)
      input_core_reset <= 1'b0;
    else
      input_core_reset <= core_in_reset;
  end

  assign core_blocked = core_in_reset || input_core_reset;

  // last byte of a frame for this node in stage 0, its header in stage 7
  assign frame_complete = stage_valid[0] && (in_position == 3'd7) && (stage_data[7][7:4] == node_id);
  assign handshake_busy = request || acknowledge;

  // header of a whole frame for this node in the last stage
  always_comb begin
    frame_header = stage_valid[LAST_STAGE] && (out_position == 3'd0) && (stage_data[LAST_STAGE][7:4] == node_id);
    for (int stage = LAST_STAGE - 7; stage < LAST_STAGE; stage++) begin
      frame_header = frame_header && stage_valid[stage];
    end
  end

  // request, withdrawn when the core reset appears
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      if (request && (core_in_reset || acknowledge)) begin
        request <= 1'b0;
      end else if (frame_complete && !core_blocked && !handshake_busy) begin
        request <= 1'b1;
        request_write <= stage_data[7][3];
        request_address <= {stage_data[6], stage_data[5]};
        request_data <= {stage_data[1], stage_data[2], stage_data[3], stage_data[4]};
      end
    end
  end

  // outcome of the latest frame for this node
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_pending <= 1'b0;
      result_status <= '0;
      result_data <= '0;
    end else begin
      if (frame_complete) begin
        result_valid <= core_blocked || handshake_busy;
        result_pending <= !core_blocked && !handshake_busy;
        result_status <= STATUS_NO_ANSWER;
        result_data <= '0;
      end else if (result_pending && core_in_reset) begin
        result_valid <= 1'b1;
        result_pending <= 1'b0;
      end else if (result_pending && request && acknowledge) begin
        result_valid <= 1'b1;
        result_pending <= 1'b0;
        result_status <= response_refused ? STATUS_REFUSED : STATUS_DONE;
        result_data <= response_data;
      end else if (frame_header) begin
        result_valid <= 1'b0;
        result_pending <= 1'b0;
      end
    end
  end

  // reply, taken when the frame's header leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      reply_active <= 1'b0;
      reply_read <= 1'b0;
      reply_status <= '0;
      reply_data <= '0;
    end else begin
      if (frame_header) begin
        reply_active <= 1'b1;
        reply_read <= !stage_data[LAST_STAGE][3];
        reply_status <= result_valid ? result_status : STATUS_NO_ANSWER;
        reply_data <= result_valid ? result_data : 32'd0;
      end else if (stage_valid[LAST_STAGE] && out_position == 3'd7) begin
        reply_active <= 1'b0;
      end
    end
  end

  always_comb begin
    out_byte = stage_data[LAST_STAGE];
    if (reply_active) begin
      case (out_position)
        3'd3: out_byte = reply_read ? reply_data[7:0] : stage_data[LAST_STAGE];
        3'd4: out_byte = reply_read ? reply_data[15:8] : stage_data[LAST_STAGE];
        3'd5: out_byte = reply_read ? reply_data[23:16] : stage_data[LAST_STAGE];
        3'd6: out_byte = reply_read ? reply_data[31:24] : stage_data[LAST_STAGE];
        3'd7: out_byte = reply_status;
        default: out_byte = stage_data[LAST_STAGE];
      endcase
    end
  end

  // output port register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= stage_valid[LAST_STAGE];
      out_data <= stage_valid[LAST_STAGE] ? out_byte : 8'd0;
    end
  end

endmodule
