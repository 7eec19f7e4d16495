// Counts the pulses on a macro clock pin and flags every one narrower than the clock's high phase.
package clock_pulse;

  localparam realtime HIGH_PHASE = 0.5;

  int pulses [string];
  int narrow [string];

  function automatic bit starts_with(input string path, input string prefix);
    return path.len() > prefix.len() && path.substr(0, prefix.len() - 1) == prefix;
  endfunction

  function automatic bit ends_with(input string path, input string suffix);
    return path.len() > suffix.len() && path.substr(path.len() - suffix.len(), path.len() - 1) == suffix;
  endfunction

endpackage

module clock_pulse_check (
  input wire clock
);

  string   path;
  realtime rise;

  initial begin
    path = $sformatf("%m");
    clock_pulse::pulses[path] = 0;
    clock_pulse::narrow[path] = 0;
    forever begin
      @(posedge clock);
      rise = $realtime;
      @(negedge clock);
      clock_pulse::pulses[path]++;
      if ($realtime - rise < clock_pulse::HIGH_PHASE) begin
        clock_pulse::narrow[path]++;
        if (clock_pulse::narrow[path] <= 5) begin
          $display("FAIL %s pulse of %0.3f ns at %0.3f ns", path, $realtime - rise, rise);
        end
      end
    end
  end

endmodule
