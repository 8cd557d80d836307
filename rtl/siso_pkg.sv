// Window length shared by the tiles and the top level.
package siso_pkg;

  localparam int WINDOW = 24;  // steps per window, 16 to 24

endpackage
