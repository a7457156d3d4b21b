// Scan testbench for the dcu netlist, driven by a program from scan_sim.py
`timescale 1ns/1ps

module scan_sim_tb;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Functional inputs are held at fixed values, the same in every run
  logic        snp0_valid = 1'b1;
  logic [41:0] snp0_addr = 42'h2a5_c3c3_5a5a;
  logic        snp1_valid = 1'b1;
  logic [41:0] snp1_addr = 42'h15a_3c3c_a5a5;
  logic        fill_valid = 1'b1;
  logic [41:0] fill_addr = 42'h3c3_0f0f_6996;
  logic [3:0]  fill_cluster = 4'ha;
  logic        inv_ready = 1'b1;
  logic [15:0] inv_ack = 16'h9c63;
  logic        cp_req_valid = 1'b1;
  logic [2:0]  cp_req_op = 3'b101;
  logic [63:0] cp_req_data = 64'h0123_4567_89ab_cdef;
  logic        cp_rsp_ready = 1'b1;
  wire         snp0_ready;
  wire         snp1_ready;
  wire         fill_ready;
  wire         inv_valid;
  wire  [41:0] inv_addr;
  wire  [15:0] inv_mask;
  wire         cp_req_ready;
  wire         cp_rsp_valid;
  wire  [63:0] cp_rsp_data;

  dcu dut (.*);

  // Stagger cell delays (ns)
  real stagger_rise = 0.0;
  real stagger_fall = 0.0;

  `include "scan_sim_access.svh"

  logic state_memory [0:STATE_BITS-1];
  string directory;
  integer stream_file;
  integer sample_file;
  bit checking = 1'b0;
  int sram_errors = 0;

  // SRAM chip enables in shift
  // A change on scan_en reaches the enables in the same time step, so we
  // look again 10 ps later to avoid reporting that zero-delay race.
  wire sram_bad = (test_mode === 1'b1) && (scan_en === 1'b1) && (sram_ce !== '0);

  always @(posedge sram_bad or posedge checking) begin
    #0.010;
    if (sram_bad && checking) begin
      sram_errors++;
      if (sram_errors <= 10)
        $display("scan_sim_tb: SRAM chip enables %b in shift at %0.3f ns", sram_ce, $realtime);
    end
  end

  // Next scan_in bits from the stream
  task automatic next_scan_in();
    logic [15:0] bits;
    if (stream_file != 0 && $fscanf(stream_file, "%b\n", bits) == 1)
      scan_in = bits;
    else
      scan_in = '0;
  endtask

  // One shift cycle: rise, new scan_in 1 ns later, fall, sample 1 ns before the next rise
  task automatic shift(input int cycles, input bit record);
    repeat (cycles) begin
      scan_clk = 1'b1;
      #1.0;
      if (record)
        next_scan_in();
      #1.5;
      scan_clk = 1'b0;
      #1.5;
      if (record)
        $fdisplay(sample_file, "%b", scan_out);
      #1.0;
    end
  endtask

  // Capture with scan_clk held low for held_low from the last fall to the
  // pulse and from the pulse's fall to the next rise, scan_en moved se_delay
  // after each fall. Called 5 ns after the last shift edge, it returns at the
  // time of the next one.
  task automatic capture(input real se_delay, input real held_low);
    realtime last_fall;
    realtime fell;
    realtime rose;
    realtime pulse;
    last_fall = $realtime - 2.5;
    #(last_fall + se_delay - $realtime);
    scan_en = 1'b0;
    fell = $realtime;
    #(last_fall + held_low - $realtime);
    scan_clk = 1'b1;
    pulse = $realtime;
    #2.5;
    scan_clk = 1'b0;
    #(se_delay);
    scan_en = 1'b1;
    rose = $realtime;
    #(pulse + 2.5 + held_low - 1.0 - $realtime);
    $fdisplay(sample_file, "%b", scan_out);
    #1.0;
    $display("scan_sim_tb: capture scan_en fell %.3f ns after the fall and %.3f ns before the rise, rose %.3f ns after the fall and %.3f ns before the rise",
             fell - last_fall, pulse - fell, rose - (pulse + 2.5), $realtime - rose);
  endtask

  // Put a state into every chain element with one shift-mode clock, the
  // element's own data input forced, returning 5 ns after that clock edge
  task automatic deposit(input string file);
    $readmemb(file, state_memory);
    for (int index = 0; index < STATE_BITS; index++)
      state[index] = state_memory[index];
    force_state();
    #1.0;
    scan_clk = 1'b1;
    #2.5;
    scan_clk = 1'b0;
    #1.0;
    release_state();
    #1.5;
  endtask

  task automatic dump(input string file);
    read_state();
    for (int index = 0; index < STATE_BITS; index++)
      state_memory[index] = state[index];
    $writememb(file, state_memory);
  endtask

  initial begin
    string program_name;
    string stream_name;
    string command;
    string argument;
    integer program_file;
    int cycles;
    real offset;
    real held_low;

    if (!$value$plusargs("program=%s", program_name) || !$value$plusargs("dir=%s", directory)) begin
      $display("scan_sim_tb: +program and +dir are required");
      $finish;
    end
    void'($value$plusargs("rise=%f", stagger_rise));
    void'($value$plusargs("fall=%f", stagger_fall));
    stream_file = 0;
    if ($value$plusargs("stream=%s", stream_name))
      stream_file = $fopen(stream_name, "r");
    sample_file = $fopen({directory, "/scan_out.txt"}, "w");
    program_file = $fopen(program_name, "r");
    if (program_file == 0 || sample_file == 0) begin
      $display("scan_sim_tb: cannot open the program or the sample file");
      $finish;
    end

    // Reset the synchronizer, then a few shift cycles from unknown state
    #5.0;
    core_rst_n = 1'b1;
    #5.0;
    checking = 1'b1;
    shift(4, 1'b0);
    next_scan_in();

    while ($fscanf(program_file, "%s", command) == 1) begin
      if (command == "shift") begin
        void'($fscanf(program_file, "%d", cycles));
        shift(cycles, 1'b1);
      end else if (command == "capture") begin
        void'($fscanf(program_file, "%f %f", offset, held_low));
        capture(offset, held_low);
      end else if (command == "dump") begin
        void'($fscanf(program_file, "%s", argument));
        dump({directory, "/", argument});
      end else if (command == "deposit") begin
        void'($fscanf(program_file, "%s", argument));
        deposit({directory, "/", argument});
      end else begin
        $display("scan_sim_tb: unknown command %s", command);
        $finish;
      end
    end
    $fclose(sample_file);
    $display("scan_sim_tb: %0d SRAM enable errors", sram_errors);
    $display("scan_sim_tb: done at %0.1f ns", $realtime);
    $finish;
  end

endmodule
