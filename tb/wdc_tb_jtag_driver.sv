// ============================================================
// wdc_tb_jtag_driver.sv  IEEE 1149.1 TAP driver on tck
// ============================================================

`timescale 1ns / 1ps

module wdc_tb_jtag_driver
  import wdc_tb_pkg::*;
(
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam realtime HALF_PERIOD = 10.0;

  bit running;
  bit checking;

  initial begin
    running  = 0;
    checking = 0;
    tck      = 1'b0;
    tms      = 1'b1;
    tdi      = 1'b0;
  end

  // ----------------------------------------------------------
  // Clock, stopped low while running is clear
  // ----------------------------------------------------------
  initial begin
    forever begin
      wait (running);
      #(HALF_PERIOD) tck = 1'b1;
      #(HALF_PERIOD) tck = 1'b0;
    end
  end

  // ----------------------------------------------------------
  // One tck cycle: drive after the falling edge, sample TDO at the
  // rising edge (TDO changes on the falling edge)
  // ----------------------------------------------------------
  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    if (!running)
      fail("TAP step with tck stopped");
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    if (checking && $isunknown(tdo))
      fail("tdo unknown while shifting");
    tdo_value = tdo;
  endtask

  task automatic idle(int cycles);
    bit unused;
    for (int index = 0; index < cycles; index++) begin
      step(1'b0, 1'b0, unused);
      if (checking && unused !== 1'b0)
        fail("tdo not 0 in Run-Test/Idle");
    end
  endtask

  // tck started with checks on, one cycle in Run-Test/Idle
  task automatic start();
    running  = 1;
    checking = 1;
    idle(1);
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic reset_by_tms();
    bit unused;
    for (int index = 0; index < 5; index++)
      step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Shift from Run-Test/Idle back to Run-Test/Idle, LSB first, or stop in
  // Exit1 when the update is held back
  task automatic shift(input bit instruction, input int length,
                       input logic [63:0] data_in, output logic [63:0] data_out,
                       input bit hold_update = 0);
    bit unused;
    bit bit_out;
    data_out = '0;
    step(1'b1, 1'b0, unused);
    if (instruction)
      step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    if (!hold_update)
      update();
  endtask

  // tms values from bit 0 on, outside the Shift states, so tdo is 0
  task automatic walk(input logic [15:0] tms_values, input int count);
    bit tdo_value;
    for (int index = 0; index < count; index++) begin
      step(tms_values[index], 1'b0, tdo_value);
      if (checking && tdo_value !== 1'b0)
        fail("tdo not 0 outside the Shift states");
    end
  endtask

  // Shift from Run-Test/Idle back to Run-Test/Idle with a stop in Pause
  // after the first split bits and another before the update
  task automatic shift_paused(input bit instruction, input int length, input int split,
                              input logic [63:0] data_in, output logic [63:0] data_out);
    bit bit_out;
    data_out = '0;
    walk(instruction ? 4'b0011 : 3'b001, instruction ? 4 : 3);
    for (int index = 0; index < length; index++) begin
      step(index == split - 1 || index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
      if (index == split - 1)
        walk(5'b01000, 5);
    end
    walk(4'b0110, 4);
  endtask

  // Exit1 to Update, where the register takes its value, then Run-Test/Idle
  task automatic update();
    bit unused;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic load_instruction(input logic [3:0] instruction);
    logic [63:0] captured;
    shift(1'b1, 4, {60'h0, instruction}, captured);
    if (checking && captured[3:0] !== IR_CAPTURE)
      fail($sformatf("IR capture value %04b, expected %04b", captured[3:0], IR_CAPTURE));
  endtask

  task automatic shift_data(input int length, input logic [63:0] data_in,
                            output logic [63:0] data_out, input bit hold_update = 0);
    shift(1'b0, length, data_in, data_out, hold_update);
  endtask

endmodule
