`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED = 256;

  logic         clk_core = 1'b0;
  logic         clk_fe = 1'b0;
  logic         clk_ro = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_fe_n = 1'b1;
  logic         rst_ro_n = 1'b1;
  logic [127:0] fe_data = '0;
  logic [3:0]   fe_valid = '0;
  logic [3:0]   fe_ready;
  logic [95:0]  q_data = '0;
  logic         q_valid = 1'b0;
  logic         q_ready;
  logic [127:0] ro_data;
  logic         ro_valid;
  logic         ro_ready = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  alrakis_tha dut (.*);

  always #20 clk_scan = ~clk_scan;

  int length [CHAINS];
  logic invert [CHAINS];
  logic sent [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [31:0] pattern = 32'h1d87_2b41;

  // sample each output before the rising edge, then present the next input bit
  always @(negedge clk_scan) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (sent[chain].size() >= length[chain]) begin
        if (scan_out[chain] !== (sent[chain][0] ^ invert[chain])) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $error("chain %0d: scan_out %b, expected %b, %0d bits in", chain, scan_out[chain],
                   sent[chain][0] ^ invert[chain], compared[chain]);
          end
        end
        compared[chain]++;
        void'(sent[chain].pop_front());
      end
    end
    pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain * 3];
      sent[chain].push_back(pattern[chain * 3]);
    end
  end

  initial begin
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), inverted));
      invert[chain] = inverted[0];
      longest = length[chain] > longest ? length[chain] : longest;
    end
    repeat (longest + CHECKED + 2) @(posedge clk_scan);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < CHECKED) begin
        $error("chain %0d does not shift", chain);
      end
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
