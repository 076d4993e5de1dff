`timescale 1ns/1ps

module reset_states_tb;

  logic         clk_core = 1'b0;
  logic         clk_fe = 1'b0;
  logic         clk_ro = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fe_n = 1'b0;
  logic         rst_ro_n = 1'b0;
  logic [127:0] fe_data = 'x;
  logic [3:0]   fe_valid = '0;
  logic [3:0]   fe_ready;
  logic [95:0]  q_data = 'x;
  logic         q_valid = 1'b0;
  logic         q_ready;
  logic [127:0] ro_data;
  logic         ro_valid;
  logic         ro_ready = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;

  alrakis_tha dut (.*);

  // the link and readout clocks are offset so that no edges line up
  always #4.8075 clk_core = ~clk_core;
  always #6.25 clk_fe = ~clk_fe;
  initial begin
    #1.3;
    forever #6.25 clk_ro = ~clk_ro;
  end

  // outputs are judged once every domain has had four edges in reset
  logic judging = 1'b0;
  int unknowns = 0;

  task automatic judge(input string name, input logic [7:0] value);
    if (judging && $isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $error("%s is %b at %0t", name, value, $time);
      end
    end
  endtask

  always @(negedge clk_fe) judge("fe_ready", {4'b0, fe_ready});
  always @(negedge clk_core) judge("q_ready", {7'b0, q_ready});
  always @(negedge clk_ro) judge("ro_valid", {7'b0, ro_valid});
  always @(negedge clk_core) judge("scan_out", scan_out);

  // a few words on each link and a few queries, with data unknown between them
  task automatic offer_hits();
    for (int word = 0; word < 4; word++) begin
      @(posedge clk_fe);
      fe_data <= {4{1'b0, 8'd0, 12'(word * 100), 6'(word), 5'(word)}};
      fe_valid <= 4'hf;
      @(posedge clk_fe);
      while (fe_ready != 4'hf) @(posedge clk_fe);
      fe_valid <= '0;
      fe_data <= 'x;
    end
    @(posedge clk_fe);
    fe_data <= {4{1'b1, 8'd1, 23'd0}};
    fe_valid <= 4'hf;
    @(posedge clk_fe);
    while (fe_ready != 4'hf) @(posedge clk_fe);
    fe_valid <= '0;
    fe_data <= 'x;
  endtask

  task automatic offer_queries();
    for (int query = 0; query < 6; query++) begin
      @(posedge clk_core);
      q_data <= {16'(query), 8'(query % 2), 72'd0};
      q_valid <= 1'b1;
      @(posedge clk_core);
      while (!q_ready) @(posedge clk_core);
      q_valid <= 1'b0;
      q_data <= 'x;
    end
  endtask

  initial begin
    repeat (5) @(posedge clk_fe);
    judging = 1'b1;
    repeat (8) @(posedge clk_fe);
    rst_fe_n = 1'b1;
    rst_core_n = 1'b1;
    rst_ro_n = 1'b1;
    repeat (40) @(posedge clk_core);
    fork
      offer_hits();
      offer_queries();
    join
    repeat (200) @(posedge clk_core);
    if (unknowns == 0) begin
      $display("RESET STATES PASS");
    end else begin
      $error("%0d unknown control outputs after reset", unknowns);
    end
    $finish;
  end

  // watchdog
  initial begin
    #50us;
    $error("timed out");
    $finish;
  end

endmodule
