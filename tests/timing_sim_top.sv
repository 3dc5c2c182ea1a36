// Timed run beside the bench
`timescale 1ns/1ps
module timing_sim;

  string sdf;
  string delays;

  // Annotate the routed delays on the die under the bench
  // The delays are loaded here and not on the command line, because only then does the simulator
  // turn a failed timing check into X.
  initial begin
    if (!$value$plusargs("sdf=%s", sdf)) begin
      $display("timing_sim: FAIL, no +sdf= file");
      $finish;
    end
    if (!$value$plusargs("delays=%s", delays)) delays = "";
    if (delays == "maximum") $sdf_annotate(sdf, monsoon_tb.dut, , , "MAXIMUM");
    else if (delays == "minimum") $sdf_annotate(sdf, monsoon_tb.dut, , , "MINIMUM");
    else begin
      $display("timing_sim: FAIL, +delays= is maximum or minimum, not '%s'", delays);
      $finish;
    end
    $display("timing_sim: %s delays from %s", delays, sdf);
  end

  // Measure the clock's delay to a partition flop
  // Without the annotated delays the edge would reach the flop at once.
  initial begin
    realtime pin_edge;
    repeat (10) @(posedge monsoon_tb.clk_core);
    pin_edge = $realtime;
    @(posedge monsoon_tb.dut.u_port0.\u_clocks.logic_rst_q$_DFF_P_ .CLK);
    $display("timing_sim: clk_core reaches a partition flop after %0d ps", longint'(($realtime - pin_edge) * 1000.0));
  end

  // Mark the release of the start-up reset
  initial begin
    @(posedge monsoon_tb.rst_n);
    $display("timing_sim: reset pin released at %0d ps", longint'($realtime * 1000.0));
  end

endmodule
