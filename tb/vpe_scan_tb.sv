// Scan shift testbench

`timescale 1ns / 1ps

module vpe_scan_tb;

`include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int SHIFTS = 2 * LONGEST + 64;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit sent [CHAINS][SHIFTS];
  logic [31:0] pattern [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_mismatch [CHAINS];
  logic first_value [CHAINS];
  int failed;

  always #(PERIOD_NS / 2.0) clock = ~clock;

  // Hold shift mode with resets released
`ifdef SCAN_CLUSTER
  vpe_cluster dut (
    .clk(clock),
    .pclk(clock),
    .rst_n(1'b1),
    .presetn(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  vpe_tile dut (
    .clk(clock),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  initial begin
    $display("scan: %0d chains, longest %0d flops, %0d shifts at %.1f ns", CHAINS, LONGEST, SHIFTS, PERIOD_NS);

    // Seed one pattern generator per chain
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = LENGTHS[32 * k +: 32];
      pattern[k] = 32'h1 + 32'h9e3779b9 * (k + 1);
      first_mismatch[k] = -1;
    end

    // Sample scan_out after the falling edge, then drive the next bit
    // The lockup latch is open while the clock is low, so scan_out has settled one step after the
    // falling edge and still holds the bit that the last flop took at the previous rising edge.
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge clock);
      #1;
      for (int k = 0; k < CHAINS; k++) begin
        if (shift >= length[k]) begin
          compared[k]++;
          if ($isunknown(scan_out[k])) begin
            unknowns[k]++;
          end
          if (scan_out[k] !== (sent[k][shift - length[k]] ^ INVERTED[k])) begin
            if (mismatches[k] == 0) begin
              first_mismatch[k] = shift;
              first_value[k] = scan_out[k];
            end
            mismatches[k]++;
          end
        end
        pattern[k] = {pattern[k][30:0], pattern[k][31] ^ pattern[k][21] ^ pattern[k][1] ^ pattern[k][0]};
        sent[k][shift] = pattern[k][0];
        scan_in[k] = pattern[k][0];
      end
      if (shift % 2000 == 1999) begin
        $display("scan: %0d of %0d shifts", shift + 1, SHIFTS);
      end
    end

    // Report each chain
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0 && compared[k] > 0) begin
        $display("scan chain %0d length %0d %0s, %0d bits compared PASS", k, length[k],
                 INVERTED[k] ? "inverted" : "not inverted", compared[k]);
      end else begin
        failed++;
        $display("scan chain %0d length %0d %0s, %0d of %0d bits wrong, %0d of them unknown, first at shift %0d (output bit %0d) %b where %b was expected FAIL",
                 k, length[k], INVERTED[k] ? "inverted" : "not inverted", mismatches[k], compared[k], unknowns[k],
                 first_mismatch[k], first_mismatch[k] - length[k], first_value[k],
                 sent[k][first_mismatch[k] - length[k]] ^ INVERTED[k]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end
endmodule
