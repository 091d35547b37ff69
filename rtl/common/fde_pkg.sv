// Constants shared by the lane and the top level.
package fde_pkg;

  localparam int W = 9; // transform word width, set from the first synthesis

endpackage
