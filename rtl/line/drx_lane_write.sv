// Lane capture and buffer storage
module drx_lane_write (
  input  logic              lane_clk,
  input  logic              lane_rst_n,
  input  logic              test_mode,
  input  logic [13:0]       lane_data,
  input  logic              core_hold,
  output logic [15:0][13:0] storage,
  output logic [4:0]        wptr_gray,
  output logic              lane_down
);

  logic        rst_sync_n;
  logic        hold;
  logic [13:0] sample;
  logic [4:0]  wptr;
  logic [1:0]  release_count;

  // synchronize the lane reset and the core hold
  drx_reset_sync u_reset_sync (
    .clk        (lane_clk),
    .rst_n      (lane_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  drx_sync2 u_hold_sync (
    .clk   (lane_clk),
    .rst_n (rst_sync_n),
    .d     (core_hold),
    .q     (hold)
  );

  // capture the AFE sample
  always_ff @(posedge lane_clk) begin
    sample <= lane_data;
  end

  // write one lane cycle after capture
  always_ff @(posedge lane_clk) begin
    if (!hold) begin
      storage[wptr[3:0]] <= sample;
    end
  end

  // advance the write pointer, held at 0 by the core
  always_ff @(posedge lane_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      wptr <= '0;
    end else if (hold) begin
      wptr <= '0;
    end else begin
      wptr <= wptr + 5'd1;
    end
  end

  // register the Gray code of the pointer for the crossing
  always_ff @(posedge lane_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      wptr_gray <= '0;
    end else begin
      wptr_gray <= wptr ^ (wptr >> 1);
    end
  end

  // keep the lane down until four cycles after reset and hold end
  always_ff @(posedge lane_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      lane_down     <= 1'b1;
      release_count <= '0;
    end else if (hold) begin
      lane_down     <= 1'b1;
      release_count <= '0;
    end else if (lane_down) begin
      release_count <= release_count + 2'd1;
      if (release_count == 2'd3) begin
        lane_down <= 1'b0;
      end
    end
  end

endmodule
