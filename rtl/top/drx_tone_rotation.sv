// Slip rotation pass
module drx_tone_rotation (
  input  logic        clk,
  input  logic        clk_rotation,
  input  logic        rst_n,

  input  logic [3:0]  slip_valid,
  input  logic [3:0]  slip_dir,
  input  logic        symbol_start,
  input  logic        turn_allow,
  output logic        turn_hold,
  output logic        turning,
  output logic [1:0]  turn_line,

  output logic        turn_start,
  output logic        turn_take,
  input  logic        candidate,
  input  logic [8:0]  candidate_slot,
  input  logic [10:0] candidate_tone,
  input  logic        candidate_last,

  input  logic [3:0]  tap_fill,
  input  logic [1:0]  tap_hold,
  output logic [3:0]  tap_lock,
  output logic [1:0]  busy,

  output logic        rot_req,
  output logic [11:0] rot_e,
  input  logic [31:0] rot_data,

  output logic        leg_req,
  output logic        leg_conj,
  output logic [31:0] leg_even_w,
  input  logic [31:0] even_p,
  input  logic [31:0] odd_p,
  input  logic [31:0] odd_tap,

  output logic        read,
  output logic [7:0]  read_word,
  output logic        write,
  output logic [7:0]  write_word,
  output logic [63:0] wdata
);

  logic [3:0] reported;
  logic [3:0] reported_dir;
  logic [3:0] due;
  logic [3:0] due_dir;
  logic [3:0] report;
  logic [3:0] report_dir;
  logic [3:0] ready;
  logic [3:0] waiting;
  logic       pick;
  logic [1:0] picked;
  logic       later;
  logic       begun;
  logic       even_go;
  logic       odd_go;
  logic       line_done;
  logic [7:0] flight;
  logic [7:0] lone;

  // Take a move reported at a strobe at the next deskew time, so that it is
  // turned after the slots then starting. A move in the cycle of
  // symbol_start counts as reported before it.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      report[l]     = slip_valid[l] || reported[l];
      report_dir[l] = slip_valid[l] ? slip_dir[l] : reported_dir[l];
    end
  end

  // Clear a move from due once its pass is picked, so that a move taken while
  // its own line is turned gets a pass of its own before the next symbol.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      waiting[l] = due[l] && !(pick && picked == 2'(l));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reported     <= 4'd0;
      reported_dir <= 4'd0;
      due          <= 4'd0;
      due_dir      <= 4'd0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (!waiting[l]) begin
          due[l] <= 1'b0;
        end

        if (symbol_start) begin
          reported[l] <= 1'b0;

          // Merge with a move still waiting; opposite moves cancel
          if (report[l] && !waiting[l]) begin
            due[l]     <= 1'b1;
            due_dir[l] <= report_dir[l];
          end else if (report[l] && report_dir[l] != due_dir[l]) begin
            due[l] <= 1'b0;
          end
        end else if (slip_valid[l]) begin
          reported[l]     <= 1'b1;
          reported_dir[l] <= slip_dir[l];
        end
      end
    end
  end

  // Hold off the next symbol while a move waits or a pass runs
  assign turn_hold = |due || turning;

  // Pick the lowest due line whose taps are not being filled
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      ready[l] = due[l] && !tap_fill[l];
    end
    pick   = turn_allow && !turning && (ready != 4'd0);
    picked = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (ready[l]) begin
        picked = 2'(l);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      tap_lock[l] = turning && turn_line == 2'(l);
    end
  end

  // Issue a tap pair on its even slot unless the window waits for the
  // memory, and its odd slot in the next cycle. The pass stops only between
  // pairs, so a window access meets no pair half turned.
  assign even_go   = begun && candidate && !candidate_slot[0] && !tap_hold[turn_line[0]];
  assign odd_go    = begun && candidate && candidate_slot[0];
  assign turn_take = even_go || odd_go;
  assign rot_req   = turn_take;
  assign rot_e     = {1'b0, candidate_tone};
  assign line_done = begun && !candidate && (flight == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turning    <= 1'b0;
      turn_line  <= 2'd0;
      turn_start <= 1'b0;
      later      <= 1'b0;
      begun      <= 1'b0;
      flight     <= 8'd0;
      lone       <= 8'd0;
    end else begin
      turn_start <= pick;
      begun      <= turn_start || (begun && !line_done);
      flight     <= {flight[6:0], even_go};
      lone       <= {lone[6:0], even_go && candidate_last};
      if (pick) begin
        turning   <= 1'b1;
        turn_line <= picked;
        later     <= due_dir[picked];
      end else if (line_done) begin
        turning <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      busy[m] = turning && turn_line[0] == m[0] && (even_go || flight != 8'd0);
    end
  end

  // Read the pair a cycle after its even slot and count the written pairs
  always_ff @(posedge clk) begin
    if (even_go) begin
      read_word <= candidate_slot[8:1];
    end
    if (turn_start) begin
      write_word <= 8'd0;
    end else if (write) begin
      write_word <= write_word + 8'd1;
    end
  end

  assign read = flight[0];

  // Hold the even tap's factor until the odd one arrives, then turn both
  always_ff @(posedge clk_rotation) begin
    if (flight[3]) begin
      leg_even_w <= rot_data;
    end
  end

  assign leg_req  = flight[4];
  assign leg_conj = !later;

  // Write the pair back, a lone last even tap beside its odd neighbour as read
  assign write = flight[7];
  assign wdata = {lone[7] ? odd_tap : odd_p, even_p};

endmodule
