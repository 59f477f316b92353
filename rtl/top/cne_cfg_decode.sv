// ============================================================================
// cne_cfg_decode.sv : configuration packet decoder
// ============================================================================

module cne_cfg_decode (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        link_open,

  // inbound FIFO
  input  logic        fifo_valid,
  input  logic [32:0] fifo_data,

  // register write
  output logic [7:0]  write_select,
  output logic [3:0]  write_address,
  output logic [31:0] write_data
);

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] TARGET_ALL   = 4'd15;

  logic        word_last;
  logic [31:0] word;
  logic [3:0]  header_opcode;
  logic [3:0]  header_target;
  logic [3:0]  header_address;
  logic [7:0]  header_select;

  logic        expect_header;
  logic [7:0]  packet_select;
  logic [3:0]  packet_address;

  assign word_last      = fifo_data[32];
  assign word           = fifo_data[31:0];
  assign header_opcode  = word[31:28];
  assign header_target  = word[27:24];
  assign header_address = word[3:0];

  // header decode
  always_comb begin
    header_select = 8'd0;
    if (header_opcode == OPCODE_WRITE) begin
      if (header_target == TARGET_ALL) begin
        header_select = 8'hff;
      end else if (!header_target[3]) begin
        header_select[header_target[2:0]] = 1'b1;
      end
    end
  end

  // packet state
  always_ff @(posedge clk) begin
    if (!reset_n || !link_open) begin
      expect_header <= 1'b1;
      packet_select <= 8'd0;
      write_select  <= 8'd0;
    end else begin
      write_select <= 8'd0;
      if (fifo_valid) begin
        expect_header <= word_last;
        if (expect_header) begin
          packet_select <= header_select;
        end else begin
          write_select <= packet_select;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_valid) begin
      packet_address <= expect_header ? header_address : packet_address + 4'd1;
    end
  end

  // write word
  always_ff @(posedge clk) begin
    write_address <= packet_address;
    write_data    <= word;
  end

endmodule
