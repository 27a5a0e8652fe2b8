module log_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [7:0]  capture_index,
  input  logic        write,
  input  logic [15:0] pending_phase,
  input  logic        low_correlation,
  input  logic        block_update,
  input  logic [5:0]  block_index,
  input  logic [36:0] error_power,
  input  logic        log_read,
  input  logic [8:0]  log_address,
  output logic        log_ready,
  output logic [31:0] log_data,
  output logic [7:0]  log_pointer
);

  logic [7:0]  capture_held;
  logic        read_pending;
  logic [8:0]  pending_address;
  logic        read_request;
  logic [8:0]  read_address;
  logic        read_issue;
  logic        read_issued;
  logic        read_power;
  logic [31:0] phase_word;
  logic [31:0] phase_read_data;
  logic [31:0] power_read_data;

  always_ff @(posedge clk) begin
    if (rst)
      capture_held <= '0;
    else if (start)
      capture_held <= capture_index;
  end

  assign phase_word = {capture_held, block_index, !block_update, low_correlation, pending_phase};

  // entry write
  always_ff @(posedge clk) begin
    if (rst)
      log_pointer <= '0;
    else if (write)
      log_pointer <= log_pointer + 8'd1;
  end

  // a read that meets a write waits one cycle, so it returns the new entry
  assign read_request = log_read || read_pending;
  assign read_address = log_read ? log_address : pending_address;
  assign read_issue = read_request && !write;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else if (log_read && write) begin
      read_pending <= 1'b1;
    end else if (read_issue) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (log_read)
      pending_address <= log_address;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      log_ready <= 1'b0;
    end else begin
      read_issued <= read_issue;
      log_ready <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue)
      read_power <= read_address[8];
  end

  always_ff @(posedge clk) begin
    if (rst)
      log_data <= '0;
    else if (read_issued)
      log_data <= read_power ? power_read_data : phase_read_data;
  end

  sram_bank u_phase_bank (
    .clk          (clk),
    .chip_enable  (write || (read_issue && !read_address[8])),
    .write_enable (write),
    .address      (write ? log_pointer : read_address[7:0]),
    .write_data   (phase_word),
    .read_data    (phase_read_data)
  );

  sram_bank u_power_bank (
    .clk          (clk),
    .chip_enable  (write || (read_issue && read_address[8])),
    .write_enable (write),
    .address      (write ? log_pointer : read_address[7:0]),
    .write_data   (error_power[36:5]),
    .read_data    (power_read_data)
  );

endmodule
