// Divided clock phase checks
`timescale 1ns/1ps

module pcc_tb_phase_check (
  input logic clk_core,
  input logic rst_n,
  input logic armed,
  input logic phase_west,
  input logic phase_east
);

  int  failures;
  int  since_pulse;
  int  pulses;
  int  reset_cycles;

  initial begin
    failures = 0;
    since_pulse = 0;
    pulses = 0;
    reset_cycles = 0;
  end

  task automatic fail(string text);
    failures++;
    $display("BENCH FAIL %0.1f ns phase: %s", $realtime, text);
  endtask

  // Sample in the middle of each core cycle, where the outputs are settled.
  always @(negedge clk_core) begin
    if (!armed) begin
      since_pulse = 0;
      reset_cycles = 0;
    end else if (rst_n !== 1'b1) begin
      reset_cycles++;
      since_pulse = 0;
      pulses = 0;
      if (reset_cycles > 1 && phase_west !== 1'b0)
        fail($sformatf("phase_west is %b while rst_n is low", phase_west));
    end else begin
      reset_cycles = 0;
      if (phase_west !== 1'b0 && phase_west !== 1'b1)
        fail("phase_west unknown after reset");
      if (phase_east !== phase_west)
        fail($sformatf("phase_east %b differs from phase_west %b", phase_east, phase_west));

      // no clk_div4 cycle shorter than four core cycles
      if (phase_west === 1'b1) begin
        pulse_spacing: assert (pulses == 0 || since_pulse >= 4)
          else fail($sformatf("phase_west pulses %0d core cycles apart", since_pulse));
        pulses++;
        since_pulse = 1;
      end else if (pulses != 0) begin
        since_pulse++;
      end
    end
  end

endmodule
