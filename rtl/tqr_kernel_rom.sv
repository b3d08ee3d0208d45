// Transform kernel ROM
module tqr_kernel_rom #(
  parameter int LANE = 0,
  parameter bit INVERSE = 0,
  parameter int STEP_BITS = 3
) (
  input  logic [1:0]           kernel,
  input  logic [2:0]           log2n,
  input  logic [4-STEP_BITS:0] output_high,
  input  logic [4:0]           index,
  output logic signed [6:0]    coefficient
);

  // Kernel figures of the AVS3 video standard (Information technology - Intelligent media coding -
  // Part 2: Video), inverse transform process. COSINE is the first column of the 32-point DCT-II
  // kernel, and SINE_N is 0 followed by the first row of the N-point DST-VII kernel. Every other
  // entry is one of these with a sign, chosen by the phase of the entry. SINE_8[0] is never read.
  localparam logic [5:0] COSINE [32] = '{
    32, 45, 45, 45, 44, 44, 43, 43, 42, 41, 40, 39, 38, 36, 35, 34,
    32, 30, 29, 27, 25, 23, 21, 19, 17, 15, 13, 11,  9,  7,  4,  2
  };

  localparam logic [5:0] SINE_4 [5] = '{0, 15, 27, 37, 42};

  localparam logic [5:0] SINE_8 [9] = '{0, 8, 16, 23, 30, 35, 39, 42, 44};

  localparam logic [5:0] SINE_16 [17] = '{
    0, 4, 8, 13, 17, 20, 24, 28, 31, 34, 36, 39, 41, 42, 43, 44, 45
  };

  localparam logic [4:0] OUTPUT_LOW = 5'(LANE % (1 << STEP_BITS));

  typedef logic [6:0] dst7_table_t [3 * 256];

  // Return DST-VII entry n of row k of the N-point kernel as a sign bit and a magnitude
  function automatic logic [6:0] dst7_entry(input int size, input int k, input int n);
    int period;
    int sine_phase;
    int offset;
    logic [5:0] sine;
    period = 2 * size + 1;
    sine_phase = ((2 * k + 1) * (n + 1)) % (2 * period);
    offset = sine_phase % period;
    if (offset > size) begin
      offset = period - offset;
    end
    if (size == 4) begin
      sine = SINE_4[offset];
    end else if (size == 8) begin
      sine = SINE_8[offset];
    end else begin
      sine = SINE_16[offset];
    end
    return {sine_phase > period, sine};
  endfunction

  // Return the DST-VII kernels at 4, 8 and 16 points, each repeated over 16 x 16 entries
  function automatic dst7_table_t dst7_tables();
    dst7_table_t entries;
    int size;
    for (int size_bits = 2; size_bits <= 4; size_bits++) begin
      size = 1 << size_bits;
      for (int k = 0; k < 16; k++) begin
        for (int n = 0; n < 16; n++) begin
          entries[256 * (size_bits - 2) + 16 * k + n] = dst7_entry(size, k % size, n % size);
        end
      end
    end
    return entries;
  endfunction

  localparam dst7_table_t DST7 = dst7_tables();

  logic [4:0]        output_index;
  logic [4:0]        size_mask;
  logic              dct2;
  logic              reverse;
  logic [4:0]        frequency;
  logic [4:0]        sample;
  logic [4:0]        row;
  logic [5:0]        odd_column;
  logic [6:0]        phase;
  logic [6:0]        entry;
  logic [4:0]        angle;
  logic              dst7_negative;
  logic [5:0]        dst7_magnitude;
  logic              negative;
  logic [5:0]        magnitude;
  logic signed [6:0] value;

  // Form the output index modulo 32, whose low bits the lane never changes
  assign output_index = (5'(output_high) << STEP_BITS) | OUTPUT_LOW;

  // Map DCT-VIII onto DST-VII with the sample index reversed
  assign size_mask = ~(5'b11111 << log2n);
  assign dct2 = kernel == tqr_pkg::KERNEL_DCT2;
  assign reverse = kernel == tqr_pkg::KERNEL_DCT8;

  if (INVERSE) begin : g_inverse
    assign frequency = index;
    assign sample = reverse ? ~output_index : output_index;
  end else begin : g_forward
    assign frequency = output_index;
    assign sample = reverse ? ~index : index;
  end

  // DCT-II row k of N points is row r = 32k/N of 32 points, and its entry in column c has the
  // phase r(2c + 1) in 128ths of a period.
  assign row = frequency << (3'd5 - log2n);
  assign odd_column = {sample & size_mask, 1'b1};

  assign phase = 7'(row * odd_column);

  // Read DST-VII
  always_comb begin
    case (log2n)
      3'd2: entry = DST7[{2'd0, frequency[3:0], sample[3:0]}];
      3'd3: entry = DST7[{2'd1, frequency[3:0], sample[3:0]}];
      default: entry = DST7[{2'd2, frequency[3:0], sample[3:0]}];
    endcase
  end

  assign dst7_negative = entry[6];
  assign dst7_magnitude = entry[5:0];

  // Fold the DCT-II phase into the first quadrant. Phases 32 and 96, where the cosine is zero,
  // never occur.
  assign angle = phase[5] ? -phase[4:0] : phase[4:0];

  // Select the sign and magnitude, negating the odd DCT-VIII frequencies so that the sign rides
  // on every product
  always_comb begin
    if (dct2) begin
      negative = phase[6] ^ phase[5];
      magnitude = COSINE[angle];
    end else begin
      negative = dst7_negative ^ (reverse & frequency[0]);
      magnitude = dst7_magnitude;
    end
  end

  assign value = {1'b0, magnitude};
  assign coefficient = negative ? -value : value;

endmodule
