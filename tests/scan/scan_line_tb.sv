// Scan shift of the line partition
`timescale 1ns/1ps

module scan_line_tb;

  logic       clock;
  logic [8:0] scan_in;
  wire  [8:0] scan_out;

  // Shift mode: every clock from the driver, resets released, test mode on
  drx_line dut (
    .lane_clk    (clock),
    .lane_rst_n  (1'b1),
    .lane_data   (14'd0),
    .core_clk    (clock),
    .core_rst_n  (1'b1),
    .sym_strobe  (1'b0),
    .cfg_sel     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (7'd0),
    .cfg_wdata   (32'd0),
    .cfg_rdata   (),
    .sb_rd       (1'b0),
    .sb_slot     (2'd0),
    .sb_addr     (9'd0),
    .sb_wait     (),
    .sb_rvalid   (),
    .sb_rdata    (),
    .sb_last     (),
    .sb_seq      (),
    .sb_ok       (),
    .pilot_valid (1'b0),
    .pilot_phase (16'd0),
    .slip_valid  (),
    .slip_dir    (),
    .slip_sym    (),
    .line_down   (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .test_mode   (1'b1),
    .scan_out    (scan_out)
  );

  scan_shift #(.CHAINS(9), .NAME("scan_line")) u_shift (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
