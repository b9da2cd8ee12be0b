// Out-of-range indices for the index checks

module pcc_tb_index_force;

  string target;

  // Force one index out of its range for a few core cycles once the stream
  // runs. Each target must make its own check fail.
  initial begin
    if ($value$plusargs("force_index=%s", target)) begin
      wait (pcc_tb.dut_sample >= 300);
      @(negedge pcc_tb.clk_core);
      $display("forcing %s out of range at %0.1f ns, sample %0d", target, $realtime, pcc_tb.dut_sample);
      case (target)
        "candidate":     force pcc_tb.dut.u_delay_line.candidate[0] = 4'(pcc_tb.fingers);
        "read_bank":     force pcc_tb.dut.u_delay_line.read_bank_c = 3'd6;
        "select_finger": force pcc_tb.dut.u_despreader.select_finger = 4'(pcc_tb.fingers);
        "select_tap":    force pcc_tb.dut.u_despreader.select_tap = 2'd3;
        default:         $display("BENCH FAIL unknown force_index %s", target);
      endcase
      repeat (12) @(negedge pcc_tb.clk_core);
      release pcc_tb.dut.u_delay_line.candidate[0];
      release pcc_tb.dut.u_delay_line.read_bank_c;
      release pcc_tb.dut.u_despreader.select_finger;
      release pcc_tb.dut.u_despreader.select_tap;
      $display("released %s at %0.1f ns", target, $realtime);
    end
  end

endmodule

bind pcc_tb pcc_tb_index_force u_index_force ();
