// ============================================================================
// cne_status_pipe.sv : partition status words along the spine
// ============================================================================

module cne_status_pipe (
  input  logic             clk,
  input  logic [7:0][15:0] part_status,
  output logic [7:0][15:0] status
);

  logic [7:0][15:0] edge_status;

  // partition edge and spine stages
  always_ff @(posedge clk) begin
    edge_status <= part_status;
    status      <= edge_status;
  end

endmodule
