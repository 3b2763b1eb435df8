// Activity harness for the power workloads

`timescale 1ns / 1ps

module power_workloads;

  longint window_end_ps;

  ifu_tb bench ();

  // Stop at the end of the power window. The simulator counts toggles from
  // the window's start, so the activity then covers the window alone.
  initial begin
    if (!$value$plusargs("window_end_ps=%d", window_end_ps)) begin
      $display("power harness: FAIL, no +window_end_ps");
      $error("no power window");
      $finish;
    end
    #(window_end_ps * 1ps);
    $display("power harness: window closed at %0d ps", window_end_ps);
    $finish;
  end

endmodule
