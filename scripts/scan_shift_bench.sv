`timescale 1ns / 1ps

module scan_shift_bench;

  parameter int CHAINS = 1;
  parameter int PATTERN = 256;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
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

  // clock start
  // The enable rises with the clock stopped, and the first shift edge follows it by +enable_lead ns.
  real enable_lead = 10.0;

  initial begin
    void'($value$plusargs("enable_lead=%f", enable_lead));
    #1 scan_en = 1'b1;
    #(enable_lead) clk = 1'b1;
    forever #5 clk = ~clk;
  end

  // scan enable timing
  // The flow gives paths from scan_en four clk periods after the edge that launches a change, with the hold
  // check on that edge and the pin's input delay of 470.4 ps. A change must therefore lead the next rising
  // clk edge by at least 4 x 1.176 - 0.4704 ns and never share a time step with one. aclk is clk here, and
  // its multicycle of two aclk periods allows at least three of clk, so the clk rule covers it too.
  localparam real ENABLE_SETTLE = 4 * 1.176 - 0.4704;
  real enable_changed = -1.0;
  real clock_rose = -1.0;
  int enable_faults = 0;

  always @(scan_en) begin
    enable_changed = $realtime;
    if (clock_rose == $realtime) begin
      enable_faults++;
      $display("FAIL scan_en changed at %0.3f ns in the step of a rising clk edge", $realtime);
    end
  end

  always @(posedge clk) begin
    if (enable_changed >= 0.0 && $realtime - enable_changed < ENABLE_SETTLE) begin
      enable_faults++;
      $display("FAIL scan_en changed at %0.3f ns and clk rose %0.4f ns later, under the %0.4f ns of its multicycle",
               enable_changed, $realtime - enable_changed, ENABLE_SETTLE);
    end
    clock_rose = $realtime;
  end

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
    $display("FIGURE scan_en: %0d changes too close to a rising clk edge", enable_faults);
    failures += enable_faults;
    if (failures) begin
      $display("FAIL");
      $fatal(1, "%0d failures", failures);
    end
    $display("PASS");
    $finish;
  endtask

endmodule
