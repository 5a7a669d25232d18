// Check that no clock gate's enable is high in more cycles of the workload run than its ceiling allows.
`timescale 1ns/1ps

package trf_duty_check_pkg;

  string limit_file = "tests/power/duty_limits.tsv";
  string limit_run = "";
  longint unsigned limit_cycles = 0;
  real   ceilings [string];
  bit    gates [string];
  bit    loaded = 1'b0;
  bit    matched = 1'b0;

  // LIMIT TABLE
  // Blank lines and lines starting with # are skipped, except "# run test=NAME cycles=N", which names
  // the run that the ceilings were measured on and its length.
  function automatic void load();
    int    file;
    string line;
    string name;
    real   ceiling;
    if (loaded)
      return;
    loaded = 1'b1;
    void'($value$plusargs("duty_limits=%s", limit_file));
    file = $fopen(limit_file, "r");
    if (file == 0) begin
      $error("duty check: cannot read the limit table %s", limit_file);
      return;
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "# run test=%s cycles=%d", name, limit_cycles) == 2)
        limit_run = name;
      else if (line.len() > 1 && line[0] != "#") begin
        if ($sscanf(line, "%s %f", name, ceiling) == 2)
          ceilings[name] = ceiling;
        else
          $error("duty check: unreadable line in %s: %s", limit_file, line);
      end
    end
    $fclose(file);
  endfunction

  // The same gate is named with escaped identifiers in a flattened netlist, so spaces and backslashes
  // are dropped. The path is then cut to the part below the design under test, without the cell.
  function automatic string gate_name(string path);
    string plain = "";
    int    dots = 0;
    int    start = 0;
    string suffix = ".u_cell.u_duty_check";
    for (int index = 0; index < path.len(); index++)
      if (path[index] != " " && path[index] != "\\")
        plain = $sformatf("%s%c", plain, path[index]);
    for (int index = 0; index < plain.len() && dots < 2; index++)
      if (plain[index] == ".") begin
        dots++;
        start = index + 1;
      end
    if (plain.len() <= suffix.len() || plain.substr(plain.len() - suffix.len(), plain.len() - 1) != suffix)
      return plain;
    return plain.substr(start, plain.len() - suffix.len() - 1);
  endfunction

endpackage

module trf_duty_check
  import trf_duty_check_pkg::*;
(
  input logic CLK,
  input logic GATE,
  input logic SCE
);

  longint unsigned cycles = 0;
  longint unsigned enabled = 0;
  real             ceiling = 0.0;
  bit              over = 1'b0;
  string           name;
  string           test_name;

  // TABLE AGAINST GATES
  // Every gate registers itself at time 0. The first instance past the wait matches the table's rows
  // to the gates in both directions, before the bench drives its first edge.
  initial begin
    name = gate_name($sformatf("%m"));
    load();
    gates[name] = 1'b1;
    if (ceilings.exists(name))
      ceiling = ceilings[name];
    #0.5ns;
    if (!matched) begin
      matched = 1'b1;
      void'($value$plusargs("test=%s", test_name));
      if (limit_run == "" || limit_cycles == 0)
        $error("duty check: %s names no run and length", limit_file);
      else if (test_name != limit_run)
        $error("duty check: %s holds ceilings for run test=%s, this run is test=%s", limit_file, limit_run, test_name);
      foreach (gates[gate])
        if (!ceilings.exists(gate))
          $error("duty check: clock gate %s has no ceiling in %s", gate, limit_file);
      foreach (ceilings[gate])
        if (!gates.exists(gate))
          $error("duty check: %s gives a ceiling for %s, which is no clock gate", limit_file, gate);
      $display("DUTY CHECK %0d clock gates, %0d ceilings from %s", gates.num(), ceilings.num(), limit_file);
    end
  end

  // ENABLED CYCLES
  // The cell's latch takes the enable while the clock is low, so the value at the falling edge decides
  // the next rising edge. The count is held to the ceiling over the table's run length while the run
  // goes on, because an $error after the bench's $finish does not fail every simulator's run. That
  // bound is never below the one at the end, so it fails no gate that the end check would pass.
  always @(negedge CLK) begin
    cycles++;
    if ((GATE | SCE) === 1'b1) begin
      enabled++;
      if (!over && real'(enabled) > ceiling * real'(cycles > limit_cycles ? cycles : limit_cycles)) begin
        over = 1'b1;
        $error("duty check: clock gate %s enable high in %0d cycles by cycle %0d, above its ceiling %0.5f of the %0d-cycle run",
               name, enabled, cycles, ceiling, limit_cycles);
      end
    end
  end

  // CEILING AT THE END
  final
    if (!over && ceilings.exists(name) && real'(enabled) > ceiling * real'(cycles))
      $error("duty check: clock gate %s enable high in %0d of %0d cycles (%0.4f), above its ceiling %0.5f",
             name, enabled, cycles, real'(enabled) / real'(cycles), ceiling);

endmodule

bind sky130_fd_sc_hd__sdlclkp_4 trf_duty_check u_duty_check (
  .CLK  (CLK),
  .GATE (GATE),
  .SCE  (SCE)
);
