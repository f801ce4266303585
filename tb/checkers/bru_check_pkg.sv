// -----------------------------------------------------------------------------
// bru_check_pkg.sv  Failure count of the checker bench
// -----------------------------------------------------------------------------

package bru_check_pkg;

  localparam int PRINT_LIMIT = 5;

  int failures = 0;
  int per_check[string];

  function automatic void fail(input string name, input realtime now, input string message);
    failures++;
    if (!per_check.exists(name)) begin
      per_check[name] = 0;
    end
    per_check[name]++;
    if (per_check[name] <= PRINT_LIMIT) begin
      $display("CHECK FAIL %s at %0.3f ns: %s", name, now, message);
    end
  endfunction

endpackage
