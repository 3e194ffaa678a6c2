module sni_lane_walk_member (
  input  logic [4:0]     start,
  input  logic           active,
  input  logic [5:0]     count,
  input  logic [32*4-1:0] follow,
  input  logic [31:0]    ending,
  input  logic [8*4-1:0] cross_low,
  input  logic [8*4-1:0] cross_high,
  input  logic [16*5-1:0] cross_half,
  output logic [31:0]    member,
  output logic [31:0]    last
);

  // first chain position in each quarter: valid bit and offset
  logic [3:0] enter [4];
  logic [4:0] middle;

  always_comb begin
    enter[0] = {start[4:3] == 2'd0, start[2:0]};
    if (start[4:3] == 2'd0) begin
      enter[1] = cross_low[4*start[2:0] +: 4];
    end else begin
      enter[1] = {start[4:3] == 2'd1, start[2:0]};
    end
    if (!start[4]) begin
      middle = cross_half[5*start[3:0] +: 5];
    end else begin
      middle = {1'b1, start[3:0]};
    end
    enter[2] = {middle[4] && !middle[3], middle[2:0]};
    if (middle[4] && !middle[3]) begin
      enter[3] = cross_high[4*middle[2:0] +: 4];
    end else begin
      enter[3] = {middle[4] && middle[3], middle[2:0]};
    end
  end

  // the entry point and at most one successor in each quarter
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 8; k++) begin
        logic hit;
        hit = enter[j][3] && (enter[j][2:0] == 3'(k));
        for (int m = 0; m < k; m++) begin
          if (enter[j][3] && (enter[j][2:0] == 3'(m)) && (follow[4*(8*j+m) +: 4] == {1'b1, 3'(k)})) begin
            hit = 1'b1;
          end
        end
        member[8*j+k] = active && hit && ((8*j + k) < int'(count));
      end
    end
    last = member & ending;
  end

endmodule
