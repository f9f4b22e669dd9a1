// Elastic buffer read side
module drx_lane_read (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [15:0][13:0]   storage,
  input  logic [4:0]          wptr_gray,
  input  logic                lane_down,
  output logic                core_hold,
  output logic                down,
  output logic                idle,
  output logic                moved,
  input  logic                pull,
  input  logic                pull_restart,
  input  logic [1:0]          advance,
  output logic [1:0]          shift_count,
  output logic signed [13:0]  word0,
  output logic signed [13:0]  word1,
  output logic                overflow,
  output logic                underflow
);

  logic [4:0] gray_sync;
  logic [4:0] gray_delay;
  logic [4:0] wsync;
  logic [4:0] wsync_next;
  logic [4:0] rptr;
  logic [4:0] rbase;
  logic [4:0] occupancy;
  logic [3:0] rbase_next;
  logic [4:0] hold_count;
  logic [6:0] idle_count;
  logic       held;
  logic       pulling;

  // hold the lane write side after a core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_hold  <= 1'b1;
      hold_count <= '0;
    end else if (core_hold) begin
      hold_count <= hold_count + 5'd1;
      if (hold_count == 5'd31) begin
        core_hold <= 1'b0;
      end
    end
  end

  // synchronize the lane-down level
  drx_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_down_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lane_down),
    .q     (down)
  );

  // synchronize the Gray write pointer bit by bit
  for (genvar b = 0; b < 5; b++) begin : g_gray_sync
    drx_sync2 u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wptr_gray[b]),
      .q     (gray_sync[b])
    );
  end

  // convert to binary
  for (genvar b = 0; b < 5; b++) begin : g_binary
    assign wsync_next[b] = ^gray_delay[4:b];
  end

  // delay the pointer two stages behind the down level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_delay <= '0;
      wsync      <= '0;
      moved      <= 1'b0;
    end else begin
      gray_delay <= gray_sync;
      wsync      <= wsync_next;
      moved      <= !down && (wsync_next != wsync);
    end
  end

  // detect a lane that stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (down || moved) begin
      idle_count <= '0;
    end else if (!idle_count[6]) begin
      idle_count <= idle_count + 7'd1;
    end
  end

  assign idle = idle_count[6];
  assign held = down || idle;

  // start a restarted read side at the start-up fill
  assign rbase = pull_restart ? wsync - 5'd8 : rptr;

  // select the next two buffer words
  assign rbase_next = rbase[3:0] + 4'd1;
  assign word0 = storage[rbase[3:0]];
  assign word1 = storage[rbase_next];

  assign occupancy   = wsync - rbase;
  assign pulling     = pull && !held && (advance != 2'd0);
  assign shift_count = pulling ? advance : 2'd0;

  // move the read pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rptr <= '0;
    end else if (pulling) begin
      rptr <= rbase + {3'd0, advance};
    end else if (pull_restart) begin
      rptr <= rbase;
    end
  end

  // flag occupancy outside the safe range
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow  <= 1'b0;
      underflow <= 1'b0;
    end else begin
      overflow  <= pulling && (occupancy > 5'd14);
      underflow <= pulling && ((occupancy < 5'd2) || ((advance == 2'd2) && (occupancy < 5'd3)));
    end
  end

endmodule
