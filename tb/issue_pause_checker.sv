// Read issue pause checker

`timescale 1ns/1ps

// Bind the checker into the fill engine
// Only the project's own builds of the top-level bench take this file. It reaches inside the design, which a
// bench that runs on flattened netlists cannot do.
bind fill_engine issue_pause_checker u_issue_pause_checker (
  .clk        (clk),
  .rst        (rst),
  .wr_valid   (wr_valid),
  .wr_grant   (wr_grant),
  .hold_issue (hold_issue)
);

module issue_pause_checker (
  input logic       clk,
  input logic       rst,
  input logic [3:0] wr_valid,
  input logic [3:0] wr_grant,
  input logic       hold_issue
);

  int waited [4];
  bit pause_due = 0;
  int pause_lane = 0;
  bit paused [4];

  // Announce the checker, which scripts/run_bench.sh looks for in every top-level run
  initial begin
    $display("read issue pause check in %m");
    for (int p = 0; p < 4; p++) begin
      waited[p] = 0;
      paused[p] = 0;
    end
  end

  // A word that starts to wait at edge t must see the issue pause at edge t + 8 and at no edge before, and
  // be written at edge t + 9
  always @(posedge clk) begin
    if (rst) begin
      pause_due = 0;
      for (int p = 0; p < 4; p++)
        waited[p] = 0;
    end
    else begin
      if (hold_issue !== pause_due) begin
        if (pause_due)
          parnaiba_erc_tb.fail($sformatf("pause of the read issue, lane %0d: no pause after a word waited 8 cycles",
                                         pause_lane));
        else
          parnaiba_erc_tb.fail("pause of the read issue: a pause with no word waiting for 8 cycles");
      end
      pause_due = 0;
      for (int p = 0; p < 4; p++) begin
        if (wr_valid[p] && !wr_grant[p]) begin
          if (waited[p] == 7) begin
            pause_due = 1;
            pause_lane = p;
            if (!paused[p])
              $display("first read issue pause for lane %0d at %0t", p, $realtime);
            paused[p] = 1;
          end
          if (waited[p] == 9)
            parnaiba_erc_tb.fail($sformatf("pause of the read issue, lane %0d: a word still waits after 9 cycles",
                                           p));
          waited[p]++;
        end
        else begin
          waited[p] = 0;
        end
      end
    end
  end

endmodule
