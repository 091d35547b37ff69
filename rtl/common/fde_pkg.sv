// Constants shared by the lane and the top level.
package fde_pkg;

  localparam int W = 10; // transform word width

endpackage
