// Symbol scheduler
module drx_scheduler (
  input  logic              core_clk,
  input  logic              rst_n,

  input  logic              started,
  input  logic [14:0]       strobe_count,
  input  logic [15:0]       deskew,
  input  logic [3:0]        line_enable,
  input  logic [3:0]        lms_enable,

  input  logic [3:0][1:0]   line_sb_last,
  input  logic [3:0][3:0]   line_sb_seq,
  input  logic [3:0]        line_sb_ok,
  input  logic [3:0]        line_down,
  output logic [3:0]        line_sb_rd,
  output logic [3:0][1:0]   line_sb_slot,
  output logic [3:0][8:0]   line_sb_addr,
  input  logic [3:0]        line_sb_wait,
  input  logic [3:0]        line_sb_rvalid,
  input  logic [3:0][127:0] line_sb_rdata,

  output logic              fft_start,
  output logic [1:0]        fft_slot,
  input  logic              fft_done,
  input  logic              tables_ready,
  input  logic              fft_sb_rd,
  input  logic [1:0]        fft_sb_slot,
  input  logic [8:0]        fft_sb_addr,
  output logic              fft_sb_wait,
  output logic              fft_sb_rvalid,
  output logic [127:0]      fft_sb_rdata,

  output logic              tone_start,
  output logic [1:0]        tone_line,
  output logic [3:0]        tone_symbol,
  output logic              tone_lms,
  output logic              symbol_start,
  input  logic              tone_done,
  input  logic              last_tone,
  input  logic [15:0]       stall_cycles,
  output logic              turn_allow,
  input  logic              turn_hold,

  output logic [15:0]       symbol_cycles,
  output logic [15:0]       stall_cycles_last
);

  typedef enum logic [1:0] {
    IDLE,
    TRANSFORM,
    TONES
  } state_t;

  state_t          state;
  logic [3:0][1:0] sb_last_seen;
  logic [3:0][3:0] sb_seq_seen;
  logic [3:0]      sb_ok_seen;
  logic [3:0]      line_down_seen;
  logic [3:0][3:0] sequence_done;
  logic [3:0]      pending;
  logic            pass_request;
  logic            pass_open;
  logic            loaded_any;
  logic [15:0]     pass_cycles;
  logic [15:0]     tone_cycles;
  logic [2:0]      tones_open;
  logic [1:0]      request_slot;
  logic [8:0]      request_addr;

  logic            deskew_hit;
  logic            start;
  logic            decide;
  logic [3:0]      remaining;
  logic [3:0]      fresh;
  logic [3:0]      candidates;
  logic [3:0]      passed;
  logic            choose;
  logic [1:0]      chosen;
  logic            commit;

  // register the partitions' symbol status
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_last_seen   <= '0;
      sb_seq_seen    <= '0;
      sb_ok_seen     <= '0;
      line_down_seen <= '0;
    end else begin
      sb_last_seen   <= line_sb_last;
      sb_seq_seen    <= line_sb_seq;
      sb_ok_seen     <= line_sb_ok;
      line_down_seen <= line_down;
    end
  end

  // The deskew compare is registered, so the pass starts one cycle after D
  // and the compare stays out of the slot decision.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      deskew_hit <= 1'b0;
    end else begin
      deskew_hit <= started && {1'b0, strobe_count} == deskew;
    end
  end

  // start a pass at the deskew time, or as soon as tables, slots and the
  // rotation pass allow
  assign start      = state == IDLE && tables_ready && !turn_hold && (deskew_hit || pass_request);
  assign decide     = start || (state == TONES && tone_done);
  assign remaining  = start ? 4'hF : pending;

  // pick the next line with a new valid symbol, skipping the lines before it
  always_comb begin
    for (int line = 0; line < 4; line++) begin
      fresh[line] = line_enable[line] && sb_ok_seen[line] && sb_seq_seen[line] != sequence_done[line];
    end
    candidates = remaining & fresh;
    choose     = candidates != 4'd0;
    chosen     = 2'd0;
    for (int line = 3; line >= 0; line--) begin
      if (candidates[line]) begin
        chosen = 2'(line);
      end
    end
    passed = remaining;
    for (int line = 0; line < 4; line++) begin
      if (choose && line > chosen) begin
        passed[line] = 1'b0;
      end
    end
  end

  // run the slots of one pass
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      pending       <= '0;
      pass_request  <= 1'b0;
      sequence_done <= '0;
      fft_start     <= 1'b0;
      fft_slot      <= '0;
      tone_start    <= 1'b0;
      tone_line     <= '0;
      tone_symbol   <= '0;
      tone_lms      <= 1'b0;
      symbol_start  <= 1'b0;
    end else begin
      fft_start    <= 1'b0;
      tone_start   <= 1'b0;
      symbol_start <= deskew_hit;
      pass_request <= (pass_request | deskew_hit) & ~start;

      if (decide) begin
        pending <= remaining & ~passed;
        for (int line = 0; line < 4; line++) begin
          if (passed[line]) begin
            sequence_done[line] <= sb_seq_seen[line];
          end
        end
        if (choose) begin
          state       <= TRANSFORM;
          fft_start   <= 1'b1;
          fft_slot    <= sb_last_seen[chosen];
          tone_line   <= chosen;
          tone_symbol <= sb_seq_seen[chosen];
        end else begin
          state <= IDLE;
        end
      end else if (state == TRANSFORM && fft_done) begin
        state      <= TONES;
        tone_start <= 1'b1;
        tone_lms   <= lms_enable[tone_line] & ~line_down_seen[tone_line];
      end
    end
  end

  // lend the idle engine to the rotation pass between the slots of two symbols
  assign turn_allow = state == IDLE && tables_ready;

  // forward the FFT's requests to the selected partition
  // One slot and address serve all four partitions, since a partition takes
  // them only with its own sb_rd.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_slot <= '0;
      request_addr <= '0;
    end else if (fft_sb_rd) begin
      request_slot <= fft_sb_slot;
      request_addr <= fft_sb_addr;
    end
  end

  for (genvar line = 0; line < 4; line++) begin : g_request
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_sb_rd[line] <= 1'b0;
      end else begin
        line_sb_rd[line] <= fft_sb_rd && tone_line == line;
      end
    end

    assign line_sb_slot[line] = request_slot;
    assign line_sb_addr[line] = request_addr;
  end

  // return the selected partition's answers to the FFT
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_sb_wait   <= 1'b0;
      fft_sb_rvalid <= 1'b0;
    end else begin
      fft_sb_wait   <= line_sb_wait[tone_line];
      fft_sb_rvalid <= line_sb_rvalid[tone_line];
    end
  end

  always_ff @(posedge core_clk) begin
    if (line_sb_rvalid[tone_line]) begin
      fft_sb_rdata <= line_sb_rdata[tone_line];
    end
  end

  // Measure from the strobe to the last tone of the pass. The pass counter is
  // loaded from the strobe count, so it keeps counting past a later strobe.
  assign commit = pass_open && ((state == IDLE && tones_open == 3'd0) || start);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_open     <= 1'b0;
      loaded_any    <= 1'b0;
      pass_cycles   <= '0;
      tone_cycles   <= '0;
      tones_open    <= '0;
      symbol_cycles <= '0;
    end else begin
      if (start) begin
        pass_cycles <= {1'b0, strobe_count} + 16'd1;
      end else if (pass_cycles != 16'hFFFF) begin
        pass_cycles <= pass_cycles + 16'd1;
      end

      if (last_tone) begin
        tone_cycles <= pass_cycles;
      end

      if (tone_start && !last_tone && tones_open != 3'd7) begin
        tones_open <= tones_open + 3'd1;
      end else if (last_tone && !tone_start && tones_open != 3'd0) begin
        tones_open <= tones_open - 3'd1;
      end

      if (commit && loaded_any) begin
        symbol_cycles <= tone_cycles;
      end

      pass_open <= start | (pass_open & ~commit);

      if (start) begin
        loaded_any <= choose;
      end else if (decide && choose) begin
        loaded_any <= 1'b1;
      end
    end
  end

  // keep the stall sum of the symbol that has just ended
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_cycles_last <= '0;
    end else if (symbol_start) begin
      stall_cycles_last <= stall_cycles;
    end
  end

endmodule
