// ----------------------------------------------------------------------
// shift_dump.sv  Activity dump of a full-chain scan shift
// ----------------------------------------------------------------------

`timescale 1ns/10ps

// Compiled as a second top beside scan_shift_tb. The dump starts and stops
// 10 ns before a rising edge so that it holds whole shift cycles, and the
// run ends here, one cycle before the bench's own end and verdict.
module shift_dump;

  logic  marker = 1'b0;
  int    first_cycle;
  int    last_cycle;
  string dump_file;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) begin
      dump_file = "shift.vcd";
    end
    wait (scan_shift_tb.cycles > 0);
    // Every chain full of the random pattern
    first_cycle = scan_shift_tb.longest + 8;
    last_cycle  = scan_shift_tb.cycles - 1;

    #(first_cycle * scan_shift_tb.PERIOD - scan_shift_tb.PERIOD / 4 - $realtime);
    $dumpfile(dump_file);
    $dumpvars(2, scan_shift_tb.dut);
    $dumpvars(1, shift_dump.marker);

    // The marker's change gives the dump its closing time stamp
    #((last_cycle - first_cycle) * scan_shift_tb.PERIOD);
    marker = 1'b1;
    #0;
    $dumpflush;
    $display("Dumped cycles %0d to %0d, %0d cycles of %0.1f ns",
             first_cycle, last_cycle - 1, last_cycle - first_cycle, scan_shift_tb.PERIOD);
    $display("Pins: %0d bits checked, %0d wrong", scan_shift_tb.pin_checks, scan_shift_tb.pin_errors);
    $display("Cells: %0d of %0d checked, %0d wrong", scan_shift_tb.cell_checks, scan_shift_tb.CELLS,
             scan_shift_tb.cell_errors);
    if (scan_shift_tb.pin_errors == 0 && scan_shift_tb.cell_errors == 0 &&
        scan_shift_tb.cell_checks == scan_shift_tb.CELLS && scan_shift_tb.pin_checks > 0) begin
      $display("SHIFT DUMP PASS");
    end else begin
      $display("SHIFT DUMP FAIL");
    end
    $finish;
  end

endmodule
