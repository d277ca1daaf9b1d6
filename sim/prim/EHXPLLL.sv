// EHXPLLL simulation model
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module EHXPLLL #(
  parameter int    CLKI_DIV      = 1,
  parameter int    CLKFB_DIV     = 1,
  parameter int    CLKOP_DIV     = 8,
  parameter int    CLKOS_DIV     = 8,
  parameter int    CLKOS2_DIV    = 8,
  parameter int    CLKOS3_DIV    = 8,
  parameter string CLKOP_ENABLE  = "ENABLED",
  parameter string CLKOS_ENABLE  = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE  = 0,
  parameter int    CLKOS_CPHASE  = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE  = 0,
  parameter int    CLKOS_FPHASE  = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH   = "CLKOP",
  parameter string PLLRST_ENA    = "DISABLED",
  parameter string INTFB_WAKE    = "DISABLED",
  parameter string STDBY_ENABLE  = "DISABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter int    LOCK_CYCLES   = 16
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);
  realtime last_edge, input_period;
  int      edges;
  logic    started;

  initial begin
    CLKOP = 1'b0; CLKOS = 1'b0; CLKOS2 = 1'b0; CLKOS3 = 1'b0;
    LOCK = 1'b0; started = 1'b0; edges = 0; last_edge = 0; input_period = 0;
  end
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  // Measure the reference and lock after a few of its cycles
  always @(posedge CLKI) begin
    if (edges > 0) input_period = $realtime - last_edge;
    last_edge = $realtime;
    edges = edges + 1;
    if (edges == 3) started = 1'b1;
    if (edges == LOCK_CYCLES) LOCK = 1'b1;
  end

  // Period of one VCO cycle, with feedback from CLKOP
  function automatic realtime vco_period();
    return input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
  endfunction

  // Offset of an output from CLKOP in VCO cycles
  function automatic realtime offset(input int cphase, input int fphase, input int divide);
    realtime steps;
    steps = (cphase - CLKOP_CPHASE) + (fphase - CLKOP_FPHASE) / 8.0;
    while (steps < 0) steps = steps + divide;
    return steps * vco_period();
  endfunction

  task automatic run_output(input int divide, input int cphase, input int fphase, input int which);
    realtime half;
    wait (started);
    half = vco_period() * divide / 2.0;
    #(offset(cphase, fphase, divide));
    forever begin
      case (which)
        0: CLKOP  = 1'b1;
        1: CLKOS  = 1'b1;
        2: CLKOS2 = 1'b1;
        default: CLKOS3 = 1'b1;
      endcase
      #(half);
      case (which)
        0: CLKOP  = 1'b0;
        1: CLKOS  = 1'b0;
        2: CLKOS2 = 1'b0;
        default: CLKOS3 = 1'b0;
      endcase
      #(half);
    end
  endtask

  initial run_output(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 0);
  initial if (CLKOS_ENABLE == "ENABLED")  run_output(CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE,  1);
  initial if (CLKOS2_ENABLE == "ENABLED") run_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);
  initial if (CLKOS3_ENABLE == "ENABLED") run_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);
endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
