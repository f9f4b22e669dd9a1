// Pilot phase
module drx_tone_pilot (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             tone_start,
  input  logic             tone_done,
  input  logic [1:0]       line,
  input  logic [3:0][17:0] pilot,
  input  logic             valid11,
  input  logic             pilot11,
  input  logic [31:0]      y,

  output logic             cordic_req,
  output logic [31:0]      cordic_y,
  input  logic             cordic_busy,
  input  logic             cordic_valid,
  input  logic [15:0]      cordic_angle,

  output logic [3:0]       pilot_valid,
  output logic [15:0]      pilot_phase
);

  logic       seen;
  logic       waiting;
  logic       ready;
  logic       slot_over;
  logic [1:0] pilot_line;
  logic [1:0] quadrant;

  assign quadrant = pilot[pilot_line][17:16];

  // Measure the first slot of the pilot tone once the CORDIC is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen        <= 1'b0;
      waiting     <= 1'b0;
      ready       <= 1'b0;
      slot_over   <= 1'b0;
      cordic_req  <= 1'b0;
      pilot_line  <= 2'd0;
      pilot_valid <= 4'd0;
    end else begin
      pilot_valid <= 4'd0;
      if (tone_start) begin
        seen      <= 1'b0;
        ready     <= 1'b0;
        slot_over <= 1'b0;
      end else if (valid11 && pilot11 && !seen) begin
        seen       <= 1'b1;
        cordic_req <= 1'b1;
        pilot_line <= line;
      end

      if (cordic_req && !cordic_busy) begin
        cordic_req <= 1'b0;
        waiting    <= 1'b1;
      end

      if (waiting && cordic_valid) begin
        waiting <= 1'b0;
        ready   <= 1'b1;
      end

      if (tone_done) begin
        slot_over <= 1'b1;
      end

      // Send the phase once the slot has finished
      if (ready && slot_over) begin
        ready                   <= 1'b0;
        pilot_valid[pilot_line] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid11 && pilot11 && !seen) begin
      cordic_y <= y;
    end
  end

  // Refer the angle to the pilot's quadrant centre
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_phase <= 16'd0;
    end else if (waiting && cordic_valid) begin
      pilot_phase <= cordic_angle - 16'h2000 - {quadrant, 14'd0};
    end
  end

endmodule
