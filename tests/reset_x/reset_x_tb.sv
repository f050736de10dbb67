`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 7.142;
  localparam real RING_PERIOD = 40.0;
  localparam int RUN_CYCLES = 9000;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic ring_rst_n = 1'bx;

  logic        llr_valid = 1'b0;
  logic        llr_ready;
  logic        llr_first = 1'b0;
  logic [23:0] llr_data = '0;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic        dec_last;
  logic [15:0] dec_data;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [15:0] ring_out_data;
  logic [8:0]  scan_out;

  ldpcd dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_first      (llr_first),
    .llr_data       (llr_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_last       (dec_last),
    .dec_data       (dec_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // CHECKS

  localparam int CHECKS = 7;
  string check_name [CHECKS] = '{"llr_ready", "dec_valid", "dec_last", "ring_out_valid", "ring_out_first",
                                 "scan_out", "dec_data while dec_valid"};
  int check_failures [CHECKS];
  time check_first [CHECKS];
  bit checking = 0;
  int cycle = 0;
  int beats_taken = 0;
  int beats_delivered = 0;
  int ring_flits = 0;

  task automatic check(input int index, input bit bad);
    if (bad) begin
      if (check_failures[index] == 0)
        check_first[index] = $time;
      check_failures[index]++;
    end
  endtask

  // Both clock edges are checked, so a glitch to X in either half of the cycle is seen.
  always @(core_clk) begin
    if (checking) begin
      check(0, $isunknown(llr_ready));
      check(1, $isunknown(dec_valid));
      check(2, $isunknown(dec_last));
      check(3, $isunknown(ring_out_valid));
      check(4, $isunknown(ring_out_first));
      check(5, $isunknown(scan_out));
      check(6, dec_valid === 1'b1 && $isunknown(dec_data));
    end
  end

  always @(posedge core_clk) begin
    cycle++;
    if (llr_valid === 1'b1 && llr_ready === 1'b1)
      beats_taken++;
    if (dec_valid === 1'b1 && dec_ready === 1'b1)
      beats_delivered++;
  end

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1)
      ring_flits++;

  // TRAFFIC

  logic [24:0] llr_memory [0:2047];

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = 1'b1;
    ring_in_data = {2'd0, 3'd0, 3'd0, address};
    @(negedge ring_clk);
    ring_in_first = 1'b0;
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_read(input logic [7:0] address);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = 1'b1;
    ring_in_data = {2'd1, 3'd0, 3'd0, address};
    @(negedge ring_clk);
    ring_in_first = 1'b0;
    ring_in_data = '0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic send_frame(input int first, input int count);
    for (int beat = first; beat < first + count; beat++) begin
      @(negedge core_clk);
      llr_valid = 1'b1;
      llr_first = llr_memory[beat][24];
      llr_data = llr_memory[beat][23:0];
      @(posedge core_clk);
      while (llr_ready !== 1'b1)
        @(posedge core_clk);
    end
    @(negedge core_clk);
    llr_valid = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      dec_ready = ($urandom % 4) != 0;
    end
  end

  // SEQUENCE

  initial begin
    $readmemh("tests/cases/edges/llr.hex", llr_memory, 0, 1535);

    // both resets fall from X at power-up
    #2;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    checking = 1;
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    fork
      begin
        repeat (2) @(posedge ring_clk);
        ring_write(8'h18, 16'd4);
        ring_write(8'h1A, 16'd1);
        ring_read(8'h1D);
      end
      send_frame(0, 512);
    join

    // a core reset and a ring reset in mid-traffic, then a second frame
    wait (cycle >= 4500);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    fork
      send_frame(512, 512);
      begin
        repeat (10) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
        ring_read(8'h1D);
      end
    join
    wait (cycle >= RUN_CYCLES);

    // REPORT
    for (int index = 0; index < CHECKS; index++) begin
      if (check_failures[index] == 0)
        $display("PASS %s", check_name[index]);
      else
        $display("FAIL %s: X or Z in %0d checks, first at %0t", check_name[index], check_failures[index],
                 check_first[index]);
    end
    if (beats_taken >= 1024 && beats_delivered > 0 && ring_flits == 8)
      $display("PASS traffic");
    else
      $display("FAIL traffic: %0d beats taken, %0d delivered, %0d ring flits", beats_taken, beats_delivered,
               ring_flits);
    $display("beats taken %0d, delivered %0d, ring flits %0d, core cycles %0d", beats_taken, beats_delivered,
             ring_flits, cycle);
    $finish;
  end

endmodule
