// Shared sizes of the skew correction block
package tsc_pkg;

  // polynomial terms per output, 2 to 4
  localparam int TERMS = 2;

  localparam int LANES = 4;
  localparam int SAMPLE_BITS = 12;
  localparam int OUT_BITS = 16;
  localparam int WEIGHT_BITS = 16;

  // skew values are signed fractions of a sample period, LSB 2**-20
  localparam int SKEW_BITS = 16;
  localparam int SKEW_FRAC = 20;
  localparam int SKEW_CLAMP = 31457;

  // capture blocks and FFT
  localparam int BLOCK_SAMPLES = 1024;
  localparam int BLOCK_GROUPS = 256;
  localparam int BIN_BITS = 10;
  localparam int LIST_ENTRIES = 8;

  // host port address width, in 32-bit words within a unit
  localparam int HOST_ADDR_BITS = 11;

endpackage
