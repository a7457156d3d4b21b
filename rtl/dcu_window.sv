// Heap windows and the match registers between the snoop FIFO heads and the
// bank queues. A head moves into its channel's match register when the
// register is empty or being emptied, and the OR of its 16 window compares is
// stored with the address. A miss leaves the register without a push, and a
// hit leaves once its bank queue has room, channel 0 taking a slot first. We
// only store the compare result, because the moves and the pushes drive
// clock-gate enables and must come from registered state.
module dcu_window
  import dcu_pkg::*;
(
  input  logic                 clk,
  input  logic [WINDOWS-1:0]   window_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Register access
  input  logic                 write,
  input  logic [7:0]           write_reg,
  input  logic [ADDR_BITS-1:0] write_data,
  input  logic [7:0]           read_reg,
  output logic [63:0]          read_data,

  // Snoop FIFO heads
  input  logic [1:0]           head_valid,
  input  line_addr_t           head_addr [2],
  input  logic [1:0]           dispatch_block,
  output logic [1:0]           head_pop,

  // Match registers
  output logic [1:0]           match_valid,
  output line_addr_t           match_addr [2],
  output logic [1:0]           match_push,

  // Bank queues
  input  logic [2:0]           queue_free [BANKS],
  output logic [BANKS-1:0]     queue_push0,
  output logic [BANKS-1:0]     queue_push1
);

  // Window registers
  // Base and limit have their own clock gates. During reset the gates are
  // opened and the common write data is forced to zero. Every register then
  // reads back as zero without a reset term in each flop.
  line_addr_t base [WINDOWS];
  line_addr_t limit [WINDOWS];
  logic [WINDOWS-1:0] enable;
  line_addr_t load_data;

  assign load_data = rst_n ? write_data : '0;

  for (genvar n = 0; n < WINDOWS; n++) begin : g_window
    logic base_load;
    logic limit_load;
    logic base_clk;
    logic limit_clk;

    assign base_load = ~rst_n | (write & (write_reg == REG_WIN_BASE + 8'(n)));
    assign limit_load = ~rst_n | (write & (write_reg == REG_WIN_LIMIT + 8'(n)));

    dcu_icg u_base_icg (
      .clk    (window_clk[n]),
      .enable (base_load),
      .scan_en(scan_en),
      .gclk   (base_clk)
    );

    dcu_icg u_limit_icg (
      .clk    (window_clk[n]),
      .enable (limit_load),
      .scan_en(scan_en),
      .gclk   (limit_clk)
    );

    line_addr_t base_value;
    line_addr_t limit_value;

    always_ff @(posedge base_clk) begin
      base_value <= load_data;
    end

    always_ff @(posedge limit_clk) begin
      limit_value <= load_data;
    end

    assign base[n] = base_value;
    assign limit[n] = limit_value;
  end

  // Enable register
  logic enable_load;
  logic enable_clk;

  assign enable_load = ~rst_n | (write & (write_reg == REG_WIN_ENABLE));

  dcu_icg u_enable_icg (
    .clk    (clk),
    .enable (enable_load),
    .scan_en(scan_en),
    .gclk   (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    enable <= load_data[WINDOWS-1:0];
  end

  // Register read
  line_addr_t window_value;

  assign window_value = read_reg[4] ? limit[read_reg[3:0]] : base[read_reg[3:0]];

  always_comb begin
    read_data = '0;
    if (read_reg[7:5] == 3'd0) begin
      read_data[ADDR_BITS-1:0] = window_value;
    end
    if (read_reg == REG_WIN_ENABLE) begin
      read_data[WINDOWS-1:0] = enable;
    end
  end

  // Range match of the heads
  logic [WINDOWS-1:0] window_hit [2];
  logic [1:0] head_hit;

  for (genvar ch = 0; ch < 2; ch++) begin : g_match
    for (genvar n = 0; n < WINDOWS; n++) begin : g_compare
      assign window_hit[ch][n] = enable[n] & (head_addr[ch] >= base[n]) & (head_addr[ch] <= limit[n]);
    end
    assign head_hit[ch] = |window_hit[ch];
  end

  // Match registers
  // The hit bit shares the address clock gate. Both are unknown while the
  // valid bit is low and are never read then.
  logic [1:0] match_hit;
  logic [1:0] match_leave;

  assign head_pop = head_valid & ~dispatch_block & (~match_valid | match_leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 2'b00;
    end else begin
      match_valid <= head_pop | (match_valid & ~match_leave);
    end
  end

  for (genvar ch = 0; ch < 2; ch++) begin : g_hold
    logic match_clk;
    line_addr_t address;
    logic hit;

    dcu_icg u_match_icg (
      .clk    (clk),
      .enable (head_pop[ch]),
      .scan_en(scan_en),
      .gclk   (match_clk)
    );

    always_ff @(posedge match_clk) begin
      address <= head_addr[ch];
      hit <= head_hit[ch];
    end

    assign match_addr[ch] = address;
    assign match_hit[ch] = hit;
  end

  // Queue room
  logic [1:0] bank [2];
  logic [BANKS-1:0] bank_select [2];
  logic [BANKS-1:0] has_one;
  logic [BANKS-1:0] has_two;

  assign bank[0] = bank_of(match_addr[0]);
  assign bank[1] = bank_of(match_addr[1]);

  for (genvar b = 0; b < BANKS; b++) begin : g_room
    assign has_one[b] = queue_free[b] != 3'd0;
    assign has_two[b] = queue_free[b] > 3'd1;
    assign bank_select[0][b] = bank[0] == 2'(b);
    assign bank_select[1][b] = bank[1] == 2'(b);
  end

  // Leave and push
  // Channel 0 can push when its bank has a free slot. Channel 1 needs two
  // free slots when channel 0 pushes into the same bank in this cycle.
  logic room0;
  logic room1_alone;
  logic room1_shared;
  logic shared_bank;

  assign room0 = |(bank_select[0] & has_one);
  assign room1_alone = |(bank_select[1] & has_one);
  assign room1_shared = |(bank_select[1] & has_two);

  assign match_push[0] = match_valid[0] & match_hit[0] & room0;
  assign shared_bank = match_push[0] & (bank[0] == bank[1]);
  assign match_push[1] = match_valid[1] & match_hit[1] & (shared_bank ? room1_shared : room1_alone);
  assign match_leave = match_push | (match_valid & ~match_hit);

  assign queue_push0 = {BANKS{match_push[0]}} & bank_select[0];
  assign queue_push1 = {BANKS{match_push[1]}} & bank_select[1];

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) (queue_push0 == '0) || (match_leave[0] && match_hit[0]));
  assert property (@(posedge clk) disable iff (!rst_n) (queue_push1 == '0) || (match_leave[1] && match_hit[1]));
  assert property (@(posedge clk) disable iff (!rst_n) (head_pop & dispatch_block) == 2'b00);
  assert property (@(posedge clk) disable iff (!rst_n) (head_pop & match_valid & ~match_leave) == 2'b00);
  assert property (@(posedge clk) disable iff (!rst_n) !write || (head_pop == 2'b00));

endmodule
