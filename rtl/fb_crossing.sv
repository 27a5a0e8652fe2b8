module fb_crossing (
  input  logic         obs_clk,
  input  logic         obs_rst,
  input  logic         obs_rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic         port_enable,

  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_rst_n,
  input  logic         obs_reset_seen,
  input  logic         capture_armed,
  output logic         read_valid,
  output logic [127:0] read_data,
  output logic         fifo_error,
  output logic [3:0]   start_distance,
  output logic [3:0]   present_distance,
  output logic         running
);

  // the read side starts at distance 3 and accepts 2 to 4. distances 1 to 5 read a written entry that is not
  // yet overwritten, so either end of the accepted range keeps a spare period for the crossing paths.
  localparam logic [3:0] START_DISTANCE = 4'd3;

  logic [3:0]   write_pointer;
  logic [3:0]   write_pointer_next;
  logic [3:0]   write_gray;
  logic         storage_idle;
  logic         storage_gate_enable;
  logic         storage_clk;
  logic [128:0] storage [8];

  logic [3:0]   write_gray_core;
  logic [3:0]   write_pointer_core;
  logic [3:0]   read_pointer;
  logic [3:0]   distance;
  logic         distance_good;
  logic         start;
  logic         read;
  logic [128:0] read_entry;
  logic         read_data_clk;

  // write side, obs_clk
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge obs_clk) begin
    if (obs_rst) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // storage gate, open while a capture is armed or running
  // the request crosses inverted so that its synchroniser resets to open. a closed gate while the synchroniser
  // refills after an obs reset would lose the first beats after the release.
  synchronizer #(
    .WIDTH (1)
  ) u_storage_idle_sync (
    .clk      (obs_clk),
    .rst_n    (obs_rst_n),
    .async_in (!capture_armed),
    .sync_out (storage_idle)
  );

  always_ff @(posedge obs_clk) begin
    if (obs_rst) begin
      storage_gate_enable <= 1'b1;
    end else begin
      storage_gate_enable <= !storage_idle;
    end
  end

  assign port_enable = !storage_idle;

  clock_gate u_storage_gate (
    .clk         (obs_clk),
    .enable      (storage_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  // every beat is stored, valid or not
  always_ff @(posedge storage_clk) begin
    storage[write_pointer[2:0]] <= {write_valid, write_data};
  end

  // read side, core_clk
  synchronizer #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      write_pointer_core[bit_index] = ^(write_gray_core >> bit_index);
    end
  end

  assign distance = write_pointer_core - read_pointer;
  assign distance_good = (distance >= START_DISTANCE - 4'd1) && (distance <= START_DISTANCE + 4'd1);
  assign start = !running && !obs_reset_seen && (distance == START_DISTANCE);
  assign read = start || (running && distance_good);
  assign fifo_error = running && !distance_good;
  assign read_entry = storage[read_pointer[2:0]];

  // a restart empties the read side and waits for the distance to reach the start value again.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      running <= 1'b0;
      read_pointer <= '0;
      start_distance <= '0;
      present_distance <= '0;
    end else begin
      present_distance <= distance;
      if (obs_reset_seen || fifo_error) begin
        running <= 1'b0;
        read_pointer <= write_pointer_core;
      end else if (read) begin
        running <= 1'b1;
        read_pointer <= read_pointer + 4'd1;
      end
      if (start) begin
        start_distance <= distance;
      end
    end
  end

  // read data loads only while a capture is armed or running, through its own gate
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read && capture_armed && read_entry[128];
    end
  end

  clock_gate u_read_data_gate (
    .clk         (core_clk),
    .enable      (read && capture_armed),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= read_entry[127:0];
  end

  // entry read against the write side's own pointer, outside the write side's reset
  always_ff @(posedge core_clk) begin
    if (!core_rst && read && !obs_rst)
      assert ((4'(write_pointer - read_pointer) >= 4'd1) && (4'(write_pointer - read_pointer) <= 4'd8))
        else $error("feedback entry %0d read with %0d entries written ahead of it", read_pointer[2:0], 4'(write_pointer - read_pointer));
  end

endmodule
