// Mutant comparison watch

module mutant_watch;

  // Count the edges at which the watched signal differs between the designs
  // The make target writes a copy of this file with WATCHED replaced by the
  // signal's path below the top, so the count shows that the stimulus reached
  // the mutant.
  longint known = 0;
  longint unknown = 0;

  always @(posedge mutant_compare_tb.clk) begin
    if (mutant_compare_tb.reference.WATCHED !== mutant_compare_tb.mutant.WATCHED) begin
      if ($isunknown(mutant_compare_tb.reference.WATCHED ^ mutant_compare_tb.mutant.WATCHED)) unknown = unknown + 1;
      else known = known + 1;
    end
  end

  function automatic void report();
    $display("watched WATCHED: differs at %0d edges, and holds X against a value at %0d more", known, unknown);
  endfunction

endmodule
