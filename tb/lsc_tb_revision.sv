`timescale 1ns/1ps
// Revision and mask set of the design under test
package lsc_tb_revision;

  // The frozen RTL has no REVISION in lsc_pkg and is revision 0. A name is
  // looked up in a scope's own wildcard imports before the enclosing scope,
  // so the function returns lsc_pkg::REVISION where the package declares it
  // and this 0 where it does not. The simulator cannot fold the function
  // into a constant, so the bench calls it at time 0.
  localparam int REVISION = 0;

  function automatic int design_revision();
    import lsc_pkg::*;
    return REVISION;
  endfunction

  // Only the trial of revision 3 declares MASK_SET in lsc_pkg, at 1: its
  // metal flips every stepping bit. Every revision's own RTL has none and
  // reads this 0, by the same lookup as REVISION.
  localparam int MASK_SET = 0;

  function automatic int design_mask_set();
    import lsc_pkg::*;
    return MASK_SET;
  endfunction

endpackage
