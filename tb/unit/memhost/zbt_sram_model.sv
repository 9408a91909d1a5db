// Behavioural pipelined ZBT SRAM at the pins, with its own checks
`timescale 1ps / 1ps

module zbt_sram_model #(
  parameter int WIDTH = 36,
  parameter int ADDRESS_W = 21,
  parameter int STORED_LOG2 = 12,
  parameter bit BYTE_WRITES = 1'b1,
  parameter int CLOCK_TO_OUTPUT_PS = 3500,
  parameter int OUTPUT_HOLD_PS = 1500,
  parameter int OUTPUT_ON_PS = 1000,
  parameter int OUTPUT_OFF_PS = 3000
) (
  input  logic                 clk,
  input  logic [ADDRESS_W-1:0] address,
  input  logic [WIDTH-1:0]     dq_in,
  input  logic [3:0]           bw_n,
  input  logic                 ce_n,
  input  logic                 we_n,
  input  logic                 oe_n,
  input  logic                 adv_ld,
  input  logic                 controller_drive,
  input  logic                 reset_window,
  output logic [WIDTH-1:0]     dq_out,
  output logic                 dq_drive,
  output logic                 read_data_edge,
  output logic                 write_data_edge,
  output int                   reads,
  output int                   writes,
  output int                   errors,
  output int                   undriven_writes,
  output int                   longest_overlap_ps
);

  localparam int LANE_W = WIDTH / 4;

  // Words not yet written hold a pattern the testbench can predict.
  function automatic logic [WIDTH-1:0] initial_word(input int index);
    logic [63:0] mix;
    mix = 64'(index) * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678;
    return WIDTH'({mix, mix ^ 64'hA5A5_5A5A_0F0F_F0F0});
  endfunction

  logic [WIDTH-1:0] memory [2 ** STORED_LOG2];

  initial begin
    for (int i = 0; i < 2 ** STORED_LOG2; i++)
      memory[i] = initial_word(i);
  end

  // Access pipeline: age 0 was sampled at this edge, age 2 owns the data at this edge.
  typedef struct packed {
    logic                 valid;
    logic                 write;
    logic [ADDRESS_W-1:0] address;
    logic [3:0]           bw_n;
  } access_t;

  access_t age [3];
  logic [WIDTH-1:0] drive_value;
  logic             drive_enable;

  initial begin
    for (int i = 0; i < 3; i++) age[i] = '0;
    drive_enable = 1'b0;
    drive_value = '0;
    read_data_edge = 1'b0;
    write_data_edge = 1'b0;
    reads = 0;
    writes = 0;
    errors = 0;
    undriven_writes = 0;
    longest_overlap_ps = 0;
  end

  assign dq_drive = drive_enable && !oe_n;
  assign dq_out = drive_value;

  function automatic void fail(string message);
    if (errors < 10)
      $display("ERROR %m at %t: %s", $realtime, message);
    errors++;
  endfunction

  function automatic logic [LANE_W-1:0] garbage_lane();
    return LANE_W'($urandom);
  endfunction

  function automatic logic [WIDTH-1:0] garbage();
    return WIDTH'({$urandom, $urandom, $urandom});
  endfunction

  always @(posedge clk) begin
    access_t sampled;
    logic [WIDTH-1:0] word;
    int index;

    // Inputs at this edge
    sampled = '0;
    if ($isunknown({ce_n, adv_ld}))
      fail("CE# or ADV/LD unknown at a clock edge");
    else if (adv_ld)
      fail("burst continue cycle: the controller never uses the burst counter");
    else if (!ce_n) begin
      if ($isunknown({we_n, address}))
        fail("WE# or address unknown in an access cycle");
      sampled.valid = 1'b1;
      sampled.write = !we_n;
      sampled.address = address;
      sampled.bw_n = BYTE_WRITES ? bw_n : 4'b0000;
      if (sampled.write && BYTE_WRITES && bw_n != 4'b0000)
        fail($sformatf("write with byte enables %b; whole words are expected", bw_n));
    end

    // Data of the access two edges back
    age[2] = age[1];
    age[1] = age[0];
    age[0] = sampled;
    read_data_edge = age[2].valid && !age[2].write;
    write_data_edge = age[2].valid && age[2].write;

    // Bus ownership at this edge
    if (controller_drive && !write_data_edge)
      fail("the controller drives DQ at an edge that takes no write data");
    if (drive_enable && !oe_n && controller_drive)
      fail("the controller and the SRAM both drive DQ at a clock edge");
    // A reset may also raise OE# under a read that is already in the SRAM.
    if (read_data_edge && (!drive_enable || oe_n) && !reset_window)
      fail("read data is not on DQ at its edge");

    if (write_data_edge) begin
      index = int'(age[2].address) % (2 ** STORED_LOG2);
      word = memory[index];
      if (!controller_drive) begin
        // A reset may stop the controller between a write's address and its data, which leaves
        // the word undefined; anywhere else it is an error.
        if (!reset_window)
          fail($sformatf("write data not driven at address %h", age[2].address));
        undriven_writes++;
      end
      for (int lane = 0; lane < 4; lane++)
        if (!age[2].bw_n[lane])
          word[lane * LANE_W +: LANE_W] = controller_drive ? dq_in[lane * LANE_W +: LANE_W] : garbage_lane();
      memory[index] = word;
      writes++;
      if ($test$plusargs("trace"))
        $display("%t sram write %h = %h", $realtime, age[2].address, word);
    end
    if (read_data_edge)
      reads++;

    // Output for the access one edge back: its data is driven in the cycle starting now and
    // taken at the next edge. Writes sampled at this edge are already in the array.
    if (age[1].valid && !age[1].write) begin
      index = int'(age[1].address) % (2 ** STORED_LOG2);
      word = memory[index];
      if ($test$plusargs("trace"))
        $display("%t sram read %h = %h", $realtime, age[1].address, word);
      drive_value <= #(OUTPUT_HOLD_PS) garbage();
      drive_value <= #(CLOCK_TO_OUTPUT_PS) word;
      if (!drive_enable)
        drive_enable <= #(OUTPUT_ON_PS) 1'b1;
    end else if (drive_enable) begin
      drive_value <= #(OUTPUT_HOLD_PS) garbage();
      drive_enable <= #(OUTPUT_OFF_PS) 1'b0;
    end
  end

  // Longest stretch in which both sides drive DQ
  // This is the sub-cycle overlap at a turnaround that the clock edge checks above cannot see.
  time overlap_start;
  logic both_drive;

  assign both_drive = drive_enable && !oe_n && controller_drive;

  always @(both_drive) begin
    if (both_drive)
      overlap_start = $time;
    else if ($time - overlap_start > longest_overlap_ps)
      longest_overlap_ps = int'($time - overlap_start);
  end

endmodule
