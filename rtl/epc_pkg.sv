// Tonga-EPC constants
package epc_pkg;

  // reorder window entries per pin
  localparam int EPC_WINDOW_DEPTH = 24;

  localparam int PIN_COUNT = 4;
  localparam int SLOT_COUNT = 2;
  localparam int CODE_WIDTH = 16;
  localparam int TYPE_WIDTH = 3;
  localparam int FINE_WIDTH = 10;
  localparam int WHOLE_WIDTH = 9;
  localparam int PHASE_WIDTH = 16;
  localparam int DESKEW_WIDTH = 14;
  localparam int OFFSET_WIDTH = 18;
  localparam int SLOPE_WIDTH = 14;
  localparam int PIN_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 6;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + PIN_COUNT * PIN_SCAN_CHAINS;

endpackage
