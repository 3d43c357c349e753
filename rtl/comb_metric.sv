// Comb metric

module comb_metric (
  input  logic       clk,
  input  logic       field_parity,
  input  logic       line_zero,
  input  logic       line_one,
  input  logic       line_last,
  input  logic [7:0] threshold_0,
  input  logic [7:0] threshold_1,
  input  logic [7:0] threshold_2,
  input  logic [7:0] f1_live,
  input  logic [7:0] f1_above,
  input  logic [7:0] f1_above_2,
  input  logic [7:0] x_live,
  input  logic [7:0] x_above,
  output logic [1:0] count_0,
  output logic [1:0] count_1,
  output logic [1:0] count_2
);

  localparam int TRIPLETS = 3;

  // Arrange the woven samples into triplets. Triplet 0 is centred on field
  // n-1 line y-1 of X, triplet 1 on field n-1, and triplet 2 is the extra
  // triplet of the last line of a top field.
  logic [7:0] above [TRIPLETS];
  logic [7:0] centre [TRIPLETS];
  logic [7:0] below [TRIPLETS];
  logic       scored [TRIPLETS];

  assign above[0] = field_parity ? f1_above : f1_above_2;
  assign centre[0] = x_above;
  assign below[0] = field_parity ? f1_live : f1_above;
  assign scored[0] = field_parity ? !line_zero : !(line_zero || line_one);

  assign above[1] = x_above;
  assign centre[1] = field_parity ? f1_live : f1_above;
  assign below[1] = x_live;
  assign scored[1] = !line_zero;

  assign above[2] = f1_above;
  assign centre[2] = x_live;
  assign below[2] = f1_live;
  assign scored[2] = !field_parity && line_last;

  // Measure both steps from the centre and flag a peak or a trough
  logic [7:0] step_above [TRIPLETS];
  logic [7:0] step_below [TRIPLETS];
  logic       extreme [TRIPLETS];

  for (genvar triplet = 0; triplet < TRIPLETS; triplet++) begin : g_triplet
    logic [8:0] rise_above;
    logic [8:0] rise_below;
    logic [7:0] magnitude_above;
    logic [7:0] magnitude_below;

    assign rise_above = {1'b0, centre[triplet]} - {1'b0, above[triplet]};
    assign rise_below = {1'b0, centre[triplet]} - {1'b0, below[triplet]};
    assign magnitude_above = rise_above[8] ? -rise_above[7:0] : rise_above[7:0];
    assign magnitude_below = rise_below[8] ? -rise_below[7:0] : rise_below[7:0];

    // The score is the smaller step, so it exceeds a threshold exactly when
    // both steps do. Equal signs with both steps above a threshold imply a
    // strict peak or trough.
    always_ff @(posedge clk) begin
      step_above[triplet] <= magnitude_above;
      step_below[triplet] <= magnitude_below;
      extreme[triplet] <= scored[triplet] && rise_above[8] == rise_below[8];
    end
  end

  // Compare against the thresholds and count the triplets over each
  logic [TRIPLETS-1:0] over_0;
  logic [TRIPLETS-1:0] over_1;
  logic [TRIPLETS-1:0] over_2;

  for (genvar triplet = 0; triplet < TRIPLETS; triplet++) begin : g_compare
    assign over_0[triplet] = extreme[triplet] && step_above[triplet] > threshold_0 && step_below[triplet] > threshold_0;
    assign over_1[triplet] = extreme[triplet] && step_above[triplet] > threshold_1 && step_below[triplet] > threshold_1;
    assign over_2[triplet] = extreme[triplet] && step_above[triplet] > threshold_2 && step_below[triplet] > threshold_2;
  end

  always_ff @(posedge clk) begin
    count_0 <= 2'(over_0[0]) + 2'(over_0[1]) + 2'(over_0[2]);
    count_1 <= 2'(over_1[0]) + 2'(over_1[1]) + 2'(over_1[2]);
    count_2 <= 2'(over_2[0]) + 2'(over_2[1]) + 2'(over_2[2]);
  end

endmodule
