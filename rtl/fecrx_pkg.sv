// Milkwort-FECRX constants

package fecrx_pkg;

  // chase list depth: trial synthesis gave 25,748, 26,088 and 26,587 cells at 3, 4 and 5
  localparam int CHASE_DEPTH = 3;

  // most erasures a codeword may carry
  localparam int ERASE_CAP = 16;

  // lane input word
  localparam int LANE_SYMBOLS = 128;
  localparam int LANE_WORD_BITS = 392;

  // core word
  localparam int WORD_SYMBOLS = 20;
  localparam int WORD_DATA_BITS = 200;
  localparam int WORD_CLASS_BITS = 40;

  // codeword
  localparam int CODEWORD_PAM4 = 2720;
  localparam int CODEWORD_SYMBOLS = 544;
  localparam int CODEWORD_WORDS = 28;

  // position of an empty chase entry
  localparam logic [9:0] CHASE_EMPTY = 10'd1023;

endpackage
