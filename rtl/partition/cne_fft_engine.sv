// ============================================================================
// cne_fft_engine.sv : radix-2 transform engine over two banks
// ============================================================================

module cne_fft_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Stages 0 to 6
  input  logic        stage_start,
  input  logic [2:0]  stage_number,
  input  logic        stage_parity,
  input  logic        inverse,
  output logic        stage_done,

  // First-stage samples
  input  logic        feed_valid,
  input  logic [27:0] feed_top,
  input  logic [27:0] feed_bottom,

  // Last stage
  input  logic        last_start,
  input  logic        last_inverse,
  input  logic        last_noise,
  input  logic        last_parity,
  output logic        last_done,
  output logic        bin_read,
  output logic [6:0]  bin_index,
  output logic [27:0] bin_low,
  output logic [27:0] bin_high,

  // Result readout
  input  logic        result_read,
  input  logic [4:0]  result_address,
  input  logic        result_parity,
  output logic [55:0] result_word,

  // Bank 0
  output logic        bank0_ce,
  output logic        bank0_we,
  output logic [6:0]  bank0_address,
  output logic [63:0] bank0_wdata,
  input  logic [63:0] bank0_rdata,

  // Bank 1
  output logic        bank1_ce,
  output logic        bank1_we,
  output logic [6:0]  bank1_address,
  output logic [63:0] bank1_wdata,
  input  logic [63:0] bank1_rdata
);

  // ==========================================================================
  // Stage control
  // ==========================================================================

  // Stage s writes bank parity ^ s[0] and reads the other bank, so stage 0
  // and stage 6 write the same bank and the last stage reads it.
  logic       stage_active;
  logic [2:0] stage;
  logic       parity;
  logic       inverse_mode;
  logic       reading;
  logic [6:0] read_count;
  logic [6:0] feed_count;
  logic       write_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_active <= 1'b0;
      reading      <= 1'b0;
    end else if (stage_start) begin
      stage_active <= 1'b1;
      reading      <= (stage_number != 3'd0);
    end else begin
      if (write_final) begin
        stage_active <= 1'b0;
      end
      if (reading && (read_count == 7'd127)) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_start) begin
      stage        <= stage_number;
      parity       <= stage_parity;
      inverse_mode <= inverse;
    end
  end

  assign stage_done = write_final;

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // The first read goes out in the start cycle, so the next stage follows
  // the last write of the previous one without a gap.
  logic       read_fire;
  logic [6:0] read_address;
  logic       read_bank;
  logic       write_bank;

  assign read_fire    = (stage_start && (stage_number != 3'd0)) || reading;
  assign read_address = stage_start ? 7'd0 : read_count;
  assign read_bank    = stage_start ? !(stage_parity ^ stage_number[0]) : !(parity ^ stage[0]);
  assign write_bank   = parity ^ stage[0];

  always_ff @(posedge clk) begin
    if (stage_start) begin
      read_count <= 7'd1;
    end else if (reading) begin
      read_count <= read_count + 7'd1;
    end
  end

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  logic       issue_valid;
  logic [6:0] issue_count;
  logic       present_valid;
  logic [6:0] present_count;
  logic       read_valid;
  logic       multiply_valid;
  logic       product_valid;
  logic       result_valid;
  logic [6:0] read_stage_count;
  logic [6:0] multiply_count;
  logic [6:0] product_count;
  logic [6:0] result_count;

  assign present_valid = (stage == 3'd0) ? (stage_active && feed_valid) : issue_valid;
  assign present_count = (stage == 3'd0) ? feed_count : issue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid    <= 1'b0;
      read_valid     <= 1'b0;
      multiply_valid <= 1'b0;
      product_valid  <= 1'b0;
      result_valid   <= 1'b0;
    end else begin
      issue_valid    <= read_fire;
      read_valid     <= present_valid;
      multiply_valid <= read_valid;
      product_valid  <= multiply_valid;
      result_valid   <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      issue_count <= read_address;
    end
    if (stage_start) begin
      feed_count <= 7'd0;
    end else if (stage_active && feed_valid) begin
      feed_count <= feed_count + 7'd1;
    end
  end

  // ==========================================================================
  // Butterfly datapath
  // ==========================================================================

  logic main_clk;

  cne_clock_gate u_main_gate (
    .clk     (clk),
    .enable  (stage_active),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  // Twiddle index (n mod h) << s for butterfly c of stage s
  function automatic logic [6:0] twiddle_index(input logic [2:0] s, input logic [6:0] c);
    case (s)
      3'd0    : twiddle_index = {c[0], c[6:1]};
      3'd1    : twiddle_index = {c[0], c[5:1], 1'b0};
      3'd2    : twiddle_index = {c[0], c[4:1], 2'b0};
      3'd3    : twiddle_index = {c[0], c[3:1], 3'b0};
      3'd4    : twiddle_index = {c[0], c[2:1], 4'b0};
      3'd5    : twiddle_index = {c[0], c[1], 5'b0};
      default : twiddle_index = {c[0], 6'b0};
    endcase
  endfunction

  logic [11:0] cosine;
  logic [10:0] sine;

  cne_twiddle_rom u_twiddle (
    .index  (twiddle_index(stage, present_count)),
    .cosine (cosine),
    .sine   (sine)
  );

  // Pair select: the first stage takes samples from the feed, later stages
  // from the bank read in the previous cycle. Nothing else lies between the
  // bank output and the read register.
  logic [63:0] bank_word;
  logic [27:0] read_top;
  logic [27:0] read_bottom;
  logic [11:0] read_cosine;
  logic [10:0] read_sine;

  assign bank_word = write_bank ? bank0_rdata : bank1_rdata;

  always_ff @(posedge main_clk) begin
    read_top         <= (stage == 3'd0) ? feed_top : bank_word[27:0];
    read_bottom      <= (stage == 3'd0) ? feed_bottom : bank_word[55:28];
    read_cosine      <= cosine;
    read_sine        <= sine;
    read_stage_count <= present_count;
    multiply_count   <= read_stage_count;
    product_count    <= multiply_count;
    result_count     <= product_count;
  end

  logic [27:0] result_top;
  logic [27:0] result_bottom;

  cne_butterfly u_butterfly (
    .clk        (main_clk),
    .inverse    (inverse_mode),
    .top_in     (read_top),
    .bottom_in  (read_bottom),
    .cosine     (read_cosine),
    .sine       (read_sine),
    .top_out    (result_top),
    .bottom_out (result_bottom)
  );

  logic        write_valid;
  logic [6:0]  write_address;
  logic [55:0] write_word;

  cne_pair_reorder u_reorder (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stage         (stage),
    .result_valid  (result_valid),
    .result_count  (result_count),
    .result_top    (result_top),
    .result_bottom (result_bottom),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_word    (write_word),
    .write_final   (write_final)
  );

  // ==========================================================================
  // Last stage
  // ==========================================================================

  logic        last_read_fire;
  logic        last_read_bank;
  logic [6:0]  last_read_address;
  logic        result_write;
  logic        result_bank;
  logic [4:0]  result_write_address;
  logic [55:0] result_write_word;

  cne_last_stage u_last (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .start                (last_start),
    .inverse              (last_inverse),
    .noise                (last_noise),
    .parity               (last_parity),
    .done                 (last_done),
    .read_fire            (last_read_fire),
    .read_bank            (last_read_bank),
    .read_address         (last_read_address),
    .bank0_rdata          (bank0_rdata),
    .bank1_rdata          (bank1_rdata),
    .bin_read             (bin_read),
    .bin_index            (bin_index),
    .bin_low              (bin_low),
    .bin_high             (bin_high),
    .result_write         (result_write),
    .result_bank          (result_bank),
    .result_write_address (result_write_address),
    .result_write_word    (result_write_word),
    .result_read          (result_read),
    .result_parity        (result_parity),
    .result_word          (result_word)
  );

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  logic [1:0] main_read;
  logic [1:0] main_write;
  logic [1:0] last_read;
  logic [1:0] last_write;
  logic [1:0] readout;

  always_comb begin
    main_read  = '0;
    main_write = '0;
    last_read  = '0;
    last_write = '0;
    readout    = '0;

    main_read[read_bank]       = read_fire;
    main_write[write_bank]     = write_valid;
    last_read[last_read_bank]  = last_read_fire;
    last_write[result_bank]    = result_write;
    readout[result_parity]     = result_read;
  end

  logic [6:0]  bank_address [2];
  logic [63:0] bank_wdata [2];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      if (main_read[index]) begin
        bank_address[index] = read_address;
      end else if (main_write[index]) begin
        bank_address[index] = write_address;
      end else if (last_read[index]) begin
        bank_address[index] = last_read_address;
      end else if (last_write[index]) begin
        bank_address[index] = {2'b00, result_write_address};
      end else begin
        bank_address[index] = {2'b00, result_address};
      end
      bank_wdata[index] = {8'h00, main_write[index] ? write_word : result_write_word};
    end
  end

  assign bank0_ce      = main_read[0] || main_write[0] || last_read[0] || last_write[0] || readout[0];
  assign bank0_we      = main_write[0] || last_write[0];
  assign bank0_address = bank_address[0];
  assign bank0_wdata   = bank_wdata[0];

  assign bank1_ce      = main_read[1] || main_write[1] || last_read[1] || last_write[1] || readout[1];
  assign bank1_we      = main_write[1] || last_write[1];
  assign bank1_address = bank_address[1];
  assign bank1_wdata   = bank_wdata[1];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Stage loop: the last write of a stage lands 7 cycles after its last
  // bank read, so the next stage can start on the following cycle.
  logic final_read;

  assign final_read = read_fire && (read_address == 7'd127);

  // Checks start once the reset has been low for 16 cycles in a row. From a
  // random start state the reset distribution can pulse rst_n low before the
  // port's reset arrives, while this module's state is still random.
  logic [4:0] reset_cycles     = 5'd0;
  logic       assertions_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= 5'd0;
    end else if (reset_cycles != 5'd16) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
    if (reset_cycles == 5'd16) begin
      assertions_armed <= 1'b1;
    end
  end

  property stage_loop;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !assertions_armed)
      $past(final_read, 7) |-> write_final;
  endproperty

  assert property (stage_loop);

  property one_access(index);
    @(posedge clk) disable iff (rst_n !== 1'b1 || !assertions_armed)
      $onehot0({main_read[index], main_write[index], last_read[index], last_write[index], readout[index]});
  endproperty

  assert property (one_access(0));
  assert property (one_access(1));

endmodule
