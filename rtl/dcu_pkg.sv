// Clarkston-DCU shared sizes, address fields and command encodings
package dcu_pkg;

  // Sizing
  localparam int TRACKER_ENTRIES = 24;
  localparam int TRACKER_INDEX_BITS = $clog2(TRACKER_ENTRIES);
  localparam int FILL_WINDOW_CYCLES = 64;

  localparam int ADDR_BITS = 42;
  localparam int CLUSTERS = 16;
  localparam int WINDOWS = 16;
  localparam int BANKS = 4;
  localparam int SETS = 256;
  localparam int SET_BITS = 8;
  localparam int WAYS = 8;
  localparam int TAG_BITS = 32;
  localparam int SHARER_BITS = CLUSTERS;
  localparam int ROW_BITS = 128;
  localparam int OUTSTANDING_BITS = 8;

  // Test structure
  localparam int STAGGER_GROUPS = 4;
  localparam int SCAN_CHAINS = 16;

  typedef logic [ADDR_BITS-1:0] line_addr_t;
  typedef logic [CLUSTERS-1:0] cluster_mask_t;
  typedef logic [TAG_BITS-1:0] tag_t;
  typedef logic [SET_BITS-1:0] set_t;

  // Address fields
  function automatic logic [1:0] bank_of(line_addr_t addr);
    return addr[1:0] ^ addr[3:2] ^ addr[5:4] ^ addr[7:6];
  endfunction

  function automatic set_t set_of(line_addr_t addr);
    return addr[9:2];
  endfunction

  function automatic tag_t tag_of(line_addr_t addr);
    return addr[41:10];
  endfunction

  // The low two address bits follow from the bank and the set, since the
  // bank is an XOR of the low four address pairs.
  function automatic line_addr_t line_of(tag_t tag, set_t set, logic [1:0] bank);
    logic [1:0] low;
    low = bank ^ set[1:0] ^ set[3:2] ^ set[5:4];
    return {tag, set, low};
  endfunction

  // Command channel operations
  localparam logic [2:0] CP_OP_WRITE = 3'd1;
  localparam logic [2:0] CP_OP_READ = 3'd2;
  localparam logic [2:0] CP_OP_FENCE = 3'd3;

  // Register map, addressed by cp_req_data[63:56]
  localparam logic [7:0] REG_WIN_BASE = 8'h00;
  localparam logic [7:0] REG_WIN_LIMIT = 8'h10;
  localparam logic [7:0] REG_WIN_ENABLE = 8'h20;
  localparam logic [7:0] REG_STATUS = 8'h21;
  localparam logic [7:0] REG_INFO = 8'h22;

  // Response codes, in cp_rsp_data[63:56]
  localparam logic [7:0] RSP_OK = 8'h00;
  localparam logic [7:0] RSP_FENCE_DONE = 8'h01;
  localparam logic [7:0] RSP_BAD_OP = 8'hFF;

endpackage
