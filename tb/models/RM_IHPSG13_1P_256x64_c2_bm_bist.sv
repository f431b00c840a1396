`timescale 1ns/1ps

// behaves as the kit's model, except that a write whose lane, bank and address match an
// entry of chord_fault_pkg stores that entry's word instead, and a read of such an address
// counts in the entry's reads
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  int lane;
  int bank;

  // a netlist keeps the hierarchy as one escaped name, so the indices are read as text
  function automatic int index_after(input string path, input string key);
    for (int start = 0; start + key.len() < path.len(); start++) begin
      if (path.substr(start, start + key.len() - 1) == key) begin
        int value;
        int position;
        value = 0;
        position = start + key.len();
        while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
          value = 10 * value + int'(path[position] - "0");
          position++;
        end
        if (position > start + key.len() && position < path.len() && path[position] == "]") begin
          return value;
        end
      end
    end
    return -1;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    lane = index_after(path, "g_lane[");
    bank = index_after(path, "g_bank[");
  end

  // test port while A_BIST_EN is high
  wire        clock = (A_BIST_EN == 1'b1) ? A_BIST_CLK : A_CLK;
  wire        enable = (A_BIST_EN == 1'b1) ? A_BIST_MEN : A_MEN;
  wire        write = (A_BIST_EN == 1'b1) ? A_BIST_WEN : A_WEN;
  wire        read = (A_BIST_EN == 1'b1) ? A_BIST_REN : A_REN;
  wire [7:0]  address = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = (A_BIST_EN == 1'b1) ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = (A_BIST_EN == 1'b1) ? A_BIST_BM : A_BM;

  logic [63:0] array [256];

  // fault entry at each address of this bank
  int fault_at [256];
  int mapped = -1;

  // an enable that is not 1 counts as low, and a write with read high also reads the word stored
  always @(posedge clock) begin
    // mapped again whenever the table changes
    if (mapped != chord_fault_pkg::count) begin
      for (int address_index = 0; address_index < 256; address_index++) begin
        fault_at[address_index] = -1;
      end
      for (int entry = 0; entry < chord_fault_pkg::count; entry++) begin
        if (int'(chord_fault_pkg::place[entry][11:9]) == lane && int'(chord_fault_pkg::place[entry][8]) == bank) begin
          fault_at[chord_fault_pkg::place[entry][7:0]] = entry;
        end
      end
      mapped = chord_fault_pkg::count;
    end

    if (enable == 1'b1 && write == 1'b1) begin
      logic [63:0] stored;
      stored = (array[address] & ~mask) | (data & mask);
      for (int entry = 0; entry < chord_fault_pkg::count; entry++) begin
        if (int'(chord_fault_pkg::place[entry][11:9]) == lane && int'(chord_fault_pkg::place[entry][8]) == bank
            && chord_fault_pkg::place[entry][7:0] == address) begin
          stored = chord_fault_pkg::word[entry];
          chord_fault_pkg::applied[entry] = 1'b1;
        end
      end
      array[address] <= stored;
      if (read == 1'b1) begin
        A_DOUT <= stored;
      end
    end else if (enable == 1'b1 && read == 1'b1) begin
      A_DOUT <= array[address];
      if (!$isunknown(address) && fault_at[address] >= 0) begin
        chord_fault_pkg::reads[fault_at[address]]++;
      end
    end
  end

endmodule
