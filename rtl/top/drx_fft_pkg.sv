// FFT point mapping and clamping
package drx_fft_pkg;

  // find the bank of leg 0
  function automatic logic [1:0] first_bank(input logic [8:0] index);
    first_bank = index[8:7] + index[6:5] + index[4:3] + index[2:1] + {index[0], 1'b0};
  endfunction

  // find the bank of a point
  function automatic logic [1:0] point_bank(input logic [10:0] point);
    point_bank = point[9:8] + point[7:6] + point[5:4] + point[3:2] + point[1:0] + {point[10], 1'b0};
  endfunction

  // address one leg of a butterfly
  // Butterfly n = {i, b, h} reads point {h, b, leg, i} in stages 1 to 5, and a
  // bank word holds four points, so the address is the point less two bits.
  function automatic logic [8:0] butterfly_address(input logic [8:0] index, input logic [1:0] leg,
                                                   input logic [2:0] stage);
    case (stage)
      3'd1:    butterfly_address = {index[0], leg, index[8:3]};
      3'd2:    butterfly_address = {index[0], index[2:1], leg, index[8:5]};
      3'd3:    butterfly_address = {index[0], index[4:1], leg, index[8:7]};
      3'd4:    butterfly_address = {index[0], index[6:1], leg};
      default: butterfly_address = {index[0], index[8:1]};
    endcase
  endfunction

  // map tone k to its point
  function automatic logic [10:0] tone_point(input logic [10:0] tone);
    tone_point = {tone[0], tone[2:1], tone[4:3], tone[6:5], tone[8:7], tone[10:9]};
  endfunction

  // clamp to 16 bits
  function automatic logic [15:0] saturate(input logic [19:0] value);
    if (value[19:15] == {5{value[19]}}) begin
      saturate = value[15:0];
    end else begin
      saturate = {value[19], {15{~value[19]}}};
    end
  endfunction

  // give the rounding constant
  function automatic logic [2:0] round_bit(input logic [1:0] shift);
    case (shift)
      2'd0:    round_bit = 3'd0;
      2'd1:    round_bit = 3'd1;
      2'd2:    round_bit = 3'd2;
      default: round_bit = 3'd4;
    endcase
  endfunction

endpackage
