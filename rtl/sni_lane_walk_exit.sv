module sni_lane_walk_exit (
  input  logic [32*8-1:0] quarter,
  input  logic [5:0]      count,
  output logic [32*8-1:0] leave,
  output logic [8*4-1:0]  cross_low,
  output logic [8*4-1:0]  cross_high,
  output logic [16*5-1:0] cross_half
);

  logic [32*8-1:0] half;
  logic [32*8-1:0] moved;
  logic [32*8-1:0] half_moved;

  // every position already in the coordinates of the next entry, so no subtraction follows the lookups
  always_comb begin
    for (int e = 0; e < 32; e++) begin
      logic [7:0] hop;
      hop = quarter[8*e +: 8];
      moved[8*e +: 8] = hop[7] ? hop : {1'b0, hop[6:0] - 7'(count)};
    end
  end

  // halves from quarters
  always_comb begin
    for (int e = 0; e < 32; e++) begin
      logic [7:0] hop;
      int         second;
      hop = quarter[8*e +: 8];
      second = 2 * (e / 16) + 1;
      half[8*e +: 8] = hop;
      half_moved[8*e +: 8] = moved[8*e +: 8];
      if ((e % 16) < 8) begin
        for (int k = 0; k < 8; k++) begin
          if (hop == 8'(8*second + k)) begin
            half[8*e +: 8] = quarter[8*(8*second + k) +: 8];
            half_moved[8*e +: 8] = moved[8*(8*second + k) +: 8];
          end
        end
      end
    end
  end

  // whole entry from halves, in the coordinates of the flow's next entry
  always_comb begin
    for (int e = 0; e < 32; e++) begin
      logic [7:0] hop;
      hop = half[8*e +: 8];
      leave[8*e +: 8] = half_moved[8*e +: 8];
      if (e < 16) begin
        for (int k = 16; k < 32; k++) begin
          if (hop == 8'(k)) begin
            leave[8*e +: 8] = half_moved[8*k +: 8];
          end
        end
      end
    end
  end

  // where a chain enters the later quarters, for the member search
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      logic [7:0] low;
      logic [7:0] high;
      low = quarter[8*e +: 8];
      high = quarter[8*(e+16) +: 8];
      cross_low[4*e +: 4] = {low[7:3] == 5'd1, low[2:0]};
      cross_high[4*e +: 4] = {high[7:3] == 5'd3, high[2:0]};
    end
    for (int e = 0; e < 16; e++) begin
      logic [7:0] mid;
      mid = half[8*e +: 8];
      cross_half[5*e +: 5] = {mid[7:4] == 4'd1, mid[3:0]};
    end
  end

endmodule
