// Simulation monitor of the two environment assumptions of the commit engine
// equivalence proof (Protocol models, section Commit engine equivalence),
// bound into every lsc_commit of the bench. It follows the decided end and the
// agreed intervals not yet retired from the engine's pins, as the proof's miter
// does, and reports every decision that breaks either assumption:
//   1. decide_end_pointer is not behind the previous decided end, measured from
//      the commit pointer;
//   2. fewer than four agreed intervals wait for interval_retired.
// It is a check over the bench's runs, not a proof.
module lsc_commit_assume (
  input logic       clk,
  input logic       rst_n,
  input logic       decide_agree,
  input logic [8:0] decide_end_pointer,
  input logic [8:0] commit_pointer,
  input logic       interval_retired
);
  logic [8:0] decided_end;
  logic [2:0] unretired_count;
  int unsigned decisions = 0;
  int unsigned most_waiting = 0;
  int unsigned failures = 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_end <= 9'd0;
      unretired_count <= 3'd0;
    end else begin
      if (decide_agree) begin
        decided_end <= decide_end_pointer;
      end
      unretired_count <= unretired_count + 3'(decide_agree) - 3'(interval_retired);
    end
  end

  always @(posedge clk) begin
    if (rst_n && decide_agree) begin
      decisions <= decisions + 1;
      if (int'(unretired_count) + 1 > most_waiting) most_waiting <= int'(unretired_count) + 1;
      if (9'(decide_end_pointer - commit_pointer) < 9'(decided_end - commit_pointer)) begin
        failures <= failures + 1;
        $display("ASSUMPTION FAIL decided end: %m at %0t: end %0d behind the decided end %0d (commit pointer %0d)",
                 $time, decide_end_pointer, decided_end, commit_pointer);
      end
      if (unretired_count >= 3'd4) begin
        failures <= failures + 1;
        $display("ASSUMPTION FAIL waiting intervals: %m at %0t: %0d agreed intervals wait", $time, unretired_count);
      end
    end
  end

  final begin
    $display("ASSUMPTION %s %m: %0d agreed decisions, at most %0d agreed intervals waiting with the new one, %0d failures",
             failures == 0 ? "PASS" : "FAIL", decisions, most_waiting, failures);
  end
endmodule

bind lsc_commit lsc_commit_assume u_assume (.*);
