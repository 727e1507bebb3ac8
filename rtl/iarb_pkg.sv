package iarb_pkg;

  localparam int HEADER_WIDTH = 96;
  localparam int BEAT_WIDTH = 256;
  localparam int LINE_WIDTH = 7;
  localparam int STAMP_WIDTH = 12;
  localparam int HASH_WIDTH = 12;

  // class queue entry, with the tracker index on top so that its width follows the depth
  localparam int ENTRY_LINE = HEADER_WIDTH;
  localparam int ENTRY_CHANNEL = ENTRY_LINE + LINE_WIDTH;
  localparam int ENTRY_STAMP = ENTRY_CHANNEL + 2;
  localparam int ENTRY_INDEX = ENTRY_STAMP + STAMP_WIDTH;

  // exact over the legal depths 24 to 36
  function automatic int index_width(input int depth);
    return depth > 32 ? 6 : 5;
  endfunction

endpackage
