// DP16KD simulation model
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter INIT_DATA           = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0, parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0, parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0, parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0, parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0, parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0, parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0, parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0, parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0, parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0, parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0, parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0, parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0, parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0, parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0, parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0, parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0, parameter [319:0] INITVAL_3F = 320'h0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  // The array is kept as 18-bit words, as INITVAL lays it out. A 36-bit
  // port is the write side (A) or read side (B) of the pseudo-dual-port mode.
  // A 4-bit port takes the low or high nibble of a 9-bit half, leaving its ninth bit.
  wire wide = DATA_WIDTH_A == 36;

  logic [17:0] memory [1024];

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire        clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire        enable_a = CEA && {CSA2, CSA1, CSA0} == 3'b000;
  wire        enable_b = CEB && {CSB2, CSB1, CSB0} == 3'b000;
  wire        async_reset_a = RESETMODE == "ASYNC" && RSTA;
  wire        async_reset_b = RESETMODE == "ASYNC" && RSTB;

  logic [17:0] read_a = '0, read_b = '0, read_wide = '0;
  logic [17:0] register_a = '0, register_b = '0, register_wide = '0;
  wire  [17:0] out_a = wide ? (REGMODE_B == "OUTREG" ? register_wide : read_wide)
                            : (REGMODE_A == "OUTREG" ? register_a : read_a);
  wire  [17:0] out_b = REGMODE_B == "OUTREG" ? register_b : read_b;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // Check the configuration
  initial begin
    if (!(DATA_WIDTH_A == DATA_WIDTH_B && (DATA_WIDTH_A == 4 || DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 ||
                                           DATA_WIDTH_A == 36)))
      $fatal(1, "DP16KD model supports equal port widths of 4, 9, 18 or 36 only");
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "DP16KD model supports REGMODE \"NOREG\" and \"OUTREG\" only");
    if (DATA_WIDTH_A == 36 && REGMODE_A != REGMODE_B)
      $fatal(1, "DP16KD model needs equal REGMODE_A and REGMODE_B in the 36-bit mode");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD model supports CSDECODE \"0b000\" only");
  end

  // Load INITVAL, sixteen 18-bit words to a row at 20-bit spacing
  initial begin
    logic [319:0] rows [64];
    rows = '{INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
             INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
             INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
             INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
             INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
             INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
             INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
             INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F};
    for (int row = 0; row < 64; row++)
      for (int k = 0; k < 16; k++) memory[row * 16 + k] = rows[row][k * 20 +: 18];
  end

  // Output registers. In the 36-bit mode the whole read word is on the B
  // side, so its register takes CLKB, OCEB and RSTB.
  always @(posedge clock_a or posedge async_reset_a) begin
    if (async_reset_a || RSTA) register_a <= '0;
    else if (OCEA) register_a <= read_a;
  end

  always @(posedge clock_b or posedge async_reset_b) begin
    if (async_reset_b || RSTB) begin
      register_b    <= '0;
      register_wide <= '0;
    end else if (OCEB) begin
      register_b    <= read_b;
      register_wide <= read_wide;
    end
  end

  // Port A
  always @(posedge clock_a or posedge async_reset_a) begin
    if (async_reset_a || RSTA) begin
      read_a <= '0;
    end else if (enable_a && wide) begin
      if (WEA)
        for (int b = 0; b < 2; b++) begin
          if (address_a[b])     memory[{address_a[13:5], 1'b0}][9 * b +: 9] <= data_a[9 * b +: 9];
          if (address_a[b + 2]) memory[{address_a[13:5], 1'b1}][9 * b +: 9] <= data_b[9 * b +: 9];
        end
    end else if (enable_a && DATA_WIDTH_A == 18) begin
      if (WEA) begin
        if (address_a[0]) memory[address_a[13:4]][8:0]  <= data_a[8:0];
        if (address_a[1]) memory[address_a[13:4]][17:9] <= data_a[17:9];
      end
      if (!WEA || WRITEMODE_A == "READBEFOREWRITE") read_a <= memory[address_a[13:4]];
      else if (WRITEMODE_A == "WRITETHROUGH")     read_a <= data_a;
    end else if (enable_a && DATA_WIDTH_A == 4) begin
      if (WEA) memory[address_a[13:4]][9 * address_a[3] + 4 * address_a[2] +: 4] <= data_a[3:0];
      if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
        read_a <= {14'd0, memory[address_a[13:4]][9 * address_a[3] + 4 * address_a[2] +: 4]};
      else if (WRITEMODE_A == "WRITETHROUGH") read_a <= {14'd0, data_a[3:0]};
    end else if (enable_a) begin
      if (WEA) memory[address_a[13:4]][9 * address_a[3] +: 9] <= data_a[8:0];
      if (!WEA || WRITEMODE_A == "READBEFOREWRITE") read_a <= {9'd0, memory[address_a[13:4]][9 * address_a[3] +: 9]};
      else if (WRITEMODE_A == "WRITETHROUGH")     read_a <= {9'd0, data_a[8:0]};
    end
  end

  // Port B
  always @(posedge clock_b or posedge async_reset_b) begin
    if (async_reset_b || RSTB) begin
      read_b    <= '0;
      read_wide <= '0;
    end else if (enable_b && wide) begin
      read_wide <= memory[{address_b[13:5], 1'b0}];
      read_b    <= memory[{address_b[13:5], 1'b1}];
    end else if (enable_b && DATA_WIDTH_B == 18) begin
      if (WEB) begin
        if (address_b[0]) memory[address_b[13:4]][8:0]  <= data_b[8:0];
        if (address_b[1]) memory[address_b[13:4]][17:9] <= data_b[17:9];
      end
      if (!WEB || WRITEMODE_B == "READBEFOREWRITE") read_b <= memory[address_b[13:4]];
      else if (WRITEMODE_B == "WRITETHROUGH")     read_b <= data_b;
    end else if (enable_b && DATA_WIDTH_B == 4) begin
      if (WEB) memory[address_b[13:4]][9 * address_b[3] + 4 * address_b[2] +: 4] <= data_b[3:0];
      if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
        read_b <= {14'd0, memory[address_b[13:4]][9 * address_b[3] + 4 * address_b[2] +: 4]};
      else if (WRITEMODE_B == "WRITETHROUGH") read_b <= {14'd0, data_b[3:0]};
    end else if (enable_b) begin
      if (WEB) memory[address_b[13:4]][9 * address_b[3] +: 9] <= data_b[8:0];
      if (!WEB || WRITEMODE_B == "READBEFOREWRITE") read_b <= {9'd0, memory[address_b[13:4]][9 * address_b[3] +: 9]};
      else if (WRITEMODE_B == "WRITETHROUGH")     read_b <= {9'd0, data_b[8:0]};
    end
  end
endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
