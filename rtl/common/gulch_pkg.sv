// ============================================================================
// gulch_pkg.sv  Shared field positions and header functions
// ============================================================================

package gulch_pkg;

  // Path slots per bank and direction of the build. The banks are hardened
  // with it and take no value from the top.
`ifdef GULCH_PATHS
  localparam int BUILD_PATHS = `GULCH_PATHS;
`else
  localparam int BUILD_PATHS = 8;
`endif

  // header fields of beat 0
  localparam int HDR_PDF_LSB    = 0;
  localparam int HDR_SUPP_BIT   = 4;
  localparam int HDR_HOPID_LSB  = 5;
  localparam int HDR_LENGTH_LSB = 16;
  localparam int HDR_HEC_LSB    = 24;
  localparam int TIMESTAMP_LSB  = 64;

  // path table entry
  localparam int ENTRY_BITS       = 39;
  localparam int ENTRY_OUT_LSB    = 0;
  localparam int ENTRY_BANK_LSB   = 11;
  localparam int ENTRY_SLOT_LSB   = 13;
  localparam int ENTRY_BUDGET_LSB = 18;
  localparam int ENTRY_BASE_LSB   = 26;
  localparam int ENTRY_ENABLE_BIT = 33;
  localparam int ENTRY_TSYNC_BIT  = 34;
  localparam int ENTRY_PARITY_BIT = 35;
  localparam int BUDGET_MAX       = 128;

  // drop causes
  localparam int CAUSE_HEC       = 0;
  localparam int CAUSE_PARITY    = 1;
  localparam int CAUSE_DISABLED  = 2;
  localparam int CAUSE_MALFORMED = 3;
  localparam int CAUSE_AGGREGATE = 4;
  localparam int CAUSE_BUDGET    = 5;
  localparam int CAUSE_MISMATCH  = 6;

  // credits of a packet cut by a flush, returned but counted under no cause
  localparam int CAUSE_UNCOUNTED = 7;

  // bank record causes
  localparam logic [1:0] REC_FREED     = 2'd0;
  localparam logic [1:0] REC_BUDGET    = 2'd1;
  localparam logic [1:0] REC_MISMATCH  = 2'd2;
  localparam logic [1:0] REC_MALFORMED = 2'd3;

  // CRC-8, polynomial 0x07, MSB first, over bytes 0, 1 and 2
  function automatic logic [7:0] header_hec(input logic [23:0] bytes);
    logic [7:0] crc;
    crc = 8'h00;
    for (int byte_index = 0; byte_index < 3; byte_index++) begin
      crc = crc ^ bytes[byte_index*8 +: 8];
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
      end
    end
    return crc;
  endfunction

  // beats of a packet from its Length field
  function automatic logic [4:0] packet_beats(input logic [7:0] length);
    logic [8:0] total;
    total = {1'b0, length} + 9'd19;
    return total[8:4];
  endfunction

  // TKEEP of the last beat
  function automatic logic [15:0] last_keep(input logic [7:0] length);
    logic [3:0] tail;
    tail = length[3:0] + 4'd4;
    return (tail == 4'd0) ? 16'hFFFF : ((16'h1 << tail) - 16'h1);
  endfunction

endpackage
