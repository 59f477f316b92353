// ============================================================================
// cne_pair_reorder.sv : butterfly pairs into next-stage words
// ============================================================================

module cne_pair_reorder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  stage,
  input  logic        result_valid,
  input  logic [6:0]  result_count,
  input  logic [27:0] result_top,
  input  logic [27:0] result_bottom,
  output logic        write_valid,
  output logic [6:0]  write_address,
  output logic [55:0] write_word,
  output logic        write_final
);

  // ==========================================================================
  // Next-stage addresses
  // ==========================================================================

  // Stage s issues butterfly n (span h = 128 >> s) at count c, with bit
  // 6 - s of n taken from c[0] and the other free bits of n from c[6:1],
  // high to low, and reads x[n] and x[n + h] from word c. Pairs (n, n + h/2)
  // thus come in turn, and the pair at even count c fills the words of
  // next-stage butterflies n and n + h. Each word goes to its butterfly's
  // count in the next stage. Stage 6 writes in bin order k, because the last
  // stage reads position bitrev(k) from word k.
  function automatic logic [6:0] next_address(
    input logic [2:0] s,
    input logic [6:0] c,
    input logic       upper
  );
    case (s)
      3'd0    : next_address = {upper, c[5:1], c[6]};
      3'd1    : next_address = {c[6], upper, c[4:1], c[5]};
      3'd2    : next_address = {c[6:5], upper, c[3:1], c[4]};
      3'd3    : next_address = {c[6:4], upper, c[2:1], c[3]};
      3'd4    : next_address = {c[6:3], upper, c[1], c[2]};
      3'd5    : next_address = {c[6:2], upper, c[1]};
      default : next_address = {upper, c[1], c[2], c[3], c[4], c[5], c[6]};
    endcase
  endfunction

  // ==========================================================================
  // Pair hold and word forming
  // ==========================================================================

  logic        first_of_pair;
  logic        second_of_pair;
  logic        hold_clk;
  logic        word_clk;
  logic [27:0] hold_top;
  logic [27:0] hold_bottom;
  logic [55:0] word_first;
  logic [55:0] word_second;
  logic [6:0]  address_first;
  logic [6:0]  address_second;

  assign first_of_pair  = result_valid && !result_count[0];
  assign second_of_pair = result_valid && result_count[0];

  cne_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (first_of_pair),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  cne_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (second_of_pair),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_top    <= result_top;
    hold_bottom <= result_bottom;
  end

  always_ff @(posedge word_clk) begin
    word_first     <= {result_top, hold_top};
    word_second    <= {result_bottom, hold_bottom};
    address_first  <= next_address(stage, {result_count[6:1], 1'b0}, 1'b0);
    address_second <= next_address(stage, {result_count[6:1], 1'b0}, 1'b1);
  end

  // ==========================================================================
  // Two write cycles
  // ==========================================================================

  logic write_first;
  logic write_second;
  logic final_first;
  logic final_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_first  <= 1'b0;
      write_second <= 1'b0;
      final_first  <= 1'b0;
      final_second <= 1'b0;
    end else begin
      write_first  <= second_of_pair;
      write_second <= write_first;
      final_first  <= second_of_pair && (result_count == 7'd127);
      final_second <= final_first;
    end
  end

  assign write_valid   = write_first || write_second;
  assign write_address = write_first ? address_first : address_second;
  assign write_word    = write_first ? word_first : word_second;
  assign write_final   = final_second;

endmodule
