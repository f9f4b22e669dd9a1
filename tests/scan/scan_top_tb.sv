// Scan shift of the top level
`timescale 1ns/1ps

module scan_top_tb;

  logic        clock;
  logic [48:0] scan_in;
  wire  [48:0] scan_out;

  // Shift mode: every clock from the driver, resets released, test mode on
  drx_top dut (
    .core_clk    (clock),
    .core_rst_n  (1'b1),
    .lane0_clk   (clock),
    .lane0_rst_n (1'b1),
    .lane0_data  (14'd0),
    .lane1_clk   (clock),
    .lane1_rst_n (1'b1),
    .lane1_data  (14'd0),
    .lane2_clk   (clock),
    .lane2_rst_n (1'b1),
    .lane2_data  (14'd0),
    .lane3_clk   (clock),
    .lane3_rst_n (1'b1),
    .lane3_data  (14'd0),
    .sym_strobe  (1'b0),
    .reg_clk     (clock),
    .reg_rst_n   (1'b1),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (16'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (),
    .reg_rdata   (),
    .pt_in       (144'd0),
    .pt_out      (),
    .dec_valid   (),
    .dec_ready   (1'b0),
    .dec_data    (),
    .vec_valid   (),
    .vec_ready   (1'b0),
    .vec_data    (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift #(.CHAINS(49), .NAME("scan_top")) u_shift (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
