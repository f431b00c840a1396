`timescale 1ns/1ps

// fault words that the chord bank model stores in place of the words written to it
package chord_fault_pkg;

  localparam int ENTRIES = 256;

  // place is {lane[2:0], bank, address[7:0]}
  int          count;
  logic [11:0] place [ENTRIES];
  logic [63:0] word [ENTRIES];
  logic        applied [ENTRIES];
  int          reads [ENTRIES];

endpackage
