import tlc_macro_check::quiet;

`include "scan_macros.svh"

int macro_edges = 0;
int macro_unknown = 0;
bit macro_late_watch = 0;
int macro_late_edges = 0;
int macro_late_unknown = 0;

// macro clock edges while the models flag every enable. An unknown enable
// passes the models' own check in four-state simulation, so it is counted here.
for (genvar k = 0; k < MACROS; k++) begin : macro_watch
  always @(posedge macro_clock_a[k])
    if (quiet) begin
      macro_edges++;
      if ($isunknown(macro_enable_a[k]))
        macro_unknown++;
    end else if (macro_late_watch) begin
      macro_late_edges++;
      if ($isunknown(macro_enable_a[k]))
        macro_late_unknown++;
    end

  always @(posedge macro_clock_b[k])
    if (quiet) begin
      macro_edges++;
      if ($isunknown(macro_enable_b[k]))
        macro_unknown++;
    end else if (macro_late_watch) begin
      macro_late_edges++;
      if ($isunknown(macro_enable_b[k]))
        macro_late_unknown++;
    end
end

task automatic watch_macros(input string prefix);
  quiet = 1;
  $display("%s: macros watched from %0d ps", prefix, longint'($realtime * 1000.0));
endtask

task automatic release_macros(input string prefix);
  quiet = 0;
  $display("%s: macros watched to %0d ps, %0d macro clock edges, enable unknown at %0d", prefix,
           longint'($realtime * 1000.0), macro_edges, macro_unknown);
endtask

// after scan mode, where the models check only known enables
task automatic watch_enables();
  macro_late_watch = 1;
endtask
