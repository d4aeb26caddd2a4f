`timescale 1ns / 1ps

module scan_shift_bench;

  parameter int CHAINS = 1;
  parameter int PATTERN = 256;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Every clock shifts at 10 ns with rising edges aligned, so aclk is clk.
  `SCAN_DUT dut (
    .clk(clk),
`ifdef SCAN_ACLK
    .aclk(clk),
`endif
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit [PATTERN-1:0] sent [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_mismatch [CHAINS];
  int checked [CHAINS];
  int cycles;
  int cycle = 0;
  int failures = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL no +cycles given");
      $fatal(1, "no +cycles");
    end
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        $display("FAIL no length given for chain %0d", k);
        $fatal(1, "no length");
      end
      length[k] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), value)) begin
        $display("FAIL no inversion given for chain %0d", k);
        $fatal(1, "no inversion");
      end
      invert[k] = value;
      first_mismatch[k] = -1;
    end
  end

  // A bit driven after rising edge c reaches scan_out after edge c + length, so each falling edge first
  // compares the output with the bit sent length cycles before and then drives the next bit.
  always @(negedge clk) begin
    for (int k = 0; k < CHAINS; k++) begin
      int age;
      bit next;
      age = cycle - length[k];
      if (age >= 0 && age < PATTERN) begin
        checked[k]++;
        if (scan_out[k] !== (sent[k][age] ^ invert[k])) begin
          mismatches[k]++;
          unknown[k] += $isunknown(scan_out[k]);
          if (first_mismatch[k] < 0) begin
            first_mismatch[k] = cycle;
          end
        end
      end
      next = $urandom;
      if (cycle < PATTERN) begin
        sent[k][cycle] = next;
      end
      scan_in[k] = next;
    end
    if (cycle == cycles) begin
      finish();
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic finish();
    for (int k = 0; k < CHAINS; k++) begin
      $display("FIGURE chain %0d: %0d flops, %0d of %0d pattern bits arrived intact", k, length[k],
               checked[k] - mismatches[k], PATTERN);
      if (mismatches[k] != 0 || checked[k] != PATTERN) begin
        failures++;
        $display("FAIL chain %0d: %0d of %0d bits differ, %0d of them unknown, the first at cycle %0d", k,
                 mismatches[k], checked[k], unknown[k], first_mismatch[k]);
      end
    end
    if (failures) begin
      $display("FAIL");
      $fatal(1, "%0d chains failed", failures);
    end
    $display("PASS");
    $finish;
  endtask

endmodule
