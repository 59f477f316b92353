// ============================================================================
// cne_res_buffer.sv : result beat buffer ahead of the record scaling
// ============================================================================

module cne_res_buffer #(
  parameter int WIDTH        = 36,
  parameter int DEPTH_LOG2   = 4,
  parameter int LOOP_BEATS   = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // merged beats from the spine
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             space,

  // record stream
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH   = 1 << DEPTH_LOG2;
  localparam int POINTER = DEPTH_LOG2 + 1;

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER-1:0]          write_pointer;
  logic [POINTER-1:0]          read_pointer;
  logic [POINTER-1:0]          level_next;
  logic                        read_load;

  // storage words
  for (genvar word = 0; word < DEPTH; word++) begin : g_word

    logic             word_clock;
    logic [WIDTH-1:0] word_data;

    cne_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_valid && (write_pointer[DEPTH_LOG2-1:0] == DEPTH_LOG2'(word))),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_data <= write_data;
    end

    assign storage[word] = word_data;

  end

  // pointers and space flag
  assign read_load  = (read_pointer != write_pointer) && (!read_valid || read_ready);
  assign level_next = write_pointer + POINTER'(write_valid) - read_pointer - POINTER'(read_load);

  // Beats keep arriving for LOOP_BEATS cycles after the flag falls, because
  // the flag and the beats each pass three registers between here and the
  // partition edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_valid    <= 1'b0;
      space         <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER'(write_valid);
      read_pointer  <= read_pointer + POINTER'(read_load);
      space         <= level_next <= POINTER'(DEPTH - LOOP_BEATS);
      if (read_load) begin
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (read_load) begin
      read_data <= storage[read_pointer[DEPTH_LOG2-1:0]];
    end
  end

endmodule
