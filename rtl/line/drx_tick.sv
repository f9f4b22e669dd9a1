// Reference tick
module drx_tick (
  input  logic clk,
  input  logic rst_n,
  input  logic sym_strobe,
  output logic slot_start,
  output logic slot_strobe
);

  localparam logic [15:0] STEP   = 16'd4416;
  localparam logic [15:0] PERIOD = 16'd31250;

  logic [14:0] phase;
  logic [15:0] phase_sum;
  logic        wrap;
  logic        tick;
  logic        pending;
  logic        pending_strobe;
  logic [2:0]  spacing;
  logic        ready;

  assign phase_sum = {1'b0, phase} + STEP;
  assign wrap      = phase_sum >= PERIOD;
  assign tick      = sym_strobe || wrap;
  assign ready     = spacing == 3'd6;

  // count the phase, cleared by the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (sym_strobe) begin
      phase <= '0;
    end else if (wrap) begin
      phase <= 15'(phase_sum - PERIOD);
    end else begin
      phase <= phase_sum[14:0];
    end
  end

  // start slots at least seven cycles apart, holding one early tick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start     <= 1'b0;
      slot_strobe    <= 1'b0;
      pending        <= 1'b0;
      pending_strobe <= 1'b0;
      spacing        <= 3'd6;
    end else begin
      slot_start  <= 1'b0;
      slot_strobe <= 1'b0;
      if (!ready) begin
        spacing <= spacing + 3'd1;
      end
      if (ready && pending) begin
        slot_start     <= 1'b1;
        slot_strobe    <= pending_strobe;
        spacing        <= '0;
        pending        <= tick;
        pending_strobe <= sym_strobe;
      end else if (ready && tick) begin
        slot_start  <= 1'b1;
        slot_strobe <= sym_strobe;
        spacing     <= '0;
      end else if (tick) begin
        pending        <= 1'b1;
        pending_strobe <= sym_strobe;
      end
    end
  end

endmodule
