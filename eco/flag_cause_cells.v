// Cells that release 1.2's flag cause register adds to release 1.0's database.

// HEALTH CORRELATOR
// The compare stage's registers reach the patch through their QN nets. Lane N's cause is taken at the compare
// of lane N only, so the alive bit needs no lane select.
module flag_cause_health (
  input             clk,
  input             reset,
  input             compare_valid_n,
  input      [2:0]  compare_lane_n,
  input      [3:0]  compare_over_n,   // sum, error slope, bias slope, power slope
  input      [4:0]  alive_n,
  output     [24:0] flag_cause_n
);

  wire       compare_valid = !compare_valid_n;
  wire [2:0] compare_lane  = ~compare_lane_n;
  wire [4:1] over          = ~{compare_over_n[0], compare_over_n[1], compare_over_n[2], compare_over_n[3]};
  wire       pass_done     = compare_valid && compare_lane == 3'd4;

  reg [19:0] pass_cause;
  reg [24:0] flag_cause;
  integer    lane;

  always @(posedge clk) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (!reset && compare_valid && compare_lane == lane) begin
        pass_cause[5*lane +: 5] <= {over, alive_n[lane]};
      end
    end
    if (reset) begin
      flag_cause <= 25'd0;
    end else if (pass_done) begin
      flag_cause <= {over, alive_n[4], pass_cause};
    end
  end

  assign flag_cause_n = ~flag_cause;

endmodule

// CORE REGISTERS
// The released next state of ack_rdata and ack_error is 0 and 1 for word 0x00B, which was unmapped, so the patch
// ORs the cause into the first and clears the second there.
module flag_cause_read (
  input         access_valid_n,
  input         access_write_n,
  input  [9:0]  access_word_n,
  input  [24:0] flag_cause_n,
  input  [24:0] rdata_next_old,
  input         error_next_old,
  output [24:0] rdata_next,
  output        error_next
);

  wire hit  = !access_valid_n && ~access_word_n == 10'h00B;
  wire read = hit && access_write_n;

  assign rdata_next = rdata_next_old | ({25{read}} & ~flag_cause_n);
  assign error_next = error_next_old && !hit;

endmodule
