// Tone stage arithmetic
package drx_tone_pkg;

  // Clamp to the signed 16-bit range
  function automatic logic [15:0] sat16(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'h7FFF;
    end else if (value < -36'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Clamp to the signed 14-bit range
  function automatic logic [13:0] sat14(input logic signed [15:0] value);
    if (value > 16'sd8191) begin
      return 14'h1FFF;
    end else if (value < -16'sd8192) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

endpackage
