// ----------------------------------------------------------------
// dec_pkg.sv  Sizes shared by the partition and the top
// ----------------------------------------------------------------
package dec_pkg;

  // Halfband length, chosen at first synthesis (35, 39, 43, 47 or 51)
  localparam int HB_TAPS    = 47;

  // Zero samples after enable or unmute, covers the reach of a sample
  localparam int ZERO_COUNT = (HB_TAPS + 21) / 2;

  // Identification register
  localparam logic [31:0] ID_VALUE = 32'h4C44_0100 | 32'(HB_TAPS);

endpackage
