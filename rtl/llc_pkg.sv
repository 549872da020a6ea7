// ----------------------------------------------------------------------
// llc_pkg.sv                  Shared constants and SEC-DED functions
// ----------------------------------------------------------------------

package llc_pkg;

  // Address fields
  localparam int ADDR_W      = 44;
  localparam int LINE_ADDR_W = 38;
  localparam int BANK_W      = 3;
  localparam int SET_W       = 6;
  localparam int TAG_W       = 29;
  localparam int WAY_W       = 4;
  localparam int WAYS        = 16;
  localparam int BANKS       = 8;

  // Request and channel fields
  localparam int ID_W        = 12;
  localparam int SIG_W       = 11;
  localparam int MISS_ID_W   = 3;
  localparam int LINE_W      = 512;
  localparam int CODE_W      = 576;
  localparam int CREDIT_W    = 5;

  // Write-data buffer, one slot for each wdat_ credit
  localparam int WDAT_SLOTS  = 12;
  // Banks 2 to 5 stand in the east half of the slice, each half with its
  // own down-data register
  localparam logic [7:0] EAST_BANKS = 8'b0011_1100;

  // Pass kinds
  localparam logic [1:0] PASS_LOOKUP  = 2'd0;
  localparam logic [1:0] PASS_EVICT   = 2'd1;
  localparam logic [1:0] PASS_FILL    = 2'd2;
  localparam logic [1:0] PASS_INSTALL = 2'd3;

  // Response status
  localparam logic [1:0] STATUS_OKAY        = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED   = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTED = 2'd2;
  localparam logic [1:0] STATUS_WRITE_ACK   = 2'd3;

  // Check pattern of a poisoned fill
  localparam logic [7:0] POISON_CHECK = 8'h03;

  // ------------------------------------------------------------------
  // SEC-DED (72,64), extended Hamming
  // ------------------------------------------------------------------

  // Codeword position of data bit i
  function automatic int unsigned ecc_data_position(input int unsigned index);
    int unsigned position;
    int unsigned count;
    position = 0;
    count = 0;
    for (int unsigned p = 1; p < 72; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == index) begin
          position = p;
        end
        count++;
      end
    end
    return position;
  endfunction

  // Data bits covered by check bit b
  function automatic logic [63:0] ecc_mask(input int unsigned b);
    logic [63:0] mask;
    for (int unsigned i = 0; i < 64; i++) begin
      mask[i] = ((ecc_data_position(i) >> b) & 1) != 0;
    end
    return mask;
  endfunction

  localparam logic [63:0] ECC_MASK_0 = ecc_mask(0);
  localparam logic [63:0] ECC_MASK_1 = ecc_mask(1);
  localparam logic [63:0] ECC_MASK_2 = ecc_mask(2);
  localparam logic [63:0] ECC_MASK_3 = ecc_mask(3);
  localparam logic [63:0] ECC_MASK_4 = ecc_mask(4);
  localparam logic [63:0] ECC_MASK_5 = ecc_mask(5);
  localparam logic [63:0] ECC_MASK_6 = ecc_mask(6);

  // Codeword positions of all data bits, seven bits each
  function automatic logic [447:0] ecc_positions();
    logic [447:0] positions;
    for (int unsigned i = 0; i < 64; i++) begin
      positions[7*i +: 7] = 7'(ecc_data_position(i));
    end
    return positions;
  endfunction

  localparam logic [447:0] ECC_POSITION = ecc_positions();

  function automatic logic [6:0] ecc_hamming(input logic [63:0] data);
    return {^(data & ECC_MASK_6),
            ^(data & ECC_MASK_5),
            ^(data & ECC_MASK_4),
            ^(data & ECC_MASK_3),
            ^(data & ECC_MASK_2),
            ^(data & ECC_MASK_1),
            ^(data & ECC_MASK_0)};
  endfunction

  function automatic logic [7:0] ecc_encode(input logic [63:0] data);
    logic [6:0] hamming;
    hamming = ecc_hamming(data);
    return {^{data, hamming}, hamming};
  endfunction

  typedef struct packed {
    logic [63:0] data;
    logic        corrected;
    logic        uncorrected;
  } ecc_result_t;

  function automatic ecc_result_t ecc_decode(input logic [63:0] data, input logic [7:0] check);
    ecc_result_t result;
    logic [6:0]  syndrome;
    logic        parity;
    logic [63:0] fixed;
    syndrome = ecc_hamming(data) ^ check[6:0];
    parity = ^{data, check};
    fixed = data;
    result.corrected = 1'b0;
    result.uncorrected = 1'b0;
    // Odd parity with a syndrome that names a codeword position (0 to
    // 71) is a single error; above 71 no position exists, so the word
    // holds three or more errors and is uncorrectable.
    if (parity && (syndrome > 7'd71)) begin
      result.uncorrected = 1'b1;
    end else if (parity) begin
      result.corrected = 1'b1;
      for (int unsigned i = 0; i < 64; i++) begin
        if (syndrome == ECC_POSITION[7*i +: 7]) begin
          fixed[i] = ~data[i];
        end
      end
    end else if (syndrome != 7'd0) begin
      result.uncorrected = 1'b1;
    end
    result.data = fixed;
    return result;
  endfunction

endpackage
