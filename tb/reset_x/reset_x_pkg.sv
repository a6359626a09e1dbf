package reset_x_pkg;

  // one output of the level under test
  class watched;
    string name;
    string clock;
    bit qualified;
    bit armed;
    int samples;
    longint first_unknown;

    function new(string name, string clock, bit qualified);
      this.name = name;
      this.clock = clock;
      this.qualified = qualified;
      first_unknown = -1;
    endfunction
  endclass

  class unknown_log;
    string level;
    string run;
    watched outputs[$];
    int failures;

    function new(string level);
      this.level = level;
    endfunction

    // a qualified output is a data word, sampled only while its valid is high
    function watched add(string name, string clock, bit qualified = 0);
      watched output_entry = new(name, clock, qualified);
      outputs.push_back(output_entry);
      return output_entry;
    endfunction

    // a run's counts go on from the report before it, so no edge is left out
    function void start(string run);
      this.run = run;
    endfunction

    // edges count from the reset pin of this run, in the output's own clock
    function void sample(watched output_entry, bit unknown, longint edge_count);
      if (!output_entry.armed) begin
        return;
      end
      output_entry.samples++;
      if (unknown && output_entry.first_unknown < 0) begin
        output_entry.first_unknown = edge_count;
      end
    endfunction

    function void problem(string message);
      failures++;
      $error("%s %s: %s", level, run, message);
    endfunction

    function void report();
      string checked = "";
      string unknown = "";
      int count = 0;
      foreach (outputs[i]) begin
        if (outputs[i].samples == 0) begin
          continue;
        end
        count++;
        checked = {checked, $sformatf(" %s/%0d", outputs[i].name, outputs[i].samples)};
        if (outputs[i].first_unknown >= 0) begin
          unknown = {unknown, $sformatf(" %s (%s edge %0d)", outputs[i].name, outputs[i].clock,
                                        outputs[i].first_unknown)};
        end
      end
      $display("RESET %s %s: %0d outputs checked (name/edges):%s", level, run, count, checked);
      $display("RESET %s %s: unknown:%s", level, run, unknown == "" ? " none" : unknown);
      foreach (outputs[i]) begin
        if (outputs[i].armed && outputs[i].samples == 0 && !outputs[i].qualified) begin
          problem($sformatf("%s never sampled", outputs[i].name));
        end
      end
      if (unknown != "") begin
        problem({"unknown control output:", unknown});
      end
      foreach (outputs[i]) begin
        outputs[i].samples = 0;
        outputs[i].first_unknown = -1;
      end
    endfunction

    function void finish();
      $display("RESET %s: %s", level, failures == 0 ? "PASS" : "FAIL");
    endfunction
  endclass

endpackage
