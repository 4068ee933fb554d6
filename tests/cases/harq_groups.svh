// Fixed groups of 32 input LLRs, LLR 0 first

// All zero: A stays 0 and the next group gets k = 0
localparam int CASE_ZERO_GROUP [32] = '{default: 0};

// Coded at k = 0 after an all-zero group: 16 codewords of 12 bits, 8 of 3 bits
// and 8 of 1 bit give exactly 224 bits, so the group is stored coded
localparam int CASE_FITS_224 [32] = '{
  5, -6, 7, -31, 20, -9, 13, 31, -32, 8, 11, -5, 6, 25, -17, 30,
  1, -1, 1, -1, 1, -1, 1, -1,
  0, 0, 0, 0, 0, 0, 0, 0
};
localparam int CASE_FITS_224_BITS = 224;

// The same with one magnitude of 1 raised to 2: 225 bits, stored raw
localparam int CASE_OVER_224 [32] = '{
  5, -6, 7, -31, 20, -9, 13, 31, -32, 8, 11, -5, 6, 25, -17, 30,
  2, -1, 1, -1, 1, -1, 1, -1,
  0, 0, 0, 0, 0, 0, 0, 0
};
localparam int CASE_OVER_224_BITS = 225;

// Largest input magnitudes: a retransmission of the same values saturates at 63
localparam int CASE_MAX_MAGNITUDE [32] = '{
  -32, 31, -32, 31, -32, 31, -32, 31, -32, 31, -32, 31, -32, 31, -32, 31,
  31, -32, 31, -32, 31, -32, 31, -32, 31, -32, 31, -32, 31, -32, 31, -32
};

// Sixteen magnitudes of 10 and sixteen zeros: 144 bits at k = 2 and 224 bits
// at k = 1, both stored coded
localparam int CASE_K_EDGE [32] = '{
  10, -10, 10, -10, 10, -10, 10, -10, 10, -10, 10, -10, 10, -10, 10, -10,
  0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0
};
localparam int CASE_K_EDGE_BITS [2] = '{224, 144};

// Worked example of the code: A = 400 and N = 64 give k = 2, and a
// magnitude of 13 at k = 2 takes 7 bits
localparam int CASE_EXAMPLE_ACC = 400;
localparam int CASE_EXAMPLE_CNT = 64;
localparam int CASE_EXAMPLE_K = 2;
localparam int CASE_EXAMPLE_MAG = 13;
localparam int CASE_EXAMPLE_BITS = 7;
