// Dequantizer settings

module tqr_dequant_setting (
  input  logic [6:0] qp,
  input  logic [2:0] log2w,
  input  logic [2:0] log2h,
  output logic [15:0] scale,
  output logic [3:0]  shift,
  output logic        odd_area
);

  // Dequantization scales and shifts by QP, from the scaling process of the AVS3 video standard
  // (Information technology - Intelligent media coding - Part 2: Video). Every 7-bit QP has an entry,
  // so that no read is undefined, although only legal units with QP up to 79 are dequantized. The
  // scales of QP 80 to 127 repeat those 64 lower, as QP 64 to 79 do, to keep the table small.
  localparam logic [15:0] DEQUANT_SCALE [128] = '{
    32768, 36061, 38968, 42495, 46341, 50535, 55437, 60424,
    32932, 35734, 38968, 42495, 46177, 50535, 55109, 59933,
    65535, 35734, 38968, 42577, 46341, 50617, 55027, 60097,
    32809, 35734, 38968, 42454, 46382, 50576, 55109, 60056,
    65535, 35734, 38968, 42495, 46320, 50515, 55109, 60076,
    65535, 35744, 38968, 42495, 46341, 50535, 55099, 60087,
    65535, 35734, 38973, 42500, 46341, 50535, 55109, 60097,
    32771, 35734, 38965, 42497, 46341, 50535, 55109, 60099,
    32768, 36061, 38968, 42495, 46341, 50535, 55437, 60424,
    32932, 35734, 38968, 42495, 46177, 50535, 55109, 59933,
    65535, 35734, 38968, 42577, 46341, 50617, 55027, 60097,
    32809, 35734, 38968, 42454, 46382, 50576, 55109, 60056,
    65535, 35734, 38968, 42495, 46320, 50515, 55109, 60076,
    65535, 35744, 38968, 42495, 46341, 50535, 55099, 60087,
    65535, 35734, 38973, 42500, 46341, 50535, 55109, 60097,
    32771, 35734, 38965, 42497, 46341, 50535, 55109, 60099
  };

  localparam logic [3:0] DEQUANT_SHIFT [128] = '{
    14, 14, 14, 14, 14, 14, 14, 14,
    13, 13, 13, 13, 13, 13, 13, 13,
    13, 12, 12, 12, 12, 12, 12, 12,
    11, 11, 11, 11, 11, 11, 11, 11,
    11, 10, 10, 10, 10, 10, 10, 10,
    10,  9,  9,  9,  9,  9,  9,  9,
     9,  8,  8,  8,  8,  8,  8,  8,
     7,  7,  7,  7,  7,  7,  7,  7,
     6,  6,  6,  6,  6,  6,  6,  6,
     5,  5,  5,  5,  5,  5,  5,  5,
     0,  0,  0,  0,  0,  0,  0,  0,
     0,  0,  0,  0,  0,  0,  0,  0,
     0,  0,  0,  0,  0,  0,  0,  0,
     0,  0,  0,  0,  0,  0,  0,  0,
     0,  0,  0,  0,  0,  0,  0,  0,
     0,  0,  0,  0,  0,  0,  0,  0
  };

  logic [2:0] size_log2;

  // Scale, shift T = DEQUANT_SHIFT + L - 4 and the odd-area flag
  assign size_log2 = 3'((4'(log2w) + 4'(log2h)) >> 1);
  assign scale = DEQUANT_SCALE[qp];
  assign shift = DEQUANT_SHIFT[qp] + 4'(size_log2) - 4'd4;
  assign odd_area = log2w[0] ^ log2h[0];

endmodule
