// ============================================================================
// cne_cfg_pipe.sv : register writes along the spine to the partitions
// ============================================================================

module cne_cfg_pipe (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [7:0]       part_reset_n,

  // decoder
  input  logic [7:0]       write_select,
  input  logic [3:0]       write_address,
  input  logic [31:0]      write_data,

  // partition pins
  output logic [7:0]       cfg_write,
  output logic [7:0][3:0]  cfg_addr,
  output logic [7:0][31:0] cfg_data
);

  logic [7:0]  spine_select;
  logic [3:0]  spine_address;
  logic [31:0] spine_data;

  // spine stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spine_select <= 8'd0;
    end else begin
      spine_select <= write_select;
    end
  end

  always_ff @(posedge clk) begin
    spine_address <= write_address;
    spine_data    <= write_data;
  end

  // partition edge stage
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane

    logic        edge_write;
    logic [3:0]  edge_address;
    logic [31:0] edge_data;

    always_ff @(posedge clk) begin
      if (!part_reset_n[lane]) begin
        edge_write <= 1'b0;
      end else begin
        edge_write <= spine_select[lane];
      end
    end

    always_ff @(posedge clk) begin
      edge_address <= spine_address;
      edge_data    <= spine_data;
    end

    assign cfg_write[lane] = edge_write;
    assign cfg_addr[lane]  = edge_address;
    assign cfg_data[lane]  = edge_data;

  end

endmodule
