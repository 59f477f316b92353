// ============================================================================
// cne_async_fifo.sv : dual-clock FIFO with Gray pointers
// ============================================================================

module cne_async_fifo #(
  parameter int WIDTH      = 33,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             scan_en,

  // write side
  input  logic             write_clk,
  input  logic             write_open,
  input  logic             write_clear,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_room,

  // read side
  input  logic             read_clk,
  input  logic             read_open,
  input  logic             read_clear,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH       = 1 << DEPTH_LOG2;
  localparam int POINTER     = DEPTH_LOG2 + 1;
  localparam int ROOM_LIMIT  = DEPTH - 2;

  function automatic logic [POINTER-1:0] to_gray(input logic [POINTER-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER-1:0] from_gray(input logic [POINTER-1:0] value);
    logic [POINTER-1:0] result;
    result[POINTER-1] = value[POINTER-1];
    for (int bit_index = POINTER - 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    end
    return result;
  endfunction

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [POINTER-1:0] write_binary;
  logic [POINTER-1:0] write_binary_next;
  logic [POINTER-1:0] write_gray;
  logic [POINTER-1:0] write_gray_synced;
  logic [POINTER-1:0] write_used_next;

  logic [POINTER-1:0] read_binary;
  logic [POINTER-1:0] read_binary_next;
  logic [POINTER-1:0] read_gray;
  logic [POINTER-1:0] read_gray_synced;
  logic               read_load;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // Writers push only while the room flag that they registered in the
  // previous cycle was set, so a push never finds the FIFO full.
  assign write_binary_next = write_binary + POINTER'(write_valid);
  assign write_used_next   = write_binary_next - from_gray(read_gray_synced);
  assign write_room        = write_open && (write_used_next <= POINTER'(ROOM_LIMIT));

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= to_gray(write_binary_next);
    end
  end

  // storage words
  for (genvar word = 0; word < DEPTH; word++) begin : g_word

    logic             word_enable;
    logic             word_clock;
    logic [WIDTH-1:0] word_data;

    assign word_enable = write_valid && (write_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(word));

    cne_clock_gate u_gate (
      .clk     (write_clk),
      .enable  (word_enable),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_data <= write_data;
    end

    assign storage[word] = word_data;

  end

  cne_sync #(
    .WIDTH (POINTER)
  ) u_sync_read (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign read_binary_next = read_binary + 1'b1;
  assign read_load        = read_open && (read_gray != write_gray_synced) && (!read_valid || read_ready);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_load) begin
      read_binary <= read_binary_next;
      read_gray   <= to_gray(read_binary_next);
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_open) begin
      read_valid <= 1'b0;
    end else if (read_load) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_load) begin
      read_data <= storage[read_binary[DEPTH_LOG2-1:0]];
    end
  end

  cne_sync #(
    .WIDTH (POINTER)
  ) u_sync_write (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

endmodule
