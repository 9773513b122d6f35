module pfe_tb_tap (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // One TCK cycle: inputs change at the falling edge, tdo is sampled at the
  // rising edge that shifts.
  task automatic step(input logic next_tms, input logic next_tdi, output logic sampled);
    @(negedge tck);
    tms = next_tms;
    tdi = next_tdi;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic to_idle();
    logic ignored;
    repeat (6) step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] value, output logic [3:0] captured);
    logic ignored;
    step(1'b1, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++)
      step(i == 3, value[i], captured[i]);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  task automatic scan_dr(input int length, input logic [127:0] value, output logic [127:0] captured);
    logic ignored;
    captured = '0;
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++)
      step(i == length - 1, value[i], captured[i]);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

endmodule
