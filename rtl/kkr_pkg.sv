// ===========================================================================
// kkr_pkg.sv  Shared constants of the engine
// ===========================================================================

package kkr_pkg;

  // Frame timeline, in clk edges after the edge that samples the first pixel
  localparam int FRAME_PIXELS = 4096;
  localparam int COMMIT_EDGE  = 4096;
  localparam int PASS1_EDGE   = 4110;
  localparam int PASSES       = 36;
  localparam int GROUPS       = 256;
  localparam int RW_DEPTH     = 15;

  function automatic int group_period(input int lanes);
    return 8 / lanes;
  endfunction

  function automatic int readout_edge(input int lanes);
    return PASS1_EDGE + PASSES * GROUPS * group_period(lanes) - group_period(lanes) + RW_DEPTH + 1;
  endfunction

  function automatic int occupancy(input int lanes);
    return readout_edge(lanes) + 2048 - PASS1_EDGE;
  endfunction

  function automatic int latency(input int lanes);
    return readout_edge(lanes) + 4 + 2047;
  endfunction

endpackage
