// Command channel: takes one packet at a time, carries it out and returns
// exactly one response. A write waits until every snoop that was in the
// snoop FIFOs when the packet was taken has been popped, and then updates the
// register in a cycle in which no snoop is popped. A fence is handed to the
// fence unit and answered when it completes.
module dcu_cp
  import dcu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic            port_rst_n,
  input  logic                 scan_en,
  input  logic                 intake_open,

  // Command port
  input  logic                 cp_req_valid,
  output logic                 cp_req_ready,
  input  logic [2:0]           cp_req_op,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          cp_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 cp_rsp_valid,
  input  logic                 cp_rsp_ready,
  output logic [63:0]          cp_rsp_data,

  // Snoop FIFO state for write ordering
  input  logic [1:0]           head_count [2],
  input  logic [1:0]           head_pop,

  // Window registers
  output logic                 window_write,
  output logic [7:0]           window_write_reg,
  output logic [ADDR_BITS-1:0] window_write_data,
  output logic [7:0]           window_read_reg,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          window_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]           dispatch_block,

  // Fence and status
  output logic                 fence_start,
  input  logic                 fence_done,
  input  logic                 ack_error,
  output logic                 ack_error_clear
);

  logic request;
  logic response;

  logic cp_req_ready_q;
  logic cp_rsp_valid_q;

  // The port copy of the reset closes the ready and the response valid as
  // soon as core_rst_n falls, and the handshake logic here reads the same
  // gated values as the port.
  assign cp_req_ready = cp_req_ready_q & port_rst_n;
  assign cp_rsp_valid = cp_rsp_valid_q & port_rst_n;

  assign request = cp_req_valid & cp_req_ready;

  // Packet register
  logic [2:0] packet_op;
  logic [7:0] packet_reg;
  line_addr_t packet_value;
  logic packet_gclk;

  dcu_icg u_packet_icg (
    .clk    (clk),
    .enable (request),
    .scan_en(scan_en),
    .gclk   (packet_gclk)
  );

  always_ff @(posedge packet_gclk) begin
    packet_op <= cp_req_op;
    packet_reg <= cp_req_data[63:56];
    packet_value <= cp_req_data[ADDR_BITS-1:0];
  end

  // Packet state
  // active runs from the cycle after the handshake until the response is
  // loaded, and fresh marks its first cycle.
  logic active;
  logic fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      fresh <= 1'b0;
      cp_req_ready_q <= 1'b0;
    end else begin
      active <= request | (active & ~response);
      fresh <= request;
      cp_req_ready_q <= intake_open & ~(request | active | (cp_rsp_valid & ~cp_rsp_ready));
    end
  end

  // Operation decode
  logic op_write;
  logic op_read;
  logic op_fence;

  assign op_write = packet_op == CP_OP_WRITE;
  assign op_read = packet_op == CP_OP_READ;
  assign op_fence = packet_op == CP_OP_FENCE;

  // Write ordering
  // In the first cycle of the packet the FIFO counts give the snoops that
  // are older than it. We follow them down with the registered pops, since
  // head_pop itself settles late in the cycle.
  logic [1:0][1:0] older;
  logic [1:0][1:0] older_last;
  logic [1:0] popped;
  logic drained;

  for (genvar ch = 0; ch < 2; ch++) begin : g_older
    always_comb begin
      if (fresh) begin
        older[ch] = head_count[ch];
      end else if (older_last[ch] == 2'd0) begin
        older[ch] = 2'd0;
      end else begin
        older[ch] = older_last[ch] - 2'(popped[ch]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_last <= '0;
      popped <= '0;
    end else begin
      older_last <= older;
      popped <= head_pop;
    end
  end

  assign drained = (older[0] == 2'd0) & (older[1] == 2'd0);

  assign window_write = active & op_write & drained;
  assign window_write_reg = packet_reg;
  assign window_write_data = packet_value;
  // A channel whose older snoops have all been matched holds its newer ones
  // until the write, so that none of them sees the old window.
  assign dispatch_block[0] = active & op_write & (older[0] == 2'd0);
  assign dispatch_block[1] = active & op_write & (older[1] == 2'd0);
  assign ack_error_clear = window_write & (packet_reg == REG_STATUS) & packet_value[0];

  // Fence
  assign fence_start = fresh & op_fence;

  // Response
  logic [ADDR_BITS-1:0] read_value;
  logic rsp_bad;
  logic rsp_code_low;
  line_addr_t rsp_value;
  logic rsp_gclk;

  always_comb begin
    read_value = window_read_data[ADDR_BITS-1:0];
    if (packet_reg == REG_STATUS) begin
      read_value[0] = ack_error;
    end
    if (packet_reg == REG_INFO) begin
      read_value[7:0] = 8'(TRACKER_ENTRIES);
    end
  end

  assign window_read_reg = packet_reg;

  always_comb begin
    response = 1'b0;
    if (active) begin
      if (op_write) begin
        response = drained;
      end else if (op_fence) begin
        response = fence_done;
      end else begin
        response = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cp_rsp_valid_q <= 1'b0;
    end else begin
      cp_rsp_valid_q <= response | (cp_rsp_valid & ~cp_rsp_ready);
    end
  end

  // Response data register
  // The three codes (00, 01 and FF) are rebuilt from two flops, and bits
  // 55:42 are always zero.
  dcu_icg u_response_icg (
    .clk    (clk),
    .enable (response),
    .scan_en(scan_en),
    .gclk   (rsp_gclk)
  );

  always_ff @(posedge rsp_gclk) begin
    rsp_bad <= ~(op_write | op_read | op_fence);
    rsp_code_low <= ~(op_write | op_read);
    rsp_value <= op_read ? read_value : '0;
  end

  assign cp_rsp_data = {{7{rsp_bad}}, rsp_code_low, 14'd0, rsp_value};

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !response || !cp_rsp_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !request || (!active && !cp_rsp_valid));

endmodule
