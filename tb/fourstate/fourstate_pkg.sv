// Record of unknown outputs for the four-state netlist runs.
`timescale 1ns/1ps

package fourstate_pkg;

  int unsigned print_limit = 40;
  int unsigned printed;
  int unsigned samples;
  int unsigned functional_errors;

  // PER SIGNAL RECORD
  int unsigned judged_samples[string];
  int unsigned unknown_samples[string];
  realtime     first_unknown[string];
  realtime     last_unknown[string];
  int unsigned noted_samples[string];
  int unsigned noted_unknown[string];
  realtime     noted_first[string];
  realtime     noted_last[string];

  function automatic int unsigned count_unknown(logic [2047:0] value, int width);
    int unsigned bits = 0;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) bits++;
    end
    return bits;
  endfunction

  // A data bus is declared at the start, so that it is listed even when its
  // valid strobe never rises.
  function automatic void declare(string name);
    if (!judged_samples.exists(name)) begin
      judged_samples[name] = 0;
      unknown_samples[name] = 0;
    end
  endfunction

  // A judged signal fails the run at every sample with an X or Z bit.
  function automatic void judge(string name, logic [2047:0] value, int width);
    int unsigned bits;
    declare(name);
    judged_samples[name]++;
    bits = count_unknown(value, width);
    if (bits == 0) return;
    if (unknown_samples[name] == 0) first_unknown[name] = $realtime;
    last_unknown[name] = $realtime;
    unknown_samples[name]++;
    if (printed < print_limit) begin
      if (width <= 64) begin
        string text = $sformatf("%064b", value[63:0]);
        $display("UNKNOWN %0.3f ns %s = %s", $realtime, name, text.substr(64 - width, 63));
      end else begin
        $display("UNKNOWN %0.3f ns %s has %0d of %0d bits unknown", $realtime, name, bits, width);
      end
      printed++;
      if (printed == print_limit) $display("UNKNOWN further samples are only counted");
    end
  endfunction

  // A noted signal is counted for the summary and never fails the run.
  function automatic void note(string name, logic [2047:0] value, int width);
    if (!noted_samples.exists(name)) begin
      noted_samples[name] = 0;
      noted_unknown[name] = 0;
    end
    noted_samples[name]++;
    if (count_unknown(value, width) == 0) return;
    if (noted_unknown[name] == 0) noted_first[name] = $realtime;
    noted_last[name] = $realtime;
    noted_unknown[name]++;
  endfunction

  function automatic void functional_error(string message);
    functional_errors++;
    $display("FAIL %0.3f ns %s", $realtime, message);
  endfunction

  // SUMMARY
  // Returns the number of failures. A run that judged nothing fails too.
  function automatic int unsigned summarize(string level);
    int unsigned failures = functional_errors;
    int unsigned judged_names = 0;
    $display("SUMMARY %s: %0d core cycles sampled, %0d signals judged", level, samples, judged_samples.num());
    foreach (judged_samples[name]) begin
      judged_names++;
      if (unknown_samples[name] != 0) begin
        failures++;
        $display("FAIL %s unknown in %0d of %0d samples, first at %0.3f ns, last at %0.3f ns",
                 name, unknown_samples[name], judged_samples[name], first_unknown[name], last_unknown[name]);
      end else if (judged_samples[name] == 0) begin
        $display("  unused  %s never sampled, its valid strobe stayed low", name);
      end else begin
        $display("  known   %s in all %0d samples", name, judged_samples[name]);
      end
    end
    foreach (noted_samples[name]) begin
      if (noted_unknown[name] == 0) begin
        $display("  noted   %s known in all %0d samples (not judged)", name, noted_samples[name]);
      end else begin
        $display("  noted   %s unknown in %0d of %0d samples, first at %0.3f ns, last at %0.3f ns (not judged)",
                 name, noted_unknown[name], noted_samples[name], noted_first[name], noted_last[name]);
      end
    end
    if (samples == 0 || judged_names == 0) begin
      failures++;
      $display("FAIL %s: nothing was sampled", level);
    end
    return failures;
  endfunction

endpackage
