// Symbol strobe
module drx_strobe (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        strobe_pin,
  output logic        sym_strobe,
  output logic        started,
  output logic [14:0] strobe_count,
  output logic        strobe_ignored,
  output logic        strobe_replaced,
  output logic [15:0] symbol
);

  localparam int PERIOD    = 31250;
  localparam int TOLERANCE = 16;

  // The count is 0 in the cycle in which sym_strobe is high, and a pin strobe
  // is sent one cycle after it is seen, so the strobe spacing is count + 1.
  localparam logic [14:0] EARLIEST = 15'(PERIOD - TOLERANCE - 1);
  localparam logic [14:0] LATEST   = 15'(PERIOD + TOLERANCE - 1);

  logic strobe_seen;
  logic in_window;
  logic accept;
  logic replace;

  // register the strobe pin
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_seen <= 1'b0;
    end else begin
      strobe_seen <= strobe_pin;
    end
  end

  // check the strobe against the window
  assign in_window = strobe_count >= EARLIEST && strobe_count <= LATEST;
  assign accept    = strobe_seen && (!started || in_window);
  assign replace   = started && !strobe_seen && strobe_count == LATEST;

  // send accepted and replaced strobes, count the period and the symbols
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_strobe      <= 1'b0;
      started         <= 1'b0;
      strobe_count    <= '0;
      strobe_ignored  <= 1'b0;
      strobe_replaced <= 1'b0;
      symbol          <= '0;
    end else begin
      sym_strobe      <= accept | replace;
      strobe_ignored  <= strobe_seen & ~accept;
      strobe_replaced <= replace;
      if (accept || replace) begin
        started      <= 1'b1;
        strobe_count <= '0;
        symbol       <= symbol + 16'd1;
      end else if (started) begin
        strobe_count <= strobe_count + 15'd1;
      end
    end
  end

endmodule
