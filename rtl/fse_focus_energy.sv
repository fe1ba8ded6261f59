// Modified Laplacian energy

module fse_focus_energy #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        window_shift,
  input  logic        delay_shift,
  input  logic [15:0] centre,
  input  logic [8:0]  vertical_pair [3][LANES],
  input  logic        at_first,
  input  logic        at_second,
  input  logic        at_near_end,
  input  logic        at_last,
  output logic [11:0] energy [LANES]
);

  function automatic logic [8:0] laplace_term(input logic [7:0] middle, input logic [8:0] pair);
    logic [9:0] twice;
    twice = {1'b0, middle, 1'b0};
    if (twice >= {1'b0, pair}) begin
      return 9'(twice - {1'b0, pair});
    end
    return 9'({1'b0, pair} - twice);
  endfunction

  // Centre row window, beats x - 2 to x + 2 with the newest in place 0
  logic [15:0] window [5];
  logic [8:0]  vertical_pair_hold [3][LANES];
  logic        hold_first;
  logic        hold_second;
  logic        hold_near_end;
  logic        hold_last;

  always_ff @(posedge clk) begin
    if (window_shift) begin
      window[0] <= centre;
      for (int place = 1; place < 5; place++) begin
        window[place] <= window[place - 1];
      end
    end

    vertical_pair_hold <= vertical_pair;
    hold_first <= at_first;
    hold_second <= at_second;
    hold_near_end <= at_near_end;
    hold_last <= at_last;
  end

  // Pick the horizontal taps of beat x, replicating columns 0 and 511
  logic [7:0] even [5];
  logic [7:0] odd [5];
  logic [7:0] left [3][2];
  logic [7:0] right [3][2];

  always_comb begin
    for (int place = 0; place < 5; place++) begin
      even[place] = window[place][7:0];
      odd[place] = window[place][15:8];
    end

    left[0][0] = hold_first ? even[2] : odd[3];
    left[1][0] = hold_first ? even[2] : even[3];
    left[2][0] = hold_first ? even[2] : hold_second ? even[3] : odd[4];
    right[0][0] = odd[2];
    right[1][0] = hold_last ? odd[2] : even[1];
    right[2][0] = hold_last ? odd[2] : odd[1];

    left[0][1] = even[2];
    left[1][1] = hold_first ? even[2] : odd[3];
    left[2][1] = hold_first ? even[2] : even[3];
    right[0][1] = hold_last ? odd[2] : even[1];
    right[1][1] = hold_last ? odd[2] : odd[1];
    right[2][1] = hold_last ? odd[2] : hold_near_end ? odd[1] : even[0];
  end

  // Form the horizontal pairs and the vertical terms
  logic [8:0] horizontal_pair [3][LANES];
  logic [8:0] vertical_term [3][LANES];
  logic [8:0] horizontal_pair_hold [3][LANES];
  logic [8:0] vertical_term_hold [3][LANES];
  logic [7:0] horizontal_middle [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int spacing = 0; spacing < 3; spacing++) begin
        horizontal_pair[spacing][lane] = {1'b0, left[spacing][lane]} + {1'b0, right[spacing][lane]};
        vertical_term[spacing][lane] = laplace_term(window[0][8*lane +: 8], vertical_pair_hold[spacing][lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    horizontal_pair_hold <= horizontal_pair;
    vertical_term_hold <= vertical_term;
    for (int lane = 0; lane < LANES; lane++) begin
      horizontal_middle[lane] <= window[2][8*lane +: 8];
    end
  end

  // Sum the vertical terms and take the horizontal ones
  logic [8:0]  horizontal_term [3][LANES];
  logic [10:0] vertical_part [LANES];
  logic [8:0]  horizontal_term_hold [3][LANES];
  logic [10:0] vertical_delay [3][LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int spacing = 0; spacing < 3; spacing++) begin
        horizontal_term[spacing][lane] = laplace_term(horizontal_middle[lane], horizontal_pair_hold[spacing][lane]);
      end
      vertical_part[lane] = 11'(vertical_term_hold[0][lane]) + 11'(vertical_term_hold[1][lane]) + 11'(vertical_term_hold[2][lane]);
    end
  end

  // Delay the vertical part by two slots, to the slot that scores its beat
  always_ff @(posedge clk) begin
    horizontal_term_hold <= horizontal_term;
    if (delay_shift) begin
      vertical_delay[0] <= vertical_part;
      vertical_delay[1] <= vertical_delay[0];
      vertical_delay[2] <= vertical_delay[1];
    end
  end

  // Add both parts
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      energy[lane] <= (12'(horizontal_term_hold[0][lane]) + 12'(horizontal_term_hold[1][lane]))
                    + (12'(horizontal_term_hold[2][lane]) + 12'(vertical_delay[2][lane]));
    end
  end

endmodule
