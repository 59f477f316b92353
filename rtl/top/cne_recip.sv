// ============================================================================
// cne_recip.sv : normalized reciprocal of the decision power
// ============================================================================

module cne_recip (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic        scale,
  input  logic [31:0] power,
  output logic        valid,
  output logic [15:0] reciprocal,
  output logic [4:0]  shift
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_COUNT,
    STATE_NORMALIZE,
    STATE_DIVIDE
  } state_t;

  state_t      state;
  logic [31:0] power_held;
  logic [31:0] divisor;
  logic [32:0] remainder;
  logic [15:0] quotient;
  logic [4:0]  bit_count;
  logic        quotient_bit;
  logic [32:0] remainder_left;
  logic [16:0] quotient_next;

  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [4:0] count;
    count = 5'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (value[bit_index]) begin
        count = 5'(31 - bit_index);
      end
    end
    return count;
  endfunction

  // restoring division step
  assign quotient_bit   = remainder >= {1'b0, divisor};
  assign remainder_left = quotient_bit ? remainder - {1'b0, divisor} : remainder;
  assign quotient_next  = {quotient[15:0], quotient_bit};

  // control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      valid <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            if (scale && (power != 32'd0)) begin
              state <= STATE_COUNT;
              valid <= 1'b0;
            end else begin
              valid <= 1'b1;
            end
          end
        end
        STATE_COUNT: begin
          state <= STATE_NORMALIZE;
        end
        STATE_NORMALIZE: begin
          state <= STATE_DIVIDE;
        end
        default: begin
          if (bit_count == 5'd0) begin
            state <= STATE_IDLE;
            valid <= 1'b1;
          end
        end
      endcase
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        if (start) begin
          power_held <= power;
          reciprocal <= 16'd0;
          shift      <= 5'd0;
        end
      end
      STATE_COUNT: begin
        shift <= leading_zeros(power_held);
      end
      // The dividend 2^47 starts as its top 32 bits, 2^31, and the 17
      // quotient bits shift in zeros below it.
      STATE_NORMALIZE: begin
        divisor   <= power_held << shift;
        remainder <= 33'h0_8000_0000;
        quotient  <= 16'd0;
        bit_count <= 5'd16;
      end
      default: begin
        remainder <= remainder_left << 1;
        quotient  <= quotient_next[15:0];
        bit_count <= bit_count - 5'd1;
        if (bit_count == 5'd0) begin
          reciprocal <= quotient_next[16] ? 16'hffff : quotient_next[15:0];
        end
      end
    endcase
  end

endmodule
