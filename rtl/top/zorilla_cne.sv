// ============================================================================
// zorilla_cne.sv : zorilla-cne top level
// ============================================================================

module zorilla_cne (
  input  logic          clk_dsp,
  input  logic          clk_mon,
  input  logic          rst_dsp_n,
  input  logic          rst_mon_n,
  input  logic [1023:0] tap_data,
  input  logic [7:0]    tap_valid,
  output logic [7:0]    tap_ready,
  input  logic [31:0]   mon_cfg_data,
  input  logic          mon_cfg_valid,
  input  logic          mon_cfg_last,
  output logic          mon_cfg_ready,
  output logic [63:0]   mon_res_data,
  output logic          mon_res_valid,
  output logic          mon_res_last,
  input  logic          mon_res_ready,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  localparam int FIFO_DEPTH_LOG2 = 3;

  // resets
  logic [7:0]        part_reset_n;
  logic              west_reset_n;
  logic              east_reset_n;
  logic              dsp_link_open;
  logic              dsp_link_clear;
  logic              mon_reset_n;
  logic              mon_link_open;
  logic              mon_link_clear;

  // partition pins
  logic [7:0][127:0] part_tap_data;
  logic [7:0]        part_tap_valid;
  logic [7:0]        part_tap_ready;
  logic [7:0]        part_cfg_write;
  logic [7:0][3:0]   part_cfg_addr;
  logic [7:0][31:0]  part_cfg_data;
  logic [7:0][31:0]  part_res_data;
  logic [7:0]        part_res_valid;
  logic [7:0]        part_res_last;
  logic [7:0]        part_res_ready;
  logic [7:0][15:0]  part_status;
  logic [8:0][7:0]   scan_chain;

  // configuration path
  logic              cfg_push_valid;
  logic [32:0]       cfg_push_data;
  logic              cfg_push_room;
  logic              cfg_word_valid;
  logic [32:0]       cfg_word;
  logic [7:0]        cfg_write_select;
  logic [3:0]        cfg_write_address;
  logic [31:0]       cfg_write_data;

  // result path
  logic [7:0][15:0]  status;
  logic              record_valid;
  logic              record_ready;
  logic [31:0]       record_data;
  logic              record_last;
  logic [2:0]        record_subcarrier;
  logic              res_push_valid;
  logic [64:0]       res_push_data;
  logic              res_push_room;
  logic              res_beat_valid;
  logic              res_beat_ready;
  logic [64:0]       res_beat;

  // ==========================================================================
  // Resets
  // ==========================================================================

  cne_reset_ctrl u_reset_ctrl (
    .clk_dsp        (clk_dsp),
    .clk_mon        (clk_mon),
    .rst_dsp_n      (rst_dsp_n),
    .rst_mon_n      (rst_mon_n),
    .part_reset_n   (part_reset_n),
    .west_reset_n   (west_reset_n),
    .east_reset_n   (east_reset_n),
    .dsp_link_open  (dsp_link_open),
    .dsp_link_clear (dsp_link_clear),
    .mon_reset_n    (mon_reset_n),
    .mon_link_open  (mon_link_open),
    .mon_link_clear (mon_link_clear)
  );

  // ==========================================================================
  // Tap pipeline
  // ==========================================================================

  cne_tap_pipe u_tap_pipe (
    .clk            (clk_dsp),
    .scan_en        (scan_en),
    .west_reset_n   (west_reset_n),
    .part_reset_n   (part_reset_n),
    .tap_data       (tap_data),
    .tap_valid      (tap_valid),
    .tap_ready      (tap_ready),
    .part_tap_data  (part_tap_data),
    .part_tap_valid (part_tap_valid),
    .part_tap_ready (part_tap_ready)
  );

  // ==========================================================================
  // Configuration path
  // ==========================================================================

  cne_mon_rx u_mon_rx (
    .clk           (clk_mon),
    .reset_n       (mon_reset_n),
    .link_open     (mon_link_open),
    .mon_cfg_data  (mon_cfg_data),
    .mon_cfg_valid (mon_cfg_valid),
    .mon_cfg_last  (mon_cfg_last),
    .mon_cfg_ready (mon_cfg_ready),
    .fifo_room     (cfg_push_room),
    .fifo_valid    (cfg_push_valid),
    .fifo_data     (cfg_push_data)
  );

  cne_async_fifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (FIFO_DEPTH_LOG2)
  ) u_cfg_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_mon),
    .write_open  (mon_link_open),
    .write_clear (mon_link_clear),
    .write_valid (cfg_push_valid),
    .write_data  (cfg_push_data),
    .write_room  (cfg_push_room),
    .read_clk    (clk_dsp),
    .read_open   (dsp_link_open),
    .read_clear  (dsp_link_clear),
    .read_valid  (cfg_word_valid),
    .read_ready  (1'b1),
    .read_data   (cfg_word)
  );

  cne_cfg_decode u_cfg_decode (
    .clk           (clk_dsp),
    .reset_n       (east_reset_n),
    .link_open     (dsp_link_open),
    .fifo_valid    (cfg_word_valid),
    .fifo_data     (cfg_word),
    .write_select  (cfg_write_select),
    .write_address (cfg_write_address),
    .write_data    (cfg_write_data)
  );

  cne_cfg_pipe u_cfg_pipe (
    .clk           (clk_dsp),
    .reset_n       (east_reset_n),
    .part_reset_n  (part_reset_n),
    .write_select  (cfg_write_select),
    .write_address (cfg_write_address),
    .write_data    (cfg_write_data),
    .cfg_write     (part_cfg_write),
    .cfg_addr      (part_cfg_addr),
    .cfg_data      (part_cfg_data)
  );

  // ==========================================================================
  // Result path
  // ==========================================================================

  cne_status_pipe u_status_pipe (
    .clk         (clk_dsp),
    .part_status (part_status),
    .status      (status)
  );

  cne_gather u_gather (
    .clk            (clk_dsp),
    .reset_n        (east_reset_n),
    .part_reset_n   (part_reset_n),
    .scan_en        (scan_en),
    .res_data       (part_res_data),
    .res_valid      (part_res_valid),
    .res_last       (part_res_last),
    .res_ready      (part_res_ready),
    .out_valid      (record_valid),
    .out_ready      (record_ready),
    .out_data       (record_data),
    .out_last       (record_last),
    .out_subcarrier (record_subcarrier)
  );

  cne_ir_scale u_ir_scale (
    .clk           (clk_dsp),
    .reset_n       (east_reset_n),
    .link_open     (dsp_link_open),
    .in_valid      (record_valid),
    .in_ready      (record_ready),
    .in_data       (record_data),
    .in_last       (record_last),
    .in_subcarrier (record_subcarrier),
    .status        (status),
    .fifo_room     (res_push_room),
    .fifo_valid    (res_push_valid),
    .fifo_data     (res_push_data)
  );

  cne_async_fifo #(
    .WIDTH      (65),
    .DEPTH_LOG2 (FIFO_DEPTH_LOG2)
  ) u_res_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_dsp),
    .write_open  (dsp_link_open),
    .write_clear (dsp_link_clear),
    .write_valid (res_push_valid),
    .write_data  (res_push_data),
    .write_room  (res_push_room),
    .read_clk    (clk_mon),
    .read_open   (mon_link_open),
    .read_clear  (mon_link_clear),
    .read_valid  (res_beat_valid),
    .read_ready  (res_beat_ready),
    .read_data   (res_beat)
  );

  cne_mon_tx u_mon_tx (
    .clk           (clk_mon),
    .reset_n       (mon_reset_n),
    .link_open     (mon_link_open),
    .fifo_valid    (res_beat_valid),
    .fifo_ready    (res_beat_ready),
    .fifo_data     (res_beat),
    .mon_res_data  (mon_res_data),
    .mon_res_valid (mon_res_valid),
    .mon_res_last  (mon_res_last),
    .mon_res_ready (mon_res_ready)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[8];

  cne_subcarrier u_sc0 (
    .clk_dsp   (clk_dsp),
    .rst_dsp_n (part_reset_n[0]),
    .tap_data  (part_tap_data[0]),
    .tap_valid (part_tap_valid[0]),
    .tap_ready (part_tap_ready[0]),
    .cfg_write (part_cfg_write[0]),
    .cfg_addr  (part_cfg_addr[0]),
    .cfg_data  (part_cfg_data[0]),
    .res_data  (part_res_data[0]),
    .res_valid (part_res_valid[0]),
    .res_last  (part_res_last[0]),
    .res_ready (part_res_ready[0]),
    .status    (part_status[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[0]),
    .scan_out  (scan_chain[1])
  );

  cne_subcarrier u_sc1 (
    .clk_dsp   (clk_dsp),
    .rst_dsp_n (part_reset_n[1]),
    .tap_data  (part_tap_data[1]),
    .tap_valid (part_tap_valid[1]),
    .tap_ready (part_tap_ready[1]),
    .cfg_write (part_cfg_write[1]),
    .cfg_addr  (part_cfg_addr[1]),
    .cfg_data  (part_cfg_data[1]),
    .res_data  (part_res_data[1]),
    .res_valid (part_res_valid[1]),
    .res_last  (part_res_last[1]),
    .res_ready (part_res_ready[1]),
    .status    (part_status[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[1]),
    .scan_out  (scan_chain[2])
  );

  cne_subcarrier u_sc2 (
    .clk_dsp   (clk_dsp),
    .rst_dsp_n (part_reset_n[2]),
    .tap_data  (part_tap_data[2]),
    .tap_valid (part_tap_valid[2]),
    .tap_ready (part_tap_ready[2]),
    .cfg_write (part_cfg_write[2]),
    .cfg_addr  (part_cfg_addr[2]),
    .cfg_data  (part_cfg_data[2]),
    .res_data  (part_res_data[2]),
    .res_valid (part_res_valid[2]),
    .res_last  (part_res_last[2]),
    .res_ready (part_res_ready[2]),
    .status    (part_status[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[2]),
    .scan_out  (scan_chain[3])
  );

  cne_subcarrier u_sc3 (
    .clk_dsp   (clk_dsp),
    .rst_dsp_n (part_reset_n[3]),
    .tap_data  (part_tap_data[3]),
    .tap_valid (part_tap_valid[3]),
    .tap_ready (part_tap_ready[3]),
    .cfg_write (part_cfg_write[3]),
    .cfg_addr  (part_cfg_addr[3]),
    .cfg_data  (part_cfg_data[3]),
    .res_data  (part_res_data[3]),
    .res_valid (part_res_valid[3]),
    .res_last  (part_res_last[3]),
    .res_ready (part_res_ready[3]),
    .status    (part_status[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[3]),
    .scan_out  (scan_chain[4])
  );

  cne_subcarrier u_sc4 (
    .clk_dsp   (clk_dsp),
    .rst_dsp_n (part_reset_n[4]),
    .tap_data  (part_tap_data[4]),
    .tap_valid (part_tap_valid[4]),
    .tap_ready (part_tap_ready[4]),
    .cfg_write (part_cfg_write[4]),
    .cfg_addr  (part_cfg_addr[4]),
    .cfg_data  (part_cfg_data[4]),
    .res_data  (part_res_data[4]),
    .res_valid (part_res_valid[4]),
    .res_last  (part_res_last[4]),
    .res_ready (part_res_ready[4]),
    .status    (part_status[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[4]),
    .scan_out  (scan_chain[5])
  );

  cne_subcarrier u_sc5 (
    .clk_dsp   (clk_dsp),
    .rst_dsp_n (part_reset_n[5]),
    .tap_data  (part_tap_data[5]),
    .tap_valid (part_tap_valid[5]),
    .tap_ready (part_tap_ready[5]),
    .cfg_write (part_cfg_write[5]),
    .cfg_addr  (part_cfg_addr[5]),
    .cfg_data  (part_cfg_data[5]),
    .res_data  (part_res_data[5]),
    .res_valid (part_res_valid[5]),
    .res_last  (part_res_last[5]),
    .res_ready (part_res_ready[5]),
    .status    (part_status[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[5]),
    .scan_out  (scan_chain[6])
  );

  cne_subcarrier u_sc6 (
    .clk_dsp   (clk_dsp),
    .rst_dsp_n (part_reset_n[6]),
    .tap_data  (part_tap_data[6]),
    .tap_valid (part_tap_valid[6]),
    .tap_ready (part_tap_ready[6]),
    .cfg_write (part_cfg_write[6]),
    .cfg_addr  (part_cfg_addr[6]),
    .cfg_data  (part_cfg_data[6]),
    .res_data  (part_res_data[6]),
    .res_valid (part_res_valid[6]),
    .res_last  (part_res_last[6]),
    .res_ready (part_res_ready[6]),
    .status    (part_status[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[6]),
    .scan_out  (scan_chain[7])
  );

  cne_subcarrier u_sc7 (
    .clk_dsp   (clk_dsp),
    .rst_dsp_n (part_reset_n[7]),
    .tap_data  (part_tap_data[7]),
    .tap_valid (part_tap_valid[7]),
    .tap_ready (part_tap_ready[7]),
    .cfg_write (part_cfg_write[7]),
    .cfg_addr  (part_cfg_addr[7]),
    .cfg_data  (part_cfg_data[7]),
    .res_data  (part_res_data[7]),
    .res_valid (part_res_valid[7]),
    .res_last  (part_res_last[7]),
    .res_ready (part_res_ready[7]),
    .status    (part_status[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[7]),
    .scan_out  (scan_chain[8])
  );

endmodule
