// Check bookkeeping, watchdog and the final verdict

int error_count = 0;
int check_passes[string];
int check_failures[string];
string checks_required[$];
int failure_lines = 0;

function automatic void check(string name, bit condition, string message);
  if (condition) begin
    check_passes[name] = check_passes.exists(name) ? check_passes[name] + 1 : 1;
  end else begin
    check_failures[name] = check_failures.exists(name) ? check_failures[name] + 1 : 1;
    error_count++;
    failure_lines++;
    // Keep the log readable when a check fails in a loop
    if (failure_lines <= 200) begin
      $display("FAIL %0.3f ns %s: %s", $realtime, name, message);
    end
  end
endfunction

// A run names the checks that must have been evaluated, so a check that never ran fails
function automatic void require_checks(string names[$]);
  foreach (names[index]) begin
    checks_required.push_back(names[index]);
  end
endfunction

function automatic void note(string message);
  $display("NOTE %0.3f ns %s", $realtime, message);
endfunction

task automatic finish_bench();
  string names[$];

  foreach (checks_required[index]) begin
    string name = checks_required[index];
    if (!check_passes.exists(name) && !check_failures.exists(name)) begin
      check(name, 1'b0, "check was never evaluated");
    end
  end
  foreach (check_passes[name]) begin
    names.push_back(name);
  end
  foreach (check_failures[name]) begin
    if (!check_passes.exists(name)) begin
      names.push_back(name);
    end
  end
  names.sort();
  foreach (names[index]) begin
    int passes = check_passes.exists(names[index]) ? check_passes[names[index]] : 0;
    int failures = check_failures.exists(names[index]) ? check_failures[names[index]] : 0;
    $display("CHECK %-32s %6d passed %4d failed", names[index], passes, failures);
  end
  $display("chenille_tb: %0d errors at %0.3f us", error_count, $realtime / 1000.0);
  if (error_count == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL");
  end
  $finish;
endtask

// Watchdog: every run ends, and a run that is cut off fails. +watchdog_us overrides the run's limit.
real watchdog_limit_us = 3000.0;

function automatic void set_watchdog(real limit_us);
  real forced;
  watchdog_limit_us = $value$plusargs("watchdog_us=%f", forced) ? forced : limit_us;
endfunction

initial begin
  set_watchdog(watchdog_limit_us);
  forever begin
    #(1000.0);
    if ($realtime >= watchdog_limit_us * 1000.0) begin
      check("bench.watchdog", 1'b0, $sformatf("run not finished after %0.1f us", watchdog_limit_us));
      finish_bench();
    end
  end
end
