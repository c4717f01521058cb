// Shared sizes of the Shandur-VID datapath.
package vid_pkg;

  // DIRECTION WINDOW
  localparam int N_DIRECTIONS = 7;
  localparam int HALF = (N_DIRECTIONS - 1) / 2;
  localparam int DIRECTION_BITS = $clog2(N_DIRECTIONS);

  // VIEW GEOMETRY
  localparam int ROWS = 32;
  localparam int CHANNELS = 256;
  localparam int SAMPLES_PER_VIEW = ROWS * CHANNELS;

  // COEFFICIENTS
  localparam int COEF_BITS = 14;
  localparam int COEFS_PER_CHANNEL = 12;

endpackage
